Release 1.0.1
=============

The release is commit 9a3d256 on branch ``release-1.0.1``. It differs from
8a5b9c3, on which the clean ``make signoff`` ran (make_signoff_6), only in
documents and in runs/signoff.csv, which that run wrote with
``--record``. No flow input differs, so the build of make_signoff_6 stands
for 9a3d256. The RTL is release 1.0's.

What changed against release 1.0
--------------------------------

- The clock table is read on the hand-off SPEF of each corner, the parasitics
  that sign-off reads, and the partitions' fast pin window is centred on
  them at release 1.0's width (0.68 to 0.82 ns at the pins, 1.19 to 1.55 ns
  at the sinks; Specification, Clocking). No window was widened.
- The top's ECO extracts at sign-off's corners with the scaling factor set
  back after each extraction, trims the partition pins and the own
  registers on that extraction, and fails on a capacitance miss and on
  nets of its SPEF that do not attach (runs/top_routed_8.rst).
- The output FIFO's read registers stand at their SRAMs' ``B_DOUT`` pins
  (review finding DR6), and a diode stands beside each two-port SRAM input
  that the top's logic drives (runs/top_routed_9.rst).
- ``make check-antenna`` runs a stricter copy of the kit's antenna deck on
  both GDS within ``make signoff``.

Runs
----

- ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 8a5b9c3 with
  an empty build folder, beside the locked files, 03:26 to 07:51 UTC, exit
  0 (make_signoff_6).
- In a second clone, of 9a3d256, beside the locked files and with its
  build folder linked to the first clone's, ``signoff run
  signoff/eoc_partition.toml --release`` and ``signoff run
  signoff/eoc_top.toml --release`` side by side at ``-j 4``, each with an
  output folder of its own, 07:10 to 07:28 UTC, while the first clone's
  ``make signoff`` ran its own checks.

Verdicts
--------

=================================== ==========================================================
Run                                 Verdict
=================================== ==========================================================
make signoff, eoc_partition         SIGNOFF PASS (30 passed; frozen, levels, faults,
                                    record not applicable)
make signoff, eoc_top               SIGNOFF PASS (31 passed; frozen, faults, record not
                                    applicable)
make signoff, own checks            check-clock, handoff-tables, check-scan and the eight
                                    own checks pass; report-paths written
release, eoc_partition              SIGNOFF PASS (31 passed, ``lock``, ``rebuilt`` and
                                    ``record`` 16 of 16 among them; frozen, levels,
                                    faults not applicable)
release, eoc_top                    SIGNOFF PASS (32 passed, ``lock``, ``rebuilt``,
                                    ``levels``, ``goals`` and ``record`` 17 of 17
                                    among them; frozen, faults not applicable)
=================================== ==========================================================

``lock`` and ``rebuilt`` passed in every run: the clone stood beside the
locked files, and the views committed in views/ equal the ones just built.

Main figures
------------

============================= ============== ==============
Figure                        eoc_partition  eoc_top
============================= ============== ==============
Setup slack, slow (ns)        +0.075         +0.0007
Hold slack, fast (ns)         +0.033         +0.070
Utilization                   51.7%          87.7%
Static IR drop                0.093%         0.113%
Power at the workload (mW)    44.8           233.6
============================= ============== ==============

The top's setup figure is the recovery check of the core reset at a stream
relay; its worst data path has +0.311 ns. The clock table and the other
figures are in make_signoff_6.rst.

Not checked
-----------

- DRC density is not checked by ``signoff``. In the release run of the
  top, the kit's extra DRC rules were not run (``signoff`` leaves them out
  of a release of over 10,000 cells); they ran and passed in the
  ``make signoff`` run of the same layout.
- The top's ECO times func mode only; shift mode is judged by sign-off and
  flat timing, which pass.
