# SDC read and setup check

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SDC_CORNER)

# Read the kit's LEFs and Liberty in every flavour, then the SRAM views
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {LVT RVT SLVT} {
  foreach library [list AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
      SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $::env(SDC_VIEWS)/fakeram_256x128.lib
read_liberty $::env(SDC_VIEWS)/fakeram_256x64.lib

# Link the netlist
puts "sdc_read: linking $::env(SDC_NETLIST)"
read_verilog $::env(SDC_NETLIST)
link_design dazaifu_mac

# Read the constraints, again with propagated clocks if asked
puts "sdc_read: reading $::env(SDC_FILE) at $corner"
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SDC_AGAIN)]} {
  puts "sdc_read: reading it again with propagated clocks"
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# Report each clock's reach
report_clock_properties
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [llength [all_registers -clock $name -clock_pins]]
  puts "sdc_read: clock $name is wired to $sinks register clock pins"
}

# Find the edge on which a register's clock pin acts
proc active_edge {pin} {
  set found ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# Tell whether a clock edge arrives at the pin
proc clock_arrives {pin edge} {
  set found 0
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    if {[string match "*(clock *" [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  return $found
}

# Count register clock pins that no active clock edge reaches
sta::worst_slack_cmd max
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set edge [active_edge $pin]
  if {$edge eq "" || ![clock_arrives $pin $edge]} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "sdc_read: no active clock edge at [get_full_name $pin]"
    }
  }
}
puts "sdc_read: $unclocked of [llength [all_registers -clock_pins]] register clock pins get no active clock edge"

# Run every setup check
set clean [check_setup -verbose]
write_sdc -no_timestamp $::env(SDC_WRITTEN)
puts "sdc_read: result clean=$clean unclocked=$unclocked"
