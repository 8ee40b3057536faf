# ECO 2 routing with every other wire held

# Read the kit and the patched layout
# The session starts from the DEF, because the held wires are rebuilt as special wiring, which crashed on a
# database read from the flow's own file.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set unit [$block getDbUnitsPerMicron]

# Read the plan
set route [dict create]
set branches {}
set input [open $results/route_plan.txt]
foreach line [split [read $input] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  switch [lindex $line 0] {
    route {
      dict set route [lindex $line 1] 1
    }
    branch {
      lappend branches [lrange $line 1 end]
    }
    default {
      error "route: unparsed plan line: $line"
    }
  }
}
close $input

# Give each branch a net of its own from the tapped net's load to the spare pin
# The tapped net is held with all its wires, so the branch is routed as a net of two pins and joins the tapped
# net at the load's pin once it is spliced back.
set count 0
set branch_map [open $results/branch_map.txt w]
puts $branch_map "# Branch nets of ECO 2 and the nets they join, written by eco/eco2/route.tcl"
foreach branch $branches {
  lassign $branch tapped spare pin load load_pin
  set net [$block findNet $tapped]
  set spare_term [[$block findInst $spare] findITerm $pin]
  set load_term [[$block findInst $load] findITerm $load_pin]
  foreach iterm [list $spare_term $load_term] {
    if {[$iterm getNet] ne $net} {
      error "route: $spare/$pin or $load/$load_pin is not on $tapped"
    }
  }
  set branch_net [odb::dbNet_create $block eco2_branch_[incr count]]
  foreach iterm [list $spare_term $load_term] {
    $iterm disconnect
    $iterm connect $branch_net
  }
  dict set route [$branch_net getName] 1
  puts $branch_map "[$branch_net getName] $tapped"
}
close $branch_map

# Bound the routed nets' pins, with room around them
set window ""
dict for {name flag} $route {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$window eq ""} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
set margin [expr {20 * $unit}]
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "route: [dict size $route] nets to route, window [lmap v $window {expr {$v / double($unit)}}] um"

# Hold every other signal net
# A net with wires in the window keeps them as special wiring, which the router sees and leaves. The others only
# become special, since the router works nowhere near them, and nothing of this session is kept but the new wires.
proc hold_wire {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
}

lassign $window x0 y0 x1 y1
set held 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
      hold_wire $net
      incr kept
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held, $kept of them with their wires near the change"

# Route the change on M2 to M4
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt \
  -verbose 1

# Write the routed nets
write_def $results/route.def
puts "route: done"
