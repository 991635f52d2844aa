Implementation
==============

Headwind-EOC is built in two levels with OpenROAD-flow-scripts on the
ihp-sg13g2 platform. The partition ``eoc_partition`` is hardened once and
placed four times in ``eoc_top`` as an abstract (LEF and Liberty written
from its routed database). This note records the flow, the floorplans, the
power grids, scan, the clock trees and routing as they stand after the
final run of both levels.

Flow
----

Every stage is a make target of ``flow/flow.mk``. Output goes to
``build/flow/LEVEL/`` in the usual ORFS layout, and a database is saved
after each stage.

========================== ==================================================
Target                     Work
========================== ==================================================
synth-LEVEL                Yosys (slang front end), hierarchy kept. At the
                           top the partition is a black box.
floorplan-LEVEL            Outline, scan flops, pins, macros, keep-outs, grid
place-LEVEL                Global placement, scan stitching, detailed
                           placement with timing repair, the timing report
                           and a picture
cts-LEVEL                  Clock tree, SRAM clock pins, insertion delay,
                           setup and hold repair with both corners
grt-LEVEL                  Global routing with repair and antenna diodes.
                           Stops on overflow or on a setup WNS below
                           -0.15 ns.
route-LEVEL                Detailed routing, antenna repair, fill cells
eco-LEVEL                  Repair of the routed level on its extracted
                           wires, and a new detailed route (see Partition
                           ECO and Top ECO)
final-LEVEL                Extraction, final report, GDS, timing report and
                           a picture
abstract-eoc_partition     LEF and slow, typical and fast Liberty of the
                           routed partition, one session each
handoff-LEVEL              The hand-off views in ``build/flow/handoff/LEVEL/``
handoff (or flow)          Both levels, the partition first
place                      Both levels through placement
cell-counts                Partition at ROW_FIFO_DEPTH 1, 2 and 3, and the top
ci-flow                    Partition through placement, then the CI checks
check-floorplan            Floorplan targets on the placed partition
check-floorplan-top        Floorplan targets on the placed top
check-floorplan-fault      The floorplan check on a known bad case, which
                           must fail
check-scan                 Scan flush of the final netlists of both levels
check-scan-fault           The flush on a netlist with one chain cut, which
                           must fail
check-clock                Insertion delay and skew through both levels
========================== ==================================================

