# Global-route layer adjustments of the partition, set ahead of its global route
#
# The platform takes 0.25 off every layer from M2 to M5. With that, global route of part-grt-2 used
# 45.6% of M2 and 56.3% of M3 without overflow, yet the detailed route of part-route-3 left 85% of
# its 8,956 violations on those two layers (3,045 M2 end-of-line keep-outs, 1,932 M3 spacings):
# the standard cells' pins and the M1 and M2 rails take more of M2 and M3 than the global router
# counts. Less capacity there moves the longer connections onto M4 and M5. Placement keeps the
# platform's figures, so that the cells are not inflated.
# M2 stays at 0.50. At 0.45 (part-grt-11b to part-grt-13, on smaller cores) the global router
# packed M2 and, routing again the nets that the repairs had changed, took them round the solver:
# setup read -236.8 to -394.3 ps after the repair. The same placement at 0.50 read -2.2 ps
# (part-grt-14).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
