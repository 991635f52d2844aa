Main with the gated RTL, both levels, second layout
===================================================

The layout of gated_main_1 again, from an empty build folder on a new
machine, since gated_main_1's build folder was lost while its top's ECO
was in its second round. Commit 7bf0d21: the RTL, constraints and flow of
gated_main_1, with the top's ECO reading the global-route stage's layer
reserve (1a714be) and the top's detailed route and ECO at 14 threads
(every other stage at 8). ``make handoff-eoc_partition`` and ``make
handoff-eoc_top`` ran from synthesis to the hand-off views, the partition
from 00:54 to 01:41 UTC and the top from 01:42 UTC.

Partition
---------

The partition's every stage came out as in gated_main_1, figure for
figure: setup +0.104 ns and hold +0.030 ns after the tree, +0.104 ns and
+0.031 ns at global routing, two ECO rounds that changed 138 cells (setup
+0.031 ns and hold +0.032 ns at the ECO's extraction), and +0.267 ns and
+0.025 ns in the final report. ``signoff run signoff/eoc_partition.toml
-j 6`` (``build/signoff/eoc_partition``, about 13 minutes) passed 29 checks,
``record`` among them (all 16 figures equal to those of gated_main_1), and
left two open::

    OPEN  clocks  fail port_skew/func/slow_1p08V_125C/clk_core: 0.51868 ns
        (at most 0.5), u_row_input/low_bits[191]$_DFFE_PN0P_/CLK at 3.754,
        mean 3.235; 7 of 3063 port registers over
    OPEN  rebuilt views/ holds release 1.0.1's views

Top
---

Up to global routing the top also repeated gated_main_1: setup -0.074 ns
after placement and -0.086 ns after the tree, and at global routing
setup +0.030 ns and hold -0.058 ns (slow) with no overflow.

Detailed routing at 14 threads took 50 min 35 s by its log (1 h 31 min
at 8 threads in gated_main_1), with two rounds of antenna repair (81
violations and 91 diodes, then 7 and 7).

ECO with the incremental global route
-------------------------------------

The ECO (commit 7bf0d21, 14 threads) read setup -0.604 ns and hold
-0.004 ns at its extraction, as in gated_main_1, and its first round
repeated gated_main_1's round 1 figure for figure: 241 slew misses, 150
cells resized, 76 buffers on 105 nets, 45 hold buffers, 238.4 um of
displacement at most, 63 and then 3 antenna violations, and at its
extraction setup -0.059 ns and hold +0.041 ns. Round 2 repaired 90 slew,
2 fanout and 7 capacitance misses (26 cells resized, 18 buffers on 72
nets) and 7 hold endpoints, and after its route read:

========================= ========= ========= ========================
After                     Setup ns  Hold ns   Pins over the slew limit
========================= ========= ========= ========================
Route stage (before ECO)  -0.604    -0.004    58, stream output
                                              1.11 ns at most
Round 1                   -0.059    +0.041    78 (65 stream output,
                                              up to 4.88 ns)
Round 2                   -0.257    +0.059    67 (55 stream output,
                                              up to 4.48 ns)
========================= ========= ========= ========================

The slew misses that a round repaired came back on other nets of the
stream output in the column east of partition 3, nets the repair had not
touched. ``u_stream_output/buffer_q[104]`` joins five pins within 13 um by
454 um; its guides after the global-route stage spanned 65 um by 460 um,
and after round 2 101 guides over 1,175 um by 1,109 um, for 1.02 pF
against the 0.6 pF limit. The incremental global route (``global_route
-end_incremental``) had routed it round the full column. The ECO was
stopped in round 3, its last, since it was not converging.

Commit ffc22ef makes each round of the top's ECO route every net globally
again (``eco_route full``), as the global-route stage does; the
partition's ECO keeps the incremental route. The partition's ECO stage
hashes ``flow/lib/eco_route.tcl``, whose change leaves the partition's
ECO as it was (the argument's default), so in this build the partition's
ECO stamp was renewed by hand for the two runs below and set back once the
file had returned to its content at 7bf0d21; the partition was not
routed again.

ECO with a full global route in each round
------------------------------------------

From the same routed database, at ffc22ef, round 1 repaired as before
and its full global route took 2 min 8 s with no overflow and no clock
net losing its spacing rule. Detailed routing was clean after about 35
minutes, and the antenna check then found 129 violations. The repair put
157 diodes in and routed all 26,648 nets globally again, incrementally
(GRT-0009), taking the double-spacing rule off six clock nets (GRT-0273:
``clock_band_e_w_1_net``, ``clock_trunk_arm1_2_net``,
``clock_band_e_w_e_1_net``, ``clock_band_e_w_w_1_net``,
``clock_band_e_2_net`` and ``clock_register_root_net``), and the first
iteration of the detailed route that followed reached 28,660 violations.
The ECO still had incremental global routing open from its start, which
the antenna repair then served; in the logs of the route stage and of the
incremental ECO the same repair shows no such reroute (no GRT-0009 line). The ECO was stopped there, and
commit 9cbf610 opens no incremental global route in the top's ECO.

ECO with a full global route and no incremental route open
-----------------------------------------------------------

At 9cbf610 round 1 again repaired as before (241 slew misses, 45 hold
buffers); its full global route took 1 min 37 s with no overflow, and
its detailed route was clean as in the run before. The antenna check
found the same 129 violations, and the repair put 157 diodes in and
rerouted only those 129 nets (GRT-0009), with no clock net losing its
spacing rule. The route after the repair was clean, a second check found
13 violations (17 diodes, 13 nets rerouted), and the route after that was
clean too. Round 1 took from 05:39 to 07:03 UTC, and its extraction read
setup -2.190 ns and hold +0.046 ns, with 122 pins over the slew limit (105
of them on the stream output, up to 6.40 ns) and the stream output's
registers driving up to 0.95 pF. The full global route had sent unchanged
stream nets round the column as the incremental one had:
``u_stream_output/buffer_q[175]``, whose four pins did not move, had
guides over 4,385 to 4,414 um by 648 to 907 um after the global-route
stage and over 3,298 to 4,487 um by 202 to 1,325 um after round 1, and
read 0.94 pF. Round 2 repaired 106 slew, 4 fanout and 19 capacitance
misses (36 cells resized, 29 buffers on 82 nets), setup, and 14 hold
endpoints, and was stopped in its detailed route once the probes below
had found the cause.

Global-route probes
-------------------

Scratch sessions at one thread each, outside the flow, routed the top
globally with the ECO's settings (the floorplan's ``fastroute.tcl`` and
the global-route stage's reserve) after taking out every signal wire, and
read the guides of ``u_stream_output/buffer_q[175]``:

=============================================== ============ =============================
Database and change                             Wire length  buffer_q[175] guides (um)
=============================================== ============ =============================
5_route.odb (routed, before the ECO)            2,801,599 um 3,312 to 4,464 x 187 to 1,310
5_route.odb, fill taken out                     2,801,599 um 3,312 to 4,464 x 187 to 1,310
5_route.odb, ``pin_access`` first               2,801,599 um 3,312 to 4,464 x 187 to 1,310
5_route.odb, the route stage's 98 diodes out    2,796,350 um 4,363 to 4,414 x 648 to 907
5_1_grt.odb (global-route stage's output)       2,796,350 um 4,363 to 4,414 x 648 to 907
=============================================== ============ =============================

Counting every net whose guide box exceeds its pin box by more than
500 um (same sessions, Metal4 and above at no reserve):

================================================= ====== ===============
Guides                                            Nets   Worst (um)
================================================= ====== ===============
5_1_grt.odb as saved by the global-route stage    2      539
4_cts.odb, the stage's global route repeated      10     1,622
4_cts.odb, routed afresh                          12     1,606
5_1_grt.odb, routed afresh                        41     1,951
5_1_grt.odb, ``pin_access`` first, afresh         41     1,951
5_route.odb, afresh, Metal3 reserve 0.2           42     2,004
5_route.odb, afresh, Metal3 reserve 0.1           41     1,938
5_route.odb, afresh, Metal3 reserve 0             43     1,974
================================================= ====== ===============

The worst nets are the stream output's in every fresh route. The first
table alone points at the route stage's diodes, but the count shows that
any fresh global route of this placement, in a scratch session, detours
stream nets by up to 2 mm, with or without those diodes and with less
reserve on Metal3; the diodes only change which nets. The global-route
stage's own route, which the route stage followed, had two such nets;
a session that repeats the stage's global route (the stage's hook with
its diodes and detailed placement, ``pin_access``, ``global_route
-congestion_iterations 30``) came to the stage's wire length exactly
(2,655,468 um) with 10 such nets, the worst ``u_stream_output/net12501``
at 1,622 um, so the stage meets the detours too; after its repair at
global routing (80 slew misses, 82 buffers on 91 nets, then the
incremental route of the changed nets) its saved guides had two. The
column east of
partition 3, where the stream output stands, is routed at the global
router's limit (the top's global route passes only with no reserve above
Metal3), and the ECO, whose repairs and diodes touch nets in that column
in every round, gets such detours in every round, incremental or full. A layout that gives the stream output
more routing room, or an ECO that keeps the wires of the nets it does not
change, has not been tried.

Since the full global route read worse after round 1 than the
incremental one (setup -2.190 ns against -0.059 ns, 122 pins over the
slew limit against 78), main's flow returns the top's ECO to its
incremental global route, as at 7bf0d21.

Not run
-------

- The top's ECO to its end, its final stage and hand-off, ``make
  check-clock``, ``make handoff-tables``, ``make views``, sign-off of the
  top, ``make check-scan``, the own checks and ``make report-paths``.
- The partition's ``rebuilt`` with committed views.
- A ``make signoff`` from a fresh clone.
