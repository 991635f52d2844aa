Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets across the
boundaries and corners, clock and power plans, and the design's own hazards.
Each fault below came with its failing case. The plan carries every fix, and
each row names the test or run that covers it. Bench runs are named by their
plusargs (see Verification).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Row 511 has no hit, or is dropped on a full row FIFO. Only flagged rows
       are queued, so the frame never ends, no summary is sent and the merger
       waits for ever.
     - high
     - Beat 1 of row 511 makes an end-of-frame mark that follows the last
       queued row or enters alone, is never dropped and starts the drain. An
       empty frame still sends its header and summary.
     - Bench run ``test=corner``.
   * - DR2
     - Loading the next row one cycle after the last pick takes three cycles
       for a four-group row, so rows back up and the seventh (depth 2) is
       dropped. Loading at the edge of the last pick instead lets a late hit
       map select read the next row.
     - high
     - The next row loads at the edge that ends the last pick, and hit maps are
       selected in the pick cycle from a data register that loads with the
       flags. Registers are placed so that both pairs of a four-group row are
       written within 6 edges.
     - Bench run ``test=dense`` at ``ROW_FIFO_DEPTH`` 1, and the six-edge assertion in ``eoc_partition``, which every run evaluates.
   * - DR3
     - 2,048 records plus header and trailer do not fit in the 2,048 word slots
       of a back-to-back frame, so each drain ends later until records under
       the 512 limit are lost.
     - high
     - Header and trailer are single words. The specification states a
       sustained capacity of 2,046 records a frame, and the excess is dropped
       at the frame buffer and counted.
     - Bench runs ``test=workload`` (no drop, ``stream_records_per_cycle``) and ``test=overload`` (drops counted).
   * - DR4
     - The top writes bits 15:14 after the partition computed the parity, so
       records of partitions 1 and 2 leave with bad parity.
     - medium
     - The first relay flips bit 31 by the XOR of the inserted bits.
     - The stream monitor of every bench run checks the parity of every word.
   * - DR5
     - ``rst_cfg_n`` falls just before the ``clk_core`` edge that takes a
       partition write, and the request clears inside the capture window. A
       core reset alone clears the bridge's response and leaves BVALID low for
       ever.
     - high
     - Both resets are synchronized on ``clk_core`` for assertion and release,
       and each side refuses or errors a crossing request while the other is
       in reset.
     - Bench runs ``test=transfer`` and ``test=resets``.
   * - DR6
     - Two-port read data sent straight to the north-east corner fails setup by
       up to 0.75 ns, and a three-cycle read loop through a two-entry skid
       gives 0.67 beats a cycle.
     - medium
     - Read data registered straight from the macro pins in the RTL, with no
       logic between, and the registers placed at the pins after global
       placement (``flow/eoc_top/read_registers.tcl``; Specification,
       Floorplan). The output stage holds four beats and reads on credits.
     - Bench runs ``test=workload`` and ``test=toggle``. make_signoff_3's
       worst top setup path was this read at +0.226 ns with 0.68 ns of wire
       after the SRAM, with the registers where the placer put them.
       make_signoff_6 has the registers at the pins: the read path is off
       the top's worst paths, whose worst data path is +0.311 ns, and no
       ``B_DOUT`` pin is over its capacitance limit.
   * - DR7
     - A scan clock mux lets ``clk_cfg`` sinks skip the divider in shift, so
       they arrive up to 0.85 ns early and scan hops lose hold.
     - medium
     - ``clk_cfg`` comes from a clock gate with test enable, held open in scan,
       so both modes pass the same cells.
     - The insertion and skew table of both levels at the slow and fast corners in both modes (``scripts/clock_table.py``, ``make check-clock``).
   * - DR8
     - 2,800 scan flops and 11,000 other cells reach 345,000 to 360,000 um2
       after the tree and repair, 54 to 58% of a 1.0 mm square with the SRAMs.
     - medium
     - The outline is sized from the first synthesis plus the growth of scan,
       tree and repair (specification, Partition outline).
     - The floorplan check (``scripts/check_floorplan.tcl``) on each placed level.
   * - DR9
     - A master on ``clk_core`` that launches between ``clk_cfg`` edges keeps
       0.7 ns of the 6.5 ns budget and sees READY for two of its cycles.
     - medium
     - ``cfg_phase`` marks the cycles that end on a ``clk_cfg`` edge, and the
       master uses it as its enable.
     - The bench's AXI4-Lite master runs from ``cfg_phase`` in every run; ``test=registers``.
   * - DR10
     - 448 single-group rows and 64 groups in row 511 make 512 records, but
       row 511 takes 32 pick cycles, so the drain starts 31 cycles late and
       records of frame N + 2 are lost.
     - medium
     - None in the design: rows of more than four groups are backlog, which
       the requirements do not protect. The specification states the case and
       that the drops are counted.
     - Bench run ``test=late``.
   * - SR1
     - ``m_axis_tready`` stays low for several frames. Frame 2 finds pair 0
       draining and is dropped, but frame 3 finds pair 1 merely waiting and
       overwrites frame 1. Partitions with empty frames send summaries that
       busy ones cannot, and the merger, counting summaries, merges different
       frames into one packet.
     - high
     - A pair is reserved from its frame's first write until its summary is
       accepted, and a frame that finds its pair busy is skipped and counted.
       Each partition opens a stored frame with a header word that carries a
       16-bit frame number. The merger aligns the streams by it and flags a
       partition that skipped the frame as absent in the trailer.
     - Bench run ``test=stall``, and the bank-pair proof (Formal verification).
   * - SR2
     - Port delays with no clock reference: counted from the ``clk_core`` pin,
       the 1,068 row inputs need about 3.4 ns of hold delay each; counted from
       an outside clock with 3.4 ns of latency, a real driver clocked early
       fails hold in silicon.
     - medium
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the constraints), and the interface note states
       the insertion delay to which outside registers must be balanced.
     - The ``sdc`` check of ``signoff run --early`` at both levels, which holds every budget to the mean clock arrival.
   * - OR1
     - At 2,044 records a frame, partition 3's stream had only its skid before
       the merger (6 words of buffering, against 12 for partition 0, which
       passes three relays). Its summary word was accepted last, its bank pair
       freed after frame N + 2's first record reached the frame buffer, and
       that record was dropped.
     - high
     - Every stream passes four two-entry stages. The stages that an east
       stream does not need under other partitions sit at the merger.
     - Bench run ``test=workload``, which failed before the fix.
   * - OR2
     - A partition that skipped the last frames keeps the merger waiting for
       its header, so frames that the other partitions stored leave only
       when later frames arrive. If the matrix stops, they stay inside.
     - low
     - None. The matrix sends frames continuously in operation. The
       specification states the case.
     - Bench runs ``test=stall`` and ``test=overload``, which end with frames
       without hits to flush the stored ones.
   * - OR3
     - One end-of-frame mark is in flight at a time. A frame of fewer than 512
       rows could bring a second mark while the first still waits behind
       queued rows.
     - low
     - None. The interface allows only frames of rows 0 to 511 in order. An
       assertion in the RTL (``a_one_mark_in_flight``) flags a breach.
     - Every bench run evaluates the assertion.

