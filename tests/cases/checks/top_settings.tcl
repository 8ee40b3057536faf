# Small top settings

set utilization 0.54
set_routing_layers -signal M2-M7 -clock M4-M7
tapcell -distance 25 -tapcell_master TAPCELL_TINY -endcap_master TAPCELL_TINY \
    -halo_width_x 1.0 -halo_width_y 1.0
