#!/usr/bin/env bash
# Input to output path check on damaged copies
set -uo pipefail
cd "$(dirname "$0")/../.."

script=check_io_paths.tcl
database=$(realpath -m "${1:-${CHECK_DATABASE:-build/flow/final.odb}}")
work=$(mktemp -d "${TMPDIR:-/tmp}/check_io_paths.XXXXXX")
source tests/cases/damage_helpers.sh

if [ ! -f "$database" ]; then
    echo "missing database $database"
    exit 1
fi

echo "checking $database as built"
show as-built CHECK_DATABASE="$database"

# Drive an output port from a new cell
# The cell's inputs go on the given nets, and the port leaves its old net.
drive='proc drive {name master port inputs} {
  global block
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_net]
  [$cell findITerm Y] connect $net
  set bterm [$block findBTerm $port]
  $bterm disconnect
  $bterm connect $net
}
proc port_net {port} {
  global block
  return [[$block findBTerm $port] getNet]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground'

echo "driving irq from s_axis_tdest[0] through a buffer"
damage through "$drive
drive io_test_buffer BUFx2_ASAP7_75t_L irq [list A [port_net {s_axis_tdest[0]}]]
global_connect"
expect through FAIL io-paths/func "first s_axis_tdest[0] to irq" CHECK_DATABASE="$work/through.odb"
judge through FAIL io-paths/free "first s_axis_tdest[0] to irq"

echo "gating scan_out[0] with test_mode and driving scan_out[1] from scan_en"
damage scan-out "$drive
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} {
    break
  }
}
drive io_test_gate AND2x2_ASAP7_75t_L {scan_out[0]} [list A [port_net test_mode] B [[\$inst findITerm QN] getNet]]
drive io_test_enable BUFx2_ASAP7_75t_L {scan_out[1]} [list A [port_net scan_en]]
global_connect"
# The damage keeps a test_mode path on scan_out[0] and takes the one on
# scan_out[1], so the allowed test_mode paths fall by one from the as-built
# count (8 with the stitched chains' output gates, none before them).
built=$(sed -n 's/.*besides \([0-9]*\) from test_mode to scan_out.*/\1/p' "$work/as-built.log" | head -n 1)
expect scan-out ok io-paths/func "" CHECK_DATABASE="$work/scan-out.odb"
judge scan-out FAIL io-paths/free "first scan_en to scan_out[1], besides $(( ${built:-0} > 0 ? built - 1 : 1 )) from test_mode to scan_out"

conclude
