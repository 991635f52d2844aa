Gated partition: two tree probes against the late gated registers
=================================================================

The gated partition of gated_main_1 came out with timing views that put
its flops 1.08 to 1.92 ns behind its clock pin at the slow corner, 0.84 ns
apart, where release 1.0.1's were 1.13 to 1.36 ns. With that spread alone
the skew limit of 0.7 ns through both levels cannot be met. At the tree
stage (placement estimate, slow corner, from the clock source) the gated
registers lay at 3.004 to 3.716 ns (mean 3.334 ns) and the free ones at
2.999 to 3.353 ns (mean 3.148 ns).

We read the 26 latest gates at the tree stage of gated_main_1 by script.
Each is hung on a net that reaches it at 2.93 to 3.22 ns, near the free
registers' own arrival, then takes 0.19 to 0.31 ns through the gate and
0.23 to 0.30 ns through its ``sg13g2_buf_4`` leaf, 0.46 to 0.59 ns in all
(``clock_gate_clone_160``: gate input at 3.116 ns, registers at 3.709 ns).
A gate hung two levels above its stand-in's leaf therefore stands near the
leaves, because the tree builder's levels close to the leaves are short.

Both probes ran the tree stage only, from gated_main_1's placement, in a
copy of the checkout at 5 threads, and neither change is in the flow.

Probe 4a: gates hung by arrival
-------------------------------

Each gate went to the net up its stand-in's branch whose arrival lay
nearest the stand-in's less 0.54 ns, among nets with room under the fanout
limit. The gates went 2 to 8 levels up (28, 51, 54, 38, 6, 9 and 6 gates
at 2 to 8 levels). The first start crashed in the timer after the
stand-ins were removed (signal 11), and so did a second with the
parasitics estimated again; a third, with ``sta::network_changed`` after
the edits, ran through.

================================ =================== ===================
Tree stage, slow corner (ns)     gated_main_1        Probe 4a
================================ =================== ===================
Gated registers                  3.004 to 3.716      2.538 to 4.028
Gated mean                       3.334               3.458
Free registers                   2.999 to 3.353      3.156 to 3.710
================================ =================== ===================

The upper nets reach the gates over long wires, and the gates added to
them delayed the free registers below by 0.3 ns, as in gated_partition_2a.
The spread grew from 0.72 to 1.49 ns.

Probe 4b: pads on early leaves
------------------------------

Every leaf net (one that drives registers, free or behind a gate) earlier
than the third quartile of all leaves, 3.366 ns, got one ``sg13g2_buf_2``
ahead of its buffer for each 0.12 ns, at most three: 524 pads on 550
leaves. All registers then lay at 3.243 to 3.937 ns against 2.999 to
3.716 ns, a spread of 0.69 ns against 0.72 ns. The late leaves moved by
0.22 ns as well, so the pads do not reach the cause.

Result
------

Neither probe narrows the gated partition's spread enough to meet the
skew limit, and the flow of gated_main_1 is unchanged by them. The late
registers sit behind gates that stand near the leaves and drive their leaf
buffers over up to 100 um, so the next step is the gate's own path: gate
clones that each drive one leaf buffer, and leaf buffers sized for their
group, so that a gate and its leaf take about what two levels of the free
tree take.
