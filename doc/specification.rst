Headwind-EOC specification
==========================

Headwind-EOC is the end-of-column hit sparsifier of a 2,048-column
monolithic pixel sensor, in IHP SG13G2 at 139 MHz. The matrix sends one row
every two cycles, 512 rows in a 7.4 us frame, and cannot be stalled. Four
copies of one hardened partition, ``eoc_partition``, each take 512 columns,
find the eight-column groups that hold hits, and store one 32-bit record for
each such group in SRAM. The top level, ``eoc_top``, merges the four record
streams in row order and sends them, two records a cycle, on a 64-bit
AXI4-Stream. Column masks and counters sit behind a 32-bit AXI4-Lite port.

Ports, stream words and registers are given in the interface note. Planned
size, as synthesized: 4 x 15,054 partition cells and 18,833 top cells,
79,049 in all, with 16 single-port and 2 two-port 256x32 SRAMs
(Synthesized size).

Clocks and modes
----------------

============ ========= =================================================================
Clock        Period    Source
============ ========= =================================================================
clk_core     7.2 ns    Port. Scan shift runs it at 50 ns.
clk_cfg      14.4 ns   Divide-by-2 of ``clk_core``, made by a clock gate at the root.
============ ========= =================================================================

The two clocks are synchronous, so paths between them are timed and no
synchronizer is used. The modes are ``func`` and ``shift`` (scan shift,
``scan_mode`` and ``scan_enable`` high). Timing is signed off at the slow
corner (1.08 V, 125 C) and the fast corner, with 5% OCV and an uncertainty
of 220 ps for setup and 50 ps for hold.

Partition
---------

Each partition handles 512 columns as 64 groups of eight. The pipeline below
counts cycles from the cycle in which the row's beat 1 is at the pins (cycle
0). "Edge *n*" ends cycle *n*.

===== ======= ==================================================================
Edge  Stage   Work
===== ======= ==================================================================
0     I       Beat 1 is registered at the north pins (beat 0 one edge earlier).
1     M       Mask, OR each group into a flag (two logic levels), join with the
              held beat 0. A row with any flag is written into the row FIFO.
2     load    The extractor loads the row at the head of the FIFO.
3     P       First pick: two winners, their flags cleared, their hit maps
              selected. Registered at edge 3.
4     S, P    Records of the first pair built and registered with lane and
              address (stage W). Second pick of a three- or four-group row.
5     W       First pair written to the SRAMs. Second pair registered.
6     W       Second pair written.
===== ======= ==================================================================

So with the row FIFO empty and the extractor idle, every record of a row of
up to four groups is in its bank at edge 6 at the latest. An assertion in
the RTL holds this.

Row FIFO
~~~~~~~~

The row FIFO holds rows that wait for the extractor: the 512 masked hit bits,
the 64 flags, the row address and the frame parity. Its depth is the
parameter ``ROW_FIFO_DEPTH``, planned 2 and accepted 1 to 3. ``eoc_top``
builds 1. A row whose flags are all 0 is not queued. A flagged row that
arrives while the FIFO is full, and is not freed at the same edge, is
dropped whole and counted in the frame's rows dropped and in ROWS_DROPPED.

Extractor
~~~~~~~~~

The extractor holds its current row in its own register, so the FIFO counts
only waiting rows. In each pick cycle it takes the two lowest-numbered
remaining flags, clears them, and selects their hit maps from the row's data.
A row with *k* flagged groups takes ceil(*k* / 2) pick cycles. The next row
loads at the edge that ends the last pick of the current row, so picking
never pauses between rows. Rows of up to four groups every two cycles
therefore pass with no backlog at any accepted depth. Rows of more groups
are backlog, which the FIFO absorbs for a few rows and then drops.

Exactly: a row written into the FIFO at edge *e* is loaded by the extractor
at the first edge after *e* at which the extractor is idle or ends the last
pick of its row, oldest row first. Loaded at edge *L*, a row of *k* groups
is picked in cycles *L* + 1 to *L* + ceil(*k* / 2). A row that reaches the
FIFO at edge *e* is dropped when the FIFO holds ``ROW_FIFO_DEPTH`` rows after
the load at edge *e*.

Records and lanes
~~~~~~~~~~~~~~~~~

A record holds the hit map, the group and the row (interface note, Stream
words). Records of a frame alternate between lane 0 and lane 1 in pick
order, counting only records written: the *w*-th written record of a frame
(from 0) goes to lane *w* mod 2 at address *w* / 2. The lanes therefore never
differ by more than one record, and the drain rebuilds pick order by reading
them alternately. A frame stores at most 512 records.

Frame buffer
~~~~~~~~~~~~

Four 256x32 single-port SRAMs form two bank pairs, one SRAM per lane in each.
Rows of frame *N* go to pair *N* mod 2, by the frame parity that each row
carries, because rows of frame *N* can still be queued when frame *N* + 1
begins. Each pair is in one of four states:

========== =================================================================
State      Meaning
========== =================================================================
free       Holds nothing. The next record or end-of-frame mark of a frame of
           its parity claims it.
filling    Owned by one frame, which writes its records.
full       Its frame has ended. It waits to be drained.
draining   Its words are being sent on ``rec_data``.
========== =================================================================

