# Netlist edits of ECO 1

set ::eco_cells {}
set ::eco_nets {}
set ::eco_count 0
set ::depends_memo [dict create]
set ::clone_memo [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# Give a cell's drive strength, the number after x in its name (xp5 counts as 0)
proc drive_strength {master} {
  if {[regexp {xp\d+_ASAP7} [$master getName]]} {
    return 0
  }
  if {![regexp {x(\d+)[a-z]*_ASAP7} [$master getName] -> strength]} {
    error "eco: no drive strength in [$master getName]"
  }
  return $strength
}

# Tell whether a net reaches a clock pin
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Add a cell or a net of the change, and note it for the record
proc new_net {purpose} {
  set name "eco1_net_[incr ::eco_count]"
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::eco_nets [list $name $purpose]
  return $net
}

proc new_cell {master_name name x y purpose} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {$name eq ""} {
    set name "eco1_cell_[incr ::eco_count]"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells [list $name $master_name $purpose]
  return $inst
}

# Tell whether a net's value depends on a source net, through logic only
proc depends_on {net source} {
  set key "[$source getName]|[$net getName]"
  if {[dict exists $::depends_memo $key]} {
    return [dict get $::depends_memo $key]
  }
  set result 0
  if {[$net getName] eq [$source getName]} {
    set result 1
  } else {
    set driver [driver_iterm $net]
    if {$driver ne "" && ![is_register [$driver getInst]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends_on [$iterm getNet] $source]} {
          set result 1
          break
        }
      }
    }
  }
  dict set ::depends_memo $key $result
  return $result
}

# Give a net that carries the function of a net with sources replaced
# The map takes source nets to their replacements. Only gates that depend on a source are copied, each next to its
# original, and buffers are passed through, since the touched nets are buffered again afterwards.
proc clone_net {net map purpose} {
  set name [$net getName]
  if {[dict exists $map $name]} {
    return [dict get $map $name]
  }
  set relevant {}
  dict for {source target} $map {
    if {[depends_on $net [[ord::get_db_block] findNet $source]]} {
      lappend relevant $source [$target getName]
    }
  }
  if {$relevant eq {}} {
    return $net
  }
  set key "$name|$relevant"
  if {[dict exists $::clone_memo $key]} {
    return [dict get $::clone_memo $key]
  }
  set driver [driver_iterm $net]
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_buffer $master]} {
    set result [clone_net [pin_net $inst A] $map $purpose]
  } else {
    lassign [$inst getLocation] x y
    set copy [new_cell [$master getName] "" $x $y "$purpose, copy of [$inst getName]"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [clone_net [$iterm getNet] $map $purpose]
      }
    }
    set result [new_net $purpose]
    [$copy findITerm [[$driver getMTerm] getName]] connect $result
  }
  dict set ::clone_memo $key $result
  return $result
}

# Add a register beside another that it travels with
# The new register takes the neighbour's cell, clock net and scan enable, and the neighbour's D logic with the map
# applied. It joins the neighbour's chain just ahead of it.
proc mirror_register {old_name new_name map purpose {neighbour_name ""} {cell ""}} {
  set old [find_inst $old_name]
  set neighbour [expr {$neighbour_name eq "" ? $old : [find_inst $neighbour_name]}]
  lassign [$neighbour getLocation] x y
  set new [new_cell [expr {$cell eq "" ? [[$old getMaster] getName] : $cell}] $new_name $x $y $purpose]
  $new setOrient [$neighbour getOrient]
  [$new findITerm CLK] connect [pin_net $neighbour CLK]
  [$new findITerm SE] connect [pin_net $neighbour SE]
  set output [new_net "$purpose, register output"]
  [$new findITerm QN] connect $output
  dict set map [[pin_net $old QN] getName] $output
  [$new findITerm D] connect [clone_net [pin_net $old D] $map $purpose]

  # Stitch ahead of the neighbour
  set scan_in [pin_net $neighbour SI]
  [$neighbour findITerm SI] disconnect
  [$new findITerm SI] connect $scan_in
  [$neighbour findITerm SI] connect $output
  lappend ::chain_inserts [list $new_name [$neighbour getName]]
  return $new
}

