Own sign-off checks
===================

Headwind-EOC is signed off one level at a time: ``eoc_partition`` with its
own constraints, then ``eoc_top`` with the partition as a hardened block
timed through its Liberty view. The signoff tool does not time the two levels
flat, does not add the levels' IR drops and does not look at several rules of
the floorplan and the kit. We cover these with eight short scripts of our
own in ``scripts/``, each run by a make target in ``scripts/checks.mk``.

Every check reads what the flow has built under ``build/flow`` and writes only
under ``build/checks``. It never starts a flow step, so a level that is not
built yet fails the check that needs it. A check prints ``RESULT`` lines with
its figures and ends with ``PASS`` or ``FAIL``. It fails (non-zero exit) on a
miss and also when it cannot run: a missing tool, file, report section or
instance, an unparsed line, a crash or a time-out.

===================== ================================================ ================================
Target                Measures                                         Limit
===================== ================================================ ================================
check-flat-timing     Worst setup and hold slack, both levels flat,    No negative slack
                      slow and fast, func and shift
check-four-state      Control outputs after a 4-cycle reset,           No X or Z
                      synthesized netlists, flops start at X
check-hold-buffers    Hold buffer area over cell area, per level       At most 10%
check-channels        Gaps between the partitions, their order and     At most 50 um, R0, west to east
                      orientation at the top
check-tm2-spacing     Space between wide TopMetal2 lines over a long   At least 5 um (TM2.bR)
                      parallel run, top GDS
check-clock-slew      Slew at every clock network pin, 3 corners,      The SDC's ``-clock_path`` limit
                      2 modes                                          (0.4 ns)
check-ir-sum          Static IR drop of both levels added              At most 3% of the supply
check-antenna         Antenna ratio of every gate of both hand-off     No gate over the rule without
                      GDS, counting only diodes reached at or below    diode (200)
                      each metal
===================== ================================================ ================================

``make own-checks`` runs all eight in turn and fails if any fails.
``make own-check-faults`` runs each check on a planted fault kept in
``tests/cases/`` (targets ``check-NAME-fault``) and fails if a fault is not
caught.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in ``sta``, one session for each corner and
mode. It reads the cell Liberty and both SRAM Liberty files of one corner,
the hand-off netlists of the top and the partition, links ``eoc_top``, and
reads the top's hand-off SPEF of that corner and the partition's once under
each of ``u_partition0`` to ``u_partition3``. The hand-off SPEF scales every
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, as
sign-off's extraction does, and its netlists hold the antenna diodes that
the SPEF loads. On make_signoff_2's layouts the fast corner read the row
bus at -0.032 ns on the flow's nominal SPEF and at -0.011 ns on the
hand-off SPEF (sessions run by hand, record top_routed_4), so the change of
parasitics alone moved that figure by +0.021 ns. The top's committed SDC of the
mode (``constraints/eoc_top.MODE.sdc``) is then read with the tree built and
clocks propagated, and the SPEFs are read again, because a load set in the SDC
is timed wrongly until they are. The script fails on negative setup or hold
slack, and also when more than 2% of the nets have no parasitics, which
catches a SPEF that does not fit its instance.

Corners are slow (1.08 V, 125 C) and fast (1.32 V, -40 C, SRAMs at -55 C), as
in the specification (Clocks and modes).

At the top the script also reports the worst setup and the worst hold path
through each boundary between the top and the four copies, taken through the
copies' own pins:

================= ===== ====================================================
Boundary          Mode  Pins of ``u_partition0`` to ``u_partition3``
================= ===== ====================================================
``row_bus``       func  ``row_valid``, ``row_beat``, ``row_address*``,
                        ``row_data*``
``record_stream`` func  ``rec_valid``, ``rec_data*``, ``rec_last``,
                        ``rec_ready``
``configuration`` func  ``cfg_select``, ``cfg_write``, ``cfg_address*``,
                        ``cfg_wdata*``, ``cfg_rdata*``
