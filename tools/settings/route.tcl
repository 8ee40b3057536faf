# Router settings before top routing

# Estimate wires from the extraction rules
# The platform's layer values price the clock routes well above extraction: on the global routes of release 1.0.1
# the top's registers came out 48 to 84 ps later on the clock than the extracted routes, and the tile pins 23 ps
# later. With the extraction rules read, the estimates came within -5 to +13 ps of extraction.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
