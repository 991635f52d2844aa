Implementation
==============

Headwind-EOC is built in two levels with OpenROAD-flow-scripts on the
ihp-sg13g2 platform. The partition ``eoc_partition`` is hardened once and
placed four times in ``eoc_top`` as an abstract (LEF and Liberty written
from its routed database). This note records the flow, the floorplans, the
power grids, scan, the clock trees and routing as the flow scripts now
stand. Every figure names the run that made it. Some of the scripts have
changed since the last clean run, and Open items gives what remains open.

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
                           At the top a hook then balances the register
                           tree again on the global routes (see Clock
                           trees).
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
flow                       Both levels to their hand-off views, the
                           partition first
handoff                    As flow, then handoff-tables
handoff-tables             Pin and budget tables of both levels, from the
                           clock table of check-clock, then check-pins
views                      The small text views of both levels copied to
                           ``views/`` (see below)
place                      Both levels through placement
cell-counts                Partition at ROW_FIFO_DEPTH 1, 2 and 3, and the top
ci-flow                    Partition through placement, then the CI checks
check-floorplan            Floorplan targets on the placed partition
check-floorplan-top        Floorplan targets on the placed top
check-floorplan-fault      The floorplan check on a known bad case, which
                           must fail
check-floorplan-scan-fault The floorplan check on the placed partition with
                           the flop behind a clock gate's enable kept out of
                           scan, which must fail
check-scan                 Scan flush of the final netlists of both levels
check-scan-fault           The flush on a netlist with one chain cut, which
                           must fail
check-clock                Insertion delay and skew through both levels
signoff                    Both levels to their hand-off views,
                           check-clock, handoff-tables, ``signoff`` on both
                           levels, then check-scan, own-checks and
                           report-paths. Every step runs even if one before
                           it failed, and the target fails if any did.
========================== ==================================================

A stage reruns when the content of its inputs changes, not their dates.
Synthesis, floorplan, tree, global routing and ECO each write a hash of
their inputs and of the previous stage's hash with ``flow/lib/stamp.sh``,
which leaves the file untouched when the hash is the same. Synthesis
hashes the RTL, the SDC and the configuration, and the floorplan its hook
scripts. The tree stage hashes its own scripts and the SDC, global routing
its layer settings and the top's antenna and clock balance hooks, and the
ECO its script, the router's script and the top's clock tree procedures.
Placement, detailed routing and the final stage follow the stage before.
The top's floorplan also hashes the partition's LEF and Liberty, so a new
partition view reruns the top. The top's clock balance hook is set in
``flow/flow.mk`` and not in the configuration, which synthesis hashes.
Every stage runs at 8 threads (``NUM_CORES``), except the top's detailed
route and ECO, which run at 14 (``ROUTE_CORES_eoc_top`` in
``flow/flow.mk``): the top routes alone once its partition is done, and
routing is most of its run.

The hand-off of each level holds the GDS, the netlist with the antenna
diodes, SPEF at the slow, typical and fast corners (maximum, nominal and
minimum RC), Liberty at the same corners, the LEF, the stand-alone SDC of
each mode, and the pin and budget tables. ``make views`` copies the small
text views (LEF, Liberty, SDC and both tables) of both levels into
``views/`` for the repository, after ``check-pins`` (Own sign-off checks,
Pin table against the LEF) and only if each file says in its first line
that it is generated. GDS, netlists and SPEF stay in the build folder. The
sign-off configuration of each level names every view of that level under
``views/`` in a ``rebuilt`` entry, so sign-off compares it with the view
just built in ``build/flow/handoff/LEVEL/`` (Liberty within 1%). ``make
signoff`` does not run ``make views``, so the committed views must be
those of the layouts being signed off, or the ``rebuilt`` check fails.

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
  driven placement sees them too. The top's global routing itself keeps
  0.2 on Metal3 and nothing above. Antennas are repaired with diodes after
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
0.05 ns hold uncertainty (the partition's SRAM clock pins 0.22 ns and
0.1 ns), 5% early and late derates on cells and nets, a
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

- Width: four partitions of 1064.64 um, three gaps of 10.08 um, a column
  of 175.20 um east of partition 3 for the stream, and 11.52 um margins,
  which gives 4487.04 um.