A stage reruns when the content of its inputs changes, not their dates.
Each stage up to placement writes a hash of its inputs (RTL, SDC,
configuration, hook scripts and the previous stage's hash) with
``flow/lib/stamp.sh``, which leaves the file untouched when the hash is the
same. The tree stage hashes its own scripts and the SDC, and global routing
its layer settings and the top's antenna hook. The later stages follow the
stage before. The top's floorplan also hashes the partition's LEF and
Liberty, so a new partition view reruns the top. Every run uses 8 threads
(``NUM_CORES``).

Settings by stage, shared by both levels (``flow/common.mk``):

- Synthesis maps against the slow corner with ``ABC_AREA = 1`` and keeps
  the module hierarchy (``SYNTH_HIERARCHICAL = 1``), so that cell names
  carry their unit. Yosys infers no clock gates here. The only gate is the
  ``clk_cfg`` gate (``sg13g2_slgcp_1``), which the RTL instantiates.
- Floorplan removes the ABC buffers and lays tracks on the cell grid
  (0.48 um across, 0.42 um up on Metal1 to Metal5). The floorplan hook
  swaps every flop for its scan twin with ``scan_replace`` and joins the
  scan enables to ``scan_enable``, before the power grid, because
  ``scan_replace`` crashes once the grid exists.
- Placement is timing and routability driven, with the slow and fast
  corners loaded (``CORNERS = slow fast``). The chains are stitched after
  global placement. New buffers are joined to the supplies after detailed
  placement.
- The tree is built with clusters of 8 sinks at most (the fanout limit of
  IHP) and buffers 100 um apart (200 um at the top). The tree step does
  not repair timing itself (``SKIP_CTS_REPAIR_TIMING = 1``). Its hook reads
  the SDC again with ``::clock_tree_built`` set, so that the port delays
  count from the registers' mean arrival, sets the insertion delay and then
  repairs setup and hold with both corners loaded (``HOLD_SLACK_MARGIN =
  0.03``).
- Global routing uses layer adjustments of 0.65 on Metal2, 0.5 on Metal3
  and 0.15 above in the partition, and 0.3, 0.25 and 0.1 at the top (see
  Routing). The adjustments are set at the floorplan, so the routability
  driven placement sees them too. Antennas are repaired with diodes after
  global routing and again after detailed routing, up to five rounds each.
- Repair keeps 30% margin on slew and capacitance and 0.1 ns on setup,
  because the routed wires came out more loaded than the global route's
  estimate.
- Fill is plain fill cells (``sg13g2_fill_1`` to ``_8``) after routing.
  Decap cells are left out because they break M1.b.

Constraints
-----------

Each level has one SDC per mode (``constraints/LEVEL.MODE.sdc``), read by
the flow and by sign-off alike. Both modes carry the 0.22 ns setup and
0.05 ns hold uncertainty, 5% early and late derates on cells and nets, a
0.4 ns limit on clock transitions, 1.0 ns on data and a fanout of 8.
Every input is driven by ``sg13g2_buf_4`` and every output loads 10 fF.
Port delays count from the mean clock arrival at the block's registers
(``at_mean_arrival``).

In func mode ``clk_cfg`` is a generated clock on the output of the clock
gate, with edges 1, 2 and 5 of ``clk_core``, because the gate passes one
``clk_core`` pulse in two. It is ``-combinational`` so that its latency is
taken through the gate and not through the toggle register. In shift mode
the gate is held open, so ``clk_core`` at 50 ns reaches every register and
no generated clock is made. ``scan_enable`` is left free in func mode so
that the shift paths get hold repair in the flow.

The partition's budgets come from the top's locked budgets and the relays
of the specification. The partition's ``clk_core`` carries the 2.0 ns
root-to-pin budget as source latency. The partition's views are written
from the routed block with propagated clocks and the source latency set to
0, since the top's trunk supplies it, and with input transitions of 0 in
place of the port driver.

============== ======= ======= =============================================
Port           Max ns  Min ns  Derivation
============== ======= ======= =============================================
row_*          3.9 in  0       Top budget of 3.6 ns, plus 0.3 ns for the
                               wire from the top's pin to the north edge.
rec_ready      2.0 in  0       Leaves the skid register's flop under the
                               partition: about 0.5 ns clock-to-output and
                               0.5 ns of wire, with margin.
rec_*          2.5 out 0       Wire to the skid register and its setup.
cfg_*          2.0 in  0       From the configuration relay under the
                               partition, as ``rec_ready``.
cfg_rdata      2.5 out 0       To the relay, as ``rec_*``.
rst_core_n     3.0 in  0       From the synchronizer at the west end, up
                               to 3.5 mm away from partition 3.
scan_enable    3.0 in  0       Func mode only, from the west edge.
scan_in        4.6 in  0       From the previous partition's lockup latch,
                               which opens on the falling edge (3.6 ns),
                               plus 1 ns of wire. 30 ns in shift mode.
scan_out       2.0 out 0       10 ns in shift mode.
============== ======= ======= =============================================

The top's resets are asynchronous and go into two-flop synchronizers. They
are bounded by ``set_max_delay 2.0 -ignore_clock_latency`` with no hold
check. In shift mode the tester holds both resets released, and they are
set to 1 by case analysis. ``cfg_phase`` is timed on ``clk_core`` like the
stream, 2.9 ns.

Partition floorplan
-------------------

The outline follows the specification, Partition outline, at the RTL
default ``ROW_FIFO_DEPTH`` of 1. Synthesis gives 265,705 um2 of cells,
310,150 um2 once the 3,062 flops are scan flops, so

    side = sqrt((310,150 x 1.18 + 4 x 49,490) / 0.52) = 1041.4 um

We round the core up to whole sites and rows, 1041.60 x 1043.28 um (2,170
sites, 276 rows), and add a margin of 11.52 um across and 11.34 um up for
a die of 1064.64 x 1065.96 um.

- The four SRAMs sit in the south as two rows of two. The upper row is R0
  and the lower row MX, so all pins, which lie on the bottom edge of the
  macro, face an 80 um channel that holds the bank logic.
- The lower row stands 40 um above the core edge. The three gaps across are
  equal, 69.12 um each. Every SRAM edge without pins keeps 40 um free of
  cells by a placement blockage. The upper row ends 357.6 um above the core
  edge, and the row storage and extractor fill the rest.
- The row bus lies on the north edge in column order on Metal4:
  ``row_data[0]`` to ``[127]``, then ``row_valid``, ``row_beat`` and
  ``row_address``, then ``row_data[128]`` to ``[255]``. The control bits
  sit in the middle of the bus because they fan out to every group.
- Every other pin is on the south edge on Metal4: configuration in the
  west third (towards the bridge), clock, reset and scan in the middle, and
  the record stream in the east third (towards the merger).

Partition power grid
--------------------

=========== ========== ======== ========== ===================================
Layer       Direction  Width    Pitch      Use
=========== ========== ======== ========== ===================================
Metal1      across     0.44 um  row        Rails, joined to TopMetal1 by via
                                           stacks
Metal5      across     2.2 um   33.6 um    Over cells and over the SRAMs'
                                           Metal4 supply pins
TopMetal1   up         4.0 um   68.4 um    Supply pins of the block
=========== ========== ======== ========== ===================================

At a pitch of 33.6 um, each net crosses every SRAM at least three times,
and twice over the ``VDDARRAY!`` pins, which cover only 73 um of the
macro's height in either orientation. ``VDDARRAY!`` and ``VDD!`` join VDD,
and ``VSS!`` joins VSS.

The grid is built in two passes. In a single grid, pdngen takes the rails
between two parallel Metal5 stripes for open channels and stops
(PDN-0179), although the rails reach TopMetal1 directly. The first pass
builds rails and TopMetal1, and the second adds the Metal5 stripes and the
SRAM vias to the existing grid. ``check_power_grid`` finds every shape of
both nets connected.

Top floorplan
-------------

The die follows from the partition outline:

- Width: four partitions of 1064.64 um, three gaps of 35.04 um, a column
  of 100.32 um east of partition 3 for the stream, and 11.52 um margins,
  which gives 4487.04 um.
- Height: the partition's 1065.96 um, a band of 226.80 um (60 rows) under
  it, a strip of 22.68 um (6 rows) over it for the row port buffers, and
  11.34 um margins, which gives 1338.12 um.

The band holds the two-port SRAM (136.97 um) against the south edge of the
core and an 89.8 um channel above its pins.

- The partitions sit under the strip at R0, ``u_partition0`` to
  ``u_partition3`` from west to east, 35.04 um apart.
- The two-port SRAMs sit under partitions 2 and 3, centred under each, at
  MX so that their pins face the merger and FIFO control in the band. Their
  east and west edges keep 40 um free of cells.
- Each row bus lies on the north edge above its partition in the same order
  as the partition's pins, at the same x. ``m_axis_*`` lie on the north
  edge east of partition 3. AXI4-Lite, clock, resets, ``cfg_phase`` and
  scan enter on the west edge, within the band's height.

Every row port has a ``sg13g2_buf_2`` right under its pin in the strip,
placed and fixed by the hook after macro placement, on two rows in turn.
Each row net is then a wire of about 10 um from the pin to the buffer and
another from the buffer to the partition's pin. A placement blockage keeps
every other cell out of the strip over the partitions. Without it, global
placement filled the strip over partition 3 with the stream's output
stage, whose wires to the band then crossed the partition, and global
routing overflowed there. Both nets of each row bit are marked
don't-touch for the flow's repairs. The ECO stage lifts the blockage and
the marks, so that hold buffers of the row inputs can stand in the strip.

Top power grid
--------------

=========== ========== ======== ========== ===================================
Layer       Direction  Width    Pitch      Use
=========== ========== ======== ========== ===================================
Metal1      across     0.44 um  row        Rails in the band
Metal5      across     2.2 um   33.6 um    Over the two-port SRAMs only
TopMetal1   up         4.0 um   68.4 um    Outside the partitions
TopMetal2   across     10.0 um  100 um     Whole die, the level's supply pins
TopMetal2   across     5.0 um   one pair   Over the row-buffer strip
=========== ========== ======== ========== ===================================

The TopMetal2 straps are wider than 5 um, so they keep at least 5 um apart
(TM2.bR). VDD and VSS straps stand 40 um apart. Over the partitions the
TopMetal1 stripes of the strip are stubs of 16 um, too short to reach a
wide strap, so the strip has one pair of 5 um straps of its own, 3 um
apart. Each partition's TopMetal1 pins are joined to the straps by a macro
grid that holds only the TopMetal1 to TopMetal2 vias.

Scan
----

Every flop is swapped for its scan twin in the floorplan hook, except the
two reset synchronizers (``u_clock_reset/u_core_reset_sync`` and
``u_cfg_reset_sync``, two flops each) and the toggle register that drives
the ``clk_cfg`` gate's enable (the ``cfg_phase`` flop of
``u_clock_reset``). ``scan_replace`` has no exclusion list, so these five
are rebuilt as plain flops under their own names right after it. No chain
can therefore end on a synchronizer's first stage.

