# A run under --no-guess ends on the checks named here, those that suit its stage. Between
# the scan swap and the stitching the scan data pins are open, so they are not yet timed.
set script $::env(STAGE_SCRIPT)
switch [file rootname [file tail $script]] {
    scan { check_run clocked }
    pdn { check_run {power_grid clocked} }
    place { check_run {placement power_grid clocked timed} }
    proof_netlist { check_run placement }
    default { check_run {clocked timed} }
}
source $script
