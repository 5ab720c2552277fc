#!/bin/bash
# Equivalence of a level's netlist against its RTL, with eqcheck
# usage: tools/eqcheck_level.sh TOP FOLDER STAGES "RTL FILES"
# FOLDER/in/net.v holds the netlist without its scan outputs. eqcheck refuses paths through
# symbolic links and inputs in its own folder, so it runs in FOLDER's real path on FOLDER/in.
set -eo pipefail

top=$1
folder=$(realpath "$2")
stages=$3
rtl=$4
inputs=$folder/in
mkdir -p "$inputs/lib"

# Libraries, unpacked where eqcheck wants plain files
libs=()
for lib in $EQCHECK_LIBS; do
  case $lib in
    *.gz) plain=$inputs/lib/$(basename "$lib" .gz); gunzip -c "$lib" > "$plain"; libs+=("$plain") ;;
    *) libs+=("$(realpath "$lib")") ;;
  esac
done

# Reference from the RTL, without the scan outputs that the RTL ties low
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$inputs/ref.found" -o "$inputs/ref.v" $rtl
rm -rf "$inputs/stages"
cp -rL "$stages" "$inputs/stages"

liberty=$(printf "'%s', " "${libs[@]}")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$EQCHECK_CLOCKS]
constants: {$EQCHECK_CONSTANTS}
reset: {$EQCHECK_RESET}
reset_cycles: $EQCHECK_RESET_CYCLES
${EQCHECK_CONTROL_RULE:+control_rule: $EQCHECK_CONTROL_RULE}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQCHECK_THREADS
budget_wall_s: $EQCHECK_WALL
JOB

cd "$folder"
eqcheck --config job.yaml
