Gated partition: clock gates in the tree stage
==============================================

These runs took the partition with release 1.1's clock gates from the tree
stage to its final database, on branch ``gating`` at 4 flow threads, not the
pinned 8. Like gated_partition_1 they are probes of the working build, and
sign-off ran ``--only power,timing,clocks -j 4``.

Cause
-----

The tree builder counted the 32 gates as macro sinks. It hung them on a
macro tree of their own, three buffers deep, built a tree of seven or eight
levels under each gate, and then balanced latency with 37 delay buffers
ahead of the free registers' tree::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 32 sinks.
    [INFO CTS-0010]  Clock net "u_row_fifo/g_slot\[0\].gated_clk" has 586 sinks.
    [INFO CTS-0102]  Path depth 7 - 8
    [INFO CTS-0036]  inserted 37 delay buffers

The free registers of gated_partition_1 therefore sat 15 buffers behind the
pin, against eight or nine in release 1.0, and the gated ones ten to twelve
plus the gate. The mean was set by the deepest gated branch, 1.85 ns behind
the pin. Each ``sg13g2_buf_16`` level costs 0.11 to 0.12 ns at the slow
corner.

Fix
---

The tree stage now splits the gates before the tree is built
(Implementation, Clock trees). Each gate's registers are cut by location
into leaf groups of at most eight behind an ``sg13g2_buf_4``, the gate is
cloned for every pair of leaf buffers, and a stand-in register holds the
gate's place while the tree builder works. The gate then takes the place
of the buffer one level above its stand-in's leaf buffer. The row input
registers and the SRAM clock pins stay on the free tree.

The variants below were judged at the tree stage on the placement estimate
(slow corner, mean arrival from the clock source with the constraints'
1.65 ns source latency and port driver):

=============================================== ====== ========= =========
Tree stage                                      Gates  Gated     Free
=============================================== ====== ========= =========
Stock stage, all registers (gated_part._1)      32     3.568
Split, eight leaf buffers a gate                53     3.573     3.072
Four leaf buffers a gate                        82     3.400     3.133
Two leaf buffers a gate                         153    3.326     3.144
Two, late gates moved up the tree               153    3.302     3.191
Two, ``sg13g2_buf_16`` leaf buffers             153    3.416     3.144
Two, cluster diameter 100 um                    153    3.947     3.883
Clones left to the tree builder's balancing     153    3.500     3.436
=============================================== ====== ========= =========

The gate cell drives two leaf buffers in 0.23 ns on average, against 0.45
to 0.75 ns for eight. A gate and its leaf buffer still take about 0.47 ns
against 0.23 ns for the two buffers they stand for. Moving a late gate up
the tree gained little, because the upper nets reach it over long wires,
and it slowed the free registers under those nets. Left to the tree
builder, the 153 clones came out balanced within 0.06 ns, but 0.3 ns late
and with about 29,000 um2 of delay buffers. With 200 um between the tree's
buffers (four leaf buffers a gate, ``sg13g2_buf_8``), the registers came
out at 4.04 to 4.13 ns and that setting was dropped.

Runs
----

- gated_partition_2a, two leaf buffers a gate, late gates moved up the
  tree, and the ECO keeping its fanout buffers on the clones' enables. A
  first start of the same tree was stopped during detailed routing to try
  the variants above. The ECO stopped with 129 slew misses (1.01 ns at
  ``clock_gate_clone_100/SCE`` and others) and setup at -0.486 ns on its
  extraction. The worst path was the gating check of ``scan_enable`` at
  ``clock_gate_clone_69``, -0.432 ns: the gate had been moved to a net 0.8
  ns ahead of its registers, and ``scan_enable`` reached it through
  ``sg13g2_buf_1`` fanout buffers at 1.0 ns of slew. The moves and the kept
  fanout buffers were dropped, and the clones now take enable and test
  enable through ``sg13g2_buf_4`` buffers of their own, one for every group
  of up to eight clones.
- gated_partition_2b, as committed in 8ff34ae. Flow: setup +0.119 ns and
  hold +0.031 ns at global routing, +0.413 ns and +0.029 ns in the final
  report. Sign-off in ``build/signoff-gated-2``.

Results
-------

Sign-off of both gated layouts against release 1.0 (all arrivals and
insertions in ns):

