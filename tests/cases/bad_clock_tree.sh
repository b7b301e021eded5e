#!/usr/bin/env bash
# ============================================================================
# bad_clock_tree.sh : clock report against a macro clock pin made late
# ============================================================================
# Writes a copy of the clock tree stage's database in which the rclk pin of
# one register file hangs behind a chain of six extra buffers, and passes
# only if the clock report then fails on skew.
set -euo pipefail

place_dir=${1:?usage: bad_clock_tree.sh PLACE_DIR}
good_db=$place_dir/cts.odb
bad_db=$place_dir/bad_clock_tree.odb
script=$place_dir/bad_clock_tree.tcl
test -r "$good_db" || { echo "bad_clock_tree: $good_db is missing"; exit 1; }

cat > "$script" <<TCL
source flow/setup.tcl
read_platform
read_db $good_db

set block [ord::get_db_block]
set cell [lindex [get_cells -filter "ref_name =~ fakeregfile*" *] 0]
if {\$cell eq ""} { error "bad_clock_tree: no register file in $good_db" }
set pin [get_full_name [get_pins -of_objects \$cell -filter "name == rclk"]]
set box [[[sta::sta_to_db_inst \$cell] findITerm rclk] getBBox]
set x [expr {[\$box xMin] / double([\$block getDefUnits])}]
set y [expr {[\$box yMin] / double([\$block getDefUnits])}]
for {set stage 0} {\$stage < 6} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins \$pin] \
        -location [list \$x \$y] -buffer_name late_clock_\$stage -net_name late_clock_net_\$stage
}
puts "bad_clock_tree: \$pin behind six buffers"
write_db $bad_db
TCL
$PNR "$script" > "$place_dir/bad_clock_tree.log" 2>&1

if CLOCK_LAYOUT=$bad_db CLOCK_CORNER=slow CLOCK_REPORT=$place_dir/bad_clock_tree.rpt \
        $PNR scripts/clock_report.tcl >> "$place_dir/bad_clock_tree.log" 2>&1; then
    echo "bad_clock_tree: the report passed a macro clock pin six buffers late"
    exit 1
fi
grep "MISS" "$place_dir/bad_clock_tree.rpt"
if ! grep -q "MISS  clk skew" "$place_dir/bad_clock_tree.rpt"; then
    echo "bad_clock_tree: the report failed, but not on the skew"
    exit 1
fi
echo "bad_clock_tree: the report failed on the late macro clock pin, as it must"