A record is written when its pair is free (it then becomes filling) or
filling, and fewer than 512 records of its frame were written. Otherwise it
is dropped and counted in the frame's records dropped and in
RECORDS_DROPPED. Whether a record is written or dropped is decided, and its
pair claimed, at the edge that registers it into stage W (edge 4 for a
row's first pair, 5 for its second). A pair is reserved from its frame's
first write until its summary word is accepted, so a frame never overwrites
a stored one, however long the output stalls.

End-of-frame mark
~~~~~~~~~~~~~~~~~

Beat 1 of row 511 creates an end-of-frame mark at stage M. It follows the
last row of its frame that was queued (or enters alone when none is queued
or in the extractor), is never dropped, and carries the frame's count of
dropped rows. When the mark reaches stage W:

- If its pair is filling or free, the pair becomes full and FRAMES counts.
  A frame with no records still owns a pair and drains its header and
  summary words.
- Otherwise (the pair is full or draining with an older frame) the frame is
  skipped. FRAMES and FRAMES_SKIPPED count and nothing of it is sent.

The frame number counts end-of-frame marks at stage W since reset, in 16
bits, and the parity of the rows counts marks at stage M. Both start at 0.
One mark is in flight at a time, which holds for frames of 512 rows. A
frame whose records were all dropped while its pair was busy is still stored
when the pair is free by the time its mark arrives, and then sends a header
and a summary with no records.

Drain
~~~~~

Full pairs drain one at a time, oldest first. The next pair starts once
the previous summary word is accepted, about 5 cycles later, and its header
word leaves about 6 cycles after its mark reached stage W. A drain sends, one word a
cycle while ``rec_ready`` is high: a header word with the frame number, the
records alternately from lane 0 and lane 1 in the order written, and the
summary word with ``rec_last``. The pair is free once the summary word is
accepted. SRAM read data is registered at the macro's pins (clock-to-output
5.1 to 5.3 ns at the slow corner), and a skid buffer keeps the stream at one
word a cycle.

Top level
---------

Record relays
~~~~~~~~~~~~~

Each partition's stream passes four two-entry relay stages on its way east:
the first under its own partition, one under each partition that it
passes, and the rest at the merger, so that every stream has the same depth
and every drain can run as far ahead of the merge as any other. With one
stage for each partition passed, partition 3's summary word was accepted
too late to free its pair for the first records of frame *N* + 2. Valid and
ready are both registered at every stage. The skid register
fills record bits 15:14 with the partition number and flips bit 31 by their
XOR, so parity still holds.

Merger
~~~~~~

The merger sits at the east end beside the output FIFO and keeps at least
four words of each stream. For each frame:

1. It waits until every stream shows a partition header word. The frame is
   the lowest of the four frame numbers (compared modulo 2^16). Streams
   with that number take part, and the others are absent from this frame:
   they keep their header for a later frame.
2. It sends the frame's header word, then the records of the taking part
   streams in (row, partition, group) order. It can take two words in a
   cycle, from one stream or from two. A word is sent only when no taking
   part stream can still deliver an earlier one.
3. When every taking part stream shows its summary word, it consumes them
   and sends the trailer word. Partition headers and summaries take no slot
   on the output, and the trailer and the next frame's header can leave in
   one cycle, so frame boundaries cost no cycle.

A packer pairs the words into 64-bit beats in order. A frame's last beat
holds padding in its upper word when needed.

Output FIFO and stream output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO holds 256 beats in two two-port SRAMs (word 0 and word 1),
written on port A and read on port B, both on ``clk_core``. Read data is
registered at the macro pins (clock-to-output 5.3 to 5.6 ns at the slow
corner). The SRAMs sit up to 3 mm from the stream pins, so the output stage
at the north-east corner holds eight beats and issues reads on eight
credits. Two transfer stages each way and the registered credit return make
a read loop of seven cycles, so eight credits keep one beat a cycle. ``m_axis_*`` are driven from flops (``m_axis_tkeep[3:0]`` is tied high).
``m_axis_tready`` drives only the load enable of the output registers, the
buffer's read pointer and the credit flop.

Configuration
~~~~~~~~~~~~~

The AXI4-Lite slave and the top's configuration registers run on ``clk_cfg``.
A bridge turns a core or partition access into a one-cycle ``clk_core``
request (``cfg_select``, ``cfg_write``, ``cfg_address``, ``cfg_wdata``) through
one relay for each partition, and ``cfg_rdata`` returns the same way. BVALID
or RVALID rises at the fifth ``clk_cfg`` edge after the edge that accepts the
access, or at that edge itself, with SLVERR, when the core is in reset there
(from the third ``clk_core`` edge after ``rst_core_n`` falls to the second
after it rises). The slave sees the core's reset state as a timed status
(interface note, Requests that meet).

Throughput
----------

The stream carries two words a cycle, 2,048 words in a 1,024-cycle frame.
A frame needs its records plus a header and a trailer word, so the
sustained capacity with frames back to back is 2,046 records a frame. The
full buffers hold 4 x 512 = 2,048. Above 2,046 a drain ends a little later
each frame, and once it overlaps the first records of frame *N* + 2 those
records are dropped and counted at stage W.

- Records of a frame that lie in disjoint rows of different partitions are
  merged at one record a cycle, since one partition supplies one word a
  cycle. The next frame then loses records in the same way.
- A frame whose last rows hold many groups ends late. For example 448
  single-group rows and 64 groups in row 511 make 512 records, but row 511
  takes 32 pick cycles, so the drain starts about 31 cycles late and later
  records of frame *N* + 2 can be dropped. Rows of more than four groups are
  backlog, which the requirements do not protect. The drops are counted.
- A long stall of ``m_axis_tready`` fills both pairs. Later frames are
  skipped whole and counted in FRAMES_SKIPPED, and the merger reports a
  partition that skipped a frame as absent in the trailer.
- A partition that skipped the last frames keeps the merger waiting for its
  next header, so frames that the other partitions stored leave only when
  later frames arrive. With the matrix running this takes one frame.

The workload measures ``stream_records_per_cycle``: records on the stream
divided by the cycles from the first to the last beat of the measured
frames, with back-to-back frames of 511 records in each partition (2,044 in
all), hits spread evenly over rows and groups, and ``m_axis_tready`` high.
The goal is at least 1.9 with no record dropped.

Resets
------

Both reset pins are asynchronous. Each is synchronized on ``clk_core`` by
two flops, for assertion as well as release, so every reset edge inside the
block falls on a clock edge and the paths between ``clk_core`` and
``clk_cfg`` stay timed. ``clk_core`` must run during reset. In scan mode the
raw pins bypass the synchronizers.