# Give the mean place of the instances whose names match a pattern
proc mean_place {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco: nothing matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Give the net behind a port's input buffer
proc buffered_port {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "eco: no port net $name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# Give a register's name as the chain records write it, with its brackets escaped
proc chain_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
}

# Write the chains with the new registers in them
proc write_chains {from to} {
  set input [open $from]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  set inserts [dict create]
  foreach pair $::chain_inserts {
    lassign $pair new old
    dict set inserts [chain_name $old] [chain_name $new]
  }
  set output [open $to w]
  set chains [dict create]
  foreach line $lines {
    if {[string match "#*" $line]} {
      puts $output $line
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      error "eco: unparsed chain line: $line"
    }
    if {[dict exists $inserts $name]} {
      dict lappend chains $chain [dict get $inserts $name]
      dict unset inserts $name
    }
    dict lappend chains $chain $name
  }
  if {[dict size $inserts] > 0} {
    error "eco: no chain holds [dict keys $inserts]"
  }
  dict for {chain names} $chains {
    if {[llength $names] > 450} {
      error "eco: chain $chain holds [llength $names] registers"
    }
    set position 0
    foreach name $names {
      puts $output "$chain $position $name"
      incr position
    }
  }
  close $output
}

# Give the signal nets whose pins changed, new nets included
proc touched_nets {pins_before} {
  set touched [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  return $touched
}

# Note the cells that repair added
proc record_repair_cells {places_before} {
  set known [dict create]
  foreach cell $::eco_cells {
    dict set known [lindex $cell 0] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] && ![dict exists $known $name]
        && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend ::eco_cells [list $name [[$inst getMaster] getName] "repair of a touched net"]
    }
  }
}

# Stop if a start cell moved, changed its cell or went away
# Fillers are left out, since the rows are filled again.
proc check_start_cells {places_before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name place} $places_before {
    lassign $place master x y
    if {[string match FILLER* $master]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
      puts "eco: start cell $name changed"
      incr changed
    }
  }
  if {$changed > 0} {
    error "eco: $changed start cells moved, changed or went away"
  }
  puts "eco: every start cell in place"
}

# Give a pin's worst slack of a kind, or an empty string where it is untimed
proc pin_slack {name kind} {
  if {[catch {sta::find_pin $name} pin] || $pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set slack [get_property $pin slack_$kind]
  if {$slack eq "INF" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Write the record of the change
proc write_record {file pins_before} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set output [open $file w]
  puts $output "# ECO 1 record, written by eco/eco1/eco.tcl"
  puts $output "# cell NAME CELL X_UM Y_UM SETUP_PS HOLD_PS PURPOSE (slack at the cell's output, or at D for a register)"
  set worst_setup ""
  set worst_hold ""
  set kinds [dict create]
  foreach cell $::eco_cells {
    lassign $cell name master purpose
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    dict incr kinds $master
    lassign [$inst getLocation] x y
    set pin D
    if {![[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [[$iterm getMTerm] getName]
        }
      }
    }
    set setup [pin_slack "$name/$pin" max]
    set hold [pin_slack "$name/$pin" min]
    if {$setup ne "" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
      set worst_setup [list $setup $name/$pin]
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
      set worst_hold [list $hold $name/$pin]
    }
    puts $output [format "cell %s %s %.3f %.3f %s %s %s" $name $master [expr {double($x) / $unit}] \
      [expr {double($y) / $unit}] [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] \
      [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}] $purpose]
  }
  set rerouted 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      puts $output "net $name [expr {[dict exists $pins_before $name] ? "changed" : "new"}] [llength $pins] pins"
      incr rerouted
    }
  }
  dict for {master count} $kinds {
    puts $output "kind $master $count"
  }
  puts $output [format "summary cells_added %d nets_rerouted %d worst_setup_ps %s worst_hold_ps %s" \
    [llength $::eco_cells] $rerouted [format %.1f [lindex $worst_setup 0]] [format %.1f [lindex $worst_hold 0]]]
  puts $output "worst_setup_pin [lindex $worst_setup 1]"
  puts $output "worst_hold_pin [lindex $worst_hold 1]"
  close $output
  puts [format "eco: %d cells added, %d nets rerouted, new paths' worst setup %.1f ps at %s and hold %.1f ps at %s" \
    [llength $::eco_cells] $rerouted [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] \
    [lindex $worst_hold 1]]
}
