Verification
============

The block is verified by one self-checking testbench, ``eoc_tb``
(tb/eoc_tb.sv), around a single ``eoc_top`` instance named ``dut``. It
drives the four row buses in step, as the matrix does, runs an AXI4-Lite
master on ``cfg_phase`` and checks every word of the output stream against a
reference model (model/eoc_model_pkg.sv). The bench reads only the ports, so
the same runs serve the partition sign-off at ``dut.u_partition0`` and the
gate-level runs.

Testbench
---------

We drive inputs a tenth of a cycle after each rising edge of ``clk_core`` and
sample outputs at the edge, as a registered neighbour would. The clock
period comes from ``+period_ns``. Stimulus is generated at run time from
``+seed``, so no data files are read. Every run starts from whatever state the
design holds with both reset pins high, then pulses both resets (4 cycles in
the reset runs, 8 elsewhere) and judges nothing before they have acted. Each
traffic run begins with rows 480 to 511 of a frame that has no row 0, which
the partitions must ignore.

The stream monitor checks on every beat:

- even parity of both words, type and unused bits of each word,
- one header word at the start of a beat, records, then one trailer word,
- ``tkeep`` of ``8'hff``, or ``8'h0f`` with ``32'h6000_0000`` after an odd
  record count, and ``tlast`` exactly on the trailer beat,
- that a beat held with ``m_axis_tready`` low does not change,
- that ``m_axis_tvalid`` is low from the third edge after the core reset pin
  falls until it rises.

At the end of every traffic run the bench reads all counters and the
partition STATUS registers over AXI4-Lite and compares them with the values
that follow from the stimulus and the stream seen.

Reference model
---------------

The model applies the column masks, finds the flagged groups and runs the
row FIFO and extractor rule of the specification (Extractor) edge by edge,
with ``ROW_FIFO_DEPTH`` = 1, the value built. It gives, for each frame and
partition, the records in pick order and the number of rows dropped.
End-of-frame marks take no FIFO slot and no pick cycle, so they do not enter
the rule. Every record names its row, so comparing the records also checks
which rows were dropped. At the top the count of dropped rows shows only as
the partition's flag in the trailer and in ROWS_DROPPED.

Drops at the frame buffer depend on drain timing, which the specification
does not fix. For those we check consistency instead:

- the records of a partition in a frame are a contiguous run of its
  expected records, so a prefix can be lost while the bank pair is still
  busy and a tail only beyond 512 stored records,
- records leave in (row, partition, group) order,
- the trailer count and its dropped-records and dropped-rows flags agree
  with what appeared and with the model,
- an absent partition sends nothing and has both flags at 0, and a frame
  number that never appears was skipped by every partition,
- RECORDS_WRITTEN, RECORDS_DROPPED, ROWS_DROPPED, FRAMES, FRAMES_SKIPPED,
  FRAMES_SENT, RECORDS_SENT and FRAMES_INCOMPLETE match these totals.

Runs where no drop is allowed fail on any buffer drop or absent partition.

Mask writes over rows with hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mask write that meets rows with hits opens a window in the model, from at
least 4 cycles before the request until 8 cycles after the response. For
every row taken in the window the model keeps the records under the old and
under the new value. One write changes one register, which covers columns of
one beat only, so a row sees one value as a whole, and the value changes
once along the rows. A frame passes when the partition's records match one
such change point. The rows of a window carry at most four groups and meet
no backlog, so the mask cannot decide which rows are dropped. The bench
fails the run when a window row finds the extractor behind.

Backlog stimulus
~~~~~~~~~~~~~~~~

The number of pick cycles that a row takes shows at the ports only through
the rows dropped after it. The dense and corner runs therefore carry frames
built so that one pick more or less in a row changes the records:

- Placement sweep. Every choice of three or four groups within each block of
  eight groups (126 choices in 8 blocks, 1,008 rows) at full rate, once with
  the extractor idle and once one edge behind, which a five-group row ahead
  of the burst sets up. No row may be dropped.
- Critical bursts. Before each row the bench reads the model's state and
  picks the row's group count so that its last pick ends at the arrival of
  the row two behind it, or one edge later. A row that waits one edge gets
  one or two groups instead in 70% of cases, so that an extra pick delays
  the next row.