Clock gating plan
-----------------

The clock gating plan of release 1.1 (Specification, Power) was reviewed
before any RTL or layout change, by working scan, reset, enable timing,
pin windows and boundary hold through it with the plan's own figures. The
plan carries the fixes below. The gating is now in the RTL (Specification,
Gate list), and the rows name the RTL checks that cover them. Rows or parts
still marked planned need the gated layout or a run not yet made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - GR1
     - An enable is launched at full insertion but must settle before the
       rising edge at its gate. A gate at a partition pin loses 1.47 ns of the
       cycle, and even one buffer level above its flops loses 0.16 to 0.20 ns,
       more than the pick's +0.075 ns.
     - high
     - No gate in the trunk or at a partition pin. A gate takes the place of
       the clock buffer one level above its leaf buffers, wide banks get cloned
       gates, and an enable needs 0.3 ns of slow-corner slack in the ungated
       layout or comes from a register.
     - Clock-gating setup checks of every gate at the slow corner, per level
       and flat (planned).
   * - GR2
     - A gate counted as a sink of the tree above puts its flops four cell
       delays late, and skew reaches 0.79 to 0.87 ns against 0.7 ns.
     - high
     - The gate's delay counts inside the partition's 1.4 ns pad target and
       inside each branch's balance. Gated and free sinks are shown apart in
       the clock table.
     - ``make check-clock`` with gated and free sinks per instance at three
       corners (planned).
   * - GR3
     - One buffer more on the row input registers turns the row bus hold of
       +0.033 ns negative, and gated first relay stages add skew on every
       partition output.
     - high
     - The row input registers and the first relay stage at each partition
       boundary stay free, and their clock arrival is kept.
     - Flat hold at the fast corner of ``row_data`` and the record buses
       (planned).
   * - GR4, GT4, GT5
     - With a synchronous reset, no listed enable is true during reset, so
       masks, counters and queues would keep their values, and the
       ``clk_cfg`` registers would see no edge in a cfg reset.
     - high
     - Every register with a reset value clears asynchronously from the
       synchronized reset (``RESET_B``), so a gated bank resets without a
       clock edge. Registers without a reset value hold through a reset,
       gated or not. The plan says so, and recovery and removal are timed
       at the gated clock pins.
     - Gating bench (``make bench-gating``): masks and counters written, a
       4-cycle core reset in mid-traffic and reads after release, the same
       for a cfg reset in each ``cfg_phase``, all in lockstep with the RTL
       of release 1.0. Recovery and removal at the gated clock pins
       (planned).
   * - GR5
     - An enable formed from its own bank is launched behind its gate, so the
       whole gated branch comes off the enable path.
     - medium
     - The gate list marks such enables. Their gate drives the flops directly,
       or the term comes from a free register.
     - The gate list marks no enable that reads its own bank (Specification,
       Gate list, checked by ``make check-gates``). Clock-gating setup check
       of the gates (planned).
   * - GR6
     - Paths from free into gated registers lose hold, and paths from gated
       into free ones lose setup, by whatever delay a gated branch keeps.
     - medium
     - Gated branches carry no extra delay (GR2). SRAM clock pins are never
       gated. The crossings on the worst paths are listed with their slack.
     - Per-level hold report from free to gated registers and setup report from
       gated to free ones (planned).
   * - GR7
     - At the 512-record cap the merger queues load in about 0.98 of cycles, so
       ``entry_q`` fails the 75% rule where power matters, and the rule counted
       flops per enable, not per gate.
     - medium
     - ``entry_q`` is left free. The rule is applied per gate after cloning, at
       the full-rate workload.
     - ``scripts/bank_activity.py`` on the gated RTL at the workload
       (runs/bank_activity_gated.txt). A full-rate run at the record cap
       (planned).
   * - GR8, GT1
     - Shift reaches every flop through the test enable, but ``scan_enable`` is
       a constant in shift mode, so no mode times it into the gates, and chain
       hops between free and gated flops see 0.2 to 0.4 ns of skew.
     - high
     - Shift mode keeps ``scan_enable`` timed from the falling edge of the 50
       ns clock, with clock-gating checks at every gate. Chains keep each gated
       bank together.
     - Every gate follows ``clk_core`` in scan shift in the gating bench.
       Shift-mode hold and clock-gating reports at the fast corner, and the
       chain flush (planned).
   * - GR9
     - The Timing section gave no top figures.
     - medium
     - Filled from make_signoff_4.
     - Specification, Timing.
   * - GR10
     - The reference of the row input registers' clock was unclear.
     - low
     - Named as the launch reference of ``row_data``.
     - Specification, Timing.
   * - GR11
     - The top's saving of 8 to 14 mW did not follow from the stated method,
       which gives 12.7 to 16.9 mW.
     - low
     - The estimate is stated by the method and corrected.
     - Sign-off power of the gated layout (planned).
   * - GT2
     - A flush cannot tell a test enable on ``scan_enable`` from one on
       ``scan_mode``, and capture through the gates was not stated.
     - medium
     - Capture follows the functional enables. A check asserts that every test
       enable is driven by ``scan_enable``.
     - ``make check-gates`` traces every test enable to ``scan_enable`` on
       the RTL in CI, and fails on a kept case. Chain flush with every gate
       enable forced low, and the same check on the netlist (planned).
   * - GT3
     - A gate enable from state outside the chains is unknown in capture.
     - low
     - ``cfg_phase`` is held high in scan mode, and no other enable cone
       reaches non-scan state.
     - The gating bench checks ``cfg_phase`` high in scan capture. Capture
       simulation with free enables (planned).
   * - GT6
     - Verilog counts 0 to X as a rising edge, so an unknown enable can look
       like a good reset.
     - medium
     - The wrapper's simulation model flags an unknown enable at a clock edge.
     - The wrapper's assertion ``a_enable_known``. Four-state run
       (planned).
   * - GT7
     - A partial-strobe write through a whole-word gate, and a counter written
       or read in the cycle of its event, had no stated outcome.
     - medium
     - Banks with byte strobes or a reset value keep their load mux behind the
       gate, and the specification gives the outcome of each case.
     - Every bank keeps its load mux (``make check-gates``), and the gating
       bench writes every counter while it counts in lockstep with release
       1.0. Directed bench cases and the stated outcomes (planned).
   * - GT8
     - The configuration relays clear only on the core reset, so a read return
       in flight survives a cfg reset.
     - medium
     - Unchanged by gating. The relays' behaviour across a cfg reset is stated.
     - Gating bench: cfg resets at random points of accesses, in lockstep
       with release 1.0. The relays' behaviour is stated in Specification,
       Gate list.
   * - GT9, GT10
     - Mutants that drop an enable term survive the workload, forcing an enable
       high is equivalent where the load mux stays, and a zero-delay netlist
       run can race at a gated bank.
     - medium
     - Formal comparison of each gated module with its ungated form, a glitch-
       free property on the wrapper, and a cover point per enable term. The
       netlist run gives the gate's model a delay.
     - ``make check-gating-equiv`` proves nine of the eleven gated modules
       equal to their release 1.0 form with the gate held open, the gating
       bench compares every output of the level with release 1.0, and the
       mutant check of the gated RTL passes (runs/clock_gating_rtl.rst).
       The row input and configuration relay by proof, the glitch-free
       property, a cover point per enable term and the netlist run
       (planned).
   * - GT11
     - The tables listed banks, not gates, and some enables were not exact
       expressions.
     - low
     - The gate list gives one row per gate with its enable, reset value and
       load mux.
     - Specification, Gate list, generated from the RTL and checked by
       ``make check-gates``.
