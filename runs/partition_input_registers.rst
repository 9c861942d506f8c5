Partition inputs registered at their pins
=========================================

The flat timing check of layout runs 3 and 4 passed on slack but failed the
partitions' input budget of 3.75 ns in all four placements::

    FAIL u_write_buffer_1: input req_burst[7] arrives 5.682 ns after its mean clock, budget 3.750

Each request bit left one intake register near the south edge and ran to all
four partitions. The partition's timing view registers these pins at once,
so the top level's own slack never showed the wire, and the flow had no
reason to shorten it.

Run 6 gave each partition its own request register, loaded only for
requests to that partition, and placement puts every register that alone
drives a partition input just outside the partition's halo, beside its pin,
with any buffer that placement had already put between them. The requests
then arrived in time, and the next input in line was the grant::

    FAIL u_write_buffer_2: input gnt_valid arrives 5.516 ns after its mean clock, budget 3.750

The grant's taken check and bank decode sat behind the capture register at
the south edge, so a gate and the whole spine wire lay inside the budget.
Run 8 adds a grant copy per partition with the check ahead of it. The
capture register stays for the fill, the poison burst and the counters, and
the cycle in which a partition sees the grant is unchanged.

Run 6 also failed sign-off's electrical check on three pins, where the
router had led nets round the crowded south spine (a 1,218 um route for a
246 um span)::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _24173_/Y 303.9 fF (at most 300)
    fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_return_buffer.g_sram[0].u_sram.u_macro/B_ADDR[0] 0.3946 ns (at most 0.38)

The flow's own extraction read the slew at the SRAM pin as 0.25 ns, and the
same netlist timed on sign-off's parasitics gave 0.39 ns, so the flow's
post-route repair saw nothing to mend. Run 7 lowered the top's placement
density from 0.60 to 0.50, and sign-off found no pin over a limit.

==============================================  ===========  ===========  ===========
Top level                                       run 6        run 7        run 8
==============================================  ===========  ===========  ===========
request registers per partition                 yes          yes          yes
grant registers per partition                   no           no           yes
placement density                               0.60         0.50         0.50
global route, edges over adjusted capacity      8,949        9,341        7,205
setup slack, flow's last report (ns)            +0.564       +0.764       +0.519
setup slack, sign-off (ns)                      +0.371       +0.562       +0.065
hold slack, sign-off (ns)                       +0.055       +0.008       +0.075
pins over a load or slew limit, sign-off        3            0            0
latest partition input, flat, slow (ns)         5.516        not run      3.626
most demanding partition output, flat (ns)      3.134        not run      2.896
==============================================  ===========  ===========  ===========

Runs 6 to 8 were judged by partial sign-off runs (parasitics, electrical,
slack) and the flat timing check on those runs' extraction, with the
partition's extraction from its whole sign-off run. The whole sign-off of
run 8 is in the run table.

Run 8's worst setup path in sign-off runs from a head register of the host
intake through the long wires to the request copies and the dispatch
decision to the skid register's clock gate. The flow read it 0.45 ns better
than sign-off, because the buffers that drive the copies' wires are small.
It is the top level's narrowest margin.
