Run top-final-12 with part-final-10: make view-timing and make flat-timing (scripts/flat_timing.py --reference-run build/signoff/rae_top, the top's sign-off run rae_top_s12), then scripts/compare_views.py.

# Top on the partition's views against flat timing

Flat: build/checks/flat/flat_summary.csv. Views: build/checks/views/views_summary.csv. Slack in ps; difference is views minus flat.

| mode | corner | check | flat | views | difference | over limit |
|---|---|---|---|---|---|---|
| func | fast | setup | 244.76 | 244.76 | +0.00 | no |
| func | fast | hold | 1.46 | 6.68 | +5.22 | yes |
| func | slow | setup | 3.20 | 13.54 | +10.34 | yes |
| func | slow | hold | 16.02 | 16.02 | +0.00 | no |
| shift | fast | setup | 1329.79 | 1329.79 | +0.00 | no |
| shift | fast | hold | 2.91 | 9.98 | +7.07 | yes |
| shift | slow | setup | 8764.58 | 8764.58 | +0.00 | no |
| shift | slow | hold | 18.70 | 50.48 | +31.78 | yes |

4 differences over 5 ps.

Flat timing:

| mode | corner | unannotated | partially_annotated | unannotated_without_loads | setup_wns_ps | setup_tns_ps | hold_wns_ps | hold_tns_ps | minutes | status |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | 8548 | 0 | 8548 | 3.20 | 0.00 | 16.02 | 0.00 | 3.9 | PASS |
| func | fast | 8548 | 0 | 8548 | 244.76 | 0.00 | 1.46 | 0.00 | 4.2 | PASS |
| shift | slow | 8548 | 0 | 8548 | 8764.58 | 0.00 | 18.70 | 0.00 | 4.3 | PASS |
| shift | fast | 8548 | 0 | 8548 | 1329.79 | 0.00 | 2.91 | 0.00 | 4.5 | PASS |