- Heavy bursts. Rows of 5 to 16 groups among rows of one to four, with an
  idle cycle ahead of a fifth of the rows to shift the phase.

Two thirds of these rows, and of the random runs' rows, keep their groups
within a random span, so that the group counts of small parts of a row take
every value.

The corner run ends its backlog frames in one of three ways in each
partition, chosen so that a rows-dropped count taken too early or too late
by an end-of-frame mark that waits behind rows flips the trailer flag:

============================ =========================================================
Case                         Rows
============================ =========================================================
Late drops only              Row 509 of 8 to 24 groups, row 511 dropped behind row 510.
                             Nothing else is dropped in the frame.
Clean, next frame drops      Row 510 of 12 to 24 groups, no drop in the frame. Rows 0
                             to 5 of the next frame carry one or two groups, and some
                             are dropped while the mark waits.
Drops, next frame clean      Heavy bursts drop rows, row 510 of 12 to 24 groups, and
                             the next frame starts without hits.
============================ =========================================================

The run fails when any case is not reached.

Runs
----

The sign-off runs the bench once for each line below, with
``+period_ns=7.2`` added. Every run checks parity of every word, partitions 1
and 2 included (DR4), and uses the ``cfg_phase`` master (DR9). The twelve
runs take 6.3 s together with Verilator, the dense run 1.4 s of it.

=========================== ============================================================= ===========
Plusargs                    Checks                                                        Case
=========================== ============================================================= ===========
+test=workload              Five back-to-back frames of 511 records in each partition,    DR3
                            hits one group a row over all groups, ``m_axis_tready``
                            high. Prints ``FIGURE stream_records_per_cycle`` over frames
                            1 to 4 and fails on any drop.
+test=random +seed=1        Random rows of one to four groups with a few backlog rows,    DR6
                            random masks written in rows without hits, four mask writes
                            a frame over rows with hits, exact stream and counters, then
                            write-to-clear of every counter.
+test=toggle +seed=2        As above with ``m_axis_tready`` toggling at random.           DR6
+test=corner +seed=3        Empty row 511, stray and broken beats, partition 2 masked     DR1
                            off, a frame with no hits, row 511 dropped on a full row
                            FIFO, then eight backlog frames whose end-of-frame marks
                            wait behind rows in the three cases above.
+test=dense +seed=4         Placement sweep of three and four groups, idle and one edge   DR2
                            behind, zero row drops, exact hit maps. Then ten frames of
                            critical and heavy bursts with exact row drops.
+test=overload +seed=5      Frames of 4 x 512 records, spread and in disjoint rows.       DR3
                            Drops, skips and absent flags must be consistent and counted.
+test=late +seed=6          448 single-group rows and 64 groups in row 511, rows dropped  DR10
                            in the next frame and all drop counters.
+test=stall +seed=7         ``m_axis_tready`` low over five frames: both pairs held,      SR1
                            later frames skipped and counted, absent flags, alignment by
                            frame number. Rows are dropped in skipped frames, whose
                            flags must read 0.
+test=registers +seed=8     Reset value of every register, write and read back, address   DR9
                            bits 1:0, read-only registers, DECERR, SLVERR in core reset,
                            write and read at one edge, and the same-cycle counter rules.
                            Then 120 reads and writes in random order over masks,
                            counters and SCRATCH, some as a write and a read of another
                            register at one edge, the second half with BREADY and RREADY
                            held low for up to 3 ``clk_cfg`` cycles, each checked.
+test=transfer +seed=9      Each reset alone in every cycle of a write and a read to      DR5
                            partition 3 and 0 masks, FRAMES_SENT and SCRATCH, then the
                            first access after the reset. In a cfg reset the master
                            shows another partition's mask, which must not change.
+test=resets +seed=10       Core, cfg and both resets of 4 cycles in mid-traffic, first   DR5
                            access after each, a long core reset with accesses inside.
+test=resets +seed=11       As above at other points and phases.                          DR5
=========================== ============================================================= ===========

Resets
------

A reset pin is taken in at the next edge and acts at the one after, so we
judge the core reset from the third edge after the pin falls. "The first
cycle after a reset ends" is read as the cycle after the synchronized
release. The bench's master starts its first access at the first
``cfg_phase`` edge after the pin rises, which puts the request at the slave
in that cycle. The interface note (Requests that meet) gives the response
to an access that a core reset meets. In the transfer sweeps a core reset
must give OKAY or SLVERR, changing once from SLVERR to OKAY as the reset
moves later, and leave the register at its reset value. A cfg reset
abandons the access and the target must hold the old or the new value,
changing once along the sweep, never a third value.

