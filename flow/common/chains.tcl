# Scan chains along the clock tree

# Stitch each chain again, leaf by leaf
# The chains are stitched by place before the tree, so neighbours on a chain
# often hang on different leaves, whose skew then takes hold cells on every
# such step. Each chain keeps its flops, which now follow one another leaf
# by leaf, the leaves in the order of the first stitching, and no chain ends
# on a synchronizer's first stage. The chain record of the place order is
# read, and the new one written with the header given. first_port is the
# index of chain 0's scan_out port. Gives the count of repair buffers that
# fed the old steps and are taken out.
proc restitch_chains_by_leaf {place_record record header first_port} {
  set block [ord::get_db_block]
  set handle [open $place_record]
  set chains [dict create]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [llength $line] != 3} {
      continue
    }
    lassign [split $line] chain position name
    dict lappend chains $chain [$block findInst $name]
  }
  close $handle
  if {[dict size $chains] == 0} {
    error "restitch_chains_by_leaf: no chain in $place_record"
  }

  set handle [open $record w]
  puts $handle $header
  set removed 0
  dict for {chain members} $chains {
    if {[lsearch -exact $members NULL] >= 0} {
      error "restitch_chains_by_leaf: chain $chain names a flop that is not in the design"
    }

    # Find the chain's ends before the flops are taken apart
    set in_net [[[lindex $members 0] findITerm SI] getNet]
    set port_net [[$block findBTerm "scan_out\[[expr {$first_port + $chain}]\]"] getNet]
    set last_net [[[lindex $members end] findITerm QN] getNet]
    set driver [$port_net getFirstOutput]
    while 1 {
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "restitch_chains_by_leaf: scan_out of chain $chain is not reached from its last flop through buffers"
      }
      set out_iterm [[$driver getInst] findITerm A]
      if {[$out_iterm getNet] eq $last_net} {
        break
      }
      set driver [[$out_iterm getNet] getFirstOutput]
    }

    # Group the flops by leaf, in the order of their first flop
    set leaves [dict create]
    foreach inst $members {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [concat {*}[dict values $leaves]]
    set last [expr {[llength $order] - 1}]
    set other $last
    while {$other >= 0 && [regexp {sync\.stage1} [[lindex $order $other] getName]]} {
      incr other -1
    }
    if {$other != $last} {
      set end_flop [lindex $order $last]
      lset order $last [lindex $order $other]
      lset order $other $end_flop
    }

    # Wire the chain in its new order
    set stale {}
    foreach inst $order {
      set net [[$inst findITerm SI] getNet]
      if {$net ne "NULL" && $net ne $in_net} {
        lappend stale [$net getName]
      }
      [$inst findITerm SI] disconnect
    }
    set previous $in_net
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $handle "$chain $position [$inst getName]"
      incr position
    }
    $out_iterm connect $previous

    # Remove the repair buffers that fed the old steps and now drive nothing
    while {[llength $stale] > 0} {
      set stale [lassign $stale name]
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      lappend stale [$input getName]
    }
    puts "chains: chain $chain restitched over [dict size $leaves] clock leaves"
  }
  close $handle
  return $removed
}
