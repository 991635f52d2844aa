Clock gating in the RTL
=======================

Release 1.1's clock gating is in the RTL of both levels, on the banks and
enables of the clock gating plan (Specification, Power), with the review's
fixes. We placed 32 gates in each partition copy and 47 in the top's own
logic (Specification, Gate list). Every gated bank keeps its reset value and
loads through a mux on its gate's own enable, so the gate saves clock power
and changes no output. The runs below were made on branch ``gating`` from
commit 29dac1f on, with the RTL as committed there and in the commits that
follow it. No layout of the gated RTL was made.

Synthesis
---------

``make synth-eoc_partition synth-eoc_top`` (NUM_CORES=4), counted by module
with flow/lib/cell_counts_by_module.py on the two stat reports. The release
1.0 figures are those of runs/cell_counts_by_module.txt.

=========================== ============ ============ ============ ============
Figure                      Partition    Partition    Top          Top
                            release 1.0  gated        release 1.0  gated
=========================== ============ ============ ============ ============
Standard cells              15,054       15,998       18,833       19,655
Cell area (um2)             257,859      266,497      292,104      300,368
Flops                       3,059        3,059        3,316        3,316
``sg13g2_slgcp_1`` cells    0            32           1            48
Gates in the gate list                   32                        47
=========================== ============ ============ ============ ============

The top's 48 cells are its 47 gates and the ``clk_cfg`` divider of release
1.0. From the stat reports::

    eoc_partition:     32  987.034   sg13g2_slgcp_1
    eoc_top:           48  1480.55   sg13g2_slgcp_1

Most of the growth is load muxes that banks loading in every cycle did not
need before: the row input grew by 411 cells (the held beat 0) and the four
configuration relays by 709 (request fields and return stage). The
extractor grew by 436 cells, although its data and row already loaded on
``head_pop``. The cause was not looked into. The partition's cell area grew
by 3.4%, which the outline of release 1.0 has to take at placement.

Tests
-----

======================================== ===================================================
Run                                      Result
======================================== ===================================================
``make bench``                           Both levels PASS, 15 of 15 items, stream figure
                                         1.9966 records a cycle and 7,147 cycles, as in
                                         release 1.0.
``make bench-gating``                    Seeds 1 to 3 PASS, 14,321, 15,761 and 15,118
                                         cycles compared with the RTL of release 1.0, 176
                                         gates open in scan shift.
``make bench-gating-fault``              Fails as it must: the lockstep stops at a counter
                                         read (6 against 2), and 172 of 176 gates follow
                                         ``clk_core`` in shift.
``make check-gates``                     PASS, 32 gates and 2,347 gated flops in the
                                         partition, 47 and 1,824 in the top.
``make check-gates-fault``               Fails as it must, on the tied test enable and on
                                         46 gates against 47.
``make formal``                          PASS, 23 tasks. Both fault tasks fail on their
                                         assertions.
``make check-gating-equiv``              PASS, nine gated modules proved equal to release
                                         1.0 register for register. The fault case fails
                                         on ``frame_number``.
``make signoff-function``                Both levels PASS lock, design, bench, coverage and
                                         mutants. Mutants 28 of 30 and 19 of 20 at the
                                         partition, 27 of 30 and 18 of 20 at the top.
                                         Lines and branches 100% and 92.2% at the
                                         partition, 99.8% and 93.4% at the top.
======================================== ===================================================

In make_signoff_3 (release 1.0) the runs caught 30 of 30 and 19 of 20 at
the partition and 29 of 30 and 19 of 20 at the top, with branch coverage of
98.5% and 98.0%. The branches lost are mostly
the arms that hold a gated bank, which an RTL run never takes, because a
gated flop sees an edge only when its enable is high. The new survivors are
explained in the verification note (Mutant check, Survivors of the gated
RTL). Two of them, the held beat 0 loading in every cycle or on every
cycle without beat 1, were applied by hand to every partition and run in
the gating bench (seed 1). Both stopped the lockstep at edge 1,096, at the
first counter read after a stray beat had become a row::

    [7891000] ERROR read response differs from the release 1.0 RTL: 1 00000012 0, 1 000000c5 0
    [7891000] ERROR lockstep stopped at edge 1096

The survivor in the merger's header slot is not answered.

Bank activity
-------------

``scripts/bank_activity.py`` on the workload run of the gated RTL, with the
bound counters on each gate's own enable (runs/bank_activity_gated.txt,
7,132 cycles). Every gate is open in at most 0.3634 of cycles, the held beat
0, so every gate keeps the plan's 75% rule at the workload. Counted over the
gated banks alone, with the record relays of stages 1 to 3 at their mean
over all copies, the gates stop 58.7% of the partition's flop-cycles and
45.2% of the top's, against the plan's 59% and 45%.

Not checked
-----------

- Anything of the layout: enable timing at the gates (GR1), the clock table
  with gated and free sinks (GR2), flat hold at the row and record buses
  (GR3), recovery and removal at gated clock pins (GR4), crossings between
  free and gated registers (GR6), shift-mode timing and the chain flush
  (GR8, GT1, GT2) and sign-off power (GR11).
- The full-rate run at the record cap (GR7).
- Formal comparison of the row input and the configuration relays with
  their ungated form, the glitch-free property and a cover point per enable
  term (GT9). The lockstep bench stands in for the two modules.
- The four-state run (GT6) and a netlist run with a delay on the gate model
  (GT10).
- Directed cases for a partial-strobe write and for a counter written or
  read in the cycle of its event, with stated outcomes (GT7).
- Cloning of the wide gates at the leaf-buffer level, left to the clock
  tree.
- Gate-level simulation of the synthesized netlists, and the sign-off's
  size, structure and equivalence checks, which need the layout's final
  netlist as well.