After global placement the open scan flops are sorted by height into four
bands of equal count, one for each chain, and each band is walked in
stripes that alternate in direction. In the partition the stripes are
20 um high. At the top each band is walked once from east to west, from
the last partition towards the scan pins on the west edge.

- Partition chain *i* runs ``scan_in[i]``, its band, a lockup latch
  (``sg13g2_dllrq_1``, reset tied high) and ``scan_out[i]``. The latch opens
  while the clock is low, so the next partition may be clocked up to half a
  period late. It is placed at the scan output pin, so the long wire is the
  one into the latch, which has half a cycle to spare.
- Top chain *i* runs ``scan_in[i]``, chain *i* of ``u_partition0`` to
  ``u_partition3`` (wired port to port in the RTL), then the top's band
  from the pin of ``u_partition3`` to ``scan_out[i]``. The repair buffers
  that placement had put between ``u_partition3`` and the port are removed.
- The scan ports keep a port buffer, so that no port meets logic directly.
  The tie cells that drove the partition's ``scan_out`` are removed.

====== ================= =========== ===============
Chain  Partition flops   Top flops   Total at the top
====== ================= =========== ===============
0      765               827         3,887
1      766               828         3,892
2      765               828         3,888
3      766               828         3,892
====== ================= =========== ===============

