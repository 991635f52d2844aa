Top: read registers at the SRAM pins, clock trim on sign-off parasitics
========================================================================

These passes worked on the top after make_signoff_3, in the working build
at 8 flow threads. Two things were to change: the output FIFO's read
registers were to stand at their SRAMs' ``B_DOUT`` pins (review finding
DR6), and the clock table was to be read on the hand-off SPEF of each
corner, where make_signoff_3's layout did not meet it.

Clock table on sign-off's parasitics
------------------------------------

``make check-clock`` on make_signoff_3's layout, with each corner's
hand-off SPEF (maximum RC slow, minimum RC fast), func mode:

========================== ======================= =======================
Figure                     Flow's nominal SPEF     Hand-off SPEF
========================== ======================= =======================
Pins, slow (1.55 to 1.75)  1.567 to 1.661          1.644 to 1.738
Pins, fast (0.77 to 0.91)  0.788 to 0.838          0.745 to 0.794
``clk_cfg``, fast (1.28)   1.286 to 1.297          1.271 to 1.282
All sinks, fast (1.28)     1.286 to 1.501          1.267 to 1.447
========================== ======================= =======================

Partitions 2 and 3 (0.764 and 0.745 ns) and the own registers (1.270 ns)
fell under the fast windows. On these parasitics the trunk's fast
arrivals are 0.455 of its slow ones, against 0.50 on the nominal SPEF, so
a pin has a band of about 60 ps at the slow corner that meets both
windows. Probes on that layout measured what each change does to a pin,
slow / fast in ns:

- a pad ahead of a tap (the west taps' ``sg13g2_buf_16``): +0.038 / +0.003,
  since it also sharpens the tap's input;
- a pad behind a tap: +0.09 / +0.04, wider than the band;
- a tap at ``sg13g2_buf_8`` instead of ``_16``: +0.021 / +0.002;
- the port's ``sg13g2_buf_4`` driving 550 um to the first repeater:
  0.113 / 0.046, and that repeater 0.168 / 0.063.

The tree stage now starts the trunk with a repeater at the port, drops
the west taps' pads and aims the pins 0.14 ns under the slow window's
middle at the placement estimate. The top's ECO then trims each pin on
its own per-corner extraction, trying the tap at two sizes with no pad,
one pad of three sizes or two pads behind it, and pads the register root
if the own registers miss the fast window.

Stricter antenna deck on release 1.0's GDS
------------------------------------------

The deck of ``scripts/antenna_strict.py`` (its three edits applied by hand
with sed, 4 threads) ran on the hand-off GDS of the working build, which
equals make_signoff_3's. The partition had no gate over the rule (3
minutes). The top had 100 items on 25 gate shapes (9 minutes): the inputs
of seven ``partition_output_buffer`` cells of the ECO at cumulative ratios
249.9 to 280.1, first over on Metal4, a gate inside
``u_output_fifo/u_sram_word1`` on its ``A_ADDR[2]`` net at 230.9 on Metal3,
and an input of ``u_stream_output/m_axis_tdata[46]`` at 201.2 on Metal5.

Read registers at the SRAM pins
-------------------------------

A global-placement hook moved each ``read_data`` register next to the
``B_DOUT`` pin that drives it and took out the five buffers that
timing-driven placement had put on those wires.

================ ========================================= ====================================
Pass             Change                                    Outcome
================ ========================================= ====================================
top_routed_7a    Registers at the pins                     Global route stopped: two Metal5
                                                           gcell edges over, east of the first
                                                           SRAM, after 30 congestion iterations
top_routed_7b    100 congestion iterations                 No overflow, but a stream-output net
                                                           detoured 4,313 um for a 446 um span:
                                                           setup -1.828 ns at global route
top_routed_7c    Metal5 reserve 0.05 instead of 0.1, the   Setup -0.003 ns at global route.
                 new trunk and the trim                    The ECO's incremental global route
                                                           stopped on GRT-0232
top_routed_7d    ECO falls back to a full global route     The full route had no overflow, but
                                                           the first detailed route left 73
                                                           antenna violations, and their repair
                                                           relaxed 9 clock nets' rules and left
                                                           17,234 violations in the next
                                                           detailed route. Stopped.
================ ========================================= ====================================

The wires are the same 64 from the SRAMs to the stream column either way.
With the registers at the pins they are driven by flops instead of the
SRAMs' outputs, and the ECO found 73 antenna violations where
make_signoff_3 found 36. The registers went back to the placer's choice,
and the Metal5 reserve back to 0.1. The full global route after a stopped
incremental one stays in the ECO, since it cannot change a run whose
incremental route succeeds.

Without the move (top_routed_7e)
--------------------------------

With the registers back where the placer puts them and Metal5's reserve
at 0.1, global routing had no overflow and +0.154 ns of setup, as in
make_signoff_3. The trim before the ECO's repair, slow / fast in ns:

=============== =============== ================================== =============== ========
Pin             Routed          Choice                             Trimmed         Margin
=============== =============== ================================== =============== ========
u_partition0    1.613 / 0.743   one ``sg13g2_buf_8`` behind tap    1.729 / 0.790   0.020
u_partition1    1.631 / 0.758   one ``sg13g2_buf_16`` behind tap   1.721 / 0.796   0.026
u_partition2    1.698 / 0.794   tap at ``sg13g2_buf_8``            1.714 / 0.793   0.023
u_partition3    1.657 / 0.763   one ``sg13g2_buf_16`` behind tap   1.749 / 0.802   0.001
=============== =============== ================================== =============== ========

The own registers started at 1.264 ns at the fast corner and got one pad
behind the register root (1.303 ns, margin 0.023 ns). ``u_partition3``
shows the trim's limit: without a pad it is 7 ps under the fast window,
and with the quickest pad 1 ps inside the slow one. Its band and the
pad's step do not meet any better.

This pass kept the loads' antenna diodes on a partition's net when the ECO
buffered a partition output. The diodes beside the far loads then held
the net's far end, and after the first round's routing the slew at seven
such nets read 1.08 to 1.41 ns against 1.0 ns (``partition_antenna_442``,
``u_partition3/cfg_rdata[1]``), which the ECO's repair does not touch. The
pass was stopped. The loads now take their diodes along, and each new
buffer gets a diode of its own.

The ECO's own extraction after a round read the pins about 0.09 ns later
than before the round (1.809 to 1.847 ns here). make_signoff_3's ECO read
the same shift (1.708 to 1.811 ns at ``u_partition0``), while the
hand-off SPEF of that same layout gave 1.723 ns, within 15 ps of the
reading before the round. The cause is not known. The trim therefore
works on the extraction before the first round only.

top_routed_7f
-------------

The same layout as top_routed_7e, with the diode fix, through the whole
flow in the working build (commit 2da0d68). The ECO needed three rounds
and changed 828 cells (310 hold buffers in the first round), and its log
holds no STA-1651 warning. Its own extraction read setup -0.593 ns after
the first round and -0.069 ns after the second, both at
``u_stream_output/m_axis_tdata``, and +0.099 ns (hold +0.074 ns) after the
third. The flow's final report reads setup +0.401 ns and hold +0.058 ns
(fast corner).

``make check-clock`` on the hand-off SPEF, func mode:

====================== =============== =============== ===============
Figure                 Slow            Typical         Fast
====================== =============== =============== ===============
Partition pins         1.711 to 1.758  1.120 to 1.162  0.779 to 0.816
(window)               (1.55 to 1.75)  (1.05 to 1.21)  (0.77 to 0.91)
``clk_cfg`` registers  3.092 to 3.103                  1.301 to 1.312
Every sink             2.841 to 3.163  1.855 to 2.092  1.300 to 1.469
Skew                   0.322           0.237           0.168
====================== =============== =============== ===============

Everything meets its window and limit but ``u_partition3``'s pin at the
slow corner, 1.758 ns against 1.75 ns, in both modes. The trim had put it
at 1.749 ns on the extraction before the ECO's rounds, and the rounds'
routing added 9 ps. On the flow's nominal SPEF the same pins read 1.631
to 1.681 ns slow and 0.820 to 0.862 ns fast.

``make check-antenna`` passed on both hand-off GDS: no gate over the rule
under the stricter deck, where release 1.0's top GDS had 25 gate shapes
over it. The buffers at the partition outputs have their own diodes, and
the SRAM's ``A_ADDR[2]`` net and the stream-output register input of
release 1.0 are routed differently now. None of these figures is a
sign-off figure: ``signoff`` was not run on this build.

Trim in top_routed_7c
---------------------

The trim ran once on a routed layout (top_routed_7c and 7d, before the
repair), slow / fast in ns, margin to the nearer window edge:

=============== =============== ================================== =============== ========
Pin             Routed          Choice                             Trimmed         Margin
=============== =============== ================================== =============== ========
u_partition0    1.628 / 0.746   one ``sg13g2_buf_16`` behind tap   1.719 / 0.784   0.014
u_partition1    1.648 / 0.763   one ``sg13g2_buf_16`` behind tap   1.737 / 0.800   0.013
u_partition2    1.726 / 0.805   none                               1.718 / 0.798   0.028
u_partition3    1.705 / 0.788   tap at ``sg13g2_buf_8``            1.721 / 0.787   0.017
=============== =============== ================================== =============== ========

The own registers came out at 3.195 ns (slow, latest) and 1.318 ns (fast,
earliest), inside their windows, so the register root got no pad. These
are the ECO's own figures, not the clock table's. None of these passes
reached sign-off. The east arm came out 0.08 to 0.10 ns later than the
west arm once routed, as in make_signoff_2, which the west pads had
covered.