``scan``          shift ``scan_in*``, ``scan_out*``
================= ===== ====================================================

The mode is taken from the design, not from the label: a session in which
``scan_enable`` is held at 1 is the shift session, where the scan muxes stop
every functional path. Each boundary and check gives one line in the log::

  BOUNDARY eoc_top.func.slow row_bus       setup slack   1.693 ns from row2_data[157] to u_partition2/u_row_input/pin_data[157]$_DFF_PN0_/D

A boundary and check without a path prints ``no path`` in place of the slack
and fails the session after its ``RESULT`` line. The ``RESULT`` line and the
slack rule are unchanged. The partition alone has no boundary and prints a
single ``BOUNDARY`` line that says so. The boundary lines stand only in the
logs, because the make target shows just the ``RESULT`` and ``FAIL`` lines.

Run it with ``make check-flat-timing``. Logs are in
``build/checks/flat_timing/``. Two stand-in targets serve while the top is
not routed:

- ``check-flat-timing-partition`` runs the same script on the partition alone
  with its own SDC, the degenerate flat case.
- ``check-flat-timing-grt`` loads the top's ``5_1_grt.odb`` in OpenROAD,
  estimates its parasitics from the global route with the platform's layer
  values (``scripts/grt_parasitics.tcl``, one estimate for both corners),
  writes its netlist and then runs the flat sessions with the final
  partitions.

Four-state reset
----------------

``scripts/four_state.py`` simulates the synthesized netlist
(``1_2_yosys.v``) in Icarus with the PDK's cell models and the SRAM models
compiled with ``FUNCTIONAL``. At the top the partition's own synthesized
netlist is linked under the four copies. Every flop starts at X. The
testbench holds every data input at 0 and both ready inputs high, runs
``clk_core`` at 7.2 ns, asserts ``rst_core_n`` and ``rst_cfg_n`` for 4 cycles
(the minimum of the specification, Resets), releases both and then samples
the control outputs at 16 falling edges:

- ``eoc_top``: ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep``,
  ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
  ``s_axil_arready``, ``s_axil_rvalid`` and ``cfg_phase``,
- ``eoc_partition``: ``rec_valid`` and ``rec_last``.

Any X or Z fails the check. The testbench is ``scripts/four_state_tb.sv``.
It is kept beside the script rather than under ``tests/cases/`` because it is
part of the check itself and serves every run, while ``tests/cases/`` holds
only planted faults. Run it with ``make check-four-state``.

Hold buffers
------------

``scripts/hold_buffers.tcl`` reads a level's final database in OpenROAD and
adds up the area of the hold buffers against the cell area. Fill, decap,
antenna and tap cells and macros are left out of the cell area. A hold buffer
is an instance whose leaf name starts with ``hold`` (repair_timing names them
so under the hierarchy, for example ``u_config/hold12``) or any
``sg13g2_dlygate*`` instance. The limit is 10% per level. Note that the
stage timing report of the flow counts only names that start with ``hold``
at the top of the hierarchy, so it reads low at the top.

Run it with ``make check-hold-buffers``. ``HOLD_PARTITION_ODB`` and
``HOLD_TOP_ODB`` select other databases.

Partition channels
------------------

``scripts/channels.tcl`` reads the top's database (``6_final.odb`` when it
exists, else ``3_place.odb``, or ``CHANNEL_ODB``) and checks that the four
copies are ``eoc_partition``, placed R0, ordered ``u_partition0`` to
``u_partition3`` west to east, facing each other, and no more than 50 um
apart (specification, Floorplan). Run it with ``make check-channels``.

TopMetal2 spacing
-----------------

