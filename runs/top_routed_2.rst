Top level routed again: row-buffer strip, partition trunk and ECO
=================================================================

The first routed top (top_routed_1) was run through ``signoff --only
timing`` and the other groups except DRC. It failed on:

- ``port_buffers``: 1,068 row ports met a partition pin with no buffer.
- Hold at the partitions' row inputs, -0.309 ns at the slow corner
  (``row1_data[94]`` to ``u_partition1``), and in shift mode -0.472 ns
  from ``s_axil_arvalid`` into the ``clk_cfg`` registers.
- Setup -0.177 ns from ``m_axis_tready``, fanout 32 at
  ``clkbuf_0_clk_cfg``, three SRAM outputs over 64 fF, a clock pin at
  308 ps at the typical corner, and one LVS short in the stream column.

The clock paths in the hold report gave the causes::

    clkbuf_1_0_3_clk_core/X (sg13g2_buf_16)   1.3592
    clock_pad_1/X (sg13g2_buf_2)     0.4195   1.7787   (89.7 fF, partition pin)
    ...
    clock_pad_3/X (sg13g2_buf_2)              3.0565   (12 pads below the gate)
    clkbuf_0_clk_cfg/X (sg13g2_buf_16)        3.3297   (fanout 32)

The pads that balanced the partition taps at placement were weak buffers
driving the partition's clock pin, and after routing the pins spread
0.30 ns. The ``clk_cfg`` pads had been counted from the generated clock,
whose latency a session with both corners mixes, and left those
registers 0.9 ns after the rest. The DRC group alone passed on this
layout in 21 minutes.

Fixes
-----

- A six-row strip over the partitions (die height 1338.12 um) holds one
  fixed ``sg13g2_buf_2`` under each row port. A soft placement blockage
  keeps other cells out until the ECO.
- The partition pins hang on a trunk of equal arms from a root midway
  between partitions 1 and 2, and any clock net with more than eight loads
  is split.
- The ``clk_cfg`` arrival is rebuilt from ``clk_core`` at the gate, the
  gate's delay and the part below it.
- The top gets an ECO stage on its routed database: the own and
  ``clk_cfg`` registers are padded up to the partitions' flops on the
  extracted wires, and hold is repaired.

Failed attempts on the way
--------------------------

- With the strip open, global placement filled it over partition 3 with
  the stream's output stage. Global routing then found no horizontal
  capacity over the partition (``capacity:0 usage:1`` at
  (3319, 691) and along the partition) and ran 30 extra iterations twice
  without clearing the overflow. It was stopped by hand.
- Fixed buffers under a hard blockage: detailed placement failed with
  ``[WARNING DPL-0004] Placed in rows check failed (1068)``, since the
  legalizer counts blocked sites out of the rows. The blockage is soft.
- Fixed buffers in the floorplan hook stopped the macro placer
  (``MPL-0050 Found fixed non-macro instance``). They are placed after it.
- The first ECO stopped in OpenSTA (``RequiredVisitor::visitFromToPath``,
  assertion) after the clock buffers were added by database edits on
  extracted nets. The layout is now extracted again once they are in.
- The second ECO ended with setup -0.053 ns and nine slew misses, up to
  0.83 ns at ``u_sram_word0/u_macro/B_ADDR[0]`` against 0.6 ns. The
  drivers were ``sg13g2_buf_1`` repeaters that ``repair_design`` had put
  on 370 to 630 um of wire, sized against wire load models
  (``EST-0027``). Leaving long-wire repeaters out changed nothing, since
  slew repair put the same ones in. With the placement estimate under the
  SPEF, the third ECO met everything in the flow's report (setup +0.086,
  hold +0.003 ns).
- That layout (commit 0c4df1c, also the clean ``make signoff`` run,
  make_signoff_1) failed sign-off on three pins of one net at 1.059 ns against 1.0 ns
  (``u_partition3/cfg_rdata[21]``, 640 um to its relay, 0.99 ns in the
  flow), and on one clock pin at 393 ps against 150 ps at the typical
  corner (``u_stream_output/buffer_q[301]``, the only sink of a leaf
  buffer 1.1 mm away in the gap west of partition 3). Flat timing read
  hold -0.100 ns in shift mode at the slow corner from ``s_axil_arvalid``
  into ``u_config/state_q[2]``. The ECO now moves distant leaf buffers to
  their sinks and buffers partition outputs whose slew is over 0.8 ns.
  This is the final layout.
- On that layout the top passed its whole sign-off run, but flat timing
  still read hold -0.096 ns in shift mode at the slow corner, and the own
  clock slew check found the moved leaf buffer's input at 504 ps against
  0.4 ns: the 1.1 mm wire now lay ahead of it. A delay cell behind each of
  the 57 AXI4-Lite input port buffers met the flow's checks (setup
  +0.093 ns, hold +0.019 ns). Repeaters in place of the move, on both
  distant leaf nets, ended with hold -0.055 ns in the flow's extraction,
  because one of the two nets fed the ``clk_cfg`` gate, whose registers
  had been balanced before. The final ECO gives repeaters only to the
  leaf net of the stream column's flop, with the delay cells.

The final ECO gave one clock leaf net two repeaters, put 16 buffers at
partition outputs, 57 delay cells at the AXI4-Lite inputs, four clock
buffers at the own registers' root and 172 hold buffers, and changed 536
cells in all. It ended with setup +0.099 ns and hold +0.013 ns in the
flow's extraction and no slew, capacitance or fanout miss.

=================== ============ ============== ==============
Stage               Setup slow   Hold slow      Hold fast
=================== ============ ============== ==============
final, flow         +0.099       +0.056         +0.013
sign-off, func      +0.128       +0.101         +0.033
sign-off, shift     +22.393      +0.101         +0.033
=================== ============ ============== ==============

Sign-off
--------

``signoff run signoff/eoc_top.toml -j 10 --record`` on the final layout::

    SIGNOFF PASS eoc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Clock skew at the port registers 0.640 ns, IR drop 0.13% on VDD and
0.07% on VSS, DRC and LVS clean (the partitions and the SRAMs as black
boxes, the partition's own run passed on the same partition build), cell
area 428,280 um2, mutants 29 of 30 and 19 of 20, coverage 99.6% of lines
and 97.5% of branches. DRC took 20 minutes of the 21-minute run. The
figures stand in ``runs/signoff.csv``.

Own checks on the final layout
------------------------------

================== ======================================================== =======
Check              Result                                                   Verdict
================== ======================================================== =======
check-scan         Every chain of both levels flushes                       PASS
check-clock        Insertion at most 3.410 ns (slow), 1.698 ns (fast);      PASS
                   skew 0.596 ns and 0.376 ns; pins spread 0.031 ns
check-flat-timing  func: +0.271 / +0.081 ns (slow), +1.861 / +0.012 ns      PASS
                   (fast); shift hold +0.081 ns (slow), +0.012 ns (fast)
check-four-state   No control output X or Z, both levels                    PASS
check-hold-buffers Partition 0.89%, top 4.34%                               PASS
check-channels     35.04 um, all R0, in order                               PASS
check-tm2-spacing  No marker                                                PASS
check-clock-slew   Top 25,407 pins, worst 226.9 ps (slow), 203.3 ps         PASS
                   (typical); partition 181.8 ps
check-ir-sum       0.129% + 0.130% = 0.259%                                 PASS
================== ======================================================== =======

The layout before the last ECO (the one of make_signoff_1 with the first
two fixes) had passed the top's sign-off as well, with setup +0.121 ns and
hold +0.017 ns, and failed flat timing and clock slew as described above.