======== =================================================================
Reset    Effect
======== =================================================================
core     Partitions and the top's ``clk_core`` logic. ``m_axis_tvalid`` and
         ``rec_valid`` fall, row beats are ignored, the buffers and FIFOs
         empty, counters and masks return to reset values. After release
         each partition waits for beat 0 of row 0, so the stream resumes with
         the header of the first frame whose beat 0 of row 0 is sampled at
         the third ``clk_core`` edge after ``rst_core_n`` rises, or later,
         numbered 0. A packet cut by the reset has no trailer.
cfg      The divider, the AXI4-Lite slave and the top's configuration
         registers. ``clk_cfg`` stops and ``cfg_phase`` is low while it acts.
         The port accepts nothing. The ``clk_core`` logic runs on.
======== =================================================================

Each reset pin must stay low for at least 4 cycles (28.8 ns). The pin must be
low across two rising edges for the synchronizer to take it in whatever the
phase (2 cycles). The synchronized core reset must then be seen by the
``clk_cfg`` logic, whose edges come every second cycle (2 cycles), so that a
configuration access in flight is answered with SLVERR. Every register of
the block resets in one edge, so no pipeline or handshake needs more.

Floorplan
---------

The die is about 4.5 x 1.35 mm and is set from the first synthesis.

- The north edge carries, west to east, the four row buses above their
  partitions in column order, then ``m_axis_*`` at the east end beside the
  link block. AXI4-Lite, clocks, resets and scan enter on the west edge.
- The partitions line the north edge unmirrored, 10 um apart (at most
  50 um). A band under them holds the top's logic: clock root and
  configuration at the west end, relays under each partition, and the two
  two-port SRAMs, merger and output FIFO control under partitions 2 and 3. A
  column about 175 um wide east of partition 3 carries the stream to its pins.
- The output FIFO's read registers (``read_data``) stand at their SRAM's
  ``B_DOUT`` pins (review finding DR6), one row above the pin edge, put
  there after global placement by ``flow/eoc_top/read_registers.tcl``.
  Where the placer had put them, near the stream output and up to 1.2 mm
  from their SRAM, the SRAM's 5.62 ns clock-to-output met about 0.7 ns of
  buffered wire in the same cycle, and the ``B_DOUT`` nets carried that
  wire's load up to the pins' 64 fF limit (64.36 fF at ``B_DOUT[16]`` in
  make_signoff_5). At the pins, the long wires to the stream column
  follow a flop's clock-to-output instead. A first attempt
  (runs/top_routed_7.rst) did not route; with the trunk and the band's
  later routing settings the same move routed without overflow
  (runs/top_routed_9.rst). The SRAMs stay under partitions 2 and 3, where
  the merger and the FIFO control that write them sit, because the band
  under partition 3 is too short for both.
- In the partition, the row bus pins lie on the north edge in column order and
  every other pin on the south edge. Row storage and extractor fill the north
  and middle. The four SRAMs sit in the south as two rows of two, the upper
  row at R0 and the lower at MX, so that all their pins face one channel with
  the bank logic. No SRAM is rotated, because their Metal4 supply pins must
  cross Metal5 stripes. SRAM edges without pins keep 40 um clear.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is the final cells (without fill, decap and taps) plus SRAMs over
the core area, aimed at 52%. Each 256x32 single-port SRAM is 416.64 x
118.78 um (49,490 um2). The outline side is

    side = sqrt((A_cells x 1.18 + 4 x 49,490) / 0.52)

where A_cells is the synthesized cell area with scan flops and 1.18 allows for
the clock tree and repair. The first synthesis and the chosen side are
recorded in runs/.

Synthesized size
~~~~~~~~~~~~~~~~

The requirements estimate 14,000 cells for the partition and 10,000 for the
top. The RTL of release 1.0 synthesizes to 15,054 and 18,833 standard cells, 8% and 88%
more (``make cell-counts``, table in runs/cell_counts_by_module.txt). The counts are taken from Yosys with ABC
area mapping and the hierarchy kept, before scan insertion and repair, with
the partition at ``ROW_FIFO_DEPTH`` 1 and the SRAMs counted apart.

=================================== ====== ====== ====== ====================================================
Partition module                    Cells  Flops  Share  Main contents
=================================== ====== ====== ====== ====================================================
``eoc_extractor``                   4,933  660    32.8%  Own row (512 hit bits, 64 flags), two 64-way hit-map
                                                         selects, pick register
``eoc_partition_regs``              4,055  711    26.9%  Column masks (512 bits), five 32-bit counters,
                                                         read mux
``eoc_row_input``                   2,022  576    13.4%  Pin register (256 bits), held beat 0 (256 bits and
                                                         32 flags), mask gates
``eoc_drain``                       1,695  208    11.3%  Five-word skid (170 flops), header and summary words
``eoc_row_fifo``                    1,260  588    8.4%   One slot of 586 bits
``eoc_bank_pairs``                  560    130    3.7%   Pair states and frame counts
``eoc_record_build``                259    58     1.7%   Stage W register
``eoc_frame_buffer``                254    128    1.7%   Read capture of all four SRAMs
SRAM wrappers, partition level      16     0      0.1%   Tie cells
Total                               15,054 3,059  100%
=================================== ====== ====== ====== ====================================================

=================================== ====== ====== ====== ====================================================
Top module                          Cells  Flops  Share  Main contents
=================================== ====== ====== ====== ====================================================
``eoc_merger``                      6,282  771    33.4%  Four queues of four words (512 bits), header
                                                         queues, order logic
``eoc_record_relay`` (16)           6,256  1,056  33.2%  Two-entry stages of 32 bits, 391 cells each
``eoc_stream_output``               3,343  738    17.8%  Eight-beat buffer (528 bits), two transfer stages,
                                                         ``m_axis_*`` registers
