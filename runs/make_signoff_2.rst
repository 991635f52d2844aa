make signoff from a clean checkout, second run
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
e045283 with an empty build folder, from 00:08 to 01:43 (1 h 35 min, 8
threads for the flow, 12 cores for ``signoff``). ``--record`` renewed
``runs/signoff.csv`` from this run, so its ``record`` check is N/A. The
recipe stops its own-check step at the first failing target, so after
``check-clock`` failed, ``check-scan`` had passed and the rest of
``own-checks`` did not run inside ``make signoff``. They were started by
hand in the same clone afterwards (below).

Verdicts
--------

================================ =========================================================== ========
Step                             Result                                                      Verdict
================================ =========================================================== ========
Flow, both levels                GDS and hand-off views of both levels                       done
signoff eoc_partition            28 passed, setup +0.075 ns, hold +0.033 ns, IR 0.093%       PASS
signoff eoc_top                  27 passed; slack and electrical failed                      FAIL
check-scan                       Every chain of both levels flushes                          PASS
check-clock                      See below                                                   FAIL
own-checks                       Not run by make signoff; run by hand in the clone after it  FAIL
report-paths                     Worst paths of both sign-off runs                           done
================================ =========================================================== ========

The top's misses, both by a few ps:

- slack: hold -0.005 ns at the fast corner, both modes, from
  ``m_axis_tready`` to ``u_stream_output/m_axis_tvalid``. The flow's own
  final report gave +0.034 ns as its worst hold slack at the fast corner;
  its figure for this path was not read.
- electrical: five pins of one scan net at 1.098 ns against 1.0 ns at the
  slow corner (``ANTENNA_59/A``, ``u_stream_output/buffer_q[157]/SCD``).
  The flow's ECO report left its driver ``u_stream_output/place11733`` at
  a fanout of 11, and the stage fails only on slew, setup and hold.

The clock table (``check-clock``), all three corners:

=================== ================= ================= =================
Figure              Slow              Typical           Fast
=================== ================= ================= =================
Partition pins      1.553 to 1.638    1.067 to 1.144    0.785 to 0.854
Pin window          1.55 to 1.75      1.05 to 1.21      0.77 to 0.91
All sinks           2.672 to 3.163    1.802 to 2.147    1.245 to 1.563
Insertion window    2.65 to 3.25      1.77 to 2.22      1.28 to 1.64
Skew, all sinks     0.491             0.345             0.318
=================== ================= ================= =================

Every pin is inside its window, but the four pins spread 0.086 ns, close
to the 0.1 ns limit. The check fails on the top's own ``clk_core`` sinks,
which spread 0.308 ns (slow) to 0.318 ns (fast) against 0.3 ns, and on the
``clk_cfg`` registers at 1.245 ns at the fast corner, under the 1.28 ns
window. Insertion stays under 5.1 ns and skew under 0.7 ns at every
corner.

Figures of the partition run: cell area 363,834 um2, utilization 51.7%,
mutants 100% / 95% (control), coverage 100% of lines and 98.5% of
branches, clock skew 0.236 ns, clock slew 83 ps. Of the top run: setup
+0.311 ns, cell area 411,090 um2, mutants 96.7% / 95%, coverage 99.8% /
98.0%, IR 0.101%, clock slew 39 ps, skew 0.358 ns.

The worst paths of both runs are in paths_make_signoff_2_eoc_partition.txt
and paths_make_signoff_2_eoc_top.txt, written by ``make report-paths``.

A repair of the two top misses was tried afterwards in the working build
on this run's routed top: hold repaired to 0.06 ns in the top ECO and
``repair_design`` run once more after it. The stage stopped on a slew
miss left after its new routes, and the change was not kept.

Own checks, run by hand in the same clone after ``make signoff`` ended
(``make own-checks``, 01:51 to 02:03):

================================ =========================================================== ========
Check                            Result                                                      Verdict
================================ =========================================================== ========
check-flat-timing                func slow +0.371 / +0.064 ns, shift slow +22.285 / +0.064,  FAIL
                                 func fast hold -0.050 ns, shift fast hold -0.052 ns
check-four-state                 No control output X or Z, both levels                       PASS
check-hold-buffers               Partition 1.32%, top 1.03% of cell area                     PASS
check-channels                   Four partitions R0 west to east, no channel over 50 um      PASS
check-tm2-spacing                No wide TopMetal2 lines closer than 5 um                    PASS
check-clock-slew                 Worst 237.8 ps (top, slow) against 400 ps                   PASS
check-ir-sum                     0.194% of the supply through both levels                    PASS
================================ =========================================================== ========

Flat timing's boundary lines put the row bus at -0.032 ns of hold at the
fast corner (``row3_data[193]`` into ``u_partition3``), the record stream
at +0.117 ns and configuration at +0.316 ns. The partition's timing view
gives the row inputs +0.030 ns at the top, so the flat netlist reads the
row bus about 0.06 ns worse than the view.
