# ASAP7 libraries and corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Read technology and cells, for a stage that starts from a netlist
proc read_platform_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
}

# Read slow and fast timing and bar cells
# RVT is read only for the port driver that the constraints name. DFFHQx4
# and DFFLQx4 have no scan twin, and the fractional strengths are barred as
# in the platform.
proc read_platform_timing {} {
  global platform_dir lib_dir
  define_corners slow fast
  foreach {corner stem} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
      foreach group [list AO_${vt}_${stem}_nldm_211120.lib.gz INVBUF_${vt}_${stem}_nldm_220122.lib.gz \
                       OA_${vt}_${stem}_nldm_211120.lib.gz SEQ_${vt}_${stem}_nldm_220123.lib \
                       SIMPLE_${vt}_${stem}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
      }
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${stem}_nldm_220122.lib.gz
  }
  set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Set the wire parasitics, once a design is linked
proc read_platform_wires {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
