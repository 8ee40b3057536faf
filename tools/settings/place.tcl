# Router settings before top placement

# Leave out the cures against switching neighbours
# Repairs would otherwise buffer every net into a tile and every wire that may cross the tiles on M6 or M7 against
# crosstalk, which no limit asks for. At global route that took 50,000 buffers. The setting is kept in the
# database for the later stages.
set_signoff_parts -noise_cures 0
