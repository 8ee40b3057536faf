# Changes to a routed database

# Time the extracted wires at both corners
proc read_extracted_wires {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Give each signal net's pins, to find the nets that an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Swap SLVT cells with setup slack for their LVT twins
# A twin has the same size and pins, so the routes stay. Cells on a clock
# net and cells set dont_touch keep their threshold. Every cell whose
# outputs keep more than keep plus 20 ps of setup slack is swapped, and the
# swaps on each path that then falls under keep are taken back, worst path
# first. Gives the number of cells that keep the LVT twin.
proc recover_leakage {keep} {
  set db [ord::get_db]
  set swapped [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [$db findMaster [regsub {_SL$} $name {_L}]]
    if {$twin eq "NULL"} {
      continue
    }
    set spare 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set spare 0
      } elseif {[get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max] < $keep + 20.0} {
        set spare 0
      }
    }
    if {$spare} {
      dict set swapped [$inst getName] [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
  }
  puts "eco: [dict size $swapped] SLVT cells swapped for their LVT twins"

  # Take back the swaps on paths that fall under keep
  set restored 0
  for {set round 1} {$round <= 50} {incr round} {
    if {1e12 * [sta::worst_slack_cmd max] >= $keep} {
      break
    }
    set found 0
    foreach path [find_timing_paths -path_delay max -slack_max $keep -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_full_name [get_property $pin instance]} name] || ![dict exists $swapped $name]} {
          continue
        }
        lassign [dict get $swapped $name] inst master
        $inst swapMaster $master
        dict unset swapped $name
        incr restored
        incr found
      }
    }
    if {$found == 0} {
      break
    }
  }
  puts [format "eco: %d swaps taken back, %d kept, worst setup slack %.1f ps" $restored [dict size $swapped] \
    [expr {1e12 * [sta::worst_slack_cmd max]}]]
  return [dict size $swapped]
}

# Legalize the cells that an edit added or resized
# Every other cell is locked, so that only these move.
proc place_new_cells {known} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Give the placed cells with their masters and places
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Take the wires off every net whose pins changed or moved
# The router then routes these nets again from the incremental global routes.
proc clear_touched_wires {pins_before places_before} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name]} {
      lassign [dict get $places_before $name] master x y
      if {[list $x $y] eq [$inst getLocation] && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  set cleared 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: [llength [lsort -unique $touched]] nets touched, $cleared wires cleared for routing"
}
