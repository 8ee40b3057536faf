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

# Give the tile's own insertion delay from its view of a corner, midway between the early and late clock arcs
proc tile_insertion_delay {corner} {
    set libs [expr {$corner eq "fast" ? $::env(FAST_ADDITIONAL_LIBS) : $::env(ADDITIONAL_LIBS)}]
    set handle [open [lsearch -inline $libs *sfu_tile_$corner.lib]]
    set view [read $handle]
    close $handle
    foreach type {min max} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([0-9.]+)}]
        if {![regexp $pattern $view -> delay($type)]} {
            error "the tile's $corner view gives no ${type}_clock_tree_path"
        }
    }
    return [expr {($delay(min) + $delay(max)) / 2}]
}

# Give a pin's clk arrival at a corner, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin: $text"
    }
    return [expr {($early + $late) / 2}]
}

# Give the mean clk arrival at the tiles' registers at a corner: the tile pins' mean and the tile's own delay
proc tile_register_arrival {corner} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sfu_tile"} {
            set sum [expr {$sum + [clock_arrival [$inst getName]/clk $corner]}]
            incr count
        }
    }
    return [expr {$sum / $count + [tile_insertion_delay $corner]}]
}

# Source the router's own settings for a step, where STEP_SETTINGS holds a file for it
proc step_settings {step} {
    set file [file join $::env(STEP_SETTINGS) $step.tcl]
    if {[file exists $file]} {
        puts "settings: $file"
        uplevel #0 [list source $file]
    }
}
