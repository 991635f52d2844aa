Main with the gated RTL, both levels
====================================

One layout of main from an empty build folder at 8 flow threads: the
clock-gated RTL of release 1.1, the configuration slave that takes a
request only at a handshake, and scan chains that leave out only the
named registers (the two reset synchronizers and the ``clk_cfg`` toggle
register). The build folder is the working build under ``/var/cache``,
and each stage ran from the files committed at the time. The partition
ran from synthesis to its hand-off views in one pass. The top was
synthesized with the mended slave and ran to global routing three times,
changing only the global-route hook between them.

Scan
----

The partition's floorplan log names no flop kept out of scan, and 3,059
flops take the scan enable (3,058 before, with the end-of-frame mark flop
``u_extractor/pick_mark`` left out). The top keeps exactly its five::

    Kept out of scan: u_clock_reset/toggle_q$_DFF_PN0_ (sg13g2_dfrbpq_1)
    Kept out of scan: u_clock_reset/u_cfg_reset_sync/first_q$_DFF_P_ (sg13g2_dfrbpq_1)
    Kept out of scan: u_clock_reset/u_cfg_reset_sync/second_q$_DFF_P_ (sg13g2_dfrbpq_1)
    Kept out of scan: u_clock_reset/u_core_reset_sync/first_q$_DFF_P_ (sg13g2_dfrbpq_1)
    Kept out of scan: u_clock_reset/u_core_reset_sync/second_q$_DFF_P_ (sg13g2_dfrbpq_1)
    Scan enable joined to 3311 flops

``make check-floorplan`` passes on the placed partition, and its new case
(``check-floorplan-scan-fault``, the mark flop rebuilt as a plain flop that
drives the frame gate) fails with ``1 flops are not scan flops:
{u_extractor/pick_mark$_DFF_PN0_}``. The check as it stood before passed
that case.

Partition
---------

192 gates after the split. Flow: setup +0.104 ns and hold +0.030 ns after
the tree, +0.267 ns and +0.025 ns in the final report. The ECO took two
rounds (round 1 left slew and setup misses, setup -0.082 ns at its
extraction; after round 2 setup +0.031 ns and hold +0.032 ns). A full
``signoff`` run on the final layout (``build/signoff-pre/eoc_partition``,
before the hand-off views were committed) passed 28 checks, DRC, LVS,
gate-level simulation, equivalence, mutants and the power goal among them:

================================ ============== ==============
Figure (sign-off)                Release 1.0.1  gated_main_1
================================ ============== ==============
Power at the workload (mW)       44.8           23.78
Clock network (mW)               23.3           12.08
Sequential (mW)                  18.2           7.63
Setup, func, slow (ns)           +0.075         +0.018
Hold, both modes, fast (ns)      +0.033         +0.032
Cell area (um2)                  363,834        358,446
Utilization                      51.7%          51.2%
Static IR drop                   0.093%         0.137%
Clock slew (ps)                                 115.1
Port skew, slow (ns)                            0.519
Clock skew (ns, figure only)     0.389          0.842
Mutants caught, all / control    100% / 95%     93.3% / 95%
================================ ============== ==============

It failed ``clocks`` and ``rebuilt`` and left ``record`` open::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.51868 ns (at most 0.5),
        u_row_input/low_bits[191]$_DFFE_PN0P_/CLK at 3.754, mean 3.235;
        7 of 3063 port registers over

The held beat 0 of the row input (``low_bits``) is a gated bank whose
registers take row pins, and its latest register lies 0.519 ns after the
mean. gated_partition_3d, a probe of the same flow at 4 threads, had
0.439 ns. ``rebuilt`` compares with views/, which still holds release
1.0.1's views.

The partition's timing views put its flops 1.08 to 1.92 ns behind the pin
at the slow corner (0.70 to 1.21 typical, 0.49 to 0.81 fast), against
1.13 to 1.36 ns in release 1.0.1. That spread alone exceeds the skew limit
of 0.7 ns through both levels, and it lies outside the specification's
budget of 1.10 to 1.40 ns behind the pin (Clocking). Probes at the tree stage against the late gated
registers did not narrow it (runs/gated_partition_4.rst).

Top
---

164 gates after the split. The tree stage put 172 of 491 leaves behind a
pad (leaf balance): gated registers 2.505 to 3.070 ns (mean 2.716 ns) and
free ones 2.425 to 2.640 ns (mean 2.527 ns) before it, free ones 2.469 to
2.769 ns (mean 2.626 ns) after it, at the placement estimate before the
trunk's pads. Flow: setup -0.074 ns at placement, -0.086 ns after the
tree (hold repaired at global routing).

Global routing stopped twice on overflow in the strip over partition 3,
where the stream buffer's outputs run east along the north edge to the
pins at the north-east corner:

================================== ============================== =========
Reserve in global routing          Result                         Overflow
================================== ============================== =========
Floorplan's (Metal3 0.25, above    GRT-0116, Metal3 2, Metal5 5   7
0.1)
Region adjustment 0 on the strip   capacity of the gcells         6
                                   unchanged, GRT-0116
Metal3 0.2, above 0.05             GRT-0116, Metal5 1             1
Metal3 0.2, above 0                routed                         0
================================== ============================== =========

