# ECO 2 on the routed top of the 900 MHz grade

source flow/top/read.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set unit [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

# Give the distance in um between the centres of two instances
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {abs(([$box_a xMin] + [$box_a xMax]) - ([$box_b xMin] + [$box_b xMax])) / 2.0}]
  set dy [expr {abs(([$box_a yMin] + [$box_a yMax]) - ([$box_b yMin] + [$box_b yMax])) / 2.0}]
  return [expr {($dx + $dy) / $::unit}]
}

# Read the list of used spares
set used [dict create]
set input [open eco/eco2/spares_used.txt]
foreach line [split [read $input] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name cell
  set pins [lrange $line 2 end]
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $cell || ![llength $pins]} {
    error "eco: spares_used.txt: $name is not a $cell, or lists no pin"
  }
  dict set used $name $pins
}
close $input

# Evaluate a net from the values of the ports at the end of its cone
# Every cell of the cone is taken at its Liberty function, so the cone must reach ports only, through gates and
# buffers. The memo holds the nets already known for one set of port values.
proc net_value {net values memo_name} {
  upvar $memo_name memo
  set name [$net getName]
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  if {[llength [$net getBTerms]]} {
    if {![dict exists $values $name]} {
      error "cone reaches port $name"
    }
    return [dict get $values $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [is_register [$driver getInst]]} {
    error "cone of [$net getName] reaches a register or an undriven net"
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  set function [get_property [lindex [get_lib_pins */$cell/[[$driver getMTerm] getName]] 0] function]
  if {![regexp {^[A-Z0-9()!*+^ ]+$} $function]} {
    error "eco: unparsed function of $cell: $function"
  }
  set terms [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set terms [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values memo]
    }
  }
  set expression [string map {* & + |} [regsub -all {[A-Z][A-Z0-9]*} $function {[dict get $terms &]}]]
  set value [expr [subst $expression]]
  dict set memo $name $value
  return $value
}

# Give the address ports' values for one address
proc address_values {address} {
  set values [dict create]
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set values "cfg_addr\[$bit\]" [expr {($address >> $bit) & 1}]
  }
  return $values
}

# Find the nets within a few gates of a port whose function of the address equals the given expression of a
proc find_address_net {port levels wanted} {
  set found {}
  set nets [list [find_net $port]]
  set seen [dict create]
  for {set level 0} {$level <= $levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [is_register $inst]} {
          continue
        }
        dict set seen [$inst getName] 1
        lappend next {*}[output_nets $inst]
      }
    }
    foreach net $next {
      set same 1
      for {set a 0} {$a < 256 && $same} {incr a} {
        set memo [dict create]
        if {[catch {net_value $net [address_values $a] memo} value]} {
          set same 0
        } elseif {$value != [expr $wanted]} {
          set same 0
        }
      }
      if {$same} {
        lappend found $net
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] nets near $port have the function $wanted"
  }
  return [lindex $found 0]
}

# Check that a set of ports reaches registers and outputs only through one net
proc check_only_path {ports through} {
  set nets [lmap port $ports {find_net $port}]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq $through} {
      continue
    }
    if {[llength [$net getBTerms]] && [lsearch -exact $ports [$net getName]] < 0} {
      error "eco: $ports reach port [$net getName] around [$through getName]"
    }
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        error "eco: $ports reach [pin_name $iterm] around [$through getName]"
      }
      if {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend nets {*}[output_nets $inst]
      }
    }
  }
}

# Give the net of a port's buffer tree and the load on it that stand nearest a spare
proc nearest_port_load {port spare} {
  set nets [list [find_net $port]]
  set best ""
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets {*}[output_nets $inst]
        continue
      }
      set d [distance $inst $spare]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $net $iterm]
      }
    }
  }
  return [lrange $best 1 2]
}

proc nearest_load {net spare} {
  set best ""
  foreach iterm [input_loads $net] {
    set d [distance [$iterm getInst] $spare]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $iterm]
    }
  }
  return [lindex $best 1]
}

# Find the address refusal and the MODE word decode
# The register file refuses every access whose address is not a word of its own. Its netlist forms that as one
# net from the address ports, and cfg_addr[1:0] reach nothing else, so a write that is made to look misaligned on
# that net alone is refused in full: no settings write starts, and the acknowledge carries cfg_error.
set refused [find_address_net {cfg_addr[0]} 3 {($a & 3) != 0 || ($a >> 2) > 8}]
check_only_path {{cfg_addr[0]} {cfg_addr[1]}} $refused
set mode_word [find_address_net {cfg_addr[2]} 4 {($a >> 2) == 1}]
puts "eco: address refusal on [$refused getName], MODE word decode on [$mode_word getName]"

# Take the spares of the group at the register file
set nand [find_inst spare_g00_nand2_1]
set nor [find_inst spare_g00_nor2_1]
set ao [find_inst spare_g00_ao22_1]
foreach iterm [$refused getITerms] {
  if {[$iterm isOutputSignal]} {
    set refusal_driver [$iterm getInst]
  }
}
foreach spare [list $nand $nor $ao] {
  if {![dict exists $used [$spare getName]]} {
    error "eco: [$spare getName] is not in spares_used.txt"
  }
  if {[distance $spare $refusal_driver] > 10.0} {
    error "eco: [$spare getName] stands [distance $spare $refusal_driver] um from the refusal's driver"
  }
}
if {[dict size $used] != 3} {
  error "eco: spares_used.txt lists [dict size $used] spares, and the change uses 3"
}

