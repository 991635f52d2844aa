Clean make signoff of release 1.0.1
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a fresh clone of
commit 8a5b9c3 (branch ``release-1.0.1``, from bd86d5b) with an empty build
folder, beside the locked files, at 8 flow threads and ``signoff -j 12``,
from 03:26 to 07:51 (UTC), exit 0. It carries the flow of
top_routed_9: the output FIFO's read registers at the two-port SRAMs'
``B_DOUT`` pins, a diode beside each SRAM input that the top's logic
drives, and the top's ECO failing on a capacitance miss. The RTL is
release 1.0's.

Verdicts
--------

======================= ====================================================
Step                    Result
======================= ====================================================
Flow, both levels       Built. The partition came out as in make_signoff_5.
                        The top's ECO took two rounds and changed 651
                        cells, as in the working build of top_routed_9.
check-clock             PASS at three corners and both modes, on the
                        hand-off SPEF of each corner
handoff-tables          PASS, pin tables agree with both LEFs
eoc_partition sign-off  SIGNOFF PASS (30 passed, ``lock`` and ``rebuilt``
                        among them; frozen, levels, faults and record not
                        applicable)
eoc_top sign-off        SIGNOFF PASS (31 passed, ``lock``, ``rebuilt`` and
                        ``levels`` among them; frozen, faults and record
                        not applicable)
check-scan              PASS, every chain of both levels flushes
own checks              8 of 8 pass: flat timing (setup +0.001 ns, worst
                        boundary hold +0.042 ns at the row bus, fast
                        corner), four-state, hold buffers 1.32% / 1.96%,
                        channels, TopMetal2 spacing, clock slew 192.6 ps
                        worst (limit 400 ps), IR sum 0.206%, stricter
                        antenna deck with no gate over the rule at either
                        level
report-paths            written (runs/paths_make_signoff_6_eoc_top.txt and
                        runs/paths_make_signoff_6_eoc_partition.txt)
======================= ====================================================

Figures
-------

=============================== ============== ==============
Figure                          eoc_partition  eoc_top
=============================== ============== ==============
Setup slack, slow (ns)          +0.075         +0.0007
Hold slack, fast (ns)           +0.033         +0.070
Utilization                     51.7%          87.7%
Cell area (um2)                 363,834        416,955
Static IR drop                  0.093%         0.113%
Power at the workload (mW)      44.8           233.6
Mutants caught, all / control   100% / 95%     96.7% / 95%
DRC and LVS                     clean          clean
=============================== ============== ==============

The top's worst setup-side item is the recovery check of the core reset
at ``g_stream[3].g_stage[2].u_relay/out_data[2]``, +0.0007 ns; four more
endpoints of that reset net lie within 7 ps. The worst data path is
+0.311 ns (``scan_enable`` to ``u_output_fifo/read_data[62]``'s scan
enable). The read path from the SRAMs, make_signoff_3's worst at
+0.226 ns, is off the list of worst paths, and no ``B_DOUT`` pin is over
its 64 fF limit.

Clock table (``make check-clock``, hand-off SPEF of each corner):

====================================== =============== =============== ===============
Figure                                 Slow            Typical         Fast
====================================== =============== =============== ===============
Partition pins (window)                1.629 to 1.638  1.069 to 1.076  0.742 to 0.753
                                       (1.55 to 1.75)  (1.05 to 1.21)  (0.68 to 0.82)
Every sink (window)                    2.759 to 3.084  1.804 to 2.014  1.264 to 1.413
                                       (2.65 to 3.25)  (1.77 to 2.22)  (1.19 to 1.55)
Skew over all sinks (0.7)              0.325           0.210           0.149
====================================== =============== =============== ===============

Flat timing through both levels (own check): setup +0.001 ns and hold
+0.207 ns at the slow corner, hold +0.042 ns at the fast corner in func mode
(``row2_address[0]``, row bus) and +0.041 ns in shift mode. Hold buffers
1.32% and 1.96% of cell area. Clock slew 192.6 ps at worst
(``clock_trunk_arm1_1/A``, slow), against 400 ps.

The top's layout is the working build's of top_routed_9 byte for byte (the
final netlist and DEF are equal; the hand-off SPEF differs only in its
date line). ``record`` wrote both levels' figures to the clone's
runs/signoff.csv, which the release commit carries.
