#!/usr/bin/env bash
# ============================================================================
# eco_equiv.sh : proof of an ECO layout against the changed RTL
# ============================================================================
# Needs ECO_RTL_FILES, ECO_SYNTH_DIR, ECO_LAYOUT, ECO_EQUIV_DIR, DESIGN_TOP,
# SLOW_LIBS, MACRO_LIBS and THREADS from make. Runs as equiv.sh does, with the
# netlist of the ECO database in place of the placed one, and the stages of
# the changed RTL's synthesis as hints.
set -euo pipefail

for name in ECO_RTL_FILES ECO_SYNTH_DIR ECO_LAYOUT ECO_EQUIV_DIR DESIGN_TOP SLOW_LIBS MACRO_LIBS THREADS; do
    test -n "${!name:-}" || { echo "eco_equiv: $name is not set"; exit 1; }
done
test -r "$ECO_LAYOUT"           || { echo "eco_equiv: $ECO_LAYOUT is missing"; exit 1; }
test -d "$ECO_SYNTH_DIR/stages" || { echo "eco_equiv: $ECO_SYNTH_DIR/stages is missing"; exit 1; }

work=$(realpath -m "$ECO_EQUIV_DIR")
layout=$(realpath "$ECO_LAYOUT")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"

# Reference from the changed RTL, without the scan outputs
libs=()
for lib in $SLOW_LIBS $MACRO_LIBS; do libs+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" --threads "$THREADS" \
    --remove-port scan_out --findings "$work/ref/ref.found" \
    -o "$work/ref/ref.v" $ECO_RTL_FILES

# ECO netlist, and a copy without the scan outputs
ECO_LAYOUT="$layout" EQUIV_NET="$work/net" \
laypnr -no_init -no_splash -exit /dev/stdin <<'TCL'
source flow/setup.tcl
read_platform
read_db $::env(ECO_LAYOUT)
write_verilog $::env(EQUIV_NET)/eco.v
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQUIV_NET)/eco_without_scan_out.v
TCL

cp -r "$ECO_SYNTH_DIR/stages" "$work/stages"

# Job: both clocks, scan held off, macros compared at their pins
lib_list=$(for lib in $SLOW_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/eco_without_scan_out.v', 'ref/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'apb_pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: 3000
threads: $THREADS
report_json: 'report.json'
log_file: 'equiv.log'
YAML

cd "$work"
eqcheck --config job.yaml
