# Small tile settings

set utilization 0.60
set_routing_layers -signal M2-M6 -clock M4-M6
