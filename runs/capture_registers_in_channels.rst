SRAM capture registers in the pin channels
==========================================

Every read data pin of a partition SRAM must meet its capture register in the
pin channel of its SRAM pair. Placement put all 128 there, but the timing
repair at global route moves cells along late paths, and the SRAM read path
is the latest in the partition. After the second layout three registers of
SRAM 1 stood outside its channel, two of them beyond the SRAM's far edge::

    u_data_store.g_sram[1].captured[27]  (628.32, 457.38)  behind max_cap13914 at (726.72, 287.28)
    u_data_store.g_sram[1].captured[28]  (656.64, 461.16)  behind max_cap13915 at (716.16, 381.78)
    u_data_store.g_sram[1].captured[29]  (713.76, 378.00)  pin at (669.82, 313.74)

We first held the registers with an inclusive region over each channel. The
placer treats such a region as a fence, kept every other cell out of the
channels, and the SRAMs' address, write data and mask nets then crowded the
channel mouths: global route failed, with 690 nets to cross the mouth of the
lower pair's channel over 271 tracks (the log lines are in the tools
folder's log excerpts).

The flow now finds the capture registers by query (the registers that an SRAM
read data pin drives, through any buffers), and after placement and after
each repair puts every one that left its channel at the nearest point of the
channel before legalization. In the next layout that moved 11 registers after
placement, 5 after the clock tree and 3 after global route, and every capture
register of the routed partition lies within 40 um of its SRAM pin row.

======================================  ===========  ===========  ===========
Partition                               no hold      fence        moved back
======================================  ===========  ===========  ===========
capture registers outside channels      3            0            0
global route                            passes       fails        passes
setup slack, flow's last report (ns)    +1.222       n/a          +1.486
hold slack, flow's last report (ns)     +0.123       n/a          +0.134
======================================  ===========  ===========  ===========

The same step holds the return buffer's capture registers at the top level.
