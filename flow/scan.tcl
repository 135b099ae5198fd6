# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}

# Swap one flop
# The scan flop takes over the pins and the name of the plain flop. Its scan
# input is tied to its own output, a chain of one, until the chains are
# stitched.
proc swap_flop {inst scan_master} {
  global block scan_enable
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
}

# Swap every flop
# DFFHQN becomes SDFH and DFFLQN becomes SDFL, at the same drive strength
# and threshold flavour.
set db [ord::get_db]
set counts [dict create]
set missed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    set scan_name SDF${edge}x${drive}_ASAP7_75t_$flavour
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan flop $scan_name for [$inst getName]"
    }
    swap_flop $inst $scan_master
    dict incr counts "$master -> $scan_name"
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend missed "[$inst getName] ($master)"
  }
}

# Report the counts
set total 0
dict for {swap count} $counts {
  puts [format "%7d  %s" $count $swap]
  incr total $count
}
puts "swapped $total flops, scan enable fanout [llength [$scan_enable getITerms]]"
if {[llength $missed] > 0} {
  error "[llength $missed] sequential cells have no scan equivalent:\n[join [lrange $missed 0 19] \n]"
}

save_stage scan
