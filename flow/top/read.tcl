# Top design and libraries

# Read the kit, the SRAMs and the tile abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Read the timing views
# Stages from the clock tree on time and repair both corners.
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}

# Read the stage's input
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Give the tile's own insertion delay from its slow view, midway between the early and late clock arcs
proc tile_insertion_delay {} {
    set handle [open [lsearch -inline $::env(ADDITIONAL_LIBS) *sfu_tile_slow.lib]]
    set view [read $handle]
    close $handle
    foreach type {min max} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([0-9.]+)}]
        if {![regexp $pattern $view -> delay($type)]} {
            error "the tile's slow view gives no ${type}_clock_tree_path"
        }
    }
    return [expr {($delay(min) + $delay(max)) / 2}]
}
