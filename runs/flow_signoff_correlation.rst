Flow against sign-off
=====================

Until layout run 8 the flow's last report read the top level's worst setup
0.45 ns better than sign-off, and an SRAM address pin's slew at 0.25 ns where
sign-off read 0.39 ns. The settings covered the gap with a setup margin of
0.5 ns after routing, a quarter of the slew and load limits held back, and a
ban on the smallest buffer. We looked for the cause in the parasitics.

Cause
-----

Both read the same extraction rules (the kit's nominal OpenRCX rules) with
the same engine, and sign-off's own parasitics read into the flow's timer
gave the worst top-level path within 0.01 ns of sign-off, so the timers
agree. Two things differed.

* Vias. The platform's wire values (``setRC.tcl``) set every via to 2 ohms,
  and TopVia1 and TopVia2 to 0.4 and 0.22 ohms, in the database. Extraction
  takes via resistance from the database, so every flow stage from the
  floorplan on extracted with a tenth of the technology LEF's values (20,
  4.0 and 2.2 ohms), which sign-off uses.
* Capacitance by corner. Sign-off extracts once with the nominal rules and
  scales the capacitance by 1.12 for the slow corner and 0.88 for the fast
  one, the spread of the kit's other rule sets, with resistance unscaled. The
  flow read one nominal extraction at both corners.

Estimates before routing take the platform's per-layer values, which are
fitted to routed designs and do not depend on the corner. Routed loads on the
spine's long wires came out up to 30% above them, which the margins on
estimated wires still cover.

The worst top-level path of run 8 (``head_be[4]`` to the skid register's
clock gate, five buffer stages of 100 to 300 fF each) read as follows on the
same routed layout:

======================================================  ==========
Extraction in the flow's timer                          Setup (ns)
======================================================  ==========
flow as it was (platform vias, nominal, both corners)   +0.608
LEF vias, nominal                                       +0.49
LEF vias, slow corner at 1.12 times the capacitance     +0.016
sign-off's parasitics                                   +0.07
sign-off                                                +0.065
======================================================  ==========

Fix
---

``set_wire_values`` now gives every cut layer the technology LEF's
resistance, read from the LEF itself, also in a database that an older flow
wrote. ``annotate_extracted`` writes the nominal extraction as the typical
corner's SPEF and slow and fast copies that differ only in the capacitance
unit, and each loaded corner reads its own. The repairs after routing extract
on their own, so they get a copy of the rules with every capacitance scaled
(``scaled_extraction_rules``): setup and the limits are repaired on the slow
corner's copy and hold on the fast corner's, in two calls, because one call
extracts with one set of rules for all corners. The partition's timing views
are written the same way, one session per corner. Commits 2db6316, 8119873
and cf46192.

Before and after
----------------

The ten worst endpoints of each level at the slow corner (setup) and the fast
corner (hold), as sign-off ranks them. Before: layout run 8 of the top level
and run 3 of the partition, timed by the flow's old method and by the new
one on the same layout. After: layout run 12, the closing layout, timed by
the flow's final stage and by sign-off (partial runs of slack and
electrical).

Top level, setup (ns)

.. table::

   ========================================  ========  ========  ========
   Endpoint                                  Sign-off  Old flow  New flow
   ========================================  ========  ========  ========
   u_host_intake.u_skid_gate.u_cell/GATE     +0.065    +0.608    +0.016
   u_link_stage_west.out_data[90]/D          +0.293    +0.522    +0.326
   u_link_stage_west.out_data[99]/D          +0.301    +0.557    +0.332
   u_link_stage_west.out_data[63]/D          +0.315    +0.547    +0.353
   u_host_intake.req_valid[0]/D              +0.318    +0.833    +0.283
   u_link_stage_west.out_data[116]/D         +0.322    +0.552    +0.358
   u_link_stage_west.out_data[56]/D          +0.329    +0.566    +0.368
   u_link_stage_east.u_out_gate.u_cell/GATE  +0.330    +0.560    +0.363
   u_link_stage_west.out_data[108]/D         +0.331    +0.578    +0.356
   u_link_stage_west.out_data[88]/D          +0.331    +0.557    +0.362
   ========================================  ========  ========  ========

