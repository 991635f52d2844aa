Main with the gated RTL, top laid out again on a wider stream column
====================================================================

Commit 7371ef5: the partitions 10.08 um apart instead of 35.04 um, so that
the column east of partition 3, where the stream output stage stands,
widens from 100.32 to 175.20 um within the same die. The rows in the gaps
are taken out by the power grid script, and the column's clock H spans the
height that its sinks fill. The partition of gated_main_2 was kept as built
(its stamps unchanged); ``make grt-eoc_top``, ``make route-eoc_top`` and
``make eco-eoc_top`` ran the top from its floorplan, every stage at 8
threads and the detailed route and ECO at 14.

Why
---

In gated_main_2 the column was routed at the global router's limit: any
fresh global route of the placed top detoured 10 to 43 stream nets by over
500 um, and the ECO did not converge (runs/gated_main_2.rst).

Two failures on the way, both mended before the run below:

- pdngen stopped on the 5 um rows left in the narrow gaps, which no stripe
  reaches::

    [WARNING PDN-0178] Remaining channel (1078.5600, 230.3600) - (1083.8400, 1311.8800) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

  The power grid script now takes those rows out (846 rows). In
  gated_main_2 the 35 um gaps 2 and 3 held cells on rows that had Metal1
  rails with no via up to any stripe (read on gated_main_2's
  ``5_route.odb``: gap 2 rails at x 2178.24 to 2208.48 with no via above);
  the new floorplan holds no cell in a gap.
- The stream stage now fills only the lower three quarters of the column,
  so the column's fourth clock tap had no sink and the global-route hook
  stopped on a mean of no arrivals (``domain error: argument not in valid
  range``). The column's H now spans the height of its sinks; all four
  taps carry 152 to 221 sinks.

Figures
-------

================== ========== ========== ========== ==========================
Stage              Setup WNS  Hold WNS   Hold WNS   Note
                   slow (ns)  slow (ns)  fast (ns)
================== ========== ========== ========== ==========================
Placement          -0.055     n/a        n/a        gated_main_2: -0.074
Clock tree         -0.064     -0.074     -0.396     hold repaired at global
                                                    route
Global route       +0.217     +0.119     +0.031     0 overflow, 2,569,557 um
                                                    (gated_main_2: +0.030,
                                                    -0.058, 2,655,468 um)
ECO extraction     -1.149     +0.024                hold is the worst of both
                                                    corners; 36 pins over the slew
                                                    limit, worst
                                                    2.60 ns on the merger's
                                                    ``scan_enable`` buffers
================== ========== ========== ========== ==========================

The top's own registers spread 0.331 ns on the global routes (slow),
against 0.544 ns in gated_main_2 and the 0.3 ns limit.

Detours: neither the global-route stage's saved guides nor a fresh global
route of ``5_1_grt.odb`` (probe outside the flow, Metal3 reserve 0.2, none
above) has a net whose guide box exceeds its pin box by over 500 um; in
gated_main_2 the stage's guides had 2, a repeat of the stage's route 10,
and fresh global routes 12 to 43.

Detailed route: 48 min 46 s at 14 threads, 0 violations after its antenna
rounds.

ECO, first attempt (commit 1554227, stopped): the repair fixed 88 nets
(177 resized, 48 buffers) and 453 hold buffers. Its incremental global
route stopped on GRT-0232 and the script routed every net again; the
detailed route reached 0 violations, and its antenna repair (77, then 99
violations) started detailed routes from 48,240 and 61,510 violations.
The log shows why: the failed close of the incremental global route left
the incremental mode open, and each antenna repair then routed all 27,161
nets globally again (``GRT-0009 rerouting 27161 nets``), where the route
stage's antenna repair rerouted only its diodes' nets. The first attempt
ran from about 11:15 UTC until the session stopped, in the second
antenna-repair route.

ECO, second attempt (commits 11050df and 80e7980, 14 threads, 15:13 to
18:17 UTC): closing the incremental mode with ``-allow_congestion``
crashed the router (``vector::_M_range_check``). The top's ECO now runs
the global router outside incremental mode before ``eco_route``: that
routes only the nets without wire, those that the round created or
changed, and the rest keep the route stage's guides. Every antenna repair
then rerouted only its diodes' nets.

