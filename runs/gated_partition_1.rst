Gated partition: first layout
=============================

The partition's RTL with release 1.1's clock gates (runs/clock_gating_rtl.rst,
commit 2451f2f) was taken through the unchanged flow to its final database,
at 4 flow threads, not the pinned 8, so this layout is a probe and not one
that a clean run repeats. The tree stage knows nothing of the gates yet: the
tree builder built a tree under each gate, and the pads to the 1.4 ns
target were set as for release 1.0. Sign-off ran ``--only power,timing`` on
the result.

Power at the workload
---------------------

``signoff run signoff/eoc_partition.toml --only power,timing -j 4`` (bench
``test=workload``, typical corner):

================= ===================== ==================
Group (mW)        Release 1.0           Gated probe
================= ===================== ==================
Clock network     23.3                  13.46
Sequential        18.2                  7.66
Combinational     n/a                   3.11
Macro             n/a                   0.74
Total             44.8                  24.97
================= ===================== ==================

The release 1.0 figures are make_signoff_3's. The total is 44% below
release 1.0, against the 25% that release 1.1 asks (33.6 mW).

Timing
------

================================ ====================================================
Check                            Gated probe
================================ ====================================================
Setup, slow, func                -0.091 ns, ``u_extractor/flags[3]`` to
                                 ``pick_map[12]``, one endpoint
Hold, fast, func and shift       -0.011 ns, ``u_record_build/write_data[48]`` to an
                                 SRAM ``A_DIN``, two endpoints
Mean clock arrival, slow         3.502 ns from the clock source, 1.85 ns behind the
                                 pin's 1.65 ns window middle
Clock skew                       0.389 ns
Clock slew                       129.6 ps
================================ ====================================================

The flow's own reading of its last extraction was setup +0.282 ns and hold
+0.013 ns. The partition's flops lie 1.85 ns behind its pin on average at
the slow corner, against the 1.10 to 1.40 ns of the specification's
Clocking table, because each gate adds its delay and the tree builder's
tree under it on top of the tree of release 1.0. The tree stage must take
the gates into its balance (review finding GR2) before this layout can be
signed off. No DRC, LVS, IR, scan or top-level run was made on it.