``eoc_config_relay`` (4)            744    304    4.0%   Request (44 bits) and return (32 bits) registers
``eoc_core_registers``              685    128    3.6%   Three 32-bit counters, read data
``eoc_config_slave``                672    122    3.6%   AXI4-Lite slave, SCRATCH, request register
``eoc_packer``                      521    102    2.8%   Beat register, carried word
``eoc_output_fifo`` with pointers   288    90     1.5%   Read capture (64 bits), pointers, credits
Clock, resets, top level            42     5      0.2%   Synchronizers, divider, clock gate, glue
Total                               18,833 3,316  100%
=================================== ====== ====== ====== ====================================================

The gated RTL of release 1.1 synthesizes to 15,998 and 19,655 cells with
the same flops, most of the growth being load muxes of banks that loaded in
every cycle before (runs/clock_gating_rtl.rst). The tables above are
release 1.0's.

In the partition the difference comes from storage of row width, and every
such register is one the specification asks for:

- 2,218 of the 3,059 flops hold a row or its masks: the stage I pin register
  and the held beat 0 (Partition, edges 0 and 1), the row FIFO slot at the
  least accepted depth (Row FIFO), the extractor's own row (Extractor) and
  the column masks (interface note, registers). Flops are 20% of the cells
  but 58% of the cell area.
- The library has no flop with a load enable, so every loaded bit carries a
  hold mux and its share of the enable buffers. The row FIFO is nothing but
  such a register, 1,260 cells for 588 flops. The masks, the extractor's
  row, the drain's skid and the counters pay the same, more where a bit has
  several sources.
- The extractor has 4,273 cells besides its flops, for the row load, the
  hit-map selects and the pick logic. The counters' adders and the read mux
  fill most of the rest. Buffers are 975 cells.
- At the planned depth of 2 the partition would be 18,858 cells (depth
  variant of the same ``make cell-counts`` run).

At the top, three blocks make up 84% of the cells:

- The record relays take 6,256 cells, 16 stages of 391 cells (Record
  relays). One stage for each partition passed would need ten. The six
  stages at the merger that even the streams out are 2,346 cells.
- The merger keeps four words of each stream (512 flops) in queues that
  shift by zero, one or two words a cycle, and compares the rows of the
  first two entries of every stream with the heads of the others.
- The stream output holds the eight beats of 66 bits (64 data bits, keep and
  last) that the read loop needs, behind two transfer stages.
- Configuration takes 2,101 cells: four relays, the slave and the core
  counters. Buffers are 1,373 cells.

Every register above is read, and no two flops of either netlist share a
data input. One register did no work: at depth 1 the row FIFO kept a 2-bit
write index that never left 0, and the slot's load enable decoded it. With
constant indices for a single slot (runs/rtl_freeze.rst) the row FIFO went
from 2,511 to 1,260 cells and the partition from 16,306 to 15,056. The
dead drain-order register of the bank pairs took two more cells off. The
counts cover synthesis only. Scan, clock-tree and repair cells of the
routed blocks are not part of this comparison.

Power
-----

- Partition: Metal1 rails, Metal5 horizontal stripes across the cells and
  across the SRAMs' Metal4 supply pins, TopMetal1 vertical stripes as the
  block's supply pins. Signals route on Metal1 to Metal5.
- Top: Metal1 rails in the band, Metal5 stripes over the two-port SRAMs,
  TopMetal1 stripes outside the partitions, and TopMetal2 horizontal straps
  over the whole die, joined to each partition's TopMetal1 pins. TopMetal2
  straps are at most 5 um wide, or at least 5 um apart where wider (TM2.bR).
- Static IR drop is shared out as 1.5% of the supply at each level, 3% in
  total, because the drops of the two levels add. The top is fed at the west
  and east ends of its TopMetal2 straps.

Clock gating plan
~~~~~~~~~~~~~~~~~

Release 1.1 gates the clock of register banks that load rarely. At the
workload, sign-off reads 44.8 mW for the partition, of which 23.3 mW is
the clock network and 18.2 mW the flops, and 45.6 mW for the top's own
logic, of which 18.1 mW is clock and 20.3 mW flops (make_signoff_3). In
release 1.0 every register but the ``clk_cfg`` registers is clocked every
cycle.

We measured how often each bank loads in the workload run, with enable
counters bound into the testbench (scripts/bank_activity.py, table in
runs/bank_activity_workload.txt, 7,132 cycles). A gate is placed when at
least 16 flops share its enable and that enable is true in at most 75% of
cycles, counted per gate after cloning and at the full-rate workload. A
smaller or busier bank is left free, because the gate's own clock load and
the extra branch of the tree would take most of the saving.

======================================== ======= ========= =============================================
Bank, per partition copy                 Flops   Loads     Enable
======================================== ======= ========= =============================================
``u_regs.column_mask``, 16 words         512     0         the word's write (one gate per word)
``u_regs.counter[0..4]``                 160     0 to 0.36 an event of that counter, or its write
``u_regs.cfg_rdata``                     32      0.0008    ``read_request``
``u_row_input`` held beat 0              298     0.36      ``pin_valid && !pin_beat``
``u_row_fifo.slots``                     586     0.36      ``push``
``u_extractor`` data and row             521     0.36      ``head_pop``
``u_bank_pairs`` frame number, summaries 106     0.0007    ``mark_valid`` and the pair's terms
``u_drain`` skid words 1 to 4            132     0 to 0.36 the slot's push, or ``pop``
======================================== ======= ========= =============================================

======================================== ======= ========= =============================================
Bank, top                                Flops   Loads     Enable
======================================== ======= ========= =============================================
``u_merger.header_q``, 4 queues          136     0.0014    the queue's push, or its alignment
Configuration relays, request and return 296     0.0076    ``in_select || out_select``, a read's return
Record relays of stages 1 to 3, out and  768     0.35      ``advance``, ``accept`` (one gate each)
skid data
``u_stream_output.buffer_q``, 8 entries  528     0.09      the entry's write
Core counters and read data              96      0.0007    the counter's event or clear, the read
======================================== ======= ========= =============================================

The gates stop about 59% of the partition's flop-cycles at the workload and
about 45% of the top's. Left free on purpose:

- the SRAM read captures and the SRAM clock pins of both levels, the row
  input register (``pin_data``) and the first record relay behind each
  partition, whose setup and hold margins are the tightest (Timing);
