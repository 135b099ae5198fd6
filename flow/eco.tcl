# Engineering change round

source [file join [file dirname [info script]] setup.tcl]

# Report the time of each step
set started [clock seconds]
proc progress {step} {
  puts "eco: $step at [expr {[clock seconds] - $::started}] s"
}

# Extract the routed parasitics
# Extraction rewrites every wire of the database it runs on into one
# ordered path and drops the router's patches. The detailed router then
# finds markers on every net and routes the whole design again, so the
# extraction runs in a session of its own and this one keeps the wires as
# they were routed.
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
  $flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
progress extracted

load_stage detail_route both
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Record the nets and cells before the edits
record_eco_state

# Time with the extracted parasitics
# Placement estimates come first, so that a net changed by the repairs
# gets one, and the SPEF then replaces them on every net it holds.
# Global-route estimates do not serve on the routed database: on the
# 1.1 GHz layout the router's route of net _020145_ reached 9 of the 10
# pins as the estimator placed them (EST-0026), both from the guides saved
# with the database and from a new route, and repair_design stopped on
# that net (RSZ-0074; runs/repeatable_build.rst).
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_worst_slack -max -digits 1 > $build_dir/reports/eco.before.wns.txt
report_tns -digits 1 > $build_dir/reports/eco.before.tns.txt
report_worst_slack -min -digits 1 > $build_dir/reports/eco.before.hold.txt
puts "eco timing before the edits"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
progress timed

# Build the placer's grid
# insert_buffer places the buffer it adds with the detailed placer, which
# on this database stops on a floating-point exception (SIGFPE in
# Opendp::pointOffMacro) until its grid is built. check_placement builds it.
check_placement

# Apply the clock-tree edits
# FLOW_ECO_EDITS names Tcl files to source here, for example one that
# moves an SRAM clock pin to another tap or puts a delay buffer in front of
# some clock pins with insert_buffer -load_pins. The repairs below then
# see their effect.
if {[info exists ::env(FLOW_ECO_EDITS)]} {
  foreach file $::env(FLOW_ECO_EDITS) {
    puts "eco: sourcing $file"
    source $file
  }
}

# Repair slew and capacitance at the extracted figures
# The global-route stage repairs them on estimates only, and on the 1.2 GHz
# layout of commit 2c5e82d one pin came out at 0.3247 ns of slew against
# 0.32 and one at 23.1 fF against 23.04 once extracted.
repair_design -slew_margin 10 -cap_margin 5

# Repair setup and hold with the flow's margins
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 50
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $::env(FLOW_DONT_USE)
progress repaired

# Legalize the new and resized cells, and cut the changed nets
legalize_eco_cells eco
set changed [cut_changed_nets eco]
set channel [open $build_dir/reports/eco.nets.txt w]
puts -nonewline $channel [join [lsort $changed] \n]
close $channel

# Route the design globally, for the changed nets' guides
# A whole global route, as in the global-route stage, which gives the same
# guides from run to run on one database.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/eco.congestion.rpt
progress "routed globally"

# Fill the rows again
# The fillers go in before detailed routing, as in the fill stage, so that
# the router sees their shapes.
refill_rows

connect_supplies
save_stage eco
progress saved

# Report timing of the round
# Changed nets carry global-route estimates here. The final stage extracts
# the whole design again once they are routed.
report_worst_slack -max -digits 1 > $build_dir/reports/eco.wns.txt
report_tns -digits 1 > $build_dir/reports/eco.tns.txt
report_worst_slack -min -digits 1 > $build_dir/reports/eco.hold.txt
puts "eco timing after the edits"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
