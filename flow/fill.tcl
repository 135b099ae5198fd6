# Filler cells

source [file join [file dirname [info script]] setup.tcl]

load_stage global_route

# Fill the rows
# Decap cells take the larger gaps and plain fillers the rest. Each gap is
# filled in the flavour of its neighbours, so both flavours are offered.
# They go in before detailed routing, so that the router sees their shapes.
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies
save_stage fill
