# Scan flop swap

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
source [file dirname [info script]]/scan_cells.tcl
open_stage floorplan

# Swap every flop for its scan twin
# The router has no scan insertion that serves this kit, so the swap is
# made on the database.
# The twin has more pins than the flop, which swapMaster refuses, so each
# flop is made again under its own name. A flop without a twin would leave
# a register off the chains, which is an error here.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    error "scan_swap: $name is a [[$inst getMaster] getName], which has no scan twin"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable

  # Tie SI to the flop's own output until the chains are stitched, so that
  # no input floats through placement
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $output
}
puts "scan_swap: [llength $flops] flops take their scan twins"

save_stage scan_swap
report_stage scan_swap
