# Top on the partition's views against flat timing

Run top-final-14 with part-final-10, written by scripts/compare_views.py (make view-timing) on the views in build/views.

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
