Gated partition: span limits under the clock gates
==================================================

A probe of the partition with release 1.1's clock gates from the tree
stage to its final database, on branch ``gating-span`` at 4 flow threads,
not the pinned 8, in the gating working build. Sign-off ran
``--only power,timing,clocks -j 4`` (``build/signoff-gated-3``).

Changes against gated_partition_2b
----------------------------------

- Leaf groups under a gate are halved by location until each spans at
  most 100 um in x and in y, and the leaf buffers under one clone at most
  200 um (``groups_within`` in ``flow/lib/clock_gates.tcl``). In
  gated_partition_2b a clone of the frame summaries stood 280 um from one
  of its leaf buffers, and the port skew and clock slew misses lay on such
  spread groups.
- A gate goes onto the net two levels above its stand-in; if that net is
  full (fanout 8), one level higher, else one level lower, else onto the
  leaf net in the stand-in's place. The earlier rule climbed until it found
  room. A first start with spans of 50 and 100 um made 325 gates (792
  ``sg13g2_buf_4`` cells in the design after the split, against 495 at
  100 and 200 um); 112 gates climbed to the clock port, and every register
  came out about 2.5 ns later at the tree stage (gated 5.558 ns, free
  5.897 ns mean). It was stopped during routing.

At spans of 100 and 200 um the partition has 193 gates and 369 gate leaf
buffers (153 gates without a limit). At the tree stage (placement
estimate, slow corner, from the clock source): gated registers 2.989 to
3.730 ns, mean 3.321 ns; free registers 3.001 to 3.278 ns, mean 3.138 ns.
Flow: setup +0.128 ns and hold +0.031 ns at global routing, +0.345 ns and
+0.027 ns in the final report.

Results
-------

================================== ============ ============ ============
Figure (sign-off)                  Release 1.0  Run 2b       Run 3
================================== ============ ============ ============
Power at the workload (mW)         44.8         22.68        23.49
Clock network (mW)                 23.3         11.04        11.77
Sequential (mW)                    18.2         7.62         7.63
Combinational (mW)                              3.27         3.34
Macro (mW)                                      0.74         0.74
Setup, func, slow (ns)             +0.075       -0.042       -0.014
Hold, both modes, fast (ns)        +0.033       +0.031       +0.032
Mean register arrival, slow (ns)                             3.222
Port skew, slow (ns)                            0.806        0.431
Clock slew, typ (ps)                            181.2        79.6
Clock skew (ns, figure only)       0.389        1.161        0.760
Clock gates                        0            153          193
================================== ============ ============ ============

Sign-off items that failed or stayed open::

    open setup/func/slow_1p08V_125C: -0.013938 ns,
        u_extractor/flags[11]$_DFF_PN0_/Q to u_extractor/pick_map[12]$_DFF_PN0_/D
    fail slew/func/slow_1p08V_125C and slew/shift/slow_1p08V_125C:
        u_frame_buffer/place7365/A 1.003 ns (at most 1)

The port skew and clock slew items now pass at every corner in both modes.
Power is 48% below release 1.0, inside release 1.1's target of 33.6 mW;
the extra gates and leaf buffers cost 0.7 mW of clock power against run
2b. The setup miss is still the extractor's pick, between free registers.
The clock skew figure (0.760 ns; the specification's limit of 0.7 ns is
judged by ``make check-clock``, not run here) lies between the earliest
gated and the latest registers.

Not run
-------

As in gated_partition_2: DRC, LVS, antenna, IR, gate-level simulation,
equivalence and the other sign-off groups, the hand-off views and ``make
check-clock`` (GR2), flat hold at the top (GR3), the scan flush (GR8), and
a run at the pinned 8 threads.

The partition ECO on sign-off's corners (gated_partition_3c)
-------------------------------------------------------------

A further probe made the partition's ECO extract at sign-off's corners,
as the top's ECO does (slow 1.12, fast 0.88), and repair setup to 0.05 ns
instead of 0.365 ns on the nominal extraction. On run 3's routed database
it read setup -0.165 ns and 14 slew pins over before repair, repaired to
+0.059 ns (changed nets on wire load models, EST-0027), and after the
stage's full reroute read -0.305 ns and 111 slew pins over (worst
``u_frame_buffer/place7365/A`` at 1.01 ns), so the stage stopped. One
round is not enough on these parasitics: the top's ECO takes up to three,
with the placement estimate under the extraction. The change was
reverted (bc0e1fc), and the rounds below took its place.

The partition ECO in rounds (gated_partition_3d)
------------------------------------------------

The partition's ECO then took the top's form (``flow/lib/eco.tcl``):
extraction at sign-off's corners each round, setup repaired to 0.05 ns
where it is under that, up to three rounds, and failure on any slew,
capacitance, setup or hold miss left. The extraction and cell-state
procedures are now shared with the top's ECO (``flow/lib/eco_route.tcl``).
Two starts stopped on EST-0104: with the placement estimate under the
extraction (as at the top), the first cell that the stage adds stopped
``repair_design``; the partition's ECO goes without it, as before.

On run 3's routed database the ECO read -0.165 ns before repair and
-0.305 ns with 111 slew pins over after the first round's reroute, and
+0.075 ns and +0.032 ns of hold, with no slew or capacitance miss, after
the second (120 cells changed in all). Sign-off
(``build/signoff-gated-3d``, ``--only power,timing,clocks -j 4``):

================================== ============
Figure (sign-off)                  Run 3d
================================== ============
Power at the workload (mW)         23.49
Clock network / sequential (mW)    11.78 / 7.63
Setup, func, slow (ns)             +0.006
Hold, both modes, fast (ns)        +0.032
Port skew, slow (ns)               0.439
Clock slew, typ (ps)               81.1
Clock skew (ns, figure only)       0.770
================================== ============

Every item of slack, electrical, clocks and power passed; the only
failures were the pending rows of the setup and slew misses, which had
nothing left under them and are removed. The worst setup path is now the
input ``cfg_address[5]`` to the enable of a mask word's gate
(``u_regs/g_mask_word[11]``), +0.006 ns; the extractor's pick is no longer
the worst. The ECO read the worst path 0.07 ns better than sign-off.

Full sign-off of run 3d
-----------------------

``signoff run signoff/eoc_partition.toml -j 4`` on the same database
(``build/signoff-gated-3d-full``): 29 checks passed, among them lock,
design, bench, coverage, mutants (survivor 98, the control mutant of
``eoc_frame_buffer.sv:32`` as in release 1.0), gatesim, equiv, structure,
crossings, routing, antenna, IR, DRC and LVS. Two failed, both expected of
a probe: ``rebuilt`` (no hand-off views were built here) and ``record``
(power 23.49 mW, 15,998 synthesized cells, 22,417 timed endpoints and
1.344 m of wire against release 1.0's record). The gated partition has
not yet been run at the pinned 8 threads, nor through hand-off, the
clock table or the top.