On IHP, TopMetal2 lines wider than 5 um that run side by side for more than
50 um must be at least 5 um apart (TM2.bR). It is a recommended rule, which
the kit's deck runs only with its recommended rules enabled.
``scripts/tm2_spacing.py`` measures it with the KLayout Python module
(``$PYTHON_EXE``) on layer 134/0 less the inductor layer 27/0, as the kit's
deck does. Power straps, rings and pins are all included because the whole
layer is read. The two-layer separation check is run unshielded, because
each wide part lies on its own line, which otherwise shields every edge and
hides every marker.

``make check-tm2-spacing`` runs it on the top's ``6_final.gds``. While that
does not exist, ``make check-tm2-spacing-pdn`` writes the TopMetal2 supply
wires and pins of the top's ``2_4_floorplan_pdn.odb`` to a box list
(``scripts/tm2_shapes.tcl``) and checks those.

Clock slew
----------

All four SDC files limit the clock-path transition with
``set_max_transition -clock_path 0.4 [all_clocks]``. ``scripts/clock_slew.tcl``
reads that limit from the SDC of the session, loads the design as the flat
timing check does and measures the worst slew (rise or fall) at every pin of
the clock network: the clock port, every buffer, gate and mux pin on the tree
and every register and SRAM clock pin. It fails where one is over the limit,
and when the SDC states a clock-path limit in any other form.

``make check-clock-slew`` runs the partition and the flat top at the slow,
typical and fast corners in both modes. The flow's ``6_final.spef`` serves
every corner unless ``CLOCK_SLEW_PARTITION_SPEFS`` or
``CLOCK_SLEW_TOP_SPEFS`` names a folder of extracted SPEFs by corner
(``slow_1p08V_125C.spef`` and so on, as the signoff tool writes them in its
``parasitics`` folder). While the top is not routed,
``check-clock-slew-grt`` runs the flat top on the netlist and estimated SPEF
written by ``check-flat-timing-grt``.

Clock table through both levels
-------------------------------

``make check-clock`` measures the clock arrival at every register and SRAM
clock pin of both routed levels with ``scripts/clock_latency.tcl``, one
OpenROAD session for each level, mode and corner (slow, typical and fast),
on that corner's hand-off SPEF: maximum RC at the slow corner, nominal at
the typical, minimum RC at the fast, as sign-off and flat timing read
them. Func mode is also read on the flow's nominal SPEF at the slow and
fast corners, for one line a corner that compares the two readings and is
not judged. Each corner has its own session because OpenSTA
gives ``clk_cfg`` one latency up to its gate for every corner loaded. The
partition is measured from its own ``clk_core`` pin with no source latency.
``scripts/clock_table.py`` then adds each copy's pin arrival at the top to
the partition's own arrivals and judges the whole table. The target lives in
``flow/flow.mk`` beside the flow, because it needs the flow's sessions.

The partition's pin window is read from the partition SDC of each mode, on
its one line ``set clk_core_pin_window {slow {LOW HIGH} typ {LOW HIGH} fast
{LOW HIGH}}``. The insertion windows are passed by the make target as
``--insertion-window CORNER=LOW:HIGH``, one for each corner:

====== ========================== ==========================
Corner Pin window (partition SDC) Insertion window (make)
====== ========================== ==========================
slow   1.55 to 1.75 ns            2.65 to 3.25 ns
typ    1.05 to 1.21 ns            1.77 to 2.22 ns
fast   0.68 to 0.82 ns            1.19 to 1.55 ns
====== ========================== ==========================

Every corner and mode is checked against these limits:

============================================ =======================================
Figure                                       Limit
============================================ =======================================
Each copy's ``clk_core`` pin arrival         Within the pin window
Each copy's sinks (pin arrival plus the      Within the insertion window
partition's register and SRAM arrivals)
The top's own registers and SRAM clock pins  Within the insertion window
The top's own sinks of each clock            Spread at most 0.3 ns
Every sink of both levels                    Insertion at most 5.1 ns
Every sink of both levels                    Skew at most 0.7 ns
The four partition pins                      Spread at most 0.1 ns
============================================ =======================================

