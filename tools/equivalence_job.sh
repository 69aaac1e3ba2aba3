#!/bin/sh
# arguments: top, then the libraries
top=$1
shift
libraries=$(printf "'%s', " "$@" | sed 's/, $//')
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
hints: ['in/stages']
budget_wall_s: 1200
report_json: 'report.json'
JOB
