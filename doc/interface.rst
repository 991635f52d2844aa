Interface
=========

Headwind-EOC has one clock input, ``clk_core`` (139 MHz, 7.2 ns). Every
other clock is made inside from it. The block is delivered as ``eoc_top``
with four copies of the hardened ``eoc_partition`` (``u_partition0`` to
``u_partition3``, west to east). This note gives what is seen at the ports
and registers of both levels, fully enough to verify the block from it.

Conventions
-----------

- A cycle is one ``clk_core`` period. Inputs are sampled on the rising edge of
  ``clk_core`` and outputs change just after it. "Edge *n*" is the rising
  edge that ends cycle *n*.
- Active-low resets end in ``_n``. Buses are little-endian (bit 0 is the
  least significant).
- Even parity means that the 32 bits of a word, bit 31 included, hold an even
  number of ones.

Ports of ``eoc_top``
--------------------

Clocks, resets and scan (west edge):

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
clk_core       in    1     Core clock, 7.2 ns. Must run during reset.
rst_core_n     in    1     Core reset, asynchronous, active low. At least 4 cycles.
rst_cfg_n      in    1     Configuration reset, asynchronous, active low. At least 4
                           cycles.
cfg_phase      out   1     High in each cycle that ends on a ``clk_cfg`` rising edge.
scan_mode      in    1     Test mode, static. 0 in functional use.
scan_enable    in    1     Scan shift enable. 0 in functional use.
scan_in        in    4     Scan chain inputs.
scan_out       out   4     Scan chain outputs.
============== ===== ===== ==========================================================

Row buses (north edge, ``row0_`` above ``u_partition0`` to ``row3_`` above
``u_partition3``; *k* is 0 to 3):

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
rowk_valid     in    1     A beat is present.
rowk_beat      in    1     0 for columns 0 to 255 of the partition, 1 for 256 to 511.
rowk_address   in    9     Row number, 0 to 511.
rowk_data      in    256   Hit bits. Bit *i* is column *i* (beat 0) or 256 + *i*
                           (beat 1) of partition *k*; 1 is a hit.
============== ===== ===== ==========================================================

Output stream (north edge, east end), AXI4-Stream:

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
m_axis_tvalid  out   1     Beat valid.
m_axis_tready  in    1     Beat accepted when high with ``m_axis_tvalid``.
m_axis_tdata   out   64    Two words. The earlier word is in bits 31:0.
m_axis_tkeep   out   8     ``8'hff``, or ``8'h0f`` when bits 63:32 are padding.
m_axis_tlast   out   1     High on the beat that holds the frame's trailer word.
============== ===== ===== ==========================================================

Configuration (west edge), AXI4-Lite on ``clk_cfg``. AWPROT and ARPROT are
not implemented. WSTRB is accepted and ignored, so every write writes all
32 bits.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
s_axil_awvalid in    1     Write address valid.
s_axil_awready out   1     Write address ready.
s_axil_awaddr  in    12    Write byte address.
s_axil_wvalid  in    1     Write data valid.
s_axil_wready  out   1     Write data ready.
s_axil_wdata   in    32    Write data.
s_axil_wstrb   in    4     Write strobes (ignored).
s_axil_bvalid  out   1     Write response valid.
s_axil_bready  in    1     Write response ready.
s_axil_bresp   out   2     OKAY (0), SLVERR (2) or DECERR (3).
s_axil_arvalid in    1     Read address valid.
s_axil_arready out   1     Read address ready.
s_axil_araddr  in    12    Read byte address.
s_axil_rvalid  out   1     Read data valid.
s_axil_rready  in    1     Read data ready.
s_axil_rdata   out   32    Read data, 0 with SLVERR and DECERR.
s_axil_rresp   out   2     OKAY, SLVERR or DECERR.
============== ===== ===== ==========================================================

Ports of ``eoc_partition``
--------------------------

Row bus pins lie on the north edge in column order. All other pins lie on
the south edge.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
clk_core       in    1     Core clock.
rst_core_n     in    1     Core reset from the top's synchronizer. It asserts and
                           releases on ``clk_core`` edges.
row_valid      in    1     As ``rowk_valid``.
row_beat       in    1     As ``rowk_beat``.
row_address    in    9     As ``rowk_address``.
row_data       in    256   As ``rowk_data``.
rec_valid      out   1     Record stream word valid.
rec_ready      in    1     Word accepted when high with ``rec_valid``.
rec_data       out   32    Stream word (see Stream words).
rec_last       out   1     High with the frame's summary word.
cfg_select     in    1     One-cycle register request. Requests may follow in
                           consecutive cycles.