AXI4 lets a master in reset drive its address and data buses to any value
while the valids are low (AMBA AXI4 specification, A3.1.2). In the cfg
reset sweeps the bench's master then shows a column mask of another
partition with fresh data on AWADDR, ARADDR and WDATA. Each step writes a
known value to that mask first and reads it back after the reset, and it
must be unchanged. The sweep must also place a ``rst_cfg_n`` fall in each
of the two ``clk_core`` cycles between AWREADY and WREADY (or ARREADY)
rising and the handshake edge, or the run fails.

Same-cycle counter rules
------------------------

The latency of the configuration bridge is fixed but not specified, so the
bench cannot place a request in a chosen cycle. It sweeps a clear and a read
of RECORDS_WRITTEN across single-record events in 3-cycle steps. A clear
before or in the event's cycle must leave 1 and a later one 0. A read must
return 0 before and 1 after. Along the sweep the outcome must change exactly
once. A clear that loses to the event shows as a count of 2 or more. A clear
that wins and drops the event only moves the change by one cycle and is not
seen.

Mutant check
------------

The mutant check of the sign-off runs all twelve runs on each mutant drawn
from the RTL. The previous runs caught 13 of 20 control mutants at
``eoc_top``, below the bar of 14. The runs above catch:

================= ============ ============ ======================
Level             All          Control      Run
================= ============ ============ ======================
``eoc_top``       29 of 30     19 of 20     top_routed_2
``eoc_partition`` 29 of 30     19 of 20     partition_signoff_3
================= ============ ============ ======================

Most of the new catches are terms of the extractor's count of flagged
groups, which the placement sweep and the critical bursts reach, and the
rows-dropped count of a waiting end-of-frame mark, which the corner run's
frame ends reach.

On the gated RTL of release 1.1 the same runs catch 28 of 30 and 19 of 20
at ``eoc_partition``, and 27 of 30 and 18 of 20 at ``eoc_top``. Coverage is
100% of lines and 92.2% of branches at the partition, 99.8% and 93.4% at the
top (runs/clock_gating_rtl.rst). Most branches left are the arms that hold
a gated bank. A gated flop sees an edge only when its enable is high, so
the RTL never takes that arm.

Survivors
~~~~~~~~~

Four mutants survived the runs above. None of them changes a port of the
level it was drawn in, under any input sequence, so no bench run can catch
them. The sign-off
replaces such a mutant only when its own proof shows this within about a
minute, and for these four it did not. Each one is instead covered by a
SymbiYosys proof (Formal verification), which stands for the missing kill.
The bench cannot hold these checks itself, because a bench run may not
reach inside ``dut``.

========================================== ================= ==================================== ========================================
Mutant                                     Level             What changes                         Proof
========================================== ================= ==================================== ========================================
``rtl/lib/eoc_sram_1p.sv:12``, A_REN of    ``eoc_top``       The macro also loads its output      ``drain_source`` ``prove``:
pair 1, lane 0 of ``u_partition0`` held                      register on every write to it.       ``a_word_read``, ``a_word_pair``,
high                                                                                              ``a_word_lane``, ``a_word_unwritten``
``rtl/partition/eoc_frame_buffer.sv:32``,  ``eoc_partition`` The lane-0 SRAM of pair 1 is also    ``drain_source`` ``prove``, as above
lane 0 read enable held                                      read in every cycle that reads lane
                                                             1 of pair 1.
``rtl/partition/eoc_bank_pairs.sv:126``,   ``eoc_partition`` ``older_full`` is loaded with 1      ``bank_pairs`` ``prove``:
``older_full`` held at 1                                     instead of the pair that became      ``a_one_waiting``
                                                             full.
``rtl/top/eoc_config_slave.sv:128``,       ``eoc_top``       ``request_write`` toggles at every   ``config_write``: ``prove_slave``,
``request_write`` inverted                                   access answered without a core       ``prove_relay``,
                                                             request.                             ``prove_partition_regs``,
                                                                                                  ``prove_core_registers``
