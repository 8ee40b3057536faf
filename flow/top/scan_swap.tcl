# Top scan flop swap

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/../tile/scan_cells.tcl

# Swap every flop for its scan twin
# Each flop is made again under its own name, because the twin has more pins than swapMaster allows. The reset
# synchronizers' flops have an asynchronous reset, which no scan flop of the kit has, so they stay off the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[string match DFFASR* [$master getName]]} {
        lappend kept [$inst getName]
        continue
    }
    lappend flops $inst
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

    # Tie SI to the flop's own output until the chains are stitched
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
}
puts "scan_swap: [llength $flops] flops take their scan twins, [llength $kept] asynchronous flops stay: [join $kept {, }]"

# Connect the new cells' supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(RESULTS_DIR)/scan_swap.odb
puts "scan_swap: done"