cfg_write      in    1     1 for a write, 0 for a read; read with ``cfg_select``.
cfg_address    in    6     Register word address.
cfg_wdata      in    32    Write data.
cfg_rdata      out   32    Read data, valid in the cycle after a read request and
                           held until the next read request. A core reset clears it
                           to 0.
scan_enable    in    1     Scan shift enable.
scan_in        in    4     Scan chain inputs.
scan_out       out   4     Scan chain outputs.
============== ===== ===== ==========================================================

Row input protocol
------------------

A row is two beats in consecutive cycles, beat 0 and then beat 1, with the
same ``row_address``. Rows may follow each other with no idle cycle. The
matrix cannot be stalled, so there is no ready signal. The four row buses
carry the same row in the same cycles.

- A frame is rows 0 to 511 in order. The frame starts with beat 0 of row 0
  and ends with beat 1 of row 511.
- A beat 1 whose previous cycle did not hold an accepted beat 0 of the same
  row is ignored. So is every beat from reset release until the first beat 0 of
  row 0.
- A column is hit when its data bit is 1 and its mask bit is 1.

Stream words
------------

Every word on ``rec_data`` and on the output stream is 32 bits with a type in
bits 30:29 and even parity in bit 31. Unlisted bits are 0.

=========== ======== ==================================================================
Type        Bits     Fields
=========== ======== ==================================================================
0 record    7:0      Hit map of the eight columns of the group (bit *i* is column
                     8 x group + *i*).
            15:8     Column group across the sensor, 64 x partition + group. A
                     partition sends bits 15:14 as 0 and the top fills them in.
            24:16    Row.
1 header    15:0     Frame number.
2 trailer            See below.
3 padding            ``32'h6000_0000``, only in bits 63:32 of a frame's last beat.
=========== ======== ==================================================================

A partition sends, for each frame that it stores, one header word (type 1,
its frame number), its records and one summary word (type 2, with
``rec_last``):

======== ===========================================================================
Bits     Summary word field
======== ===========================================================================
9:0      Records written in the frame, 0 to 512.
19:10    Records dropped in the frame, saturating at 1023.
28:20    Rows dropped in the frame, saturating at 511.
======== ===========================================================================

The output stream carries, for each frame, one header word (type 1, the
frame number), the records and one trailer word (type 2):

======== ===========================================================================
Bits     Trailer word field
======== ===========================================================================
11:0     Records in the frame, 0 to 2,048.
15:12    Bit *k* set: partition *k* dropped records in this frame.
19:16    Bit *k* set: partition *k* dropped rows in this frame.
23:20    Bit *k* set: partition *k* is absent, because it stored nothing of this
         frame (see the specification, Frame buffer).
         The bits of an absent partition in 15:12 and 19:16 are 0.
======== ===========================================================================

Records of a frame leave in (row, partition, group) order, two words a beat.
The header word is the first word of a frame and the trailer word its last.
A frame's last beat holds padding in bits 63:32 when the frame has an odd
number of records.

``cfg_phase`` and the AXI4-Lite master
--------------------------------------

The AXI4-Lite port is timed on ``clk_cfg``, a divide-by-2 of ``clk_core``.
The master runs on ``clk_core`` and uses ``cfg_phase`` as its clock enable: it
changes its outputs and samples the slave's outputs only at edges that end a
cycle in which ``cfg_phase`` is high. Its input and output budgets are 6.5 ns
of the 14.4 ns ``clk_cfg`` period. ``cfg_phase`` is low while the
configuration reset acts, and high throughout scan mode (release 1.1), where
``clk_cfg`` runs at every edge.

Port timing reference
---------------------

All port budgets count from the mean clock arrival at the block's own port
registers, not from the ``clk_core`` pin. An outside register that exchanges
data with the block must be clocked at that arrival. The insertion delay from
the ``clk_core`` pin to every register of the block is 3.6 ns planned, within
5.1 ns at the slow corner. Measured values at each corner are given in the
specification, Clocking, with the run that produced them.

Register map
------------

Byte addresses on the AXI4-Lite port. Registers are 32 bits and word
aligned; address bits 1:0 are ignored. In the type column, RC means that a
write of any value clears the counter and a read does not. A write to an RO
register is ignored and answered OKAY.

