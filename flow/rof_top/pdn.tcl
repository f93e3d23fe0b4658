# Top power grid

# Supply connections
# The partitions' VDD and VSS pins follow the cell rules. The SRAM's array supply VDDARRAY! is
# joined to VDD, as the block has a single supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid with the top's supply pins on TopMetal2
# TopMetal2 straps are 10 um wide, so each keeps at least 5 um, here 10 um, to its neighbours
# along their whole run.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 80.0 -offset 60.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, joined from the TopMetal2 straps to their TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells rof_partition -grid_over_boundary -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Output FIFO SRAMs
# Metal5 straps cross the macro's upright Metal4 supply pins. VDD! covers only the 47 um next
# to the pin edge, so the first strap lies 10 um above it.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 5.0 -spacing 5.0 -pitch 40.0 -offset 10.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
