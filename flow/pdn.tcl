# Power grid

source [file join [file dirname [info script]] setup.tcl]

load_stage scan
set block [ord::get_db_block]

# Connect the supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 take via stacks from M9 straps 1.6 um wide at a 10.8 um
# pitch, with VDD and VSS interleaved, so that each net covers 15% of M9.
# The cut pitch of the stacks keeps their V6 cuts 45 nm apart, which
# pdngen's default arrays break. Each stack is two cuts wide, because a
# stack as wide as the strap puts a pad on every layer at every rail and
# closes M3 under the strap to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.078 -max_columns 2

# Build the grid over the SRAMs
# M8 straps of the same size lie over the macro rows only. Over the rails a
# horizontal strap would cover whole rails of the other net and cut them
# off from every stack, so the rows between the macros take M9 alone. The
# macros' M4 supply pins take stacks from the M9 straps wherever no M8
# strap of the other net lies above.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
pdngen

# Check the grid
# Every supply pin must have a net and every net must reach its pins, so a
# warning from the checker stops the stage.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins have no net"
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net -error_file $build_dir/reports/pdn_$net.rpt} message]
  set log [utl::teeStringEnd]
  if {$status != 0 || [regexp {\[(WARNING|ERROR) PSM} $log]} {
    error "grid check failed on $net: $message"
  }
  puts "grid check passed on $net"
}

save_stage pdn
