# Tile scan stitching

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
open_stage place_global

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set chain_limit 450

# Collect the scan flops with their places
# Spare flops are left out by name, because their clock and scan pins are tied
# low and a chain through one could not shift.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
set length [expr {int(ceil(double($total) / $chain_count))}]
if {$length > $chain_limit} {
  error "scan_stitch: $total flops need chains of $length, over $chain_limit"
}
puts "scan_stitch: $total flops in $chain_count chains of up to $length"

# Order each chain by place
# The flops are cut into columns of equal count from west to east, one
# column a chain. Each chain climbs the west half of its column and comes
# back down the east half, so it starts and ends at the spine edge, where
# the scan pins are.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [expr {$chain * $total / $chain_count}]
  set end [expr {($chain + 1) * $total / $chain_count - 1}]
  set column [lrange $by_x $start $end]
  set half [expr {[llength $column] / 2}]
  set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Make a placed buffer
proc place_buffer {name cell input x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# Stitch the chains
# SDFH has QN only, so the data inverts at every stage. The swap gave every
# flop a net on QN. Each scan_in port gets a buffer, and each scan_out port
# keeps the port buffer that drove it from the tie cell.
set record [open $out/scan_chains_place.txt w]
puts $record "# chain position instance; each stage inverts (QN to SI)"
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set first [lindex $members 0]
  lassign [$first getLocation] x y
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [place_buffer scan_in_buffer_$chain BUFx2_ASAP7_75t_L $port_net $x $y]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $record "$chain $position [$inst getName]"
    incr position
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is driven by [[$driver_inst getMaster] getName], not by a port buffer"
  }
  set tie_net [[$driver_inst findITerm A] getNet]
  lappend ties [[$tie_net getFirstOutput] getInst]
  [$driver_inst findITerm A] connect $previous
  lassign [[lindex $members end] getLocation] x y
  $driver_inst setLocation $x $y
  puts "scan_stitch: chain $chain, [llength $members] flops"
}
close $record

# Remove the tie cell that held the scan outputs low
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Buffer scan_en
# Placement may already have buffered scan_en, so its loads are gathered
# through any buffers and those buffers removed. Each chain is then cut into
# groups of 32 neighbouring flops, each group fed by a buffer at its middle,
# and each chain's group buffers by one chain buffer. The clock gates' test
# enables join the nearest group. A port buffer drives the chain buffers.
set scan_enable [$block findNet scan_en]
set pending [list $scan_enable]
set gates {}
set old_buffers {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $cell]} {
      lappend gates $iterm
    } elseif {![string match SDFH* $cell]} {
      error "scan_stitch: scan_en reaches [$inst getName], a $cell"
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set port_buffer [place_buffer scan_en_buffer BUFx12f_ASAP7_75t_L $scan_enable \
  [expr {[[$block getCoreArea] xCenter]}] [[$block getCoreArea] yMin]]
set group_places {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set groups {}
  for {set start 0} {$start < [llength $members]} {incr start 32} {
    lappend groups [lrange $members $start [expr {$start + 31}]]
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set chain_net [place_buffer scan_en_chain_$chain BUFx8_ASAP7_75t_L $port_buffer \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set gx [expr {$sum_x / [llength $group]}]
    set gy [expr {$sum_y / [llength $group]}]
    set group_net [place_buffer scan_en_group_${chain}_$index BUFx4_ASAP7_75t_L $chain_net $gx $gy]
    foreach inst $group {
      [$inst findITerm SE] connect $group_net
    }
    lappend group_places [list $group_net $gx $gy]
    incr index
  }
}
foreach iterm $gates {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach place $group_places {
    lassign $place net gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "scan_stitch: scan_en drives [llength $group_places] group buffers and [llength $gates] clock gates, in place of [llength $old_buffers] buffers"

connect_supplies
save_stage scan_stitch
report_stage scan_stitch placement