====== ========== ======== ========= ============ ========== ========== ==========
Round  Repair     Hold     Nets      Antenna      Setup WNS  Hold WNS   Own regs
       resized/   buffers  routed    repairs      slow (ns)  both (ns)  margin
       buffers             globally  (violations)                       (ns)
====== ========== ======== ========= ============ ========== ========== ==========
1      177/48     453      678       34, 6, 0     -0.143     +0.050     -0.069
2      32/12      459      471       37, 2, 0     -0.031     +0.065     -0.041
3      13/5       59       64        17, 2, 0     -0.278     +0.081     -0.089
====== ========== ======== ========= ============ ========== ========== ==========

Setup and hold are the ECO's own extraction after each round's route
(sign-off's corner scaling). "Own regs margin" is the trim script's
margin of the top's own registers to their window; negative means the
spread exceeds it. Each round's main detailed route took 32 to 38 min and
started from about 20,000 violations, since every signal wire is routed
again; the antenna-repair routes took 18:57, 1:06 (round 1), 7:49,
1:04 (round 2), 30:56 and 1:10 (round 3), against 77 min for the one that
finished in the first attempt. The stage changed 1,497 cells and stopped on
``setup misses left after the ECO``.

Each round's repair reached +0.067, +0.052 and +0.054 ns on its estimate
of the changed nets, and the routed result came out 0.083 to 0.33 ns
worse. The next round's repair began at ``clock_gate_clone_69/SCE``
(-0.138 ns, round 2) and at ``u_merger/entry_q[397]`` (-0.310 ns after
its slew repair, round 3). The worst path after
round 3 (probe on the stage's ``6_1_fill.odb`` and its extraction, slow
corner) runs from ``u_merger/entry_q[401]`` to ``u_merger/entry_q[397]``:
launched at 3.397 ns and captured at 3.053 ns, through 19 levels of logic
and a chain of ``sg13g2_buf_1`` fanout and placement buffers (about
0.35 ns each), arriving at 10.186 ns against 9.907 ns required.

Commit 9a40dc7 therefore repairs setup to 0.35 ns wherever the slack is
under that, and the ECO was started again from ``5_route.odb`` at
18:19 UTC (third attempt, 14 threads). Its comment's figures were
corrected at 18:19 while it ran (commit 276d4d6, comments only), and the
stage's stamp was renewed by hand then, so that the build does not run it
again for that change.

ECO, third attempt, round 1: 177 resized and 48 buffers for slew, setup
repaired from -0.426 to +0.295 ns on the estimate (365 endpoints, 25
resized, 5 buffers), 453 hold buffers, 682 nets routed globally. The
detailed route took 37:57, its antenna repairs (52, then 1 violation)
17:16 and 0:48. On the round's extraction setup read -0.013 ns and hold
+0.061 ns, the trim script's own-register margin -0.085 ns: the routed
result again came out 0.31 ns worse than the repair's estimate (the worst
routed endpoint was not read; round 2's repair began at
``u_merger/entry_q[389]``). Round 2 repaired setup from -0.118 ns after
its slew repair (73 endpoints) to +0.351 ns on the estimate and added 276
hold buffers; 296 nets were routed globally, the detailed route took
28:44 and its antenna repair (26 violations) 7:25. On round 2's
extraction setup read -0.008 ns and hold +0.073 ns (own-register margin
-0.075 ns). Round 3 repaired setup to +0.336 ns on the estimate (12
resized) and added 15 hold buffers; 47 nets were routed globally. On its
extraction setup read +0.228 ns and hold +0.078 ns, with no slew or
capacitance miss (own-register margin -0.084 ns). The stage ended at
20:35 UTC, 2 h 16 min after its start, having changed 1,320 cells, and
its log check passed (``no errors, every SPEF line attached``).