- Height: the partition's 1065.96 um, a band of 226.80 um (60 rows) under
  it, a strip of 22.68 um (6 rows) over it for the row port buffers, and
  11.34 um margins, which gives 1338.12 um.

The band holds the two-port SRAM (136.97 um) against the south edge of the
core and an 89.8 um channel above its pins.

- The partitions sit under the strip at R0, ``u_partition0`` to
  ``u_partition3`` from west to east, 10.08 um apart. The gaps hold no
  rows: the power grid script takes them out, since no supply stripe
  reaches a row there and pdngen stops on them (PDN-0179).
- The column east of partition 3 holds the stream output stage, whose
  eight-beat buffer and output registers fill it from the band to the
  strip. With gaps of 35.04 um the column was 100.32 um wide, and its
  vertical routing ran at the global router's limit: every fresh global
  route of the placed top sent 10 to 43 of its nets round the column, up
  to 2 mm, and the top's ECO did not converge (gated_main_2). The gaps
  were narrowed to widen the column by three quarters.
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

After global placement, the top's hook (``flow/eoc_top/global_place.tcl``
with ``flow/eoc_top/read_registers.tcl``) moves each of the 64
``read_data`` flops of the output FIFO to the ``B_DOUT`` pin that drives
it, one row above the SRAM's pin edge, with the buffers that the placer
had put on five of those nets (review finding DR6). The placer had put
the flops up to 1.2 mm east of their pins, towards the stream column. The
hook stops the stage if a pin drives anything but buffers and one flop,
or if it moves other than 64 flops. Scan stitching follows, so that the
chains take the flops where they now stand, and detailed placement
legalizes them.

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
``u_clock_reset/u_cfg_reset_sync``, two flops each) and the toggle register
that drives the ``clk_cfg`` gate's enable (``u_clock_reset/toggle_q``), all
at the top and chosen by name. ``scan_replace`` has no exclusion list, so
these five are rebuilt as plain flops under their own names right after
it. No chain can therefore end on a synchronizer's first stage. The
partition keeps no flop out of scan, and the floorplan check fails on any
plain flop other than these five and on a count other than 5 at the top
and 0 in the partition.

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
- The partition's clock gates (Specification, Gate list) are split before
  the tree is built. Left to itself, the tree builder hangs every gate on
  a macro tree of its own, builds a whole tree under each gate and then
  delays the free registers to match, which put the registers 1.85 ns
  behind the pin (runs/gated_partition_1.rst). Each gate's registers are
  cut by location into leaf groups of at most eight, each behind an
  ``sg13g2_buf_4``, and the gate is cloned once for every pair of leaf
  buffers, so the 32 gates of the RTL become 153. While the tree is built,
  a stand-in register at each gate's place is clocked in its stead.
  Afterwards the gate takes the place of the buffer one level above the
  leaf buffer of its stand-in, the stand-in is removed and any buffer left
  without a load goes (``flow/lib/clock_gates.tcl``).
- A gate and its leaf buffer take about 0.47 ns at the slow corner,
  against about 0.23 ns for the two buffers of the free tree that they
  stand for, so the gated registers come out about 0.18 ns after the free
  ones at the placement estimate (runs/gated_partition_2.rst). Moving a
  late gate further up the tree took its branch only a little earlier,
  because the upper nets reach it over long wires, and it slowed the free
  registers under those nets. It also gave the gate its clock up to 0.8 ns
  before its registers, and the gating check of ``scan_enable`` missed by
  0.43 ns after the ECO (gated_partition_2a). The gates therefore stay one
  level above their leaf buffers. In gated_partition_2b the gated
  registers came out 0.20 ns after the free ones at the slow corner.
- The clones of the wide banks take their enable and test enable through
  ``sg13g2_buf_4`` buffers of their own, one for every group of up to
  eight clones. Left to repair, the nets went over the fanout limit and
  were strung with ``sg13g2_buf_1`` cells across the block, which broke the
  slew limit at the gates.
- The stage logs the gated and free registers' arrivals. The SRAM clock
  pins and the row input registers stay on the free tree (review finding
  GR3), and a design without gates gets the tree of release 1.0.
