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

ECO, round 1 (running at the end of this record): the repair fixed 88 nets
(177 resized, 48 buffers) and 453 hold buffers. Its incremental global
route stopped on GRT-0232 and the script routed every net again; the
detailed route reached 0 violations, and its antenna repair (77, then 99
violations) started detailed routes from 48,240 and 61,510 violations.
The ECO started at about 11:15 UTC; at 14:26 UTC the detailed route after
the second antenna repair was still running. No figure after round 1 was read before this
record was written.

Not run on this layout: the rest of the ECO, the top's final stage and
hand-off, check-clock, the hand-off tables, views, the top's sign-off,
the partition's ``rebuilt`` with committed views, check-scan, the own
checks and report-paths.
