Scan enable in the layout
=========================

Both sign-off modes hold ``scan_en`` by case analysis, so its net is never
timed there, and the first placements left it as synthesis built it: one port
driving every scan flop and clock gate. Sign-off judges its fanout and slew in
both modes, and hold on the shift paths (Q to SCD), which the functional
constraints hide behind the same case analysis. The layout therefore frees the
enable after reading the constraints.

Freed with its functional budget of 3.75 ns, the enable became the worst
path of the partition (-3.07 ns to the SRAM capture registers' scan enable),
through a chain of inverters that timing-driven placement had built on it.
The path is in the tools folder's log excerpts.

With a zero input delay the partition met (+0.71 ns), but the top level,
whose enable crosses a die of 4.6 mm, still missed by 1.71 ns, and repair
would have spent cells on a path that no mode times. The layout now gives the
enable a zero input delay and five periods for setup (four for hold), which
stands for one period of the 40 ns shift clock. Repair then leaves its paths
alone, while the buffer tree and the hold repair of the shift paths stay.

=====================================  ===========  ===========  ===========
Setup, slow corner, placement          functional   zero delay   zero delay,
                                       budget                    5 periods
=====================================  ===========  ===========  ===========
partition, worst path                  -3.070       +0.712       +1.051
top level, worst path                  n/a          -1.714       0 failing
=====================================  ===========  ===========  ===========

The committed constraints are unchanged. The setting is the flow library's
``free_scan_enable``.
