source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/write_buffer/settings.tcl

read_views slow
load_stage 3_scan
read_constraints $flow/write_buffer/func.sdc

# SUPPLY NETS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails join the vertical TopMetal1 straps, which are also the partition's supply pins
# for the parent's TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 {*}$topmetal1_strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross the SRAMs' Metal4 supply pins and join the TopMetal1 straps above.
# Metal5 straps over the logic as well left the rails unconnected in bands around each
# strap, since the rails' via stacks to TopMetal1 must pass them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 {*}$sram_metal5_strap
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies $build/reports/4_grid_supplies.rpt $supply_nets

save_stage 4_grid