- The partition's insertion is padded at the root with buffers up to
  1.4 ns if the tree comes out shorter. In release 1.0 it came out at
  1.44 ns on average at the slow corner with the routed parasitics (1.30
  to 1.52 ns), so no buffer was added. The SRAM clock pins are at 1.36 to
  1.38 ns. In gated_partition_2b it came out at 1.59 ns, and no buffer was
  added either.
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
  between two of them. The first repeater stands at the port. With the
  first one 550 um away, the port's ``sg13g2_buf_4`` drove that wire, 0.11
  ns at the slow corner and 0.05 ns at the fast one on sign-off's
  parasitics, the worst slow-to-fast ratio of the trunk (make_signoff_3).
- The pins must lie in both corners' windows on sign-off's parasitics,
  1.55 to 1.75 ns slow and 0.68 to 0.82 ns fast, where the trunk's fast
  arrivals are 0.455 of its slow ones. The tree stage brings the pins, by
  ``sg13g2_buf_2`` pads ahead of the trunk's root, to the middle of the
  slow window less 0.14 ns at the placement estimate, which routed comes
  to 1.62 to 1.66 ns (top_routed_8e), and the top's ECO trims each pin on
  the extracted wires where that widens its margin (Top ECO). Against the
  earlier fast window of 0.77 to 0.91 ns, a pin had a band of about 60 ps
  at the slow corner, and no trim could hold all four pins in it
  (Specification, Clocking; runs/top_routed_8.rst).
- Routed, the east arm, which runs along the band beside the record
  streams, comes out later than the west arm, and the placement estimate
  does not show it: 0.08 to 0.10 ns at the slow corner in make_signoff_2
  and top_routed_5. In top_routed_7f the east arm's net to its two taps
  carried 0.229 pF against the west's 0.138 pF over the same 1.1 mm. That
  net therefore carries double spacing on Metal4 and Metal5, and the rest
  of the trunk keeps the default. The four pins then came unpadded within
  0.031 ns of each other at the slow corner, against 0.085 ns before
  (top_routed_8e). With both arms' tap feeds spaced, every pin came about
  0.06 ns earlier and the east pins stayed 0.05 ns behind the west ones
  (top_routed_8b). The west taps had an ``sg13g2_buf_16`` pad ahead of
  them until make_signoff_3. On sign-off's parasitics that pad cost
  0.038 ns at the slow corner and only 0.003 ns at the fast one, which
  narrowed the band, so the trim now pads whichever pins need it, behind
  their taps.
- The rest of the trunk keeps the default spacing. At double spacing on
  every trunk net (top_routed_4) its arrivals fell 0.15 ns at the slow
  corner and shrank at the fast corner to 0.44 of the slow corner's, with
  the pins at 1.401 to 1.425 ns (slow) and 0.612 to 0.629 ns (fast),
  under both windows, and the wire that pads would have to replace has the
  higher fast-to-slow ratio.
- The own registers hang on a second tree from the trunk's root, so that
  the feed from the port is common to both levels. An H of equal arms
  along the band (arms of 1,116, 558, 279 and 140 um) gives 16 taps, one
  for each 279 um slice of the band. A branch along the band to the stream
  column and an H up the column give 4 more taps, one for each quarter of
  the height that the column's sinks fill, from the band to the highest
  of them. The sinks of each slice hang on their tap through three levels
  of buffers over groups of at most eight, cut by location across the
  longer side of each group, so that every register is the same number of
  buffers from the root. The gaps between the partitions and the
  row-buffer strip hold no clock sink.
- The top's clock gates are split before the tree as the partition's are,
  and the ``clk_cfg`` gate, found by its output net, is left out. Each
  gate clone takes the place of a buffer one level above the leaves in the
  tap of its location, so that the gate and its ``sg13g2_buf_4`` leaf stand
  for two levels of the free tree. They take longer, so in each tap every
  free leaf more than 0.06 ns earlier than the median gated leaf gets an
  ``sg13g2_buf_2`` pad ahead of its buffer. In gated_main_1 the 47 gates of
  the RTL became 164, 172 of 491 leaves got a pad, and the own registers
  still spread 0.544 ns on the global routes at the slow corner.