``make check-scan`` shifts a pseudo-random pattern through every chain of
the final netlists in Icarus, with the kit's cell models, the top with all
four partitions, and fails on any chain whose output is not its input
delayed by exactly its flop count. The kit's sequential models switch Q in
the same time step as their clock, so behind a clock tree of zero-delay
buffers a flop would take its neighbour's new value. The script therefore
gives Q a delay of 50 ps in a run-time copy of the models.
``make check-scan-fault`` ties the 100th scan data pin of the partition's
netlist low and must see the check fail.

Every chain of the final netlists flushes: the partition's after the ECO,
and the top's with the final partition netlist in all four copies (4,092
shift cycles, about 5 minutes). The fault case fails on chain 0 as it
must.

Clock trees
-----------

The plan of the specification, Clocking, is met as follows.

- In the partition the tree builder's own tree is kept. The four SRAM
  clock pins are taken off the clock net before the tree is built, because
  the tree builder would put them on a macro tree of their own, and are
  hung afterwards on the nearest branch net one buffer above the leaves
  that still has room under the fanout limit. They then lead the registers
  by about 0.1 ns, which helps their read paths and the hold of their
  inputs. A check moves them to a leaf net if the lead exceeds 0.3 ns.
- The partition's insertion is padded at the root with buffers up to
  1.4 ns if the tree comes out shorter. It came out at 1.44 ns on average
  at the slow corner with the routed parasitics (1.30 to 1.52 ns), so no
  buffer was added. The SRAM clock pins are at 1.36 to 1.38 ns.
