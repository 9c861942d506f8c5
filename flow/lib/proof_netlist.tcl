source [file dirname [info script]]/setup.tcl

read_views slow
load_stage $::env(STAGE)

# The RTL ties the scan outputs low and the flow stitches them, so the netlist that is
# compared with the RTL leaves them out.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $::env(DROP_PORTS) [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog $::env(NETLIST)
