# ----------------------------------------------------------------
# pdn.tcl  Power grid with SRAM straps
# ----------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip
# and carries nothing here. The rails join TopMetal1 by via stacks, which
# leaves Metal5 free for signals between the macros.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.00 -spacing 31.80 -pitch 75.60 -offset 16.00
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross each macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!),
# which run the full macro height, and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -spacing 8.00 -pitch 20.00 -offset 4.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
