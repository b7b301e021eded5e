#!/usr/bin/env bash
# ============================================================================
# equiv.sh : proof of the placed netlist against the RTL
# ============================================================================
# Needs RTL_FILES, DESIGN_TOP, SLOW_LIBS, MACRO_LIBS, SYNTH_DIR, BUILD_DIR and
# THREADS from make. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
set -euo pipefail

for name in RTL_FILES DESIGN_TOP SLOW_LIBS MACRO_LIBS SYNTH_DIR BUILD_DIR THREADS; do
    test -n "${!name:-}" || { echo "equiv: $name is not set"; exit 1; }
done
test -r "$BUILD_DIR/place.odb" || { echo "equiv: $BUILD_DIR/place.odb is missing"; exit 1; }
test -d "$SYNTH_DIR/stages"    || { echo "equiv: $SYNTH_DIR/stages is missing"; exit 1; }

root=$(pwd -P)
work=$(realpath -m "$BUILD_DIR/../equiv")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"

# Reference, without the scan outputs, which the RTL ties low
libs=()
for lib in $SLOW_LIBS $MACRO_LIBS; do libs+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" --threads "$THREADS" \
    --remove-port scan_out --findings "$work/ref/ref.found" \
    -o "$work/ref/ref.v" $RTL_FILES

# Placed netlist, and a copy without the scan outputs
BUILD_DIR=$(realpath "$BUILD_DIR") EQUIV_NET="$work/net" \
laypnr -no_init -no_splash -exit /dev/stdin <<'TCL'
source flow/setup.tcl
read_stage place
write_verilog $::env(EQUIV_NET)/place.v
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQUIV_NET)/place_without_scan_out.v
TCL

cp -r "$SYNTH_DIR/stages" "$work/stages"

# Job: both clocks, scan held off, macros compared at their pins
lib_list=$(for lib in $SLOW_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/place_without_scan_out.v', 'ref/ref.v.boxes']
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
