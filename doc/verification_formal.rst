Formal verification
===================

Three units decide where a row, a record or a beat goes: the row FIFO and the
bank pairs with their drain in ``eoc_partition``, and the output FIFO in
``eoc_top``. An error in their counts or pointers loses or reorders data with
no visible symptom, so we prove them with SymbiYosys on the RTL as written.
Each proof attaches a checker module with ``bind``, so the RTL files carry no
formal code, and runs k-induction (prove mode) and a cover task.

Two more proofs stand for the mutants that survive the bench although they
change no port (Verification, Mutant check). ``config_write`` compares the
configuration slave with its mutant, and shows that the core side ignores
the write bit while its select is low. ``drain_source`` shows that the drain
takes each record word only from the SRAM that it read for that word.

Running the proofs
------------------

From the checkout::

    make -f formal/formal.mk formal              # every proof and fault case
    make -f formal/formal.mk formal-bank_pairs   # one proof
    make -f formal/formal.mk formal-faults       # the fault cases alone

Work directories go to ``build/formal/``. The target runs every task even
after a failure. It fails when any task ends in FAIL, UNKNOWN (induction not
closed), TIMEOUT or ERROR, when a cover is not reached, and when ``sby``,
``yosys`` or a solver is missing. ``PDK_ROOT`` must point at the kit, because
the SRAM macro views and the standard-cell Liberty file are read as black
boxes. At most three solver processes run at once.

The fault cases are tasks of ``config_write`` and ``drain_source`` that edit
the RTL in the proof script so that a named assertion must fail.
``formal-faults`` passes only when each of them ends in FAIL on that
assertion.

How the proofs are built
------------------------

We follow The Formal Testbench and the Master Rule (section Assume What Comes
in, Assert What Goes Out) and Modelling Code and Helper Assertions.

- The checker is bound into the unit, or into the level that wires the units
  together, and read with ``read_slang``, which accepts ``bind`` and the
  hierarchical references of the helper assertions.
- Only inputs are assumed, and only with a promise that the neighbouring unit
  makes. Where that unit is small, the promise is asserted on it in a task of
  its own.
- Modelling code keeps the numbers that the design does not export: the FIFO
  occupancy, the records written per frame and per pair, the words accepted
  in a drain, and a model of the four pair states.
- One tracked value stands for every row, record or beat. It is the first
  write whose data equals a value that the solver picks at the start and
  holds. ``read_slang`` ignores ``(* anyconst *)``, so a register without
  reset that loads its own value stands in for it.
- Helper assertions tie the model to the internal pointers, so that the step
  case of the induction closes however long a stall lasts. They are proved
  like every other assertion and never assumed.
- Reset is asserted in the first step and free afterwards, so every property
  also holds across a reset in mid-traffic.
- Units around the proved ones are cut with ``cutpoint -blackbox``. Their
  outputs, and the read data of the SRAM macros, take any value in every
  cycle. Where the tracked value crosses an SRAM, one assumption models the
  macro for that word only.
- A mutant is compared on two copies of its unit with shared inputs, in one
  wrapper module. The script edits the second copy with the Yosys ``mutate``
  command at the multiplexer input that the sign-off names, and
  ``select -assert-count`` stops the proof if that cell is not found
  exactly once. Helper assertions tie the state of the copies together, and
  a cover shows that the copies do part. The core-side units are compared
  the same way, with the write bit free in each copy while the select is
  low.
- The kit's clock-gate cell is read as an open gate
  (formal/sg13g2_slgcp_1_open.sv), so every proof keeps one clock. Every
  gated bank loads through a mux on its gate's enable (``make check-gates``),
  so the open gate gives the same next state. Whether a gate opens in every
  cycle in which its bank must load is shown by the gating bench and the
  equivalence check instead (Verification, Clock gating).

Apart from the 32-bit counters of ``eoc_partition_regs`` and
``eoc_core_registers``, every sum in the proofs is 16 bits wide or less, and
the 64-bit beat of the output FIFO is only compared for equality, so
``smtbmc yices`` is used. The output FIFO proof is repeated on ``smtbmc z3``
all the same, and the ``config_write`` tasks of the two counter units run on
``smtbmc z3`` alone.

Results
-------

Run times are wall clock for ``make -f formal/formal.mk formal`` on the build
machine, 3 min 24 s in all with the fault cases. No proof found a
counterexample against the RTL.

============= ========================================= ====================================================== ============ ===== ====== ======
Unit          Task                                      Properties                                             Engine       Depth Result Time
============= ========================================= ====================================================== ============ ===== ====== ======
Row FIFO      ``row_fifo`` ``prove_depth1``             ``level``, ``full`` and ``empty`` match the model and  smtbmc yices 6     proven 4 s
                                                        never pass ``DEPTH`` (1). The tracked row leaves in
                                                        order with its value. Push and pop at one edge when
                                                        full keep it full. The design checks ``a_no_overflow``
                                                        and ``a_no_underflow`` hold.