================================== ============ ============ ============
Figure                             Release 1.0  Probe 1      Run 2b
================================== ============ ============ ============
Power at the workload (mW)         44.8         24.97        22.68
Clock network (mW)                 23.3         13.46        11.04
Sequential (mW)                    18.2         7.66         7.62
Combinational (mW)                              3.11         3.27
Macro (mW)                                      0.74         0.74
Setup, func, slow (ns)             +0.075       -0.091       -0.042
Setup, func, typ (ns)                           +0.941       +0.804
Setup, func, fast (ns)                          +1.090       +1.010
Setup, shift, slow (ns)                         +14.111      +13.838
Setup, shift, typ (ns)                          +14.341      +14.204
Setup, shift, fast (ns)                         +14.490      +14.410
Hold, both modes, slow (ns)                     +0.163       +0.034
Hold, both modes, typ (ns)                      +0.045       +0.049
Hold, both modes, fast (ns)        +0.033       -0.011       +0.031
Arrival less window middle, slow   1.44         1.852        1.586
Arrival less window middle, typ                 1.181        1.003
Arrival less window middle, fast                0.897        0.675
Pin to registers, slow, mean                                 1.370
Pin to registers, slow, range                                1.035-2.105
Pin to registers, typ, mean                                  0.902
Pin to registers, typ, range                                 0.682-1.382
Pin to registers, fast, mean                                 0.638
Pin to registers, fast, range                                0.480-0.962
SRAM clock pins, slow                                        1.129-1.148
Clock skew (ns)                                 0.389        1.161
Port skew, slow (ns)                            0.200        0.806
Clock slew (ps)                                 129.6        181.2
Clock gates                        0            32           153
Clock buffers, ``sg13g2_buf_16``                990          283
Clock buffers, ``sg13g2_buf_4``                 0            301
Dummy loads                                     330          119
================================== ============ ============ ============

Probe 1 is gated_partition_1 and run 2b gated_partition_2b. The release
1.0 figures are make_signoff_3's, and its arrival is the tree stage's
reading on the routed parasitics (Implementation, Clock trees). The rows of
arrival less window middle are sign-off's mean register arrival at each
corner less the middle of that corner's pin window (1.65, 1.13 and 0.75
ns), which counts the port's ``sg13g2_buf_4`` driver. The rows of pin to
registers were read by ``scripts/clock_latency.tcl`` on the flow's nominal
SPEF, without that driver and from the pin, as the top sees the partition.
The clones' enables add 38 ``sg13g2_buf_4`` buffers.

Sign-off failed three items::

    fail setup/func/slow_1p08V_125C: -0.041893 ns (at least 0),
        u_extractor/flags[8]$_DFF_PN0_/Q to u_extractor/pick_group[7]$_DFF_PN0_/D
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.80563 ns (at most 0.5),
        u_bank_pairs/pair_records_written[16]$_DFFE_PN0P_/CLK at 4.042, mean 3.236
    fail slew/func/typ_1p20V_25C: 181.21 ps (at most 150), scan_lockup_2/GATE_N

Power is 49% below release 1.0, inside release 1.1's target of 33.6 mW.
Hold is met at every corner in both modes. The mean register arrival
behind the pin, read as the top drives the pin, lies inside each corner's
window (1.370, 0.902 and 0.638 ns), but 1,260 registers lie over 1.40 ns
and 54 under 1.10 ns at the slow corner, and read as the constraints drive
the pin the mean is 1.586 ns.

Remaining misses
----------------

- The gated registers come out 0.20 ns after the free ones on average at
  the slow corner (nominal SPEF), because a gate and its leaf buffer are
  slower than the two buffers they replace. The free tree itself is no
  shorter than release 1.0's, whose registers sat at 1.44 ns as the
  constraints drive the pin.
- The latest registers are the frame summaries. Their 45 flops lie far
  apart, and the clone of ``u_bank_pairs.g_summary[1]`` stands at (386,
  427) um between its two leaf buffers, 280 um from the one at (320, 212)
  um. It takes 0.66 ns and that leaf buffer 0.43 ns, and its registers
  reach 2.1 ns behind the pin. The same spread leaf groups drive the
  slow edges at the scan lockup latches. Leaf groups and the pairs under a
  gate need a limit on their span, as the tree builder's own clusters
  have (50 um).
- The setup miss is on the pick logic, between two free registers 0.12 ns
  apart in clock arrival. It was the worst path in release 1.0 (+0.075 ns)
  and in gated_partition_1 (-0.091 ns).

Not run
-------

DRC, LVS, antenna, IR, gate-level simulation, equivalence, structure and
the other sign-off groups, the hand-off views and ``make check-clock`` with
gated and free sinks on sign-off's parasitics (review finding GR2), flat
hold of the row and record buses at the top (GR3), the scan flush (GR8),
and a run at the pinned 8 threads. The clones change the final netlist's
structure against the synthesized one, which the equivalence check must
still accept.
