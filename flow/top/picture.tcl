# Layout picture of a top stage

# Read the abstracts and the stage's DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# Draw the whole die with the supply mesh and the rows hidden, so that the cells show
# PICTURE names another file, and PICTURE_RESOLUTION gives um per pixel in place of 0.25.
set image [file normalize $::env(RESULTS_DIR)/$::env(STAGE).png]
if {[info exists ::env(PICTURE)]} {
    set image [file normalize $::env(PICTURE)]
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
file delete -force $image
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} $image
if {![file exists $image]} {
    error "picture: no image written to $image"
}
puts "picture: wrote $image"
