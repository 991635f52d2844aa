Gated partition: the depth of the gated branches, and tree probes 5a to 5d
=========================================================================

Depth of the branches in gated_main_1
-------------------------------------

The clock arrival of every register of gated_main_1's routed partition
was read with ``scripts/clock_latency.tcl`` (func mode, slow corner, the
hand-off SPEF of the slow corner, measured from the partition's clock pin
with the top's trunk driving it), and each register's clock path was
walked back to the pin on the final database by a throw-away script (not
in the repository) that counted the cells on the way. 3,039 of the 3,063
registers were matched; the rest carry a name that the walk did not find.

==================== ========= ============================ ==========
Registers            Count     Behind the pin (ns)          Mean (ns)
==================== ========= ============================ ==========
Free, 9 cells deep   8         1.081 to 1.236               1.129
Free, 10 cells deep  684       1.167 to 1.380               1.242
Gated, 8 deep        115       1.095 to 1.277               1.173
Gated, 9 deep        614       1.223 to 1.637               1.340
Gated, 10 deep       1,372     1.241 to 1.763               1.484
Gated, 11 deep       229       1.523 to 1.923               1.700
Gated, 12 deep       17        1.726 to 1.831               1.786
==================== ========= ============================ ==========

A gated register's path holds its ``sg13g2_buf_4`` leaf, the gate and the
tree's ``sg13g2_buf_16`` cells above the gate; a free register's path
holds only ``sg13g2_buf_16`` cells. The five upper cells of every path are
the tree builder's trunk, of fanout one and two (the root pad added none). A
gate and its leaf take as long as about two and a half ``sg13g2_buf_16``
levels, so a gated register ten cells deep comes 0.24 ns after a free one
of the same depth on average. The gates stand at different depths
because ``hang_clock_gates`` falls back from two levels above the
stand-in to three, one or none when a net has no room under the fanout
limit of 8 (154, 15, 21 and 2 of 192 gates). Each level further down
costs about 0.15 to 0.2 ns, and the 246 registers 11 and 12 cells deep
make the late tail that breaks the port skew and the skew limit.

Probes
------

Each probe ran the partition's tree stage only, from gated_main_1's
placement (the same ``3_place.odb``), in a copy of the checkout at 6
threads, while the top's ECO ran beside it. None of the changes is in the
flow. Times are at the tree stage: placement estimate, slow corner, from
the clock source (the pin lies at about 1.65 ns, and the root pad aims the
registers' mean at 3.05 ns).

- 5a: one ``sg13g2_buf_8`` leaf under each gate clone (as probe 4c), and
  the gate hung three levels above its stand-in first, then four, two,
  one and none where a net had no room (114, 46, 123, 67 and 22 of 372
  gates).
- 5b: as 5a, but every gate hung on its stand-in's own leaf net in the
  stand-in's place, so that every gated path holds the whole tree, the
  gate and its leaf. Then each group of free registers on one net got
  ``sg13g2_buf_2`` pads ahead of it, one for each 0.2 ns by which the
  group's mean lay before the gated registers' mean. A second pass to
  correct the first could not read the arrivals behind the new pads (the
  clock was unknown at 833 pins) and added none.
- 5c: gates on the net one level above the stand-in's leaf where it had
  room, else on the leaf net (226 and 146 of 372 gates), and one pad for
  each 0.14 ns, the delay that a pad gave in 5b, in a single pass.
- 5d: gates on the leaf net as in 5b, pads as in 5c.

===================== =============== =============== =============== =============== ===============
Tree stage (ns)       gated_main_1    5a              5b              5c              5d
===================== =============== =============== =============== =============== ===============
Gated registers       3.004 to 3.716  2.875 to 3.628  3.253 to 3.591  3.153 to 3.656  3.253 to 3.587
Gated mean            3.334           3.290           3.406           3.357           3.405
Free registers        2.999 to 3.353  3.100 to 3.437  3.158 to 3.381  3.265 to 3.424  3.252 to 3.464
Spread, all           0.717           0.753           0.433           0.503           0.339
Pads on free groups   none            none            227             377             442
===================== =============== =============== =============== =============== ===============

In 5b and 5d, with every gate on its stand-in's leaf net, the gated
registers lie within 0.34 ns of each other, against 0.71 ns in
gated_main_1: every gated path then holds the same kind of cells. The
pads then bring the free registers to the gated mean, and in 5d all
registers lie within 0.339 ns, under half of gated_main_1's 0.717 ns.
Mixing two gate levels (5a, 5c) widens the gated range again.

The price is latency and area. The registers' mean lies at 3.395 ns in
5d against the root pad's aim of 3.05 ns and 3.291 ns in gated_main_1,
so the partition's flops would sit about 0.35 ns later behind its pin
than the aim of 1.4 ns, outside the specification's budget of 1.10 to
1.40 ns behind the pin (Clocking) at its late end. The tree stage's cell
area rose from 356,239 um2 (utilization 51.0%) to 378,355 um2 (53.0%),
with 442 pads and 4,164 um2 of hold buffers against none. The tree
stage's own report read setup +0.147 ns and hold +0.175 ns (slow) and
+0.028 ns (fast), against +0.104, +0.129 and +0.030 ns in gated_main_1.

In gated_main_1 the routed views read about 0.12 ns wider than the tree
stage, so 5d would give about 0.46 ns at the slow corner, under the port
skew limit of 0.5 ns and, with the pins' own spread, under the skew limit
of 0.7 ns through both levels. Neither was measured: the probes stopped
at the tree stage.

Not run: routing, extraction and sign-off of any probe; the top on any
probe's views; a tree with less depth to win the latency back.