The table is written to ``build/flow/clock/clock_table.txt`` and states both
windows of each corner. Each miss prints a line ``FAIL: CORNER MODE GROUP:
FIGURE``, for example ``FAIL: slow func eoc_top clk_core sinks: spread
0.596 ns over 0.3 ns``, and the script exits non-zero. It also fails when
the window line is missing, repeated or unparsed, when a corner has no
window or no rows, and when the top does not show four partition pins.

Clock table results
~~~~~~~~~~~~~~~~~~~

The table was built on the routed layouts of run top_routed_2. The slow and
fast sessions reproduce that run's tables exactly, and the typical sessions
were added with the same script and settings outside make, so the new
recipe of ``check-clock`` itself has not been run yet. Both modes give the
same figures, except that the ``clk_cfg`` registers count under ``clk_core``
in shift mode (func mode shown):

====== ============== ============== ====================== ====== =============== =======
Corner Partition pins Copies' sinks  Top ``clk_core`` sinks Spread Top ``clk_cfg`` Verdict
====== ============== ============== ====================== ====== =============== =======
slow   1.627 to 1.658 2.926 to 3.180 2.814 to 3.410         0.596  3.192 to 3.212  FAIL
typ    1.120 to 1.147 1.961 to 2.163 1.855 to 2.315         0.460  2.068 to 2.087  FAIL
fast   0.826 to 0.851 1.416 to 1.586 1.322 to 1.698         0.376  1.443 to 1.460  FAIL
====== ============== ============== ====================== ====== =============== =======

All figures are in ns. The partition pins, the copies' sinks, ``clk_cfg``,
the 5.1 ns insertion limit, the 0.7 ns skew limit and the 0.1 ns pin spread
pass at every corner. The check fails on the top's own ``clk_core`` sinks
in both modes:

- the spread is over 0.3 ns at every corner (0.596, 0.460 and 0.376 ns),
- the latest register arrives at 3.410 ns at the slow corner, above the
  window's 3.40 ns,
- the earliest register arrives at 1.855 ns at the typical corner, below
  the window's 1.95 ns.

``make check-clock-fault`` runs the script on the kept tables of
``tests/cases/clock_window``, where ``u_partition2`` reaches its pin at
0.660 ns in func mode at the fast corner, below the 0.68 ns edge of its
window. ``make_case.py`` in the case folder cut those tables from the
clock tables of top_routed_8f, six registers per clock nearest the median,
so that the moved pin is the only sink outside its window. The check prints
two lines, ``FAIL: fast func u_partition2/clk_core pin: 0.660 ns below the
window 0.68 to 0.82 ns`` and the pins' spread of 0.117 ns against 0.1 ns. The
same target then passes the top's shift SDC, which has no window line, in
place of the partition's and expects ``0 clk_core_pin_window lines``. Note
that ``make own-check-faults`` does not include ``check-clock-fault``, so it
must be run on its own.

IR drop through both levels
---------------------------

The static drops of the two levels add, so the specification (Power) gives
each level 1.5% of the supply and the block 3%. ``scripts/ir_sum.py`` reads
``figures.ir_drop_pct`` from each level's signoff report and fails if either
is missing, if a report belongs to the other level, or if the sum is over 3%.
The reports are ``build/signoff/eoc_partition/report.json`` and
``build/signoff/eoc_top/report.json`` unless ``IR_PARTITION_REPORT`` or
``IR_TOP_REPORT`` is given. Run it with ``make check-ir-sum``.

Stricter antenna check
----------------------