========================================== ================= ==================================== ========================================

SRAM read enables (mutants 1 and 2). Both mutants only add loads of a
macro's output register, and neither changes what the macro stores, because
a read leaves the array alone and a write with A_REN high still writes the
same word. The drain takes a word from the capture register two cycles
after it read that macro, and the macro is not written in that cycle. An
extra load in any other cycle is therefore never taken. The
``drain_source`` proof asserts exactly this on every record word.

Drain order (mutant 3). ``older_full`` was read only when both pairs were
full at once, and the bank-pair proof shows that this never happens,
because an idle drain starts at the edge after a pair becomes full. The
register and its choice were therefore dead logic, and they are taken out
of the RTL (runs/rtl_freeze.rst). The drain now takes the full pair, and
the mutant no longer exists. The figures above are from before that change.

Configuration request kind (mutant 4). The mutant acts only in the cycle in
which the slave answers an access itself with DECERR (an address outside
the map) or with SLVERR (a core or partition address while the core is in
reset). ``request_write`` then toggles, and it holds the wrong value until
the next access. Accesses to ID, SCRATCH and STATUS leave it alone. Every
core or partition request loads ``request_write`` from the kind of the
access at the same edge that raises ``request``, so the toggled value is
never carried by a request. Inside the slave, ``request_write`` is read only
in the wait for the core, which starts at that same edge. On the core side,
every relay stage registers the write bit and the select together, and
``eoc_partition_regs`` and ``eoc_core_registers`` use the write bit only
ANDed with their select. Reads are therefore never issued as writes or the
reverse, and no register value, response or read data differs. This is why
the mixed accesses of the registers run, which do meet DECERR and SLVERR,
could not show it. The ``config_write`` proof checks the slave against the
mutant on the same inputs, with every output equal and ``request_write``
equal whenever ``request`` is high, and checks that each core-side unit
gives the same outputs when the write bit differs only while its select is
low. Note that the connection of these units in ``eoc_top`` (the relay
chain, and ``request`` ANDed with the low phase of ``cfg_phase``) is read
from the RTL, not proved.

Survivors of the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw on the gated RTL keeps the two SRAM read-enable survivors above and
adds these:

============================================ ================= ==================================== ======================================
Mutant                                       Level             What changes                         Answer
============================================ ================= ==================================== ======================================
``rtl/partition/eoc_partition_regs.sv:92``,  both              A counter's gate and load mux open   The release 1.0 counter.
an event term of ``counter_load`` stuck                        in every cycle, and the counter      ``make check-gating-equiv`` proves the
at 1                                                           adds 0 without an event.             gated counters equal to it.
``rtl/partition/eoc_partition_regs.sv:101``, ``eoc_partition`` Bit 20 of FRAMES_SKIPPED stuck at 0. None. No bench run reaches 2^20
``counter`` bit 148 stuck at 0                                                                      skipped frames.
``rtl/partition/eoc_row_input.sv:80``,       ``eoc_top``       The held beat 0 loads in every       The gating bench, whose strays turn
``beat0_load`` stuck at 1, and               (control)         cycle, or in every cycle without     into rows under each mutant.
``pin_valid`` stuck at 1 in it                                 beat 1.
``rtl/top/eoc_merger.sv:278``, a constant    ``eoc_top``       Bit 14 of the second header slot is  Not answered.
bit of ``header_next`` inverted                                set at an alignment that leaves the
                                                               slot empty.
============================================ ================= ==================================== ======================================

Counter enable (first row). The mutant is the counter of release 1.0, which
loads in every cycle. The equivalence check proves the gated counters equal
to it register for register, so the mutant changes no output.

Held beat 0 (third row). Under either mutant a beat 1 sent twice, or a lone
beat 1 after an idle cycle that carries beat 0 and the row's address,
becomes a row, where the partition must ignore it. The main bench sends
neither stray and is locked. The gating bench sends both, and each mutant,
applied to every partition by hand, stopped its lockstep at the first read
of a counter (runs/clock_gating_rtl.rst). The sign-off's mutant check runs
only the main bench, so both stay survivors there.

Header slot (fourth row). The mutant comes from logic of release 1.0 that
the gating left as it was; the new text of the merger only changed the
draw. The slot is written before it becomes valid, and the order registers
are compared again from valid headers before an alignment reads them, so we
expect no port to change. No proof of this was made.

