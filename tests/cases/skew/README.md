# Port skew, bad input

`limit_zero.args` gives `scripts/port_skew.sh` a spread limit of 0 ps, which any real tree
exceeds, so the script must exit with code 1 (spread over the limit). `tests/run_analysis_cases.sh`
runs it on the partition's database after clock tree synthesis.
