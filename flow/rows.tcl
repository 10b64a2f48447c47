# ----------------------------------------------------------------
# rows.tcl  Placement rows with macro keep-outs
# ----------------------------------------------------------------

# The keep-out leaves pin access and room for hold buffers at the SRAM edges.
# Between rows B and C it is wider than half the gap, so that no row is left there.
cut_rows -halo_width_x $::env(FLOORPLAN_MACRO_HALO) -halo_width_y $::env(FLOORPLAN_MACRO_HALO)
