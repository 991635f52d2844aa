Runs
====

One row for each run that reached a stage. Slack in ns, setup at the slow
corner and hold at the fast corner, func mode. Area is standard-cell area.
Rows marked flow are the flow's own reports; sign-off rows are ``signoff``
runs with extracted parasitics.

============================ ============= ========= ======== ======== ========= ========= ===== ==========
Run                          Level         Stage     WNS      TNS      Hold WNS  Overflow  DRC   Area um2
============================ ============= ========= ======== ======== ========= ========= ===== ==========
first placement, depth 2     eoc_partition placement +0.262   0        n/a       n/a       n/a   n/a
first placement, depth 2     eoc_top       placement +0.149   0        n/a       n/a       n/a   n/a
depth 1, flow                eoc_partition routed    +0.026   0        +0.031    0         0     366,057
partition_signoff_1          eoc_partition sign-off  -0.387   -1.521   +0.018    0         0     366,400
partition_signoff_2          eoc_partition sign-off  +0.127   0        +0.003    0         0     365,754
top, first global route      eoc_top       grt       -0.532   -0.921   -0.196    0         n/a   415,380
partition_signoff_3 (ECO)    eoc_partition sign-off  +0.199   0        +0.029    0         0     366,068
top_routed_1, flow           eoc_top       routed    -0.135   -0.304   -0.066    0         0     407,369
top_routed_1 sign-off groups eoc_top       sign-off  -0.177   n/a      -0.129    0         0     n/a
top_routed_2, strip open     eoc_top       grt       stopped  n/a      n/a       overflow  n/a   n/a
top_routed_2, global route   eoc_top       grt       +0.114   0        -0.010    0         n/a   416,419
top_routed_2, first ECOs     eoc_top       ECO       -0.053   n/a      +0.019    0         0     n/a
make_signoff_1 (0c4df1c)     eoc_top       sign-off  +0.070   0        +0.023    0         0     427,130
top_routed_2, ECO 4 fixes    eoc_top       sign-off  +0.121   0        +0.017    0         0     427,286
top_routed_2, final          eoc_top       sign-off  +0.128   0        +0.033    0         0     428,280
partition, RTL changes, ECO  eoc_partition sign-off  -0.022   n/a      +0.029    0         0     n/a
partition, SRAM input ECO    eoc_partition sign-off  +0.075   0        -0.006    0         0     n/a
top_routed_3, first pass     eoc_top       routed    +0.064   0        +0.023    0         0     408,327
make_signoff_2 (e045283)     eoc_partition sign-off  +0.075   0        +0.033    0         0     363,834
make_signoff_2 (e045283)     eoc_top       sign-off  +0.311   0        -0.005    0         0     411,090
top_routed_4, 2W2S clock     eoc_top       grt       stopped  n/a      n/a       GRT-0229  n/a   n/a
top_routed_4, ECO round 1    eoc_top       ECO       +0.055   n/a      +0.073    0         n/a   n/a
top_routed_5, ECO round 2    eoc_top       ECO       +0.050   n/a      +0.070    0         n/a   n/a
top_routed_6, flow           eoc_top       routed    +0.295   0        +0.049    0         0     412,954
make_signoff_3 (72c7d7b)     eoc_partition sign-off  +0.075   0        +0.033    0         0     363,834
make_signoff_3 (72c7d7b)     eoc_top       sign-off  +0.226   0        +0.036    0         0     416,748
top_routed_7b, 100 iter.     eoc_top       grt       -1.828   -1.828   +0.045    0         n/a   404,551
top_routed_7c                eoc_top       grt       -0.003   -0.007   +0.043    0         n/a   404,442
top_routed_7f, flow          eoc_top       routed    +0.401   0        +0.058    0         0     413,511
make_signoff_4 (2da0d68)     eoc_partition sign-off  +0.075   0        +0.033    0         0     n/a
make_signoff_4 (2da0d68)     eoc_top       sign-off  +0.346   0        +0.043    0         0     n/a
top_routed_8a, ECO           eoc_top       ECO       +0.025   n/a      +0.075    0         n/a   n/a
top_routed_8d, ECO           eoc_top       ECO       +0.166   n/a      +0.066    0         n/a   n/a
top_routed_8f, ECO           eoc_top       ECO       +0.240   n/a      +0.049    0         n/a   n/a
make_signoff_5 (bd86d5b)     eoc_partition sign-off  +0.075   0        +0.033    0         0     363,834
make_signoff_5 (bd86d5b)     eoc_top       sign-off  +0.240   0        +0.049    0         0     413,932
top_routed_9, ECO            eoc_top       ECO       +0.001   n/a      +0.074    0         n/a   n/a
make_signoff_6 (8a5b9c3)     eoc_partition sign-off  +0.075   0        +0.033    0         0     363,834
make_signoff_6 (8a5b9c3)     eoc_top       sign-off  +0.001   0        +0.070    0         0     416,955
gated_partition_1            eoc_partition sign-off  -0.091   n/a      -0.011    0         n/a   n/a
gated_partition_2a, ECO      eoc_partition ECO       -0.486   n/a      n/a       0         n/a   n/a
gated_partition_2b           eoc_partition sign-off  -0.042   -0.042   +0.031    0         n/a   363,573
gated_partition_3            eoc_partition sign-off  -0.014   -0.014   +0.032    0         n/a   356,339
gated_partition_3d           eoc_partition sign-off  +0.006   0        +0.032    0         n/a   n/a
gated_partition_4a, tree     eoc_partition tree      n/a      n/a      n/a       n/a       n/a   n/a
gated_partition_4b, tree     eoc_partition tree      n/a      n/a      n/a       n/a       n/a   n/a
gated_partition_4c, tree     eoc_partition tree      +0.115   0        +0.026    n/a       n/a   370,147
gated_partition_4d, tree     eoc_partition tree      +0.128   0        +0.027    n/a       n/a   378,101
gated_main_1                 eoc_partition sign-off  +0.018   0        +0.032    0         0     358,446
gated_main_1, first grt      eoc_top       grt       stopped  n/a      n/a       7         n/a   n/a
gated_main_1, grt 0.2/0.05   eoc_top       grt       stopped  n/a      n/a       1         n/a   n/a
gated_main_1, global route   eoc_top       grt       +0.030   0        -0.058    0         n/a   414,237
gated_partition_5a, tree     eoc_partition tree      +0.102   0        +0.030    n/a       n/a   372,743
gated_partition_5b, tree     eoc_partition tree      +0.128   0        +0.028    n/a       n/a   374,625
gated_partition_5c, tree     eoc_partition tree      +0.123   0        +0.016    n/a       n/a   377,285
gated_partition_5d, tree     eoc_partition tree      +0.147   0        +0.028    n/a       n/a   378,355
gated_main_1, ECO round 1    eoc_top       ECO       -0.059   n/a      +0.041    0         n/a   n/a
gated_main_2                 eoc_partition sign-off  +0.018   0        +0.032    0         0     358,446
gated_main_2, incr. ECO r. 2 eoc_top       ECO       -0.257   n/a      +0.059    0         n/a   n/a
gated_main_3, global route   eoc_top       grt       +0.217   0        +0.119    0         n/a   n/a
gated_main_3, 2nd ECO r. 3   eoc_top       ECO       -0.278   n/a      +0.081    0         n/a   n/a
gated_main_3, 3rd ECO r. 2   eoc_top       ECO       -0.008   n/a      +0.073    0         n/a   n/a
gated_main_3, 3rd ECO r. 3   eoc_top       ECO       +0.228   n/a      +0.078    0         n/a   n/a
gated_main_3                 eoc_top       sign-off  +0.165   0        +0.080    0         0     437,924
============================ ============= ========= ======== ======== ========= ========= ===== ==========

