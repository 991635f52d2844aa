Gated partition: tree probes against the late gated registers
=============================================================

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

Each probe ran the tree stage only, from gated_main_1's placement, in a
copy of the checkout at 5 threads, and none of the changes is in the flow.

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

Probes 4c and 4d: one leaf buffer under each gate
--------------------------------------------------

Each gate clone drove one leaf buffer instead of two (``::gate_leaves``
1), an ``sg13g2_buf_8`` in 4c and an ``sg13g2_buf_16`` in 4d instead of an
``sg13g2_buf_4``. Both split the 32 gates of the RTL into 372.

================================ ============== ============== ==============
Tree stage, slow corner (ns)     gated_main_1   Probe 4c       Probe 4d
================================ ============== ============== ==============
Gated registers                  3.004 to 3.716 2.950 to 3.546 2.994 to 3.591
Free registers                   2.999 to 3.353 3.028 to 3.403 3.026 to 3.403
All registers, spread            0.717          0.596          0.597
SRAM lead, at most               0.287          0.144          0.183
Setup / hold, flow (ns)          +0.104 /       +0.115 /       +0.128 /
                                 +0.030         +0.026         +0.027
Cell area (um2)                  356,239        370,147        378,101
================================ ============== ============== ==============

The gate drives one leaf input, and the larger leaf drives its group
faster, so the latest gated registers came 0.17 ns earlier in 4c. The
``sg13g2_buf_16`` leaf of 4d loads the gate more and gains nothing. In
gated_main_1 the routed views read the spread 0.12 ns wider than the tree
stage (0.84 against 0.72 ns), so 4c would come to about 0.72 ns routed,
still at the limit.

Result
------

None of the probes narrows the gated partition's spread enough to meet
the skew limit with margin, and the flow of gated_main_1 is unchanged by
them. One leaf buffer under each gate (4c) comes nearest. The late
registers sit behind gates that stand near the leaves of the tree
builder's tree, so a gate and its leaf must take no more than the free
tree's last levels: 4c combined with a gate hung one level higher only
where its branch arrives late is the next step to try, judged at the tree
stage and then routed.
