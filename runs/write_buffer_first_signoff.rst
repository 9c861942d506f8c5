First sign-off of the routed partition
======================================

The partition's first routed layout (clock tree, repair at the slow and fast
corners with a hold margin of 0.1 ns, global and detailed route, fill) went
through the whole sign-off run. Every check of timing, layout and decks
passed. Two layout checks failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": fill_entry[5], gnt_entry[5]
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 153 ports meet logic with no buffer or pad between: cand_burst[13], cand_burst[15], ...

The entry ports are six bits wide so that depths up to 48 fit, and at the
chosen depth of 32 the top bit is not read. That is intended, so the two pins
are listed under ``[[allow]]`` with the reason. Repair had buffered some ports
for slew and left the others on their logic, so placement now puts a buffer on
every port before it repairs slew and load.

The top level showed the same port fault (150 ports) and one load over the
limit in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer12119/X 305.7 fF (at most 300)

Sign-off extracts the slow corner with 1.12 times the capacitance of the
platform's nominal rules, which the flow uses. Repair of slew and load now
keeps 15% of each limit in hand, at placement, global route and in the routed
repair.

=========================  ==============  ==============
Partition sign-off         first layout    second layout
=========================  ==============  ==============
setup slack (ns)           +1.404          +1.039
hold slack (ns)            +0.122          +0.114
electrical                 18 of 19        19 of 19
structure                  5 of 6          7 of 7
drc, lvs, antenna, ir      pass            pass
cell area (um2)            566,450         577,268
=========================  ==============  ==============

The second layout also took a changed RTL, so part of the change in setup
slack is the logic's.

The testbench, coverage, mutant and gate-level checks fail on the RTL itself
in both runs (for example ``test=random``: "second beat of a read does not
follow the first while host_rsp_ready is high"), so they say nothing of the
layout. They stand in the pending list.