``make check-antenna`` runs ``scripts/antenna_strict.py`` on the hand-off
GDS of both levels. The script writes a run-time copy of the kit's KLayout
antenna deck into the build folder with three edits, each of which must
match exactly once: every gate is judged by the rule without diode, and at
each metal a net counts as protected only by a diode that it reaches at or
below that metal. The kit's deck counts any diode on the net, so it passes
a gate whose net reaches its driver only through a higher metal, which is
how a net across a partition's edge looks in the top's GDS
(``signoff help closing``, ihp-sg13g2). Neither ``signoff`` nor the kit's
deck sees those. The script lists each gate over the rule with its
cumulative ratio and the first metal at which it is over, and fails on
any, on a deck that does not patch, on a report without the metal rules,
and on a run that does not end within 90 minutes. The fault case draws one
gate under a Metal1 plate (``tests/cases/antenna/make_case.py``) and is
run in CI.

On the GDS of make_signoff_3 the partition was clean and the top had 25
gate shapes over the rule: seven ``partition_output_buffer`` inputs of the
ECO at ratios of 250 to 280 on Metal4, whose diodes the ECO had moved off
their net (Implementation, Top ECO), one net into a two-port SRAM's
``A_ADDR[2]`` at 230.9 on Metal3, and one register input of the stream
output at 201.2 on Metal5. On the GDS of make_signoff_4 both levels pass
with no gate over the rule.

Clock uncertainty in the SDC
----------------------------

An uncertainty set on a pin or a clock replaces the clock's for that object
in both checks, so a target given ``-setup`` or ``-hold`` alone has no
uncertainty in the other. ``make check-sdc-uncertainty`` reads every SDC in
``constraints/`` and ``views/`` (``scripts/sdc_uncertainty.py``), joins
continued lines and fails on a ``set_clock_uncertainty`` target that has
only one of the two, on an inter-clock form (``-from``, ``-to``), which it
does not judge, on a line it cannot parse, a missing file and a file with
no ``set_clock_uncertainty``. It reads text, needs no build and runs in
CI, with ``make check-sdc-uncertainty-fault`` on the case
``sdc_uncertainty_hold_only``: the SRAM clock pins with a hold uncertainty
alone, reported as ``has no -setup uncertainty``. The check compares
targets by their text, so two spellings of the same pins count as two
targets.

Worst paths
-----------

``make report-paths`` writes the worst paths of a finished ``signoff`` run at
both levels, because the run records give slack but no paths. It is a report,
not a check, and is not part of ``own-checks``. The run folders are
``PATHS_PARTITION_SIGNOFF`` and ``PATHS_TOP_SIGNOFF`` (by default
``build/signoff/eoc_partition`` and ``build/signoff/eoc_top``), and the
reports go to ``build/checks/paths/eoc_partition.rpt`` and ``eoc_top.rpt``.
Each level gets three sections:

- func mode, slow corner, the three worst setup paths,
- func mode, fast corner, the three worst hold paths,
- shift mode, fast corner, the worst hold path.

The endpoints are picked from the run's own slack list (``sta.tsv`` in
``timing/MODE/CORNER``). Setup, output setup and latch setup checks count
for setup, and hold and output hold checks for hold. Recovery and removal
checks are left out. Only the worst endpoint of each register, SRAM, partition
copy or port is kept, so that three paths are three places.

``scripts/worst_paths.tcl`` then loads the run's layout, Liberty files and SPEF
as named in the run's ``sta.tcl``, and the run's ``effective.sdc``, in
OpenROAD with one thread. ``effective.sdc`` is used rather than the committed
SDC because it holds the constraints exactly as that run read them. It is
written in ns and fF, and those units are set before it is read. The session
reports each chosen path with clocks expanded and input pins shown, and again
as JSON for the pin locations. ``scripts/path_summary.py`` reads both and
fails unless the session's worst setup and hold slack and every path's slack
are within 0.5 ps of the run's, and the parts of each data path add up to its
delay within 2 ps.

For each path the report gives:

=============== ==============================================================
Line            Contents
=============== ==============================================================
slack           Slack and check
start, end      Startpoint and endpoint
clocks          Launch arrival at the startpoint's clock pin (an input port's
                reference pin), capture arrival at the endpoint's clock pin,
                and the skew between their latencies
