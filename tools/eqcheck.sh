#!/bin/bash
# eqcheck: the placed netlist against the RTL, in functional mode.
# Words: top, results folder, then the RTL files in order.
set -euo pipefail

top=$1
results=$2
shift 2

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath "$results")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
libs=$(tclsh <<< 'source flow/settings.tcl; puts [join $layout_libs " "]')
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# The scan outputs are tied low in the RTL and stitched in the layout, so both sides lose them.
$GATESYN ref --top "$top" $lib_words --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
TOP=$top RESULTS=$results SDC=constraints/${top}_func.sdc NETLIST=$work/in/placed.v \
  $LAYPNR_RUN tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1
cp -r "$results/synth_stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
$EQCHECK --config job.yaml
