Run top-final-13 with part-final-10: make view-timing and make flat-timing (scripts/flat_timing.py --reference-run build/signoff/rae_top, the top's sign-off run rae_top_s13), then scripts/compare_views.py.

# Top on the partition's views against flat timing

Flat: build/checks/flat/flat_summary.csv. Views: build/checks/views/views_summary.csv. Slack in ps; difference is views minus flat.

| mode | corner | check | flat | views | difference | over limit |
|---|---|---|---|---|---|---|
| func | fast | setup | 249.94 | 249.94 | +0.00 | no |
| func | fast | hold | 1.46 | 3.37 | +1.91 | no |
| func | slow | setup | 3.20 | 9.62 | +6.42 | yes |
| func | slow | hold | 28.80 | 33.71 | +4.91 | no |
| shift | fast | setup | 1503.04 | 1503.04 | +0.00 | no |
| shift | fast | hold | 3.37 | 3.37 | +0.00 | no |
| shift | slow | setup | 1097.05 | 1097.05 | +0.00 | no |
| shift | slow | hold | 35.78 | 48.41 | +12.63 | yes |

2 differences over 5 ps.

Flat timing:

| mode | corner | unannotated | partially_annotated | unannotated_without_loads | setup_wns_ps | setup_tns_ps | hold_wns_ps | hold_tns_ps | minutes | status |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | 8553 | 0 | 8553 | 3.20 | 0.00 | 28.80 | 0.00 | 3.6 | PASS |
| func | fast | 8553 | 0 | 8553 | 249.94 | 0.00 | 1.46 | 0.00 | 3.6 | PASS |
| shift | slow | 8553 | 0 | 8553 | 1097.05 | 0.00 | 35.78 | 0.00 | 3.1 | PASS |
| shift | fast | 8553 | 0 | 8553 | 1503.04 | 0.00 | 3.37 | 0.00 | 3.2 | PASS |