Before round 3, the routed setup had come out at -0.143, -0.031,
-0.278, -0.013 and -0.008 ns, whether the repair had reached +0.05 or
+0.35 ns on its estimate (a loss of 0.31 and 0.36 ns in the third
attempt's first two rounds); round 3, with few changes left, lost
0.108 ns. Where the loss arises has not been read: in the repaired
cells' wires, in the unchanged nets that every round routes again in
detail, or in the clock arrivals at the merger, which the trim script
shows moving from round to round.

Hand-off and sign-off
---------------------

.. image:: gated_main_3_top.png

The routed top after the ECO, drawn by ``flow/lib/image.tcl`` in the
final stage (``eoc_top_final.png``).


``make handoff-eoc_top HANDOFF_THREADS=8`` ran from 20:35 to 20:50 UTC.
The flow's final report reads setup +0.510 ns (slow) and hold +0.066 ns
(fast), func mode. Then ``make check-clock``, ``make handoff-tables`` and
``make views`` ran (views/ committed with this record).

``make check-clock`` fails (33 lines) on the hand-off SPEF:

- The skew through both levels is 0.890 ns at the slow corner (sinks
  2.719 to 3.609 ns), against 0.7 ns.
- The partitions' registers spread 0.842 ns behind the top's pin arrival
  and reach 3.561 to 3.609 ns, against the slow window's 3.25 ns. They
  are also above the typical and fast windows.
- The top's own ``clk_core`` registers spread 0.393 ns (func) and
  0.479 ns (shift) at the slow corner, against 0.3 ns, up to 3.334 ns.
- The ``clk_cfg`` registers reach 3.263 ns.
- The partition pins lie at 1.638 to 1.686 ns, inside their slow window
  of 1.55 to 1.75 ns.

``signoff run signoff/eoc_top.toml -j 12`` (``--out build/signoff/eoc_top``,
20:55 to 21:21 UTC, the time of its report): SIGNOFF FAIL, with 30 checks passed.

- Passed include slack, clocks, drc, lvs, equiv, gatesim, mutants,
  coverage, ir, power, antenna and rebuilt.
- ``record`` failed, since runs/signoff.csv held release 1.0.1's top
  figures. For example, power read 136.52 mW against 233.61 mW and setup
  +0.165 ns against +0.0007 ns.
- ``levels`` is open, because the partition's last sign-off run is open
  on its port skew.
- Figures of this run: setup +0.165 ns, hold +0.080 ns, 19,678
  synthesized cells, cell area 437,924 um2, wire length 2,113,200 um and
  136.52 mW.

A second run with ``--record`` (``--out build/signoff/eoc_top_record``,
21:29 to 21:59 UTC) renewed the top's figures in runs/signoff.csv and
ended SIGNOFF OPEN: 30 passed, ``levels`` open, ``record`` not applicable
in a recording run.

The partition's ``--only rebuilt`` (``--out
build/signoff/eoc_partition.rebuilt``) passes 8 of 8 items with the
committed views.

Own checks on this hand-off:

- check-scan: every chain of both levels flushes.
- Flat timing through both levels:

  - func, slow corner: setup +0.031 ns, hold +0.120 ns;
  - func, fast corner: setup +1.867 ns, hold +0.034 ns;
  - shift mode: hold +0.120 ns (slow) and +0.034 ns (fast).

- Four-state reset: passes at both levels.
- Hold buffers: 0.92% of the partition's cell area and 3.62% of the
  top's, against a limit of 10%.
- Channels and TopMetal2 spacing: pass.
- Clock slew: worst 352.4 ps against 400 ps.
- report-paths: passes, on ``build/signoff/eoc_partition`` (gated_main_2's
  partition run) and ``build/signoff/eoc_top`` (the first top run above).
- IR sum: 0.206% through both levels (run again once the top's sign-off
  report existed).
- The stricter antenna deck fails:

  - two gates in the partition at (768.53, 137.04) and (768.53, 139.07) um
    read a cumulative ratio of 216.9, which the top's GDS shows too;
  - three gates of the top near (2059.9, 201.7) um read 200.5;
  - the rule's limit is 200, first exceeded on Metal3.

.ci/run passed on commit 80e7980 from a fresh clone with an empty HOME:
17 of 17 targets in 28 min 12 s at ``SIGNOFF_CORES=2``, beside the ECO.