- The taps then differ mainly by their number of sinks, from 42 to 361,
  about 0.14 ns from the lightest to the busiest at the placement estimate
  (the tree stage's log, top_routed_3). The band is padded at its root
  to the column's mean, a tap more than 0.1 ns early gets a pad, and each
  tap's first buffer is sized from ``sg13g2_buf_16`` down to
  ``sg13g2_buf_2``, whichever brings the tap nearest the median. A pad
  alone adds about 0.14 ns, too coarse for the rest.
- The own registers are brought to the partition flops' mean arrival (the
  pin plus the mean of the view's early and late clock tree paths) by
  ``sg13g2_buf_2`` pads ahead of the register root, or ahead of the
  trunk's root if they come out late. This happens before the trunk is
  brought to its window, and the registers then move with the pins. The
  tree's clock wires are estimated with Metal4's resistance and
  capacitance. The platform's values read the first pass's routed register
  tree 0.9 ns late, Metal4's within 0.2 ns.
- After the trunk is aimed, the register root gets one ``sg13g2_buf_16``
  pad. In top_routed_5 the own registers started at 1.312 ns at the fast
  corner, against the fast window's 1.28 ns of that time, and the pad
  keeps that delay. The ECO's trim adds more pads there if that widens
  the registers' margin to their windows.
- The ``clk_cfg`` gate hangs on the clock port itself, and
  ``sg13g2_buf_2`` pads below it delay the ``clk_cfg`` registers. They are
  aimed 0.18 ns after the ``clk_core`` registers' mean at the placement
  estimate, because the pads below the gate stand close together while the
  register tree's long wires read later once routed, and the pads' cell
  delay shrinks more towards the fast corner than those wires do. Aimed
  0.13 ns after, the ``clk_cfg`` registers came out 0.11 ns before the
  mean at the slow corner and 0.22 ns before it at the fast corner, where
  1.245 ns fell under the window's 1.28 ns of that time (make_signoff_2). Aimed 0.25 ns
  after, with the register tree at double spacing, the ECO read them at
  3.059 ns against the registers' 2.741 ns at the slow corner
  (top_routed_4). The offset of 0.18 ns
  brings them nearer the mean at the slow corner and keeps them inside the
  fast window. The pads stand on one spot until legalization spreads
  them, and spread out they delay the registers more, so the tree stage
  legalizes them and then takes them out one at a time while the
  registers are more than half a pad (0.06 ns) late.
- The gate hangs on the port because a session with both corners loaded
  gives the generated clock the slow corner's latency up to the gate at
  the fast corner too. Hung on a branch from the register root, 1.3 ns
  of latency above the gate showed up as hold misses of 0.8 ns at the
  fast corner that the flow's repair chased and that no single-corner
  session sees. For the same reason the ``clk_cfg`` arrival at the slow
  corner is rebuilt from ``clk_core`` at the gate's input, the gate's
  delay and the part below the gate. The gate's delay was read as 0
  before top_routed_3: the regular expression that took it from the delay
  report stopped at the first digit.
- The tree builder drove the 32 leaf buffers of ``clk_cfg`` from one
  root, over the fanout limit of 8. Any clock net with more than eight
  loads is split into groups of eight by location, each behind a buffer
  of its own.
- The two-port SRAMs are taken off the tree while it is rebuilt and hung
  one level above the leaves, as in the partition.
- The register tree's nets from the register root down to the taps, above
  the three levels under each tap, carry a non-default rule,
  ``clock_2s``, with double spacing on Metal4 and Metal5 where their pins
  span 50 um or more. Extracted, the band's east arms carried 0.20 fF/um
  against 0.14 fF/um in the west, where fewer signal wires run beside
  them, and the band's east half came out 0.2 ns later at the slow corner
  (make_signoff_2). The wider spacing cuts that coupling, and it held the
  own registers to a spread of about 0.20 ns in top_routed_4 and
  top_routed_5 (2.739 to 2.941 ns and 2.984 to 3.185 ns). The trunk, the
  levels under each tap and the pads below the ``clk_cfg`` gate keep the
  default rule. In top_routed_4 global routing stopped with GRT-0229
  (edge usage 65,451 against 3,100) with the rule at double width and
  spacing on every trunk and H net, and again at the pads stacked under
  the ``clk_cfg`` gate with double spacing alone.

The tree stage balances the top's tree on placement estimates, and global
routing then detours some of its nets. In make_signoff_2 the band's first
east arm ran 1.3 mm for 0.56 mm of distance, and the band's east half came
out later at every level. The top's global routing therefore ends with a
hook (``flow/eoc_top/clock_balance.tcl``) that evens out the register
tree's branches again on the global routes, after the stage's own repair
and antenna diodes:

- The clock is timed on the global routes with Metal5 and TopMetal1 given
  Metal4's resistance and capacitance, as the tree stage's estimate gives
  every clock wire. The platform gives Metal5 half the capacitance of
  Metal4, while the extracted clock wires on Metal5 carried 0.14 to
  0.23 fF/um (make_signoff_2).
- From the register root down to the taps of the band's and the column's
  H trees, the earlier branch at each fork gets ``sg13g2_buf_2`` pads ahead
  of it until its sinks' mean slow arrival is within half a buffer
  (0.06 ns) of the latest branch's. The last pad is taken out again if the
  target is nearer without it. The three levels under each tap are left as
  built.
- The pads are legalized, the changed nets are routed incrementally, and
  the guides for detailed routing are written again. The hook logs the
  own registers' spread and the ``clk_cfg`` arrival at both corners, and
  the four pins, before and after.

In top_routed_4 and top_routed_5 the hook found every branch within
0.06 ns and added nothing. It leaves the trunk alone. The global route's
estimate does not see the coupling that makes the east taps late, so it
cannot even out the trunk's taps, and a step that padded the early
partition pins here was dropped after top_routed_5. The ECO's trim takes
its place on the extracted wires.

``make check-clock`` reads every register and SRAM clock pin of both routed
levels on the hand-off SPEF of each corner, the parasitics that sign-off
and flat timing read (maximum RC slow, nominal typical, minimum RC fast),
one session for each level, mode and corner, adds each partition copy's
pin arrival to
the partition's own insertion, and writes ``build/flow/clock/clock_table.txt``.
It fails if a copy's pin lies outside its corner's window, read from the
partition constraints, if any sink lies outside the corner's insertion
window, if the top's own sinks of one clock spread by more than 0.3 ns, if
a sink is later than 5.1 ns, if the skew over all sinks of both levels
exceeds 0.7 ns, or if the four pins spread by more than 0.1 ns.
It also reads func mode on the flow's nominal SPEF at the slow and fast
corners and prints one line a corner against the hand-off reading, which
is not judged. Until make_signoff_3 the table read the nominal SPEF at
every corner. On that layout the hand-off SPEF put partitions 2 and 3 at
0.764 and 0.745 ns at the fast corner, under the window's 0.77 ns of that time, where
the nominal SPEF gave every pin 0.788 ns or more (make_signoff_3).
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
without overflow. With the gated RTL the stream buffer spread into the
strip over partition 3, and its outputs overflowed 7 gcell edges on
Metal3 and Metal5 along the north edge there (gated_main_1). A region
adjustment over the strip did not change those gcells' capacity, so the
top's pre-global-route hook (``flow/eoc_top/global_route.tcl``) sets 0.2 on
Metal3 and nothing above, which routed without overflow. Detailed routing
then took 1 h 31 min with two rounds of antenna repair, against 19 min
48 s in top_routed_1 (runs/gated_main_1.rst). The top's ECO reads the same
reserve from that hook (its ``set_global_routing_layer_adjustment`` lines
only, since the hook's diodes are already in the routed layout). At the
floorplan's reserve the ECO's incremental global route had stopped on
congestion, and its full global routes took the double-spacing rule off
six clock nets (GRT-0273) and ran for over half an hour each.

The top's clock nets route on Metal4 and up, so that every horizontal run
of the trunk and the register tree lies on Metal5. Free to take Metal3 as
well, the trunk's east arm ran 1 mm on Metal5 and the west arm half on
Metal3, and the pins came out 0.1 ns apart (top_routed_3). The register
tree's nets above the levels under its taps carry double spacing on
Metal4 and Metal5 where they span 50 um or more. Of the trunk, only the
east arm's net to its taps does (see Clock trees).

The top's global routing has two hooks of its own:

- Before routing (``flow/eoc_top/antenna.tcl``): the partition's abstract
  carries no antenna values, so a diode (``sg13g2_antennanp``) is put
  beside each south-edge input pin of every partition and beside each
  gate that a partition output drives, then the supplies are joined and
  the diodes legalized. The row pins get none, because their wire at the
  top is 11 um. Repair at global routing then buffers the stream's long
  nets along their route, partly over partition 3, up to 1 mm from a free
  row, so the hook also widens the legalizer's reach to 1.5 mm for the
  rest of the stage (the default of 500 sites and 100 rows stopped with
  DPL-0036).
- Also before routing, a diode goes beside each input of the two-port
  SRAMs that the top's logic drives (104 in all; the tie cells' nets and
  the clock pins are left out). An SRAM input's own Metal2 and Metal3
  inside the macro already take about a third of the cumulative antenna
  ratio, and the router's check counts the driver's diffusion, which the
  stricter antenna deck does not: in make_signoff_5 that deck read
  ``B_ADDR[2]`` of ``u_sram_word0`` at 251.5 against 200, 176 of it on
  Metal5.
- After routing, repair and antenna diodes
  (``flow/eoc_top/clock_balance.tcl``): the register tree's branches are
  balanced again on the global routes and the changed nets are routed
  incrementally (see Clock trees).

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
inputs, and the clock's 0.22 ns of setup uncertainty beside it, since an
uncertainty set on a pin replaces the clock's in both checks.

Top ECO
-------

The top gets the same stage (``eco-eoc_top``, ``flow/eoc_top/eco.tcl``),
with these differences.

- Each extraction is written twice, with every capacitance 12% up for
  the slow corner and 12% down for the fast corner and resistance
  nominal, and each copy is read for its own corner
  (``read_spef -corner``), as in sign-off and the hand-off SPEF. One
  nominal extraction for both corners left the flow at +0.034 ns of hold
  where sign-off read -0.005 ns (make_signoff_2). ``adjust_rc`` scales
  by the ratio to the factor set last, and that factor outlives a new
  extraction in the same session, so the factor is set back to 1.0 after
  each pair of copies. Before that, every extraction after the first came
  out at 1.27 times the nominal capacitance for the slow corner and at the
  nominal for the fast one. All repair of top_routed_7f and make_signoff_4
  ran on those, the partition pins read 0.08 ns later than on the
  hand-off SPEF, and the stage took three rounds (top_routed_8).
- Hold is repaired to 0.08 ns, not to the flow's 0.03 ns. On the layouts
  of make_signoff_2, flat timing through both levels with the hand-off
  SPEF read the row bus 0.047 ns worse than sign-off read it on the
  partition's fast view.
- The clock is trimmed on the extracted wires before any repair
  (``flow/eoc_top/clock_trim.tcl``). For each partition pin the trim
  times both corners with the tap at its own size or smaller, and with no
  pad, one pad of ``sg13g2_buf_16``, ``_8`` or ``_4``, or two of
  ``sg13g2_buf_16`` behind the tap. The last pad stands beside the tap or
  30 to 90 um from it towards the middle of the core. A pad alone adds
  about 0.09 ns at the slow corner and 0.04 ns at the fast one. With pads
  only, pins stayed 1 to 8 ps inside the fast windows of that time
  (top_routed_7f, top_routed_8b). A pad 214 um out routed to about
  0.11 ps/um at the slow corner and 0.06 ps/um at the fast one, no better
  a ratio than a pad's (top_routed_8c). The trim keeps the choice with the
  largest worse margin to the pin's two windows. The own registers get
  ``sg13g2_buf_16`` pads behind the register root's pad, one at a time
  while each widens their margin to the sinks' insertion windows. The new
  nets are estimated from placement one by one, so the trim reads their
  wire. Unestimated, ``u_partition3``'s pad beside its tap routed 9 to
  11 ps later than the trim had read it (make_signoff_4, top_routed_8a).
  Estimated with Metal5's figures, pads 60 and 90 um out read within 5 ps
  of their routes on one layout (top_routed_8c), and pads 90 um out behind
  ``sg13g2_buf_4`` taps 19 and 22 ps off on another (top_routed_8d). Only the nets between a tap, its pads and the pin
  change, so every other net keeps its extracted parasitics, and the
  pins' arrivals are reported at both corners before the repair and after
  each round.
- ``repair_design`` leaves the nets that a partition pin drives alone, and
  the partition's drivers are sized for its 10 fF port load. Where the
  slew at such a pin is over 0.8 ns, its loads move behind a
  ``sg13g2_buf_4`` at the pin. The loads take their antenna diodes with
  them, and the new buffer gets an ``sg13g2_antennanp`` of its own beside
  its input, which the partition drives through its own wiring. Without
  it, seven such inputs read antenna ratios of 250 to 280 under the
  stricter antenna deck in make_signoff_3, against 200. Kept on the
  partition's net instead, the far loads' diodes held the net's far end,
  and its slew read up to 1.41 ns after routing (top_routed_7e). The threshold was set on the nominal
  extraction, which sign-off's slow corner reads 12% heavier: one such
  net at 0.99 ns in the flow read 1.054 ns there.
- Each AXI4-Lite input gets a ``sg13g2_dlygate4sd3_1`` behind its port
  buffer (57 cells). In shift mode those inputs count from the mean
  ``clk_core`` arrival, while the ``clk_cfg`` registers behind them hang
  below the gate on a branch that shares only the port, and flat timing
  through both levels read hold -0.100 ns there at the slow corner in
  make_signoff_1. The inputs have 6.5 ns of the 14.4 ns ``clk_cfg`` period.
- The blockage over the row-buffer strip and the don't-touch marks of the
  row nets are lifted, so that hold buffers of the row inputs can stand
  next to the port buffers.
- The ``fanout*`` buffers stay, since the top has no net that needs them
  taken out.

The buffers are added in the database, behind the timer's back, on nets
that carry extracted parasitics, and the repair after them stopped with an
assertion in OpenSTA's required-time search
(``RequiredVisitor::visitFromToPath``). The layout is therefore extracted
again once they are in, after the wires of every changed net are taken
out. Left in place, a wire still ended on the pins that had moved to the
new net, the extraction listed them under the old one, and about 100 nets
a corner did not attach to the netlist (692 STA-1651 warnings in
make_signoff_3). Those nets were then timed on the placement estimate
while the rest read the extraction. Now the changed nets are estimated
from their placement, and logged as such, until the first round routes
them, and every later extraction covers every net. The stage fails on an
error or an STA-1651 warning in its log (``flow/lib/check_eco_log.sh``),
and ``make check-eco-log-fault`` in CI shows it failing on lines kept from
make_signoff_3. The placement estimate is put in under the
extracted parasitics, so that a net that repair changes is estimated from
its placement. Without it such a net fell back to wire load models, and
``repair_design`` sized ``sg13g2_buf_1`` repeaters for 400 to 600 um of
wire that missed the SRAM inputs' 0.6 ns slew limit after routing.

The repair runs in up to three rounds. Each round repairs slew and hold,
and setup where its slack is under a margin (0.05 ns at the partition,
0.35 ns at the top), legalizes the new and resized
cells, routes every signal wire again from the guides and extracts the
result. At the partition a round's global route is incremental. At the
top the incremental router stopped on congestion (GRT-0232) where a full
global route of the same layout found no overflow, and crashed when
allowed congestion. The failed close left the incremental mode open, so
that each antenna repair routed all 27,000 nets globally again and its
detailed route started from about 50,000 violations (gated_main_3). The
top's ECO therefore runs the global router outside incremental mode: it
routes the nets that have no wire, those that the round created or
changed, the others keep the route stage's guides, and each antenna
repair then routes only its diodes' nets again. The top's setup margin
was raised from 0.05 ns after the three rounds of gated_main_3's second
ECO attempt, repaired to 0.05 ns, routed 0.083 to 0.33 ns worse and ended
at -0.278 ns on the merger's ``entry_q`` paths. At 0.35 ns the routed
result lost about as much again in rounds 1 and 2 (-0.013 and
-0.008 ns), and round 3 ended at +0.228 ns setup and +0.078 ns hold
(runs/gated_main_3.rst).
The buffers at the partition outputs took setup to -0.148 ns and
-0.047 ns before repair in top_routed_4 and top_routed_5. A further round
runs only when slew, setup or hold misses remain after a round's routes,
which can bring misses of their own through new wires and the router's
antenna diodes: in make_signoff_2 a scan net with three diodes came out at
1.098 ns against the 1.0 ns limit. Each round starts as the first does,
with the fill taken out ahead of the extraction, because removing the
fill under read parasitics stopped the next round's repair (EST-0104).
The stage fails on any slew,
capacitance, setup or hold miss left after the last round. Fanout is not
checked, since the router's diodes raise it and sign-off does not count
them. Capacitance counts since the read registers stand at the two-port
SRAMs' pins (see Top floorplan): before that, the ``B_DOUT`` nets ran up
to 1.2 mm to their registers, and sign-off read 64.36 fF at
``B_DOUT[16]`` against the pins' 64 fF limit where this extraction had
read them inside (make_signoff_5).

Results
-------

Timing is read in func mode with both corners loaded. Placement and the
tree use placement parasitics, global routing its estimate, and the final
database the extracted SPEF. The reports are
``reports/ihp-sg13g2/LEVEL/base/STAGE_timing.txt`` under each level's build
folder.

The tables come from the runs named with them. The stage tables were made
with earlier scripts than those described above, and the top's predates
the rebuilt clock tree, the global routing hook and the top ECO's
per-corner extraction and repair rounds. The release run's figures are in
its record in runs/.

Partition, from the flow run that partition_signoff_3 signed off, before
the RTL changes under the freeze:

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
area is 424,617 um2 in the flow's count. Global routing had no overflow
(Metal2 28.0%, Metal3 32.9%). On the extracted wires the four partition
pins arrive at 1.657 to 1.694 ns. The top's whole sign-off run passes on
the final layout (SIGNOFF PASS, setup
+0.128 ns at the slow corner, hold +0.033 ns at the fast corner, IR drop
0.13%).

The top's clock tree as described above was run in the working build as
top_routed_6, from the tree stage on, on the floorplan and placement of
make_signoff_2. Its ECO needed one round (678 cells changed, 317 hold
buffers) and ended at setup +0.059 ns and hold +0.055 ns on its own
scaled extraction. ``make check-clock`` on it, with the flow's nominal
SPEF, gave these figures in ns, with the limits in parentheses:

====================================== =============== =============== ===============
Figure                                 Slow            Typical         Fast
====================================== =============== =============== ===============
Partition pins (window)                1.567 to 1.661  1.075 to 1.141  0.788 to 0.838
                                       (1.55 to 1.75)  (1.05 to 1.21)  (0.77 to 0.91)
Pin spread (0.1)                       0.095           0.066           0.050
Own ``clk_core`` registers, func       2.807 to 2.982  1.855 to 1.995  1.317 to 1.432
Own sinks of one clock, shift, spread  0.196           0.140           0.145
``clk_cfg`` registers                  2.991 to 3.003  1.889 to 1.899  1.286 to 1.297
Every sink (window)                    2.686 to 3.042  1.810 to 2.071  1.286 to 1.501
                                       (2.65 to 3.25)  (1.77 to 2.22)  (1.28 to 1.64)
Skew over all sinks (0.7)              0.356           0.261           0.215
====================================== =============== =============== ===============

Every figure is inside its limit. The fast windows are those of that
time, before they were centred on sign-off's parasitics (Specification,
Clocking).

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