- At the top the tree builder's register tree was 22 buffers deep and
  spread the own registers over 0.60 ns after routing (top_routed_2). The
  latest sink there was a flop of the stream column behind a repeater that
  the ECO had added, and the earliest a relay flop hung by the tree builder
  on a branch net 112 um from its buffer. The tree stage therefore keeps
  only the tree builder's tree below the ``clk_cfg`` gate and builds the
  rest itself (``flow/eoc_top/clock_tree.tcl``).
- The partition pins hang on a trunk of their own: a chain of
  ``sg13g2_buf_16`` from the clock port to a root midway between
  partitions 1 and 2, two equal arms of 1,100 um and four equal taps of
  550 um that end 15 um under each pin. Repeaters stand at most 600 um
  apart, because each buffer costs about 0.1 ns, more than the wire
  between two of them. Equal arms are equal in length, but not in routed
  layer: with clock nets free to use Metal3 the pins came out 0.10 ns
  apart, and in the clean run, on Metal4 and up, 0.086 ns
  (runs/top_routed_3.rst, runs/make_signoff_2.rst). Buffers ahead of the
  trunk's root bring the pins to the middle of the partitions' slow
  window (Specification, Clocking), read from the partition constraints,
  less the 0.14 ns that routing added to the estimate.
- The own registers hang on a second tree from the trunk's root, so that
  the feed from the port is common to both levels. An H of equal arms
  along the band (arms of 1,116, 558, 279 and 140 um) gives 16 taps, one
  for each 279 um slice of the band. A branch along the band to the stream
  column and an H up the column give 4 more taps, one for each 272 um of
  its height. The sinks of each slice, the gaps between the partitions
  included, hang on their tap through three levels of buffers over groups
  of at most eight, cut by location across the longer side of each group,
  so that every register is the same number of buffers from the root. The
  row-buffer strip holds no clock sink.