================= =========================================================== ========
Range             Target                                                      Clock
================= =========================================================== ========
0x000 to 0x008    Top configuration registers                                 clk_cfg
0x100 to 0x108    Top core registers                                          clk_core
0x400 + 0x100 x k Partition *k* registers, word offset (address - base) / 4   clk_core
all other         Decode error: DECERR, no effect, read data 0
================= =========================================================== ========

Top configuration registers:

======= ============ ==== ============ ===========================================
Address Name         Type Reset        Description
======= ============ ==== ============ ===========================================
0x000   ID           RO   0x454F_4331  Block identifier.
0x004   SCRATCH      RW   0x0000_0000  Free for software.
0x008   STATUS       RO   see text     Bit 0: the core logic is in reset.
======= ============ ==== ============ ===========================================

STATUS bit 0 is 1 for a read accepted from the third ``clk_core`` edge after
``rst_core_n`` falls to the second edge after it rises.

Top core registers, each a 32-bit counter that wraps:

======= ================= ==== ===== ==================================================
Address Name              Type Reset Counts
======= ================= ==== ===== ==================================================
0x100   FRAMES_SENT       RC   0     Trailer words written to the output FIFO.
0x104   RECORDS_SENT      RC   0     Record words written to the output FIFO.
0x108   FRAMES_INCOMPLETE RC   0     Trailers with at least one partition absent.
======= ================= ==== ===== ==================================================

Partition registers, at word offset *n* in the partition's window (also
``cfg_address`` on the partition's own port). Offsets 0x16 to 0x3F read 0 and
ignore writes, with an OKAY response.

========== ================ ==== =========== ==========================================
Offset     Name             Type Reset       Description
========== ================ ==== =========== ==========================================
0x00..0x0F COLUMN_MASK0..15 RW   0xFFFF_FFFF Bit *b* of COLUMN_MASK *m* enables column
                                             32 x *m* + *b*.
0x10       RECORDS_WRITTEN  RC   0           Records written to the frame buffer.
0x11       RECORDS_DROPPED  RC   0           Records dropped at the frame buffer.
0x12       ROWS_DROPPED     RC   0           Rows dropped at a full row FIFO.
0x13       FRAMES           RC   0           End-of-frame marks at the frame buffer.
0x14       FRAMES_SKIPPED   RC   0           Frames that found no free bank pair.
0x15       STATUS           RO   0           Bits 1:0 state of pair 0, 3:2 state of
                                             pair 1 (0 free, 1 filling, 2 full,
                                             3 draining), 5:4 row FIFO level.
========== ================ ==== =========== ==========================================

Requests that meet
------------------

Where two requests reach one register or resource, the outcome is fixed as
follows.

============================================ ===========================================
Case                                         Outcome
============================================ ===========================================
AXI4-Lite write and read both requested      At a ``clk_cfg`` edge at which the slave
                                             is idle it chooses the write if AWVALID is
                                             high (waiting for WVALID), else a read,
                                             and accepts it at the next ``clk_cfg``
                                             edge. AW and W are accepted together. A
                                             read already chosen (ARREADY high) goes
                                             before a write whose AWVALID rose after
                                             that, and returns the value before it.
Write to a counter in the cycle in which it  The counter restarts from that cycle's
counts                                       events: it reads 1 afterwards, or 2 when
                                             two records count at that edge.
Read of a counter in the cycle in which it   The read returns the value before that
counts                                       cycle's event.
Mask write during traffic                    It applies to beats that reach the mask
                                             stage from the cycle after the write. A row
                                             can be masked half with the old and half
                                             with the new value.
Mask read after a write                      Returns the written value.
Access to a clk_core register while the core SLVERR, answered at once, no effect, read
is in reset                                  data 0.
Core reset starts while a clk_core access is SLVERR when ``rst_core_n`` is low at
in flight                                    any ``clk_core`` edge from the one before
                                             the accepting edge to the one two cycles
                                             before the edge that raises the
                                             response, else OKAY. The target
                                             registers are at their reset values
                                             afterwards.
Configuration reset starts during an access  No response. The master must be reset
                                             with ``rst_cfg_n``. A partition write that
                                             had already left the bridge takes effect;
                                             one that had not has no effect. A register
                                             never holds any third value.
Access in the first cycle after either reset Completes normally, as any later access.
ends
Record and drain on the same bank pair       Cannot meet: a pair that is full or
                                             draining takes no record.
Two records in one cycle                     They go to different lanes, in pick order.
============================================ ===========================================

A partition counter counts at the edge after its event's edge: the stage W
edge of a record or an end-of-frame mark, the stage M edge of a dropped row
(specification, Partition).
