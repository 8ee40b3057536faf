# Layout picture of the ECO level

# Read the abstracts and the ECO's DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_DESIGN).def

# Keep only the cells that the ECO added, with the SRAMs and the tiles
# The session writes nothing back, and selection needs the GUI, so the other standard cells are taken out of this
# session's copy of the design.
set record [open $::env(RESULTS_DIR)/eco_record.txt]
set added [dict create]
while {[gets $record line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
        dict set added [lindex $line 1] 1
    }
}
close $record
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && ![dict exists $added [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "picture: [dict size $added] new cells drawn, $removed other cells left out"

# Draw the whole die with the wires, the supply mesh and the rows hidden, so that the new cells show
set image [file normalize $::env(PICTURE)]
file delete -force $image
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} $image
if {![file exists $image]} {
    error "picture: no image written to $image"
}
puts "picture: wrote $image"