data            Data path delay from the launch arrival, split into input
                delay, clock-to-output, logic (with its levels), buffers and
                inverters, delay cells (``sg13g2_dlygate*``) and wire
span            Manhattan distance from the startpoint to the endpoint
cell, net       The largest cell delay and the largest wire delay
dominant        The two largest items of the path and their shares
=============== ==============================================================

The dominant items are chosen by size from these: the input delay, the
startpoint's clock-to-output (register, SRAM or partition view), the wire
together with its buffers, the logic, the delay cells, the endpoint's library
setup or hold time, the output delay (setup only) and the clock skew where it
works against the check (launch later than capture for setup, capture later
than launch for hold). At the top, the hold time of a partition copy is that
of its Liberty view, which carries the copy's own clock insertion.

The target fails when a run folder, ``sta.tcl``, ``sta.tsv``,
``effective.sdc``, the layout or a SPEF is missing, when the session stops or
a path section cannot be parsed, and when the session does not match the run.
A level's report is removed when any of its sections fails.

Pin table against the LEF
-------------------------

``make handoff`` writes a pin table for each level (``LEVEL_pins.tsv`` in
``build/flow/handoff/LEVEL/``) with ``scripts/pin_table.tcl`` from the routed
database. It lists every signal port with its direction, die edge, layer and
pin centre in um, and for the row data buses the matrix columns of beat 0
and beat 1. ``scripts/check_pins.py`` compares the table with the LEF of the
same hand-off. Every signal pin must be in both, with the same direction and
layer and with one shape whose centre lies within 0.001 um of the table's.
Supply pins are left out, because they are grid stripes and not edge pins.
Each difference prints a line ``FAIL: MACRO: PORT: ...`` and the script exits
non-zero. It also fails on a table or LEF that it cannot parse.

``make check-pins`` runs the check on both levels, and ``make
handoff-tables`` and ``make views`` run it before they finish. The target
lives in ``flow/flow.mk`` with the hand-off.

``make check-pins-fault`` runs the script on ``tests/cases/pin_table_mismatch``,
a LEF cut to seven partition pins and a pin table with five planted faults.
The ``make_case.py`` of the case wrote both from the partition's hand-off, and
they are kept. The target expects exactly these five lines:

========================================== ================================================================
Fault                                      Failure seen
========================================== ================================================================
``cfg_address[1]`` moved 0.1 um north      at (49.440, 0.600) um in the table, (49.440, 0.500) um in the LEF
``cfg_rdata[0]`` on Metal3                 layer Metal3 in the table, Metal4 in the LEF
``rec_ready`` turned into an output        direction output in the table, input in the LEF
``row_valid`` left out of the table        row_valid is in the LEF but not in the pin table
``scan_in[4]`` added to the table          scan_in[4] is in the pin table but not in the LEF
========================================== ================================================================

Note that ``make own-check-faults`` does not include ``check-pins-fault``, so
it must be run on its own.

Results
-------

We ran every check on the final layouts of both levels (the top as in
run top_routed_2), with the signoff reports of both levels in
``build/signoff``.

================== ========================================================== =======
Run                Result                                                     Verdict
================== ========================================================== =======
check-flat-timing  func slow: setup 0.271 ns, hold 0.081 ns                   PASS
                   shift slow: setup 22.138 ns, hold 0.081 ns
                   func fast: setup 1.861 ns, hold 0.012 ns
                   shift fast: setup 23.594 ns, hold 0.012 ns
check-four-state   Both levels, 16 cycles without X or Z                      PASS
check-hold-buffers Partition: 199 buffers, 3,250 of 365,589 um2, 0.89%        PASS
                   Top: 1,129 buffers, 18,436 of 424,617 um2, 4.34%
check-channels     ``6_final.odb``: three channels of 35.04 um, all R0,       PASS
                   in order
