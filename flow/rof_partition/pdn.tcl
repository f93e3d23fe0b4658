# Partition power grid

# Supply connections
# The SRAM's array supply VDDARRAY! is joined to VDD, as the block has a single supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid with the block's supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.4 -offset 12.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the macro's upright Metal4 supply pins. VDD! covers only the 47 um next
# to the pin edge, so the pattern repeats every 40 um from 10 um above the lower edge: an R0
# macro gets its VDD strap 10 um from its pin edge, a mirrored one 5 um from it.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 5.0 -spacing 5.0 -pitch 40.0 -offset 10.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
