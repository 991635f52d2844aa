Top clock tree rebuilt: equal depth, clock routing on Metal4 and up
===================================================================

In top_routed_2 the top's own ``clk_core`` registers spread 0.596 ns at
the slow corner (2.814 to 3.410 ns). ``scripts/clock_sinks.tcl`` on that
layout named both ends::

    2.814 clk_core band   ( 901.0  64.3) g_stream[0].g_stage[1].u_relay/out_data[16]/CLK
          leaf clkbuf_6_25__f_clk_core_regs 112 um away, depth 21
    3.410 clk_core column (4383.4 563.2) u_stream_output/buffer_q[301]/CLK
          leaf clock_leaf_repeater1_2 17 um away, fanout 1, depth 23

The earliest sink hung on a branch net of the tree builder, one level
above the leaves. The latest was the flop that the ECO had given
repeaters because its leaf buffer stood 1.1 mm away. The tree builder's
tree was 22 buffers deep, and the spread of the band alone was 0.506 ns.

Fixes
-----

- The tree stage keeps only the tree builder's tree below the ``clk_cfg``
  gate. The own registers hang on an H of equal arms along the band (16
  taps) and up the stream column (4 taps), with three levels of buffers
  over groups cut by location under each tap. Busy taps drive two or
  more buffers at the top level. Taps are evened out by one pad where
  one is nearer than none and by sizing each tap's first buffer.
- The ``clk_cfg`` gate hangs on the clock port, with its delay below it.
- Clock nets route on Metal4 and up.
- The trunk is padded only to the partitions' slow pin window, allowing
  for the 0.14 ns that routing adds.
- The top ECO no longer adds clock buffers. It repairs slew, capacitance
  and hold on the extracted wires only.

Passes on the way
-----------------

- Gate on a branch from the register root. With both corners loaded the
  flow gives ``clk_cfg`` the slow corner's latency up to the gate at the
  fast corner as well, and the tree stage's report read hold -0.808 ns at
  ``u_config/scratch_q[30]/SCE`` that no single-corner session sees.
  Repair put delay cells on the reset and scan-enable nets for it. The
  gate now hangs on the port.
- Clock nets free to use Metal3. Routed, the trunk's east arm ran 991 um
  on Metal5 and the west arm 543 um on Metal3 and 552 um on Metal5; the
  east arm's net carried 0.272 pF against 0.208 pF, and the pins read
  1.772 to 1.874 ns, 0.102 ns apart. With Metal4 and up the four pins
  came out within 0.023 ns in the next pass, and within 0.086 ns in the
  clean run (make_signoff_2), so the layer rule narrows the spread but
  does not fix it.
- First complete pass (working build, stopped after its ECO). The flow
  read setup +0.064 ns and hold +0.023 ns, hold buffers 0.4% of the cell
  area. The clock table failed: the pins arrived at 1.815 to 1.838 ns
  against the 1.55 to 1.75 ns window (the estimate had read 1.70 ns and
  a pad had been added to reach the window's middle), the ``clk_cfg``
  registers sat 0.18 ns before the ``clk_core`` registers, whose long
  wires read 0.13 ns later routed than estimated while the compact pads
  under the gate did not, and the busiest tap (361 sinks, one top-level
  buffer) set the late end 0.13 ns after the median. The partition's own
  insertion was read with the partition constraints' driving cell on the
  clock port, 0.18 ns more than from the pin as the trunk drives it.
  Each is fixed at its cause above, and ``check-clock`` now measures the
  partition without the driving cell.
- Partition sign-off after the RTL changes under the freeze failed twice
  (Implementation, Partition ECO): on two SRAM data inputs over their slew
  limit and one extractor path at -0.022 ns, then on hold at one SRAM
  data input at -0.006 ns. The partition ECO now buffers slow SRAM inputs
  and repairs setup to 0.365 ns, and the partition constraints give the
  SRAM clock pins 0.1 ns of hold uncertainty.

Before and after
----------------

The before column is top_routed_2. The after column is the clean run of
commit e045283 (make_signoff_2), which holds every fix above.

=========================================== =================== ===================
Figure                                      Before              After
=========================================== =================== ===================
Own ``clk_core`` registers, spread, slow    0.596 ns            0.308 ns
Own ``clk_core`` registers, spread, fast    0.376 ns            0.318 ns
Skew over all sinks, slow / fast            0.596 / 0.376 ns    0.491 / 0.318 ns
Insertion, latest sink, slow / fast         3.410 / 1.698 ns    3.163 / 1.563 ns
Partition pins, slow                        1.627 to 1.658 ns   1.553 to 1.638 ns
Own sinks' spread at the tree stage, slow   not measured        0.234 ns (est.)
Hold buffers, top, share of cell area       4.34%               1.03%
Top sign-off setup / hold                   +0.128 / +0.033 ns  +0.311 / -0.005 ns
Clock buffers added by the ECO              pads and repeaters  none
=========================================== =================== ===================

The spread at the tree stage is that of the own ``clk_core`` registers and
the two-port SRAMs' clock pins of the band, with the placement estimate
(``clock_sinks.tcl`` on 4_cts). It was read in the pass whose clock nets
were still free to use Metal3, not in the clean run. The hold buffers are
``check-hold-buffers`` on the clean run's layout. The
late end is still the busiest slices of the band (the merger's queues
and the stream's relays near x = 3,300 um), and the ``clk_cfg`` registers
came out early at the fast corner. What is open, and what would be tried
next:

- The own registers' spread of 0.308 ns: balance the taps by their routed
  delay, with the estimate's 0.13 ns growth counted per tap by wire
  length rather than once for all.
- ``clk_cfg`` 1.245 ns at the fast corner: its pads are a compact chain
  that does not scale with the corner as the long wires of the register
  tree do. A branch of the register tree's own buffers and wires below
  the gate would track the corners.
- The pins' spread of 0.086 ns: the arms are equal in length but not in
  routed layer; a non-default rule with double width and spacing on the
  trunk would make them less sensitive.
- Top hold -0.005 ns and one scan net at fanout 11: repair with sign-off's
  minimum RC in the ECO, and fail the stage on fanout as well.
