# A run under --no-guess ends on the checks named here, those that suit its stage. Between
# the scan swap and the stitching the scan data pins are open, so they are not yet timed.
# From the clock tree on, the stages load the slow and the fast corner together. The checks at
# the end name no corner and take the first, the slow one, which the tool reports as STA-1556;
# each stage's report gives hold at the fast corner.
# The router names the technology LEF's rules that no step of its own holds (DRT-9890):
# preferred via enclosures, which are advice, metal density, which is left to fill, and
# current density, which no target of ours judges.
# A partition pin with no gate behind it has no antenna figure in the abstract (ANT-9312).
# At the depth of 32 entries the partition leaves the top bit of its entry ports unread.
set script $::env(STAGE_SCRIPT)
set corners STA-1556
set router DRT-9890
set antennas ANT-9312
switch [file rootname [file tail $script]] {
    scan { check_run clocked }
    pdn { check_run {power_grid clocked} }
    place { check_run {placement power_grid clocked timed} }
    cts - groute { check_run -allow [list $corners $antennas] {placement power_grid clocked timed} }
    route { check_run -allow [list $corners $router $antennas] {placement power_grid routed route_violations clocked timed} }
    final { check_run -allow [list $corners $router $antennas] {placement power_grid routed route_violations antennas clocked timed} }
    proof_netlist { check_run placement }
    default { check_run {clocked timed} }
}

# REPAIR ON EXTRACTED WIRES
# Rounds of repair, routing and extraction, each kept only if it gains. The command extracts
# with one set of rules for every corner, so setup and the limits are repaired on the slow
# corner's rules and hold on the fast corner's.
proc repair_after_route {setup_rules hold_rules setup_margin hold_margin limit_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $setup_rules] \
        -setup_margin $setup_margin -skip_hold \
        -design_args [list -cap_margin $limit_margin -slew_margin $limit_margin]
    repair_routed_timing -extract_args [list -ext_model_file $hold_rules] \
        -hold_margin $hold_margin -skip_design
}

source $script