The partition's column is the run that partition_signoff_3 signed off.
The top's column is its first routed pass (top_routed_1), whose
placement, tree and global route ran at 4 threads beside the partition's
sign-off, and the partition's ECO at 4 threads beside another run. In the
second pass (top_routed_2), at 8 threads, detailed routing took about
17 minutes and the top's ECO, which routes every wire again, about 25. A
second ECO round routes every wire once more. The top's first global
route, before top_routed_1, took 8 min 17 s, most of it in the repair of
the late output stage.

The pictures are ``build/flow/LEVEL/LEVEL_placed.png`` and
``build/flow/eoc_partition/eoc_partition_final.png``.

Open items
----------

``make signoff`` from a clean checkout of 72c7d7b (make_signoff_3) gave
SIGNOFF PASS at both levels, with every own check of that release passing,
and the release runs on 19817b4 passed as well (release_1.0). Its figures
equal those of top_routed_6 in the working build. The flow has changed
since (top_routed_7); known weaknesses:

- The top ECO times func mode only. Shift mode is judged by sign-off and
  by flat timing.
- Read on the hand-off SPEF of each corner, release 1.0's layout misses
  the fast windows at two partition pins and at the top's own registers
  (Clock trees). The trim fixes that only as finely as its pads allow: in
  top_routed_7e ``u_partition3`` came out 1 ps inside the slow window.
- The ECO's extraction after a round reads the clock about 0.09 ns later
  than the hand-off SPEF of the same layout. The trim therefore runs on
  the extraction before the first round, and the cause is not known.
- The ``clk_cfg`` aim is set from the routed arrivals of earlier passes,
  not measured in the stage that places it.
- The output FIFO's read registers are not at their SRAMs' pins
  (Specification, Floorplan): moved there, the top did not route.
