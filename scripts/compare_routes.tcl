# Routed wire comparison

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts stderr "compare_routes: $name is not set"
  exit 1
}

# Describe a net's wire
# Each path is written as its layer, points and vias, and the paths are
# sorted, so that the same shapes stored in another order compare equal.
# A patch counts by its position in the path, not by its size.
proc wire_description {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    switch -- [$decoder next] {
      0 - 1 - 2 {
        if {$path ne ""} {
          lappend paths $path
        }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 - 5 {lappend path [$decoder getPoint]}
      6 {lappend path [[$decoder getVia] getName]}
      7 {lappend path [[$decoder getTechVia] getName]}
      8 {lappend path patch}
      12 break
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return [join [lsort $paths] \n]
}

# Read the wires and cells of one database
proc read_database {file} {
  if {![file exists $file]} {
    puts stderr "compare_routes: $file does not exist"
    exit 1
  }
  puts "compare_routes: reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]

  # Describe the wires
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set wires [$net getName] [wire_description $net]
    }
  }

  # List the cells
  # Fillers are only counted, since each round places them again.
  set cells [dict create]
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return [list $wires $cells $fillers]
}

lassign [read_database [setting ROUTES_BEFORE]] before cells_before fillers_before
lassign [read_database [setting ROUTES_AFTER]] after cells_after fillers_after

# Read the nets that the round changed
set listed {}
set listed_file [setting ROUTES_CHANGED none]
if {$listed_file ne "none"} {
  set channel [open $listed_file]
  set listed [split [string trim [read $channel]] \n]
  close $channel
}

# Sort the nets
set unchanged 0
set changed {}
set removed {}
dict for {name wire} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  } elseif {[dict get $after $name] eq $wire} {
    incr unchanged
  } else {
    lappend changed $name
  }
}
set added [lmap name [dict keys $after] {
  if {[dict exists $before $name]} continue
  set name
}]
set unlisted [lmap name [concat $changed $added] {
  if {$name in $listed} continue
  set name
}]

# Compare the cells
set cells_same 0
set cells_changed 0
set cells_removed 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr cells_removed
  } elseif {[dict get $cells_after $name] eq $cell} {
    incr cells_same
  } else {
    incr cells_changed
  }
}
set cells_added [expr {[dict size $cells_after] - [dict size $cells_before] + $cells_removed}]

# Report
puts "compare_routes: cells $cells_same unchanged, $cells_changed moved or resized, $cells_added added, $cells_removed removed"
puts "compare_routes: fillers $fillers_before before, $fillers_after after"
puts "compare_routes: [dict size $before] nets before, [dict size $after] after"
puts "compare_routes: $unchanged unchanged, [llength $changed] changed, [llength $added] added, [llength $removed] removed"
puts "compare_routes: [llength $listed] nets listed as changed by the round"
puts "compare_routes: [llength $unlisted] changed or added nets not listed"
foreach name [lrange $unlisted 0 49] {
  puts "  not listed: $name"
}
foreach name [lrange $removed 0 49] {
  puts "  removed: $name"
}
