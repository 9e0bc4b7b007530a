# Global-route layer adjustments of the partition, set ahead of its global route
#
# The platform takes 0.25 off every layer from M2 to M5. With that, global route of part-grt-2 used
# 45.6% of M2 and 56.3% of M3 without overflow, yet the detailed route of part-route-3 left 85% of
# its 8,956 violations on those two layers (3,045 M2 end-of-line keep-outs, 1,932 M3 spacings):
# the standard cells' pins and the M1 and M2 rails take more of M2 and M3 than the global router
# counts. Less capacity there moves the longer connections onto M4 and M5. Placement keeps the
# platform's figures, so that the cells are not inflated.
# M2 was at 0.50 until the core was made smaller for utilization; on the smaller core the first
# global route (part-grt-11) ended with an overflow of 23 (17 on M4 and 6 on M5, horizontal, in the
# solver at the centre), and M2, the other horizontal layer, takes 0.45 since then. Its pin access
# is also helped by the one site of padding that every cell now has.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