At the last, global routing read setup +0.030 ns and hold -0.058 ns (slow)
in the flow's report, and the own registers on the global routes at 3.111
to 3.655 ns at the slow corner (spread 0.544 ns) and 1.457 to 1.665 ns at
the fast one, with the partition pins at 1.501 to 1.530 ns. Detailed
routing with the smaller reserve reached its first clean pass about an
hour after global routing ended (17:08 to about 18:10 UTC, read from the
log while it ran), and the whole stage, with two rounds of antenna repair,
took 1 h 31 min by its log, against 19 min 48 s for the top's detailed
route in top_routed_1.

The ECO read setup -0.604 ns and hold -0.004 ns at its extraction before
repair. The worst path runs from ``scan_enable`` to the scan enable of
``u_packer/beat_data[60]`` through a chain of ``sg13g2_buf_1`` and
``sg13g2_buf_2`` repeaters that placement's repair had left on the
enable's tree (1.39 ns in ``fanout13762`` alone). Its own registers were at
3.294 ns and the ``clk_cfg`` registers at 3.357 ns, with the partition pins
at 1.612 to 1.654 ns. In round 1, at the placement estimate under the
extracted parasitics, ``repair_design`` found 241 slew misses, resized 150
cells and inserted 76 buffers on 105 nets, which took the worst setup to
-0.050 ns; ``repair_timing`` resized two cells to +0.231 ns and inserted 45
hold buffers to +0.080 ns (from -0.004 ns, mostly at the two-port SRAMs'
inputs). Detailed placement, allowed to move the new and resized cells by
up to 1,500 um (DPL-0005: 3,125 sites and 396 rows), moved them by 238.4 um
at most and 0.1 um on average. The round routed every signal wire
again (about 45 minutes to a clean pass, read from the log while it ran) and repaired 137 antenna
violations. The incremental global route after that
antenna repair ran for more than 30 minutes and took the double-spacing
rule off five clock nets to reduce congestion (GRT-0273 on
``clock_band_e_1_net``, ``clock_trunk_arm1_2_net``,
``clock_column_feed_1_net``, ``clock_band_root_net`` and
``clock_band_e_w_w_1_net``), so the smaller reserve of the top's global
routing also costs the clock its spacing. That ECO, started again in the next session with the same script,
repeated the first round exactly (241 slew misses, 45 hold buffers, 238.4 um at
most) and spent over half an hour in the global route after its antenna
repair, with six clock nets losing the spacing rule in all (the five
above and ``clock_register_root_net``). It was stopped in the round's
second detailed route, since the cause was then known.

ECO at the global-route stage's reserve
---------------------------------------

The ECO script read only the floorplan's layer reserve (0.25 on Metal3,
0.1 above), not the smaller reserve that the top's global route had been
given by its hook (0.2 and 0), so its routing grid had less capacity than
the layout had been routed with. Commit 1a714be makes the ECO read the
hook's ``set_global_routing_layer_adjustment`` lines. The ECO then ran
from the same routed database in a copy of the top's build folder at 8
threads (its inputs equal to those of the working build):

- Round 1: the same repair as before. The incremental global route went
  through, with no GRT-0232 stop and no clock net losing its spacing
  rule. Detailed routing was clean after about 35 minutes; the antenna
  check then found 63 violations (137 before), which took 69 diodes and
  two more routing passes, and a second repair of 3 violations with 6
  diodes.
- At round 1's extraction: setup -0.059 ns, hold +0.041 ns. Nets of the
  stream output's buffer in the column east of partition 3 came out with
  slews up to 4.88 ns and loads up to 1.05 pF against 0.6 pF. One of
  them, ``u_stream_output/buffer_q[104]``, joins pins about 450 um apart
  and reads 1.04 pF (0.71 pF of it coupling) and 3.0 kohm in the
  extraction, which points to a detour of millimetres through the full
  column (the wire itself was not measured). Before the ECO the stream
  output's nets read at most 1.11 ns.
  The partition pins were at 1.609 to 1.661 ns (slow) and the own
  registers' latest at 3.732 ns against the slow window's 3.25 ns.
- Round 2 repaired 90 slew, 7 capacitance and 2 fanout misses (26 cells
  resized, 18 buffers on 72 nets) and 7 hold endpoints, and routed again.
  The machine stopped while round 2 was in its first detailed-routing
  iterations (8,034 violations at iteration 1), and the build folder was
  lost with it, so round 2 has no result and the ECO's end is not part of
  this run.

Not run
-------

- A clean ``make signoff`` from a fresh clone.
- The top's ECO to its end, its final stage and hand-off, ``make
  check-clock``, ``make handoff-tables``, ``make views``, sign-off of the
  top, ``make check-scan``, the own checks and ``make report-paths``.
- The partition's ``rebuilt`` with committed views: its sign-off with
  ``--record`` ran (below), but views/ still holds release 1.0.1's.

Partition record
----------------

``signoff run signoff/eoc_partition.toml --record`` ran on the same
partition at ``-j 6``: 28 checks passed, as in the earlier run, with the
same figures, and 14 figures were written to runs/signoff.csv (power
23.775 mW, setup +0.018 ns, hold +0.032 ns, cell area 358,446 um2, wire
length 1.349 m). ``clocks`` (port skew) and ``rebuilt`` stay open in
signoff/pending, and ``record`` then failed only because its pending row
no longer had anything to hold, so the row was removed.