.. table::

   ========================================  ========  ========
   Endpoint                                  Sign-off  Flow
   ========================================  ========  ========
   u_link_stage_west.out_data[62]/D          +0.204    +0.133
   u_link_stage_west.out_data[124]/D         +0.211    +0.129
   u_link_stage_west.out_data[111]/D         +0.220    +0.143
   u_link_stage_west.out_data[121]/D         +0.237    +0.175
   u_link_stage_west.out_data[119]/D         +0.281    +0.201
   u_link_stage_west.out_data[132]/D         +0.307    +0.237
   u_link_stage_west.out_data[23]/D          +0.312    +0.220
   u_link_stage_west.out_data[63]/D          +0.332    +0.250
   u_return_buffer.beat_data[73]/D           +0.340    +0.305
   u_link_stage_west.out_data[33]/D          +0.351    +0.269
   ========================================  ========  ========

Top level, hold (ns)

.. table::

   ======================================  ========  ========  ========
   Endpoint                                Sign-off  Old flow  New flow
   ======================================  ========  ========  ========
   u_read_queue.sch_rd_row[12]/D           +0.075    +0.111    +0.056
   u_response_port.host_rsp_valid/SCD      +0.077    +0.101    +0.082
   u_drain_merge.g_retime[1].data[66]/SCD  +0.082    +0.101    +0.078
   u_read_queue.g_entry[4].burst[3]/SCD    +0.084    +0.126    +0.074
   u_read_queue.g_entry[7].burst[8]/SCD    +0.086    +0.131    +0.074
   u_read_queue.g_entry[4].burst[1]/SCD    +0.087    +0.128    +0.076
   u_read_queue.sch_rd_col[3]/D            +0.089    +0.129    +0.069
   u_read_queue.sch_rd_col[4]/D            +0.089    +0.122    +0.069
   u_read_queue.sch_rd_row[8]/D            +0.089    +0.121    +0.072
   u_drain_merge.g_retime[1].data[39]/SCD  +0.089    +0.102    +0.085
   ======================================  ========  ========  ========

.. table::

   ======================================  ========  ========
   Endpoint                                Sign-off  Flow
   ======================================  ========  ========
   u_read_decoder.data_low[31]/D           +0.079    +0.105
   u_read_decoder.data_low[21]/D           +0.079    +0.106
   u_read_decoder.data_low[20]/D           +0.080    +0.106
   u_read_decoder.data_low[4]/D            +0.083    +0.110
   u_read_decoder.data_low[11]/D           +0.085    +0.111
   u_read_decoder.data_high[59]/D          +0.085    +0.110
   u_read_decoder.data_low[35]/D           +0.086    +0.112
   u_host_intake.skid_addr[26]/D           +0.086    +0.107
   u_read_decoder.data_low[18]/D           +0.087    +0.113
   u_host_intake.skid_addr[25]/D           +0.087    +0.106
   ======================================  ========  ========

Partition, setup (ns)

.. table::

   =====================================  ========  ========  ========
   Endpoint                               Sign-off  Old flow  New flow
   =====================================  ========  ========  ========
   u_fill.merge_poison[0]/D               +1.291    +1.593    +1.258
   u_data_store.g_sram[3].captured[31]/D  +1.503    +1.486    +1.502
   u_data_store.g_sram[3].captured[28]/D  +1.506    +1.490    +1.506
   u_data_store.g_sram[3].captured[27]/D  +1.506    +1.490    +1.506
   u_data_store.g_sram[3].captured[29]/D  +1.507    +1.491    +1.507
   u_data_store.g_sram[3].captured[22]/D  +1.508    +1.491    +1.507
   u_data_store.g_sram[3].captured[30]/D  +1.508    +1.492    +1.508
   u_data_store.g_sram[3].captured[3]/D   +1.509    +1.493    +1.510
   u_data_store.g_sram[3].captured[24]/D  +1.509    +1.493    +1.509
   u_data_store.g_sram[3].captured[18]/D  +1.509    +1.492    +1.509
   =====================================  ========  ========  ========

