# ============================================================================
# pdn.tcl
# Lane power grid, M1/M2 rails and M5/M6 straps
# ============================================================================

source flow/common.tcl

read_cell_libs
read_db $level_dir/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================
# Rails follow the cell rows on M1 and M2. Straps on M5 and M6 share one
# 5.4 um pitch (20 rows), so every M6 strap crosses every M5 strap. The M6
# straps become the lane's supply pins, which the top reaches from M7.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS
require_supplies

write_db $level_dir/3_pdn.odb
write_stage_summary 3_pdn