- ``pick_map`` and ``rec_data`` with skid word 0, which end the
  partition's worst setup paths;
- ``u_merger.entry_q``, which loads in 0.71 of cycles here and in about
  0.98 at the 512-record cap;
- valid bits, the pipelines' control state, the reset synchronizers, the
  ``clk_cfg`` toggle and the ``clk_cfg`` registers.

Every gate is the clock-gate wrapper ``eoc_clock_gate`` (``sg13g2_slgcp_1``)
with its test enable on ``scan_enable``:

- A gate takes the place of the clock buffer one level above its leaf
  buffers, never in the trunk or at a partition pin, and its delay counts
  inside the branch's balance and the partition's 1.4 ns pad target. Wide
  banks get cloned gates. An enable needs 0.3 ns of slack at the slow
  corner in the ungated layout, or it is taken from a register.
- Every register with a reset value clears asynchronously from the
  synchronized reset, so a gated bank resets without a clock edge.
  Registers without a reset value hold through a reset, gated or not.
  Banks with byte strobes or a reset value keep their load mux behind the
  gate.
- In shift, the test enable opens every gate, so every chain shifts every
  flop. ``scan_enable`` is timed in shift mode from the falling edge of the
  50 ns clock into every gate. In capture the gates follow their
  functional enables, and ``cfg_phase`` is held high in scan mode so that
  no enable depends on state outside the chains.
- The gate list below gives one row per gate with its enable, reset value
  and load mux.

By flop-cycles, the partition saves (23.3 + 18.2) x 0.59 = 24.5 mW and the
top (18.1 + 20.3) x 0.45 = 17.3 mW before the tree above the gates and the
gates themselves, which we put at a fifth to two fifths. That is 15 to
20 mW per partition copy and 10 to 14 mW at the top's own logic, or 69 to
92 mW through both levels, against the 58.4 mW that release 1.1's targets
ask (33.6 mW for the partition and 175.2 mW for the top with its copies,
25% below release 1.0). It is
an estimate only, to be replaced by sign-off's power of the gated layout.
The review of this plan and its fixes are in the design review (Clock
gating plan).

Gate list
^^^^^^^^^

The RTL of release 1.1 places 32 gates in each partition copy and 47 in the
top's own logic, listed below. Every one is ``eoc_clock_gate`` with its test
enable on the level's ``scan_enable`` port. Every bank behind a gate has a
reset value and keeps its load mux on the gate's own enable, so a gate
changes no cycle's outputs and a bank held closed still clears on the
asynchronous reset. The list is generated from a Yosys elaboration of the
RTL, and ``make check-gates`` fails when the RTL and the list differ.

The enables follow the plan's tables, with these refinements:

- The record relays load on their exact terms, ``out_load`` and
  ``skid_load``, because ``advance`` alone is true in most cycles.
- The return stage of a configuration relay loads while the slave waits for
  a core read (``return_wait``: state CORE_WAIT with a read). That spans
  every edge at which the read's data can move through the relays. Between
  reads the stage holds, and a cfg reset closes it, so a return in flight
  stays where it is until the next read (GT8).
- The request fields of a configuration relay load with ``in_select`` or
  ``out_select``. After a reset they can keep the last request's fields
  where release 1.0 took the cleared ones. Every reader uses them with a
  select, which stays free.
- The held beat 0 (``in_frame``, ``low_address``, ``low_bits`` and
  ``low_flags``) loads only with beat 0. It is read only while ``low_valid``
  is high, and ``low_valid`` stays free.
- RECORDS_SENT stays free, as the plan's 96 flops imply. It loads in 0.72
  of cycles at the workload.
- No enable reads a register behind its own gate (column Own bank, GR5). The
  merger's alignment term reads ``lower_q``, a free register compared from
  ``header_q``.
- The wide banks (the row FIFO slot, the extractor's row and the held beat
  0) have one gate each in the RTL. Cloning them one level above their leaf
  buffers is left to the clock-tree stage.

``cfg_phase`` is held high in scan mode (``toggle_q || scan_mode``), because
the request enable of the first configuration relay reads it through
``request_select``. The ``clk_cfg`` gate of release 1.0
(``u_clock_reset.u_cfg_clock_gate``, test enable on ``scan_mode``) is the
divider and is not in the list. The wrapper asserts at every rising clock
edge that its enable is 0 or 1 unless its test enable is high (GT6).

The second table counts the flops of the elaborated RTL, before synthesis
removes constant and unread bits. Synthesized, the levels keep 3,059 and
3,316 flops and hold 32 and 48 ``sg13g2_slgcp_1`` cells, the top's divider
included (runs/clock_gating_rtl.rst). At the workload every gate is open in
at most 0.36 of cycles, and the gates stop 58.7% of the partition's
flop-cycles and 45.2% of the top's (runs/bank_activity_gated.txt, counted
in runs/clock_gating_rtl.rst).

.. Generated by scripts/gate_list.py from a Yosys elaboration of the RTL (make gate-list).

