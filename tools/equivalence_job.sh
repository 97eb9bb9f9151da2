#!/bin/bash
# The inputs lie in in/, one folder below the one that eqcheck runs in.
libraries=$(printf "'%s', " "$@")
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: gurkha_vqd
verilog_design2_top: gurkha_vqd
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