check-tm2-spacing  Top ``6_final.gds``, no marker                             PASS
check-clock-slew   Partition 5,153 pins, worst 181.8 ps (slow); top           PASS
                   25,407 pins, worst 226.9 ps (slow), 203.3 ps (typical)
check-ir-sum       0.129% + 0.130% = 0.259% of the supply                     PASS
================== ========================================================== =======

The boundary lines of flat timing on the same layouts (run top_routed_2),
slack in ns:

============== =========== ========== =========== ==========
Boundary       Setup slow  Hold slow  Setup fast  Hold fast
============== =========== ========== =========== ==========
row_bus        1.693       0.164      2.661       0.012
record_stream  1.347       0.615      4.715       0.299
configuration  0.470       0.744      4.382       0.224
scan (shift)   22.138      0.531      23.594      0.161
============== =========== ========== =========== ==========

The layout one ECO earlier failed two of them. Flat timing read hold
-0.096 ns in shift mode at the slow corner from the AXI4-Lite inputs into
``u_config``, where the top's sign-off, which times the partitions by their
views, passed. In shift mode those inputs count from the mean ``clk_core``
arrival, and the ``clk_cfg`` registers behind them hang below the gate on a
branch that shares only the root with the reference register, so the 5%
derates weigh on both sides. The clock slew check found 504 ps at the
input of a leaf buffer that the ECO had moved 1.1 mm to its only flop. The
ECO now adds delay cells at those inputs and repeaters on such a leaf net
(Implementation, Top ECO).

Fault cases
-----------

Each check was seen to fail on a bad input, and ``make own-check-faults``
repeats all eight.

======================== =================================================== =====================================================
Case                     Fault                                               Failure seen
======================== =================================================== =====================================================
flat_timing_tight        Partition SDC with 1.0 ns setup and 0.3 ns hold      setup -0.356 ns, hold -0.132 ns
                         uncertainty
flat_timing_cut          Top func SDC with every path through the copies'    ``configuration`` setup and hold have no path,
                         ``cfg_*`` pins cut                                  the other boundaries report
four_state_unreset       The ``rec_valid`` flop without reset, holding its   ``rec_valid`` X in all 16 cycles
                         own output
hold_buffers_heavy       Three flops, one delay gate, one ``hold2`` buffer   13.83% of the cell area
channels_wide            ``u_partition1`` mirrored (MY) with a 70 um west    Five rules broken, each named
                         channel, ``u_partition2`` and 3 swapped
tm2_close                Two 10 um lines 3 um apart over 200 um, beside      2 TM2.bR markers, the legal pairs pass
                         legal pairs
clock_slew_loaded        First clock leaf net with 50 times its R and C      4 pins over 400 ps, worst 744.3 ps
ir_sum_over              Reports of 1.2% and 2.1%                            Sum 3.300%
antenna                  One gate of 0.13 x 1 um under a 1 x 100 um Metal1   Ratio 769.2, first over at ``Ant.b_Metal1``
                         plate, no diode
======================== =================================================== =====================================================

``check-flat-timing-fault`` first runs the ``flat_timing_cut`` case
(target ``check-flat-timing-cut-fault``) on the top's and the partition's
final netlists, at the slow corner, and expects the ``configuration`` lines to
read ``no path`` while the row bus still reports its slack.

The netlist, SPEF and GDS cases are written into ``build/checks`` by the
``make_case.py`` of each case from the current build, so they follow the
design. The others are small DEF and JSON files kept in the case folder.

Not checked yet
---------------

- The fault cases were last run on the layouts of the first routed pass,
  except ``flat_timing_cut``, which was run on the layouts of top_routed_2.
- ``make report-paths`` is run by no other target, so it must be started by
  hand after a ``signoff`` run.
- The dominant items of a path are chosen by the size of its parts. A buffer
  is counted with the wire whether it repeats a long net or drives a fanout.