====================================================== ========= ======================================================================================= ===== ===== ======== ========
Gate                                                   Level     Enable                                                                                  Flops Reset Load mux Own bank
====================================================== ========= ======================================================================================= ===== ===== ======== ========
``u_bank_pairs.g_summary[0].u_gate``                   partition ``summary_load[0] = mark_valid && pair_open && record_pair == 1'(0)``                   45    yes   yes      no
``u_bank_pairs.g_summary[1].u_gate``                   partition ``summary_load[1] = mark_valid && pair_open && record_pair == 1'(1)``                   45    yes   yes      no
``u_bank_pairs.u_frame_gate``                          partition ``mark_valid (input)``                                                                  16    yes   yes      no
``u_drain.g_skid_slot[1].u_gate``                      partition ``slot_load[1] = slot_fill[1] || (pop && 1 < SKID_DEPTH - 1)``                          33    yes   yes      no
``u_drain.g_skid_slot[2].u_gate``                      partition ``slot_load[2] = slot_fill[2] || (pop && 2 < SKID_DEPTH - 1)``                          33    yes   yes      no
``u_drain.g_skid_slot[3].u_gate``                      partition ``slot_load[3] = slot_fill[3] || (pop && 3 < SKID_DEPTH - 1)``                          33    yes   yes      no
``u_drain.g_skid_slot[4].u_gate``                      partition ``slot_load[4] = slot_fill[4] || (pop && 4 < SKID_DEPTH - 1)``                          33    yes   yes      no
``u_extractor.u_row_gate``                             partition ``head_pop = take_row & head_valid``                                                    521   yes   yes      no
``u_regs.g_counter[0].u_gate``                         partition ``counter_load[0] = event_count[0] != 2'd0 || counter_write[0]``                        32    yes   yes      no
``u_regs.g_counter[1].u_gate``                         partition ``counter_load[1] = event_count[1] != 2'd0 || counter_write[1]``                        32    yes   yes      no
``u_regs.g_counter[2].u_gate``                         partition ``counter_load[2] = event_count[2] != 2'd0 || counter_write[2]``                        32    yes   yes      no
``u_regs.g_counter[3].u_gate``                         partition ``counter_load[3] = event_count[3] != 2'd0 || counter_write[3]``                        32    yes   yes      no
``u_regs.g_counter[4].u_gate``                         partition ``counter_load[4] = event_count[4] != 2'd0 || counter_write[4]``                        32    yes   yes      no
``u_regs.g_mask_word[0].u_gate``                       partition ``mask_load[0] = write_request && cfg_address == 6'(0)``                                32    yes   yes      no
``u_regs.g_mask_word[1].u_gate``                       partition ``mask_load[1] = write_request && cfg_address == 6'(1)``                                32    yes   yes      no
``u_regs.g_mask_word[2].u_gate``                       partition ``mask_load[2] = write_request && cfg_address == 6'(2)``                                32    yes   yes      no
``u_regs.g_mask_word[3].u_gate``                       partition ``mask_load[3] = write_request && cfg_address == 6'(3)``                                32    yes   yes      no
``u_regs.g_mask_word[4].u_gate``                       partition ``mask_load[4] = write_request && cfg_address == 6'(4)``                                32    yes   yes      no
``u_regs.g_mask_word[5].u_gate``                       partition ``mask_load[5] = write_request && cfg_address == 6'(5)``                                32    yes   yes      no
``u_regs.g_mask_word[6].u_gate``                       partition ``mask_load[6] = write_request && cfg_address == 6'(6)``                                32    yes   yes      no
``u_regs.g_mask_word[7].u_gate``                       partition ``mask_load[7] = write_request && cfg_address == 6'(7)``                                32    yes   yes      no
``u_regs.g_mask_word[8].u_gate``                       partition ``mask_load[8] = write_request && cfg_address == 6'(8)``                                32    yes   yes      no
``u_regs.g_mask_word[9].u_gate``                       partition ``mask_load[9] = write_request && cfg_address == 6'(9)``                                32    yes   yes      no
``u_regs.g_mask_word[10].u_gate``                      partition ``mask_load[10] = write_request && cfg_address == 6'(10)``                              32    yes   yes      no
``u_regs.g_mask_word[11].u_gate``                      partition ``mask_load[11] = write_request && cfg_address == 6'(11)``                              32    yes   yes      no
``u_regs.g_mask_word[12].u_gate``                      partition ``mask_load[12] = write_request && cfg_address == 6'(12)``                              32    yes   yes      no
``u_regs.g_mask_word[13].u_gate``                      partition ``mask_load[13] = write_request && cfg_address == 6'(13)``                              32    yes   yes      no
``u_regs.g_mask_word[14].u_gate``                      partition ``mask_load[14] = write_request && cfg_address == 6'(14)``                              32    yes   yes      no
``u_regs.g_mask_word[15].u_gate``                      partition ``mask_load[15] = write_request && cfg_address == 6'(15)``                              32    yes   yes      no
``u_regs.u_rdata_gate``                                partition ``read_request = cfg_select & ~cfg_write``                                              32    yes   yes      no
``u_row_fifo.g_slot[0].u_gate``                        partition ``slot_load = push && write_index == 2'(0)``                                            586   yes   yes      no
``u_row_input.u_beat0_gate``                           partition ``beat0_load = pin_valid & ~pin_beat``                                                  298   yes   yes      no
``g_stream[0].g_stage[1].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[0].g_stage[1].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[0].g_stage[2].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[0].g_stage[2].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[0].g_stage[3].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[0].g_stage[3].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[1].g_stage[1].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[1].g_stage[1].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[1].g_stage[2].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[1].g_stage[2].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[1].g_stage[3].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[1].g_stage[3].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[2].g_stage[1].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[2].g_stage[1].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[2].g_stage[2].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[2].g_stage[2].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[2].g_stage[3].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[2].g_stage[3].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[3].g_stage[1].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[3].g_stage[1].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[3].g_stage[2].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[3].g_stage[2].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``g_stream[3].g_stage[3].u_relay.g_gated.u_out_gate``  top       ``out_load = advance && (skid_valid_q || accept)``                                      32    yes   yes      no
``g_stream[3].g_stage[3].u_relay.g_gated.u_skid_gate`` top       ``skid_load = !advance && accept``                                                      32    yes   yes      no
``u_config_relay0.u_request_gate``                     top       ``request_load = in_select || out_select``                                              42    yes   yes      no
``u_config_relay0.u_return_gate``                      top       ``return_enable (input)``                                                               32    yes   yes      no
``u_config_relay1.u_request_gate``                     top       ``request_load = in_select || out_select``                                              42    yes   yes      no
``u_config_relay1.u_return_gate``                      top       ``return_enable (input)``                                                               32    yes   yes      no
``u_config_relay2.u_request_gate``                     top       ``request_load = in_select || out_select``                                              42    yes   yes      no
``u_config_relay2.u_return_gate``                      top       ``return_enable (input)``                                                               32    yes   yes      no
``u_config_relay3.u_request_gate``                     top       ``request_load = in_select || out_select``                                              42    yes   yes      no
``u_config_relay3.u_return_gate``                      top       ``return_enable (input)``                                                               32    yes   yes      no
``u_core_registers.u_frames_gate``                     top       ``frames_load = trailer_written || clear_frames``                                       32    yes   yes      no
``u_core_registers.u_incomplete_gate``                 top       ``incomplete_load = incomplete_written || clear_incomplete``                            32    yes   yes      no
``u_core_registers.u_rdata_gate``                      top       ``rdata_load = selected && !request_write``                                             32    yes   yes      no
``u_merger.g_header[0].u_gate``                        top       ``header_load[0] = push_header[0] || (align_go && next_part[0])``                       34    yes   yes      no
``u_merger.g_header[1].u_gate``                        top       ``header_load[1] = push_header[1] || (align_go && next_part[1])``                       34    yes   yes      no
``u_merger.g_header[2].u_gate``                        top       ``header_load[2] = push_header[2] || (align_go && next_part[2])``                       34    yes   yes      no
``u_merger.g_header[3].u_gate``                        top       ``header_load[3] = push_header[3] || (align_go && next_part[3])``                       34    yes   yes      no
``u_stream_output.g_entry[0].u_gate``                  top       ``entry_load[0] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(0)`` 66    yes   yes      no
``u_stream_output.g_entry[1].u_gate``                  top       ``entry_load[1] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(1)`` 66    yes   yes      no
``u_stream_output.g_entry[2].u_gate``                  top       ``entry_load[2] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(2)`` 66    yes   yes      no
``u_stream_output.g_entry[3].u_gate``                  top       ``entry_load[3] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(3)`` 66    yes   yes      no
``u_stream_output.g_entry[4].u_gate``                  top       ``entry_load[4] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(4)`` 66    yes   yes      no
``u_stream_output.g_entry[5].u_gate``                  top       ``entry_load[5] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(5)`` 66    yes   yes      no
``u_stream_output.g_entry[6].u_gate``                  top       ``entry_load[6] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(6)`` 66    yes   yes      no
``u_stream_output.g_entry[7].u_gate``                  top       ``entry_load[7] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(7)`` 66    yes   yes      no
====================================================== ========= ======================================================================================= ===== ===== ======== ========

