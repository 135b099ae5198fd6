#!/usr/bin/env bash
# Pin width check on a database and on damaged copies
# The floorplan stage stops when check_pin_widths (flow/pin_widths.tcl)
# finds a pin on M4 to M7 whose width is an even multiple of its layer's
# minimum. The database given must pass, and copies whose clock pin is 64 nm
# wide on M7 or whose first M4 pin is 48 nm tall must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/detail_place.odb}
work=$(mktemp -d /tmp/pin_widths.XXXXXX)
passed=0
failed=0

if [ ! -f "$database" ]; then
    echo "missing database $database"
    exit 1
fi

# Run the check on the database after an edit
# The edit replaces one pin shape of a port with a box of the given size,
# centred where the old one was.
expect() {
    local name=$1 verdict=$2 port=$3 width_nm=$4 height_nm=$5
    cat > "$work/$name.tcl" <<TCL
source flow/pin_widths.tcl
read_db {$database}
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
if {"$port" ne "-"} {
  set bterm NULL
  foreach candidate [\$block getBTerms] {
    if {[llength [\$candidate getBPins]] == 0} {
      continue
    }
    set first [lindex [[lindex [\$candidate getBPins] 0] getBoxes] 0]
    if {[\$candidate getName] eq "$port" || ("$port" eq "m4" && [[\$first getTechLayer] getName] eq "M4")} {
      set bterm \$candidate
      break
    }
  }
  set bpin [lindex [\$bterm getBPins] 0]
  set box [lindex [\$bpin getBoxes] 0]
  set layer [\$box getTechLayer]
  set x [expr {([\$box xMin] + [\$box xMax]) / 2}]
  set y [expr {([\$box yMin] + [\$box yMax]) / 2}]
  set half_x [expr {round($width_nm * \$dbu / 2000.0)}]
  set half_y [expr {round($height_nm * \$dbu / 2000.0)}]
  odb::dbBox_destroy \$box
  odb::dbBox_create \$bpin \$layer [expr {\$x - \$half_x}] [expr {\$y - \$half_y}] \
    [expr {\$x + \$half_x}] [expr {\$y + \$half_y}]
  puts "[\$bterm getName] now [expr {2 * \$half_x * 1000.0 / \$dbu}] by [expr {2 * \$half_y * 1000.0 / \$dbu}] nm on [\$layer getName]"
}
puts "checked [check_pin_widths \$block] pin shapes"
TCL
    openroad -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "^checked [1-9]" "$work/$name.log"; then
        echo "ok    $name: $(grep "^checked" "$work/$name.log")"
        passed=$((passed + 1))
    elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "an even multiple" "$work/$name.log"; then
        echo "ok    $name: the check fails: $(grep -m1 -o "pin .*an even multiple.*" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: expected $verdict, exit $status"
        grep -E "ERROR|Error|error" "$work/$name.log" | head -3
        failed=$((failed + 1))
    fi
}

expect as_built pass - 0 0
expect clock_pin_64nm fail clk 64 512
expect clock_pin_96nm pass clk 96 512
expect m4_pin_48nm fail m4 400 48

echo "pin width cases: $passed passed, $failed failed"
rm -rf "$work"
[ "$failed" -eq 0 ]