.. table::

   =====================================  ========  ========
   Endpoint                               Sign-off  Flow
   =====================================  ========  ========
   u_fill.merge_poison[0]/D               +1.206    +1.167
   u_data_store.g_sram[3].captured[31]/D  +1.494    +1.494
   u_data_store.g_sram[3].captured[2]/D   +1.496    +1.499
   u_data_store.g_sram[3].captured[6]/D   +1.497    +1.500
   u_data_store.g_sram[3].captured[10]/D  +1.497    +1.497
   u_data_store.g_sram[3].captured[3]/D   +1.497    +1.499
   u_data_store.g_sram[3].captured[7]/D   +1.497    +1.499
   u_data_store.g_sram[3].captured[22]/D  +1.497    +1.497
   u_data_store.g_sram[3].captured[14]/D  +1.497    +1.497
   u_data_store.g_sram[3].captured[4]/D   +1.498    +1.500
   =====================================  ========  ========

Partition, hold (ns)

.. table::

   ===============================  ========  ========  ========
   Endpoint                         Sign-off  Old flow  New flow
   ===============================  ========  ========  ========
   u_request_queue.incoming[15]/D   +0.102    +0.138    +0.113
   flush_delay[6]/D                 +0.109    +0.139    +0.118
   u_request_queue.incoming[8]/D    +0.113    +0.145    +0.122
   u_request_queue.incoming[0]/D    +0.113    +0.151    +0.128
   flush_delay[2]/D                 +0.116    +0.150    +0.128
   u_request_queue.incoming[13]/D   +0.116    +0.148    +0.126
   u_request_queue.incoming[1]/D    +0.119    +0.150    +0.128
   flush_delay[5]/D                 +0.121    +0.154    +0.131
   flush_delay[7]/D                 +0.122    +0.156    +0.133
   u_request_queue.incoming[167]/D  +0.122    +0.145    +0.128
   ===============================  ========  ========  ========

.. table::

   ===============================  ========  ========
   Endpoint                         Sign-off  Flow
   ===============================  ========  ========
   u_request_queue.incoming[3]/D    +0.121    +0.130
   u_fill.input_data[81]/D          +0.122    +0.128
   u_fill.input_data[76]/D          +0.122    +0.127
   u_fill.input_data[107]/D         +0.123    +0.129
   u_fill.input_data[79]/D          +0.124    +0.132
   u_request_queue.incoming[5]/D    +0.124    +0.138
   u_fill.input_data[84]/D          +0.124    +0.130
   reset_n_q/D                      +0.125    +0.133
   u_fill.input_data[10]/D          +0.125    +0.131
   u_fill.input_data[77]/D          +0.127    +0.132
   ===============================  ========  ========

The new method reads setup within 0.05 ns of sign-off on the same layout,
on the safe side for the top level's internal paths. On the closing layout
the flow reads the crossing bus's input paths 0.06 to 0.08 ns worse than
sign-off and the DFI read inputs' hold 0.026 ns better. Both are port paths,
whose delays count from the register nearest the mean clock arrival, and the
flow and sign-off pick that register on different parasitics. Inside the
partition the two agree within 0.04 ns for setup and 0.014 ns for hold.

Margins
-------

========================  ======================  =========================================================
Setting                   Value                   Reason
========================  ======================  =========================================================
setup, routed, top        0.1 ns                  twice the residual of 0.05 ns on the same layout
setup, routed, partition  0.05 ns                 residual 0.04 ns, with 1.2 ns of slack in hand
hold, both levels         0.1 ns                  the SRAMs' hold checks, and the port residual of 0.026 ns
limits, routed            5%                      the flow now reads the same loads as sign-off
setup, estimated, top     0.5 ns                  routed setup came out up to 0.45 ns below the estimates
limits, estimated         25% top, 15% partition  routed loads up to 30% above the estimates on the spine
smallest buffer, top      not used                strung on long wires it gave stages of over 1 ns
========================  ======================  =========================================================

A routed limit margin of 10% was tried on the top level and stopped: the
router spent its passes on shortening nets near their limits, and detailed
routing took more than twice as long with no sign of ending sooner.

Not checked
-----------

The typical corner and the shift mode were not compared endpoint by
endpoint. Slew and load were compared only at the worst pin of each class.
