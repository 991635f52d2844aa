make signoff from a clean checkout
==================================

``make signoff`` ran once in a fresh clone with an empty build folder,
from 16:40 to 18:23 (1 h 43 min, 8 threads for the flow, 12 cores for
``signoff``). The clone was made at commit a3f60ca and moved to 0c4df1c
while the flow ran, before the top's ECO stage began. The two commits
differ only in ``flow/eoc_top/eco.tcl`` and the implementation note, so
every stage ran on the inputs of 0c4df1c. The partition's views came out
equal to those of the working build (LEF, Liberty and netlist byte for
byte, the GDS and SPEF apart from their dates).

Verdicts
--------

================================ =========================================================== ========
Step                             Result                                                      Verdict
================================ =========================================================== ========
Flow, both levels                GDS and hand-off views of both levels                       done
signoff eoc_partition            29 checks, setup +0.199 ns, hold +0.029 ns, IR 0.13%        PASS
signoff eoc_top                  27 passed; clocks, electrical and record failed             FAIL
check-scan                       Every chain of both levels flushes                          PASS
check-clock                      Insertion at most 3.293 ns, skew 0.476 ns (slow),           PASS
                                 0.296 ns (fast), partition pins spread 0.025 ns
check-flat-timing                func slow +0.292 / +0.063 ns, shift slow +22.142 /          FAIL
                                 -0.100 ns, func fast +1.861 / +0.006 ns (setup / hold)
check-four-state                 No control output X or Z, both levels                       PASS
check-hold-buffers               Partition 0.89%, top 4.13% of cell area                     PASS
check-channels                   Three channels of 35.04 um, all R0, in order                PASS
check-tm2-spacing                No wide TopMetal2 lines closer than 5 um                    PASS
check-clock-slew                 Top 426 ps at the slow corner at one clock pin              FAIL
check-ir-sum                     0.259% of the supply through both levels                    PASS
================================ =========================================================== ========

The top's misses:

- electrical: ``u_partition3/cfg_rdata[21]`` drives 640 um of wire to its
  relay, 1.059 ns at the slow corner against 1.0 ns (0.99 ns in the
  flow's own extraction, which is 12% lighter than sign-off's max RC).
- clocks: ``u_stream_output/buffer_q[301]/CLK`` at 393 ps at the typical
  corner against 150 ps, the only sink of a leaf buffer 1.1 mm away. The
  own clock slew check sees the same pin at 426 ps at the slow corner.
- record: ``runs/signoff.csv`` had no row for the top.
- Flat timing, shift mode, slow corner: hold -0.100 ns from
  ``s_axil_arvalid`` into ``u_config/state_q[2]`` and three more
  endpoints of ``u_config``, which the partition views pass.

All four are closed in the top's ECO of the next commit and its sign-off
run (top_routed_2), which ran in the working build. This clean run has
not been repeated on that commit.
