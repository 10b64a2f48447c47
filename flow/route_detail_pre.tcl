# ----------------------------------------------------------------
# route_detail_pre.tcl  Filler cells ahead of detailed routing
# ----------------------------------------------------------------

# Fillers placed before detailed routing come out clean. FILL_CELLS holds no
# decap cells.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
