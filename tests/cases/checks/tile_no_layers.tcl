# Small tile settings without routing layers

set utilization 0.60