The top's hold at the slow corner is -0.194 ns in top_routed_1. In the
sign-off rows of the top, hold is the worst of both modes at the fast
corner. Records: first_synthesis.rst, workload_buffering.rst,
partition_signoff_1.rst, partition_signoff_2.rst,
partition_signoff_3.rst, top_routed_1.rst, top_routed_2.rst,
make_signoff_1.rst, rtl_freeze.rst, top_routed_3.rst, make_signoff_2.rst,
top_routed_4.rst (top_routed_4 to top_routed_6), make_signoff_3.rst,
release_1.0.rst, top_routed_7.rst (top_routed_7a to 7f), make_signoff_4.rst,
top_routed_8.rst (top_routed_8a to 8f), make_signoff_5.rst,
top_routed_9.rst, make_signoff_6.rst, release_1.0.1.rst,
clock_gating_rtl.rst (release 1.1's gating, synthesis and RTL checks
only), gated_partition_1.rst (the first gated partition layout, a probe),
gated_partition_2.rst (the tree stage's handling of the gates,
gated_partition_2a and 2b, probes at 4 threads), gated_partition_3.rst
(span limits under the gates and the partition ECO in rounds, 3 to 3d,
probes at 4 threads), gated_partition_4.rst (two tree-stage probes against
the late gated registers, 4a to 4d), gated_main_1.rst (main with the
gated RTL, the configuration slave's handshake mend and scan by name, both
levels from an empty build folder), gated_partition_5.rst (the depth of
the gated branches in gated_main_1, and tree-stage probes 5a to 5d),
gated_main_3.rst (the top on a 175 um stream column, and its ECO in three attempts), gated_main_2.rst (main laid out again from an empty build folder, and
the top's ECO with a full global route in each round). The ECO rows of top_routed_4, top_routed_5,
top_routed_8 and top_routed_9 are the ECO's own scaled extraction after
its last round. The top's setup of make_signoff_6 is +0.0007 ns (a reset
recovery check). The gated_partition rows are of the gated RTL on main.
runs/signoff.csv holds the partition's figures of gated_main_1 (its
sign-off run with ``--record``) and the top's of gated_main_3 (its
sign-off run with ``--record``), which the
``record`` check compares against. The first-pass row of
top_routed_3 is the flow's own final report.