Row FIFO      ``row_fifo`` ``prove_depth2``             As above with ``DEPTH`` 2.                             smtbmc yices 6     proven 20 s
Row FIFO      ``row_fifo`` ``prove_depth3``             As above with ``DEPTH`` 3.                             smtbmc yices 6     proven 26 s
Row input     ``row_fifo`` ``prove_row_input``          A row is pushed only with queue space. A flagged       smtbmc yices 6     proven 0 s
                                                        complete row is pushed or dropped, never both, and
                                                        dropped exactly when the FIFO is full and not popped
                                                        at that edge.
Extractor     ``row_fifo`` ``prove_extractor``          A row is popped only when one waits. A second pick     smtbmc yices 6     proven 1 s
                                                        comes only with a first.
Bank pairs    ``bank_pairs`` ``prove``                  Pair states and transitions equal the model. Record    smtbmc yices 12    proven 23 s
                                                        *w* of a frame goes to the pair of its parity, lane
                                                        *w* mod 2, address *w* / 2, with the record word built
                                                        from its pick. No write reaches a full or draining
                                                        pair or passes 512 a frame. A mark that finds its pair
                                                        busy skips the frame. The drain reads exactly the
                                                        records written, alternating lanes, and sends the
                                                        header, the records and the summary with ``rec_last``.
                                                        A pair is freed only when its summary is accepted. The
                                                        tracked record leaves as record *w* of its drain. The
                                                        design checks of the bank pairs, drain and frame
                                                        buffer hold.
Output FIFO   ``out_fifo_pointers`` ``prove``           No overflow or underflow of the 256 entries, and       smtbmc yices 16    proven 16 s
                                                        ``space_low`` is exact. Credits never exceed 8, and
                                                        every credit is held or stands for one beat, so the
                                                        8-entry buffer never overflows. The tracked beat is
                                                        never overwritten and leaves on ``m_axis_*`` in order,
                                                        with its value, ``tkeep`` and ``tlast``. The design
                                                        checks of the pointers, output FIFO and stream output
                                                        hold.
Output FIFO   ``out_fifo_pointers`` ``prove_z3``        As above.                                              smtbmc z3    6     proven 28 s
Configuration ``config_write`` ``prove_slave``          The slave with the mutant of line 128                  smtbmc yices 4     proven 0 s
                                                        (``request_write`` inverted where a core request is
                                                        issued) and the slave itself, on the same inputs with
                                                        ``core_reset_n`` free, give the same ready, valid,
                                                        response and read data and the same request fields in
                                                        every cycle. ``request_write`` is equal whenever
                                                        ``request`` is high.
Configuration ``config_write`` ``prove_relay``          For each partition number, two relays whose            smtbmc yices 4     proven 0 s
                                                        ``in_write`` differs only while ``in_select`` is low
                                                        give the same outputs, except ``out_write``, which is
                                                        equal whenever ``out_select`` is high.
                                                        ``partition_select`` rises only with ``out_select``.
Configuration ``config_write`` ``prove_partition_regs`` Two copies of ``eoc_partition_regs`` whose             smtbmc z3    4     proven 19 s
                                                        ``cfg_write`` differs only while ``cfg_select`` is low
                                                        keep the same masks, counters and read data.
Configuration ``config_write`` ``prove_core_registers`` As above for ``eoc_core_registers`` and                smtbmc z3    4     proven 0 s
                                                        ``request_select``.
Drain         ``drain_source`` ``prove``                Every record word that the drain pushes comes from the smtbmc yices 12    proven 31 s
                                                        SRAM of its pair and lane that was read two cycles
                                                        before, and that SRAM was not written in that cycle.
                                                        The bank-pair checker is bound as well, and its
                                                        properties hold.
============= ========================================= ====================================================== ============ ===== ====== ======

====================================== ================================================================ ===== ========
Task                                   Covers, all reached                                              Depth Time
====================================== ================================================================ ===== ========
``row_fifo`` ``cover_depth1`` to ``3`` Full, empty after a wrap, write and read pointer wrap, push and  12    0 s
                                       pop at one edge at level 1 and when full, pass-through (pushed
                                       into an empty FIFO and popped at the next edge), tracked row out
                                       after a wrap.
``row_fifo`` ``cover_row_input``       Push, drop.                                                      12    0 s
``row_fifo`` ``cover_extractor``       Pop, one pick, two picks.                                        12    1 s
``bank_pairs`` ``cover``               Filling, full and draining for both pairs, the five transitions  20    2 s
                                       for both pairs, skipped frame, record dropped at a busy pair,
                                       skid full while stalled, drain of three records, tracked record
                                       3 on the stream.