Clock gating
------------

The gating bench (tb/eoc_gating_tb.sv, ``make bench-gating``) runs the gated
``eoc_top`` beside the RTL of release 1.0 on the same inputs. The release
RTL is rebuilt from rtl/ with tests/reference/release_1.0.patch, which
``make reference-rtl`` writes from the release commit, so that no check
needs the repository's history, and every module is renamed. The
equivalence check takes its ungated modules from the same patch. Where the
patch no longer applies, both checks fail and name it (seen with a
patch whose removed lines were altered). Every
output of the two is compared at each falling edge of ``clk_core`` in
functional mode, from the first reset on, and the first difference fails
the run. The stimulus is random: frames of rows with hits, stray beats and
idle cycles, ``m_axis_tready`` at random, and register accesses of every
kind from a master on ``cfg_phase``. The bench also runs the cases below and
checks their reads itself.

=========================== ======================================================
Case                        Checks
=========================== ======================================================
Counter writes              Every counter written while it counts and read back
                            later, so that a write dropped by a gate shows.
Core reset in mid-traffic   Masks and counters written, a 4-cycle core reset in a
                            frame, then every written mask reads FFFFFFFF and
                            every counter 0 before the next frame, and SCRATCH
                            keeps its value.
cfg reset in each phase     A 4-cycle cfg reset whose pin falls in a cycle with
                            ``cfg_phase`` low, then high. SCRATCH reads 0, the
                            masks keep their values, RECORDS_WRITTEN does not
                            fall, and ``cfg_phase`` stays low in the reset.
Random resets               Twelve core, cfg or both resets of 4 cycles with
                            accesses in flight.
Scan                        ``cfg_phase`` high in capture, then 200 shift cycles
                            in which every gate's output follows ``clk_core``.
=========================== ======================================================

A checker bound into every ``eoc_clock_gate`` fails when the gated clock is
high while ``clk_core`` is low, or low at a rising edge in shift. It counts
the shift edges that the gate passed with its enable low, which must be at
least 16, and the functional edges that it held back, which must be at
least one. The bench fails unless it binds 176 gates: 32 in each of the four
partitions, the top's 47 and the ``clk_cfg`` divider, as the gate list gives
(Specification, Gate list). ``make bench-gating-fault`` runs it on a copy of
the partition registers whose counter gates lack the write term and whose
read-data gate has its test enable tied low, and must see the lockstep stop
at a counter read and those four gates stay closed in shift.

``make check-gates`` elaborates both levels with Yosys. It fails unless every
test enable comes from the level's ``scan_enable`` port, every gated clock
drives only flops and at least 16 of them, every bank with a reset value
loads through a mux on its gate's enable, and the gates and gated flops
equal the gate list. ``make check-gates-fault`` must fail on a kept copy of
the core registers with one test enable tied low and one gate removed.

The proofs read the gate cell as an open gate (formal/sg13g2_slgcp_1_open.sv).
Every gated bank loads through a mux on its gate's enable, which
``make check-gates`` holds, so an open gate gives the same next state and
the proofs keep one clock. They do not show that a gate opens when its bank
must load. The lockstep of the gating bench stands for that.

``make check-gating-equiv`` proves with Yosys (``equiv_make``,
``equiv_induct`` over 4 cycles) that nine gated modules, with the gate cell
held open, have the same next state as their form in release 1.0, register
for register: the partition registers, row FIFO, extractor, bank pairs,
drain, record relay (gated form), merger, stream output and core
registers. The row input and the configuration relay are left out, because
their held beat 0, request fields and return stage now hold in cycles in
which release 1.0 loaded them. They match only at the ports of their level,
which the gating bench compares. ``make check-gating-equiv-fault`` must fail
on a kept bank pairs whose frame number misses the marks of skipped frames.

Limits
------

- The merger waits for a header from every partition, so frames stored
  after a partition skipped the last frame leave only when later frames
  arrive. The overload, late and stall runs end with four frames without
  hits to flush them.
- A mask write during backlog is not checked, because the mask would then
  decide which rows are dropped.
- The bench assumes the built ``ROW_FIFO_DEPTH`` of 1, because the parameter
  is not visible at the ports. ``+row_fifo_depth=N`` sets the model for
  another value.