============= ===== =========== ========= =====
Level         Gates Gated flops RTL flops Share
============= ===== =========== ========= =====
eoc_partition 32    2,347       3,086     76.1%
eoc_top       47    1,824       3,320     54.9%
============= ===== =========== ========= =====

.. End of the generated gate list.

Clocking
--------

The partitions' flops sit at the end of two trees, the top's trunk and their
own, while the top's own flops and SRAMs sit near the root. Every sink is
therefore balanced to the partitions' total insertion delay, at every
corner.

=============================================== ============= ============= =============
Segment                                         Slow          Typical       Fast
=============================================== ============= ============= =============
Root to each partition's ``clk_core`` pin       1.55 to 1.75  1.05 to 1.21  0.68 to 0.82
Partition pin to its flops                      1.10 to 1.40  0.72 to 0.94  0.51 to 0.68
Root to every flop and SRAM clock pin           2.65 to 3.25  1.77 to 2.22  1.19 to 1.55
=============================================== ============= ============= =============

All figures are in ns. The four partition pins arrive within 0.1 ns of each
other, the top's own sinks of each clock within 0.3 ns, and every sink of
both levels in both modes at most 5.1 ns after the root with a skew of at
most 0.7 ns.

The pin window is derived from the trunk as designed. The trunk runs from
the ``clk_core`` port at the west end of the band through four
``sg13g2_buf_16`` repeaters, at most 600 um apart, to a root in the middle
of the band, and from there through two arms of 1.1 mm and four taps of
0.55 mm to the pins, nine buffers and about 4.4 mm of wire on every path.
Routed, it gave 1.63 to 1.66 ns at the slow corner and 1.12 to 1.15 ns at
the typical (top_routed_2). The slow and typical windows are centred on
those figures and are 6% wide on either side. The fast window is centred
on the trunk as sign-off reads it, with minimum RC, where its arrivals are
0.455 of the slow ones (make_signoff_3, top_routed_7): 0.455 times the slow
window's middle of 1.65 ns is 0.75 ns, and the window keeps the 0.14 ns
width that it had. We derive the budget from the trunk rather than build
the trunk to a round 2.0 ns, because the extra 0.35 ns would be buffers in
every clock path, adding insertion and on-chip variation, while no slack
depends on the pin's absolute arrival: port budgets count from the mean
register arrival on both sides.

- The partition constraints carry each corner's window, and its middle as
  source latency, so that one set of constraints serves all four copies at
  every corner.
- The tree stage aims the trunk about 0.1 ns under the slow window's
  middle, by buffers ahead of the trunk's root at the placement estimate,
  and the top's ECO trims each pin with buffers behind its tap where that
  widens its margin to both windows, measured at both corners on the
  extracted wires.
- The partition pads its own tree to 1.4 ns at the slow corner behind its
  pin as its constraints drive it (``sg13g2_buf_4``). Driven by the
  trunk, which is how it sits in the top, its flops lie 1.12 to 1.37 ns
  behind the pin, and its timing views give 1.13 to 1.36 ns (release
  1.0.1). The second row is that range at each corner, rounded out. The
  third row is the sum of the first two, with 0.1 ns more at the late end
  at the slow corner (less in proportion at the others) for the top's own
  registers, which are balanced to the partitions' mean flop and may
  spread 0.3 ns. The top's own sinks are held to it as well.
- The gated partition does not meet this budget. Its timing views in
  gated_main_1 give 1.08 to 1.92 ns behind the pin at the slow corner,
  0.70 to 1.21 ns at the typical and 0.49 to 0.81 ns at the fast, outside
  the second row, and its own spread of 0.84 ns at the slow corner exceeds
  the skew limit of 0.7 ns by itself. The budget stays as it is until the
  gated partition's tree is mended.
