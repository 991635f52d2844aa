Clean make signoff on 2da0d68
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a fresh clone of
commit 2da0d68 in /work/clean5, beside the locked files, with an empty
build folder, at 8 flow threads and ``signoff -j 12``, from 16:32 to 19:17
(UTC), exit 2 (``make signoff: failed: check-clock handoff-tables
eoc_partition eoc_top``). It
carries the flow of top_routed_7f: the clock table on the hand-off SPEF,
the top's new trunk and clock trim, the ECO's clean extraction and
diodes, and the stricter antenna check. It is not a release: it was meant
to give release 1.0.1 and did not.

Verdicts
--------

======================= ====================================================
Step                    Result
======================= ====================================================
Flow, both levels       Built. The top's ECO needed three rounds and changed
                        828 cells, as in the working build of top_routed_7f.
check-clock             FAIL: ``u_partition3``'s pin at 1.758 ns at the slow
                        corner, func and shift, against 1.75 ns; every other
                        figure inside its window and limit
handoff-tables          FAIL: scripts/budget_table.py could not read the clock
                        table's new header and comparison section (fixed in
                        15dfa36, which passes on the working build)
eoc_partition sign-off  SIGNOFF FAIL (29 passed, ``lock`` among them; failed:
                        ``rebuilt``, because handoff-tables wrote no budget
                        table)
eoc_top sign-off        SIGNOFF FAIL (29 passed, ``lock`` among them; failed:
                        ``rebuilt``, since the top's timing views and shift
                        SDC changed with its layout and views/ still holds
                        release 1.0's, and ``levels``, from the partition)
check-scan              PASS, every chain of both levels flushes
own checks              PASS, all eight: flat timing (worst boundary hold
                        +0.025 ns, row bus, fast corner), four-state, hold
                        buffers (1.32% / 2.09%), channels, TopMetal2
                        spacing, clock slew (197.4 ps worst), IR sum
                        (0.195%) and the stricter antenna check (no gate
                        over the rule at either level)
======================= ====================================================

Every other check passed at both levels, DRC, LVS, timing, IR and the
mutants among them, and ``lock`` was compared rather than not applicable.
``record`` wrote its figures to the clone's runs/signoff.csv instead of
comparing them. That file is not taken into the repository, since the run
did not pass; runs/signoff.csv still holds make_signoff_3's figures.

Figures
-------

=============================== ============== ==============
Figure                          eoc_partition  eoc_top
=============================== ============== ==============
Setup slack, slow (ns)          +0.075         +0.346
Hold slack, fast (ns)           +0.033         +0.043
Utilization                     51.7%          87.7%
Static IR drop                  0.093%         0.102%
Power at the workload (mW)      44.8           233.7
Cells through both levels       14,069         73,728
=============================== ============== ==============

The partition is built exactly as in release 1.0 and its figures are
the same. The top's setup rose from +0.226 ns (make_signoff_3) to
+0.346 ns and its hold from +0.036 ns to +0.043 ns.

What is left for release 1.0.1
------------------------------

- ``u_partition3``'s pin, 8 ps over the slow window on sign-off's
  parasitics (runs/top_routed_7.rst). The trim's smallest step, one
  ``sg13g2_buf_16`` behind the tap (0.09 ns slow, 0.04 ns fast), is wider
  than the pin's band, and the ECO's routing after the trim moves the pin
  by about 10 ps.
- views/ renewed from a build whose clock table passes, and committed
  before the clean run, so that ``rebuilt`` compares like with like.