``out_fifo_pointers`` ``cover``        Beat on the stream, tracked beat out, credits spent while        40    1 s
                                       stalled, tracked beat behind seven others in the buffer.
``out_fifo_pointers`` ``cover_deep``   ``space_low``, 256 entries stored, write pointer wrapped. Steps  272   18 s
                                       0 to 263 are not checked.
``config_write`` ``cover_slave``       The copies part on ``request_write``, then a read and a write    24    0 s
                                       request follow.
``drain_source`` ``cover``             Record word taken from lane 0, and from lane 1 of pair 1.        16    0 s
====================================== ================================================================ ===== ========

To be sure that the checkers can fail, we ran the proofs on edited copies of
the RTL in the build folder. Each edit was caught:

============================================================= ============================
Edit                                                          Caught by
============================================================= ============================
Row FIFO head read at the write index                         ``a_head_data``, step 2
Row FIFO slot not written on push and pop when full           ``h_slot``, step 5
Row FIFO ``full`` low during a push                           ``a_full``, step 4
Bank pair treated as open when full                           ``a_frame_skipped``, step 4
Drain read lane inverted                                      ``a_read_lane``, step 5
Second record of a pick written as record 513                 ``a_record_write``, induction
============================================================= ============================

Two such edits are kept as fault tasks and run by ``formal-faults``. Both
fail in the base case, within 12 steps:

======================================== =========================================================== =======================
Task                                     Edit, made by the proof script                              Fails on
======================================== =========================================================== =======================
``config_write`` ``fault_slave``         ``is_write`` inverted where the slave issues a core request ``a_request_write``
``drain_source`` ``fault``               Stage-2 lane bit of the drain inverted                      ``a_word_lane``
======================================== =========================================================== =======================

Assumptions
-----------

============================================ =========== ================================================
Assumption                                   Proof       Checked
============================================ =========== ================================================
Push only when not full or popped at that    row FIFO    ``prove_row_input``, against ``queue_space``
edge
Pop only when a row waits                    row FIFO    ``prove_extractor``
Second pick only with the first              bank pairs  ``prove_extractor``
Picks and marks carry the parity of the      bank pairs  not proved (order through row input, row FIFO
marks seen so far                                        and extractor)
Macro read data of the tracked word          bank pairs, not proved (kit model)
                                             output FIFO
No beat written with 256 entries stored      output FIFO not proved (merger and packer)
Write bit equal in both copies while the     config      ``prove_slave`` for the relay chain's input,
select is high                               write       ``prove_relay`` for each later stage
============================================ =========== ================================================

What is left out
----------------

- Row FIFO. The wiring in ``eoc_partition`` that joins the proved sides
  (``queue_space`` from ``queue_full`` and ``head_pop``, ``head_valid`` from
  ``queue_empty``) is read, not proved. The extractor task removes the
  extractor's own assertions, which need the row protocol. The rows-dropped
  counts and the routing of the end-of-frame mark are not covered.
- Bank pairs. The extractor, row input and row FIFO are cut, so the six-edge
  latency check of ``eoc_partition`` is removed from this proof and left to
  simulation. Every record word is checked at the SRAM pins, but only the
  tracked one through the macros. The counters of ``eoc_partition_regs`` are
  outside the proof. No cover reaches 512 records in one frame, which takes
  over 256 cycles, so the limit rests on the induction alone.
- Output FIFO. Whether ``SPACE_MARGIN`` (4) covers the latency of the merger
  and packer is not proved, and neither are the merger and packer.
- Configuration. The proofs cover one slave, one relay stage for each
  partition number, one ``eoc_partition_regs`` and one
  ``eoc_core_registers``. Their connection in ``eoc_top`` is read, not
  proved: the relay chain, ``partition_select`` and ``config_write`` of each
  stage to its partition, the last stage to ``eoc_core_registers``, and
  ``request`` ANDed with the low phase of ``cfg_phase`` into the first stage.
  Each unit runs on its own clock in its proof. ``request`` and
  ``request_write`` change only at ``clk_cfg`` edges and the core side
  samples both at the same ``clk_core`` edge, so the relation proved on the
  slave holds wherever the first relay samples it.
  A single proof of the mutant over the whole ``eoc_top``, with the datapath
  units cut out and ``abc pdr``, did not finish in 25 minutes and is not
  used.
- Drain source. The proof binds the bank-pair checker to close the
  induction, so it rests on the same assumptions. It checks where each word
  comes from, not the SRAM model.

Two full pairs never wait at the same time (``a_one_waiting`` is proven),
because an idle drain starts at the edge after a pair becomes full. The rule
that the oldest full pair drains first is therefore met trivially, and a
cover of it cannot be reached.
