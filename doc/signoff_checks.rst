Own sign-off checks
===================

Headwind-EOC is signed off one level at a time: ``eoc_partition`` with its
own constraints, then ``eoc_top`` with the partition as a hardened block
timed through its Liberty view. The signoff tool does not time the two levels
flat, does not add the levels' IR drops and does not look at several rules of
the floorplan and the kit. We cover these with seven short scripts of our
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
===================== ================================================ ================================

``make own-checks`` runs all seven in turn and fails if any fails.
``make own-check-faults`` runs each check on a planted fault kept in
``tests/cases/`` (targets ``check-NAME-fault``) and fails if a fault is not
caught.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in ``sta``, one session for each corner and
mode. It reads the cell Liberty and both SRAM Liberty files of one corner,
the top's final netlist and the partition's final netlist, links
``eoc_top``, and reads the top's SPEF and the partition's SPEF once under
each of ``u_partition0`` to ``u_partition3``. The top's committed SDC of the
mode (``constraints/eoc_top.MODE.sdc``) is then read with the tree built and
clocks propagated, and the SPEFs are read again, because a load set in the SDC
is timed wrongly until they are. The script fails on negative setup or hold
slack, and also when more than 2% of the nets have no parasitics, which
catches a SPEF that does not fit its instance.

Corners are slow (1.08 V, 125 C) and fast (1.32 V, -40 C, SRAMs at -55 C), as
in the specification (Clocks and modes).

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

IR drop through both levels
---------------------------

The static drops of the two levels add, so the specification (Power) gives
each level 1.5% of the supply and the block 3%. ``scripts/ir_sum.py`` reads
``figures.ir_drop_pct`` from each level's signoff report and fails if either
is missing, if a report belongs to the other level, or if the sum is over 3%.
The reports are ``build/signoff/eoc_partition/report.json`` and
``build/signoff/eoc_top/report.json`` unless ``IR_PARTITION_REPORT`` or
``IR_TOP_REPORT`` is given. Run it with ``make check-ir-sum``.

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
repeats all seven.

======================== =================================================== =====================================================
Case                     Fault                                               Failure seen
======================== =================================================== =====================================================
flat_timing_tight        Partition SDC with 1.0 ns setup and 0.3 ns hold      setup -0.356 ns, hold -0.132 ns
                         uncertainty
four_state_unreset       The ``rec_valid`` flop without reset, holding its   ``rec_valid`` X in all 16 cycles
                         own output
hold_buffers_heavy       Three flops, one delay gate, one ``hold2`` buffer   13.83% of the cell area
channels_wide            ``u_partition1`` mirrored (MY) with a 70 um west    Five rules broken, each named
                         channel, ``u_partition2`` and 3 swapped
tm2_close                Two 10 um lines 3 um apart over 200 um, beside      2 TM2.bR markers, the legal pairs pass
                         legal pairs
clock_slew_loaded        First clock leaf net with 50 times its R and C      4 pins over 400 ps, worst 744.3 ps
ir_sum_over              Reports of 1.2% and 2.1%                            Sum 3.300%
======================== =================================================== =====================================================

The netlist, SPEF and GDS cases are written into ``build/checks`` by the
``make_case.py`` of each case from the current build, so they follow the
design. The others are small DEF and JSON files kept in the case folder.

Not checked yet
---------------

- The fault cases were last run on the layouts of the first routed pass.