# Find the write strobe and data bits beside the spares
lassign [nearest_port_load cfg_write $nand] write write_sink
lassign [nearest_port_load {cfg_wdata[1]} $nand] bit1 bit1_sink
lassign [nearest_port_load {cfg_wdata[0]} $nor] bit0 bit0_sink
set mode_sink [nearest_load $mode_word $ao]
foreach {what net sink} [list cfg_write $write $write_sink {cfg_wdata[1]} $bit1 $bit1_sink {cfg_wdata[0]} $bit0 $bit0_sink \
    "MODE word" $mode_word $mode_sink] {
  puts "eco: $what tapped on [$net getName] at [pin_name $sink]"
}

# Free the used spares and their group's tie nets
# The flow set dont_touch on every spare gate and tie net so that repair would leave them alone, and the database
# refuses to connect or disconnect a pin of a dont_touch cell or net. Only the three spares and the tie nets of
# their group are freed, and set dont_touch again after the change.
set ties [list [find_net spare_g00_low] [find_net spare_g00_high]]
foreach object [concat [list $nand $nor $ao] $ties] {
  $object setDoNotTouch 0
}

# Map the reserved MODE write onto the spares
# The NAND2 and NOR2 form cfg_write AND cfg_wdata[1] AND NOT cfg_wdata[0]. The AO22 ORs that, gated by the MODE
# word, into the address refusal, with its A pair both on the old refusal, and takes over every load of it.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![regexp {^spare_g\d+_(low|high)$} [$old getName]]} {
    error "eco: [pin_name $iterm] is not on a tie net"
  }
  if {[lsearch -exact [dict get $::used [$inst getName]] $pin] < 0} {
    error "eco: [pin_name $iterm] is not listed in spares_used.txt"
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::rewired [pin_name $iterm]
}
set ::rewired {}
set write_bit1_n [odb::dbNet_create $block eco2_write_bit1_n]
set reserved [odb::dbNet_create $block eco2_reserved_mode_write]
set refused_new [odb::dbNet_create $block eco2_address_refused]
set refusal_loads [input_loads $refused]

rewire $nand A $write
rewire $nand B $bit1
[$nand findITerm Y] connect $write_bit1_n
rewire $nor A $write_bit1_n
rewire $nor B $bit0
[$nor findITerm Y] connect $reserved
rewire $ao A1 $refused
rewire $ao A2 $refused
rewire $ao B1 $reserved
rewire $ao B2 $mode_word
[$ao findITerm Y] connect $refused_new
foreach iterm $refusal_loads {
  $iterm disconnect
  $iterm connect $refused_new
}
puts "eco: [llength $refusal_loads] loads moved from [$refused getName] to [$refused_new getName]:\
  [lmap iterm $refusal_loads {pin_name $iterm}]"

# Check the pins against the list
set listed 0
dict for {name pins} $used {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set on_tie [regexp {^spare_g\d+_(low|high)$} [[$iterm getNet] getName]]
    if {[lsearch -exact $pins $pin] >= 0} {
      incr listed
      if {$on_tie || [lsearch -exact $::rewired "$name/$pin"] < 0} {
        error "eco: $name/$pin is listed but was not taken off its tie"
      }
    } elseif {!$on_tie} {
      error "eco: $name/$pin is off its tie but not listed"
    }
  }
}
if {$listed != [llength $::rewired]} {
  error "eco: $listed listed pins, [llength $::rewired] rewired"
}
foreach object [concat [list $nand $nor $ao] $ties] {
  $object setDoNotTouch 1
}
puts "eco: $listed spare pins taken off the ties: $::rewired"

# Clear the wires that no longer fit their pins
# The refusal and both tie nets lost pins, so their wires are drawn again. They stand within the group and the
# register file. The tapped nets keep every wire, and each gets a branch from the load named in the plan.
set route {}
foreach net [list $refused $refused_new $write_bit1_n $reserved {*}$ties] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend route [$net getName]
}

# Write the patched layout and the routing plan
write_db $results/edit.odb
write_def $results/edit.def
set plan [open $results/route_plan.txt w]
puts $plan "# Routing plan of ECO 2, written by eco/eco2/eco.tcl"
foreach name $route {
  puts $plan "route $name"
}
foreach {net spare pin sink} [list $write $nand A $write_sink $bit1 $nand B $bit1_sink $bit0 $nor B $bit0_sink \
    $mode_word $ao B2 $mode_sink] {
  puts $plan "branch [$net getName] [$spare getName] $pin [[$sink getInst] getName] [[$sink getMTerm] getName]"
}
close $plan
puts "eco: [llength $route] nets to route whole, 4 branches; plan in $results/route_plan.txt"
puts "eco: done"