- The top's own registers hang on a tree of equal depth: an H of equal arms
  along the band with 16 taps and another up the stream column with 4, and
  under each tap three levels of buffers over groups of at most eight sinks
  cut by location (Implementation, Clock trees).
- SRAM clock pins may lead their flops by up to 0.3 ns. Their inputs need
  0.85 ns of hold at the slow corner (0.34 ns fast), and their read path is
  the longest of the design: 7.2 ns less 5.62 ns clock-to-output (slow
  corner, as the layouts' timing reports give it), 0.22 ns uncertainty and
  the capture flop's setup leaves about 1.2 ns, to which an early SRAM
  clock adds.

Until release 1.0.1 the fast window was 0.77 to 0.91 ns (1.28 to 1.64 ns
in the third row), centred on the trunk as read on the flow's nominal
SPEF, where its fast arrivals are 0.50 of the slow ones. Read on the
hand-off SPEF of each corner, the parasitics that sign-off reads, release
1.0's layout missed it: partitions 2 and 3 at 0.764 and 0.745 ns, and the
top's own registers from 1.270 ns against 1.28 ns (runs/top_routed_7.rst).
On those parasitics a pin met both windows only between about 1.69 and
1.75 ns at the slow corner, so no pin could keep more than 18 ps to either
window, while the top's ECO, which routes every signal wire again, moved
pins with unchanged taps and pads by up to 18 ps (runs/top_routed_8.rst).
With the fast window centred on the parasitics that judge it, a pin meets
both windows anywhere in the slow window. The fast source latency of the
partition's constraints moved with the window's middle. That changes no
slack and no budget, since both ends of every path and the ports'
reference pins carry it alike, and the flow's sessions with both corners
loaded take the slow figure, so the partition's layout and timing views
are unchanged by it. In make_signoff_5, on the hand-off SPEF of each
corner, the pins came at 1.645 to 1.674 ns slow and 0.765 to 0.777 ns
fast, every sink at 2.775 to 3.197 ns and 1.287 to 1.438 ns, and the skew
over all sinks at most 0.423 ns.

- ``clk_cfg`` comes from a clock gate with test enable on ``clk_core``,
  opened every second cycle by a toggle register and held open in scan mode,
  so both modes reach the ``clk_cfg`` registers through the same cells.

Timing
------

Both levels close at 7.2 ns with little to spare. The paths below set each
level's margin in make_signoff_3, the clean run of release 1.0, and each
entry says what that path would need for more, so that a faster grade
starts from a plan. The RTL is unchanged by this.

================================ ============ ==================================================
Path                             Slack (ns)   What sets it
================================ ============ ==================================================
Partition setup: extractor pick  +0.075       ``flags`` to ``pick_map``, 18 levels of logic,
                                              4.85 ns of the 6.29 ns path
Partition setup: drain           +0.107       ``read_pair`` to ``rec_data``, 13 levels and
                                              2.24 ns of buffered wire over 795 um
Partition hold: row bus          +0.033       ``row_data`` pin to ``pin_data``, one buffer,
                                              captured 0.064 ns after the launch reference
Top setup: two-port SRAM read    +0.226       5.62 ns clock-to-output, then 0.68 ns of
                                              wire and two buffers over 1,183 um
Top hold: two-port SRAM inputs   +0.036       ``read_pointer_q`` to ``B_ADDR``, 0.35 ns of
                                              the SRAM's own hold time
================================ ============ ==================================================

- Extractor pick. The pick is a loop: each pick clears the two flags it
  took, and the next pick searches what is left, so it cannot simply be
  pipelined. More margin needs a shallower search. A two-level search over
  eight blocks of eight flags, with each block's any-flag and two-flag terms
  kept in registers and updated with the flags, would roughly halve the
  levels on the path (an estimate, not synthesized). A row still needs one
  pick cycle per two groups.
- Drain. ``read_pair`` selects the SRAM pair for every bit of
  ``rec_data``, and its one register drives all 32 selects across the
  partition's south half. A copy of ``read_pair`` beside each half of the
  word (the register loads only when a drain starts) takes the 2.24 ns of
  wire out of the path.
- Row bus hold. The row input registers sit one buffer from their pins,
  and the partition's tree reaches them 0.06 ns after the launch
  reference of ``row_data``. More margin
  needs either a minimum input delay in the row bus budget, met by a delay
  cell behind each of the top's row port buffers, or hold repair to a
  larger margin at the partition's row inputs. Either costs one delay
  cell for each of the 2,048 row bits.
- Top setup. With the read registers at the SRAMs' pins, the read path
  no longer limits the top. The worst setup-side checks are now the
  recovery of the core reset at the stream relays and the packer, within
  7 ps of the period (+0.0007 ns at
  ``g_stream[3].g_stage[2].u_relay/out_data[2]``, make_signoff_6): the
  reset synchronizer's output reaches the relay through 14 repair
  buffers in a row, six of them ``sg13g2_buf_1``, built by the flow's
  repair rather than as a tree. A reset tree built like a clock tree from
  the synchronizer, or the ECO repairing setup to its margin and not only
  where it is missed, would give it room; the worst data path has
  +0.311 ns (``scan_enable`` to the read registers' scan enable).
- Top hold. The two-port SRAMs need 0.35 ns of hold on their inputs at the
  fast corner, and their clock pins hang one level below the registers
  that drive them. Hung one level higher, they would gain about one clock
  buffer's delay of hold (0.04 to 0.05 ns at the fast corner), which the
  read path, registered at the pins, can give up in setup.

Scan
----

Four chains at the top. Chain *i* runs from ``scan_in[i]`` through chain *i* of
partitions 0, 1, 2 and 3, then the top's own segment, to ``scan_out[i]``. Each
partition has four chains of its own and ends each with a lockup latch.
Clock gates have a test enable. The ``clk_cfg`` toggle register and the reset
synchronizers are left out of the chains.