- The taps then differ mainly by their number of sinks, from 42 to 361,
  about 0.14 ns from the lightest to the busiest at the placement estimate
  (the tree stage's log of the passes in runs/top_routed_3.rst). The band is padded at
  its root to the column's mean, a tap more than 0.1 ns early gets a pad,
  and each tap's first buffer is sized from ``sg13g2_buf_16`` down to
  ``sg13g2_buf_2``, whichever brings the tap nearest the median. A pad
  alone adds about 0.14 ns, too coarse for the rest.
- The own registers are brought to the partition flops' mean arrival (the
  pin plus the mean of the view's early and late clock tree paths) by
  buffers ahead of the register root. The tree's clock wires are estimated
  with Metal4's resistance and capacitance. The platform's values read the
  first pass's routed register tree 0.9 ns late, Metal4's within 0.2 ns.
- The ``clk_cfg`` gate hangs on the clock port itself, and plain buffers
  below it bring the ``clk_cfg`` registers to the ``clk_core`` registers'
  mean. A session with both corners loaded gives the generated clock the
  slow corner's latency up to the gate at the fast corner too. Hung on a
  branch from the register root, 1.3 ns of latency above the gate showed
  up as hold misses of 0.8 ns at the fast corner that the flow's repair
  chased and that no single-corner session sees. For the same reason the
  ``clk_cfg`` arrival at the slow corner is rebuilt from ``clk_core`` at
  the gate's input, the gate's delay and the part below the gate. The
  gate's delay was read as 0 until this pass: the regular expression that
  took it from the delay report stopped at the first digit.
- The tree builder drove the 32 leaf buffers of ``clk_cfg`` from one
  root, over the fanout limit of 8. Any clock net with more than eight
  loads is split into groups of eight by location, each behind a buffer
  of its own.
- The two-port SRAMs are taken off the tree while it is rebuilt and hung
  one level above the leaves, as in the partition.

``make check-clock`` reads every register and SRAM clock pin of both routed
levels with the extracted parasitics, one session for each level, mode and
corner (slow, typical and fast), adds each partition copy's pin arrival to
the partition's own insertion, and writes ``build/flow/clock/clock_table.txt``.
It fails if a copy's pin lies outside its corner's window, read from the
partition constraints, if any sink lies outside the corner's insertion
window, if the top's own sinks of one clock spread by more than 0.3 ns, if
a sink is later than 5.1 ns, if the skew over all sinks of both levels
exceeds 0.7 ns, or if the four pins spread by more than 0.1 ns.
``scripts/clock_sinks.tcl`` gives the top's own sinks by region of the
floorplan with the earliest and latest of them and their leaf buffers, for
any stage from the tree on.

Routing
-------

The partition routes on Metal2 to Metal5 and the top on Metal2 to
TopMetal1. With the partition's adjustments the top's global route
overflowed by 3,071 gcell edges (2,560 on Metal3), all of them over and
beside partition 3 and in the column east of it, where the output FIFO's
buses climb to the stream's output stage at the north-east corner. The top
therefore keeps 0.3 on Metal2, 0.25 on Metal3 and 0.1 above, which routed
without overflow. Repair at global routing then buffers those long nets
along their route, partly over partition 3, up to 1 mm from a free row, so
the top's global routing hook widens the legalizer's reach to 1.5 mm for
that stage (the default of 500 sites and 100 rows stopped with DPL-0036). At the top, the partition's abstract carries no antenna values,
so before global routing a diode (``sg13g2_antennanp``) is put beside each
south-edge input pin of every partition and beside each gate that a
partition output drives, then the supplies are joined and the diodes
legalized. The row pins get none, because their wire at the top is 11 um.

Partition ECO
-------------

Sign-off extracts the routed partition more heavily than the flow's final
report. One net of the drain kept a slew miss through the 30% repair
margin: ``u_drain/_2695_`` (``sg13g2_nor2_1``) drives 81 fF, and sign-off
read 1.16 ns at its output and at ``u_drain/_2696_/B`` against the 1.0 ns
limit (nine pins over in both modes). The flow's own extraction read
1.05 ns there.

We close it with an ECO stage on the routed database
(``eco-eoc_partition``, ``flow/lib/eco.tcl``) and not with a larger margin
for the whole back end. A margin would still act on the global route's
estimate, which is where the error lies, and it would rerun global and
detailed routing as well. The stage works as follows:

- ``5_route.odb`` is extracted with OpenRCX and the SPEF is read back.
- The fill is removed, ``repair_design`` runs with the flow's margins on
  the extracted wires, and hold is repaired with the flow's 0.03 ns margin.
- Every unchanged cell is locked for legalization, so only the new and
  resized cells move.
- The design is routed again, antennas are repaired, and the fill and
  supplies are put back.
- The result is written as ``6_1_fill.odb`` in place of the density fill
  step, so the final report, the GDS and the views follow from it as
  before. It is then extracted again, and the stage fails on any slew,
  setup or hold miss left.

Two steps are not those of a usual ECO. The router cannot read back its
own off-grid access to the ports and the SRAM pins (DRT-1010,
non-orthogonal wire) and stops, and with only the changed nets ripped up
the old wires gave over 100,000 violations in its first pass. Every
signal wire is therefore removed and routed again from the guides, which
takes about as long as the first detailed route. ``repair_design`` also
splits two nets of ``u_regs`` that sign-off passes at a fanout of 8, with
``sg13g2_buf_1`` cells that cost 0.8 ns of setup on the ``cfg_address``
paths, so its ``fanout*`` buffers are taken out again. Note that the
database must be written before any extraction: ``extract_parasitics``
drops the router's min-area patches, and a first ECO written after it
failed sign-off with 17,305 Metal2 min-area markers.

The repair resized 25 cells and added 5 buffers for slew and 13 for hold.
The flow's own extraction and the whole sign-off run before and after:

=================================== ============ ============
Figure                              Before ECO   After ECO
=================================== ============ ============
Slew pins over the limit, flow      3            0
Slew pins over the limit, sign-off  9            0
Worst data slew, sign-off, slow     1.162 ns     0.567 ns
Setup WNS, slow, flow               +0.419 ns    +0.424 ns
Setup slack, slow, sign-off         +0.127 ns    +0.199 ns
Hold WNS, fast, flow                +0.017 ns    +0.033 ns
Hold slack, fast, sign-off          +0.003 ns    +0.029 ns
Router and DRC markers              0            0
Sign-off checks passed              27           28
=================================== ============ ============

The worst data slew after the ECO is an SRAM data pin (``A_DIN[13]``,
0.567 ns against its own 0.595 ns limit). The stage took 11 min 32 s at
4 threads (5 min 10 s at 8 threads without the hold repair), and the final
report and GDS another 1 min 12 s. The sign-off run
(``build/signoff-closure/partition``) fails only on its record, since
``runs/signoff.csv`` has no row for the partition yet.

After the RTL changes under the freeze (runs/rtl_freeze.rst) the rebuilt
partition passed the flow's checks (setup +0.317 ns, hold +0.030 ns) but
failed sign-off on two SRAM data inputs (``A_DIN[7]`` of both lane-1
macros, 0.655 ns against 0.595 ns, 0.593 ns in the flow) and on one
extractor path (``flags[2]`` to ``pick_map[9]``, -0.022 ns). The gap
between the flow's extraction and sign-off's maximum RC was 0.34 ns on
that path, against 0.23 ns before. The stage now gives every SRAM input
over 0.5 ns a ``sg13g2_buf_4`` of its own beside the macro, and repairs
setup to 0.365 ns. That margin reaches the two ``pick_map`` endpoints
under it and stops short of the port paths (``cfg_rdata`` at +0.367 ns).
The next sign-off run passed those and failed hold by 0.006 ns at an SRAM
data input (``A_DIN[18]`` of ``u_sram_pair0_lane1``), which the hold
repair had left at its 0.03 ns margin and which the new routes and
sign-off's minimum RC took to -0.006 ns. Buffers put in front of SRAM
inputs by their hold slack before the new routes did not hold: read
there, the same input showed over 0.08 ns and came out at 0.009 ns. The
partition constraints therefore give the SRAM clock pins 0.1 ns of hold
uncertainty, so that every repair step keeps 0.05 ns more at the SRAM
inputs. This last change was made for the clean run and was not tried in
the working build first.

Top ECO
-------

The top gets the same stage (``eco-eoc_top``, ``flow/eoc_top/eco.tcl``),
with these differences.

- The clock tree is left as the tree stage built it. Its arrivals on the
  extracted wires are reported before and after the repair. The first two
  passes padded the own registers here and gave distant clock leaves
  repeaters. The tree stage now builds the tree so that neither is needed.
- ``repair_design`` leaves the nets that a partition pin drives alone, and
  the partition's drivers are sized for its 10 fF port load. Where the
  slew at such a pin is over 0.8 ns, its loads move behind a
  ``sg13g2_buf_4`` at the pin. Sign-off's slow corner reads the wires 12%
  heavier than the flow's extraction, and one such net at 0.99 ns in the
  flow read 1.054 ns there.
- Each AXI4-Lite input gets a ``sg13g2_dlygate4sd3_1`` behind its port
  buffer (57 cells). Those inputs count from the mean ``clk_core``
  arrival, while the ``clk_cfg`` registers behind them hang below the
  gate on a branch that shares only the port, and flat timing through
  both levels read hold -0.100 ns there at the slow corner in the first
  pass. The inputs have 6.5 ns of the 14.4 ns ``clk_cfg`` period.
- The blockage over the row-buffer strip and the don't-touch marks of the
  row nets are lifted, so that hold buffers of the row inputs can stand
  next to the port buffers.
- The ``fanout*`` buffers stay, since the top has no net that needs them
  taken out.

The buffers are added in the database, behind the timer's back, on nets
that carry extracted parasitics, and the repair after them stopped with an
assertion in OpenSTA's required-time search
(``RequiredVisitor::visitFromToPath``). The layout is therefore extracted
again once they are in. The placement estimate is put in under the
extracted parasitics, so that a net that repair changes is estimated from
its placement. Without it such a net fell back to wire load models, and
``repair_design`` sized ``sg13g2_buf_1`` repeaters for 400 to 600 um of
wire that missed the SRAM inputs' 0.6 ns slew limit after routing. Setup
was met before the ECO and is not repaired there.

Results
-------

Timing is read in func mode with both corners loaded. Placement and the
tree use placement parasitics, global routing its estimate, and the final
database the extracted SPEF. The reports are
``reports/ihp-sg13g2/LEVEL/base/STAGE_timing.txt`` under each level's build
folder.

Partition:

=============== ========== ========== ========== ========== ============
Stage           Setup WNS  Setup TNS  Hold WNS   Hold WNS   Utilization
                slow (ns)  slow (ns)  slow (ns)  fast (ns)
=============== ========== ========== ========== ========== ============
Placement       +0.223     0          -0.375     -0.164     48.0%
Clock tree      +0.134     0          +0.072     +0.026     51.8%
Global route    +0.132     0          +0.148     +0.030     51.8%
Final           +0.424     0          +0.155     +0.033     51.9%
=============== ========== ========== ========== ========== ============

The final row is after the ECO. The fast corner's setup WNS is above
+1.0 ns at every stage. The partition's final cell area is 365,589 um2
(hold buffers 2,090 um2, 0.6%). Global routing had no overflow (Metal2
48.2%, Metal3 41.5%) and placed 80 diodes. Detailed routing ended with no
violations, and the antenna check after it found none. Wire length is
1,203 mm with 143,767 vias.

An earlier run without repair margins read +0.026 ns at the end of the
flow, while sign-off's own extraction found 41 pins in the drain over the
1 ns slew limit and a setup miss of 0.39 ns through them. With 30% slew and
capacitance margin and 0.1 ns setup margin, the flow's final report still
showed three slew misses (``u_drain/_2695_/Y`` at 1.046 ns, an SRAM address
pin at 0.606 ns against its 0.595 ns limit), which the ECO closes.

Top, with the row-buffer strip, the partition trunk and the ECO (run
top_routed_2):

=============== ========== ========== ========== ========== ============
Stage           Setup WNS  Setup TNS  Hold WNS   Hold WNS   Utilization
                slow (ns)  slow (ns)  slow (ns)  fast (ns)
=============== ========== ========== ========== ========== ============
Placement       +0.346     0          -0.532     -0.306     87.0%
Clock tree      +0.142     0          -0.085     -0.330     87.6%
Global route    +0.114     0          +0.106     -0.010     87.7%
Final (ECO)     +0.099     0          +0.056     +0.013     87.8%
=============== ========== ========== ========== ========== ============

Utilization at the top counts the partitions as macros. The final cell
area is 424,617 um2 in the flow's count.
Global routing had no overflow (Metal2 28.0%, Metal3 32.9%). On the
extracted wires the four partition pins arrive at 1.657 to 1.694 ns. The
top's whole sign-off run passes on the final layout (SIGNOFF PASS, setup
+0.128 ns at the slow corner, hold +0.033 ns at the fast corner, IR drop
0.13%).

