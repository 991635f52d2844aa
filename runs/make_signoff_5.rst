Clean make signoff on bd86d5b
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a fresh clone of
commit bd86d5b with an empty build folder, beside the locked files, at 8
flow threads and ``signoff -j 12``, from 22:16 to 00:53 (UTC), exit 2 (``make signoff: failed: eoc_top
own-checks``). It carries the
flow of top_routed_8f: the ECO's extractions scaled from 1.0 each time,
double spacing on the east arm's tap feed, the trim with estimated pad
wires, and the fast pin window centred on sign-off's parasitics. It was
meant to give release 1.0.1 and did not: the top failed one item of
``electrical`` and the stricter antenna check.

Verdicts
--------

======================= ====================================================
Step                    Result
======================= ====================================================
Flow, both levels       Built. The top's ECO took one round and changed
                        466 cells, and every trim choice and clock figure
                        came out as in the working build of top_routed_8f.
check-clock             PASS at three corners and both modes, on the
                        hand-off SPEF of each corner
handoff-tables          PASS, pin tables agree with both LEFs
eoc_partition sign-off  SIGNOFF PASS (30 passed, ``lock`` and ``rebuilt``
                        among them; frozen, levels, faults and record not
                        applicable)
eoc_top sign-off        SIGNOFF FAIL (30 passed, ``lock``, ``rebuilt`` and
                        ``levels`` among them; failed: ``electrical``)
check-scan              PASS, every chain of both levels flushes
own checks              flat timing PASS (setup +0.075 ns, worst boundary
                        hold +0.023 ns at the row bus, fast corner),
                        four-state PASS, hold buffers 1.32% / 1.62%,
                        channels PASS, TopMetal2 spacing PASS, clock slew
                        198.4 ps worst (limit 400 ps), IR sum 0.194% PASS,
                        stricter antenna deck clean at the partition and
                        FAIL at the top (below)
======================= ====================================================

The top's one miss, at the slow corner in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      u_output_fifo/u_sram_word0/u_macro/B_DOUT[16] 64.36 fF (at most 64)

The two-port SRAM's read data drives the output FIFO's read register
across the band (review finding DR6). The ECO's first extraction read
``B_DOUT[18]`` over the limit, and its own extraction after its round read
no capacitance miss, while sign-off then read ``B_DOUT[16]`` 0.36 fF over.
In make_signoff_4 sign-off read 63 fF on these pins. The ECO
reports capacitance and does not fail on it (Implementation, Top ECO), so
the miss was first seen here.

The stricter antenna deck (``make check-antenna``) found two gates over the
rule in the top's GDS, 2 um apart, both first over on Metal5::

    FAIL: eoc_top: gate at (2717.69, 100.46) um, cumulative ratio 251.5, first over at Ant.b_Metal5
    FAIL: eoc_top: gate at (2717.69, 98.44) um, cumulative ratio 251.5, first over at Ant.b_Metal5

Both lie in the band at the height of the two-port SRAMs, and the net that
they sit on was not traced in this run. ``make signoff`` therefore exited
with ``failed: eoc_top own-checks``.

``record`` wrote its figures to the clone's runs/signoff.csv instead of
comparing them. That file is not taken into the repository, since the run
did not pass; runs/signoff.csv still holds make_signoff_3's figures.

Figures
-------

=============================== ============== ==============
Figure                          eoc_partition  eoc_top
=============================== ============== ==============
Setup slack, slow (ns)          +0.075         +0.240
Hold slack, fast (ns)           +0.033         +0.049
Utilization                     51.7%          87.6%
Cell area (um2)                 363,834        413,932
Static IR drop                  0.093%         0.101%
Power at the workload (mW)      44.8           233.6
Mutants caught, all / control   100% / 95%     96.7% / 95%
Cells through both levels       14,069         73,728
DRC and LVS                     clean          clean
=============================== ============== ==============

The partition is built exactly as in release 1.0: the fast window's new
middle changes no slack, and its timing views are the same byte for byte.

Clock table (``make check-clock``, hand-off SPEF of each corner):

====================================== =============== =============== ===============
Figure                                 Slow            Typical         Fast
====================================== =============== =============== ===============
Partition pins (window)                1.645 to 1.674  1.091 to 1.110  0.765 to 0.777
                                       (1.55 to 1.75)  (1.05 to 1.21)  (0.68 to 0.82)
Every sink (window)                    2.775 to 3.197  1.826 to 2.076  1.287 to 1.438
                                       (2.65 to 3.25)  (1.77 to 2.22)  (1.19 to 1.55)
Skew over all sinks (0.7)              0.423           0.250           0.151
====================================== =============== =============== ===============

What is left for release 1.0.1
------------------------------

- The capacitance at the two-port SRAMs' ``B_DOUT`` pins. The ECO must
  fail on a capacitance miss at its slow-corner extraction and repair
  those nets with margin, or the read registers move to the SRAM pins
  (DR6), which takes the band's wire off those pins.
- The two gates over the stricter antenna rule at (2717.69, 99) um: the
  net is to be traced, and a diode or the router's repair put on it.
- Then one more clean ``make signoff`` and the release runs.
