set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)
read_lef {*}$::env(LEF_FILES)

# DESIGN
set options {}
foreach box $::env(BLACKBOXES) { lappend options -blackbox $box }
read_rtl -top $design {*}$options {*}$::env(RTL_FILES)

# Registers keep their names and are neither merged nor dropped as constants, so that the
# sign-off comparison with the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# An always-enabled clock gate would otherwise be folded into its clock.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 > $out/timing.rpt
write_netlist $out/$design.v
write_register_record $out/registers.tsv