========================== =========== ===========
Stage                      Partition   Top
========================== =========== ===========
Synthesis                  10 s        12 s
Floorplan and grid         7 s         3 s
Global placement           43 s        3 min 43 s
Repair and detailed place  12 s        42 s
Clock tree and repair      19 s        1 min 49 s
Global route               70 s        2 min 16 s
Detailed route             6 min 55 s  19 min 48 s
ECO                        11 min 32 s
Final report and GDS       46 s        1 min 6 s
Peak memory                2.3 GB      1.0 GB
========================== =========== ===========

The top's column is its first routed pass (top_routed_1), whose
placement, tree and global route ran at 4 threads beside the partition's
sign-off, and the partition's ECO at 4 threads beside another run. In the
second pass, at 8 threads, detailed routing took about 17 minutes and the
top's ECO, which routes every wire again, about 25. Global routing at the top took 8 min 17 s before, most of it in the
repair of the late output stage.

The pictures are ``build/flow/LEVEL/LEVEL_placed.png`` and
``build/flow/eoc_partition/eoc_partition_final.png``.

Open items
----------

- ``make signoff`` from a clean checkout has not been run on the final
  commit. Its one run, on the commit before the top's last ECO fixes,
  failed at the top (runs/make_signoff_1.rst).
- The column east of ``u_partition3`` keeps its own branch. The flops of
  the stream column and the own registers meet within the skew limit, but
  the branch's root is still fed from high in the register tree.
- The tree stage can leave a clock leaf buffer far from its sinks. The ECO
  gives such a net repeaters, but the tree stage should not make it.
