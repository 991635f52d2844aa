RTL freeze
==========

The RTL is frozen as it stands at commit d146d79, the last commit that
changed ``rtl/``. Later commits up to this record change only the
testbench, the checks, the constraints and the flow. From here on a change
to ``rtl/`` needs a reason from a report, a review finding or a failing
test, and CI runs coverage with the bench on every landing (it already
did, as part of ``make test``).

What the freeze rests on:

- The bench passes its twelve runs at both levels, with 97% of all
  mutants and 95% of the control mutants caught, and coverage of 99.7%
  of lines and 97.2% of branches in the partition, 99.6% and 97.5% at the
  top (``signoff run --only lock,design,bench,mutants,coverage``).
- The partition passes its whole ``signoff`` run (partition_signoff_3).
- The top is routed to GDS with the frozen RTL (top_routed_1 and
  top_routed_2).

Outlines
--------

Both outlines follow from the partition's utilization of 52%. The
partition core is sized for its synthesized cells and four SRAMs at 52%
and kept near square. The top adds the band under the partitions, the
row-buffer strip over them and the stream column east of them
(Implementation, Top floorplan).

============== ============ ============ ============ ========================
Level          Die width    Die height   Die area     Core
============== ============ ============ ============ ========================
eoc_partition  1064.64 um   1065.96 um   1.1349 mm2   1041.60 x 1043.28 um
eoc_top        4487.04 um   1338.12 um   6.0042 mm2   4464.00 x 1315.44 um
============== ============ ============ ============ ========================

The partition's utilization is 51.9% in the routed layout
(partition_signoff_3). The top's die grew by 22.68 um in height after the
first routed pass, for the row-buffer strip (top_routed_2). The outlines
can join the limits in this form.

Changes after the freeze
------------------------

- ``eoc_row_fifo``: at ``ROW_FIFO_DEPTH`` 1 the 2-bit write index was a
  register that never left 0, found while the cells were counted by
  module (runs/cell_counts_by_module.txt). Synthesis kept it, and with it
  the decode of the slot's load enable. A single slot now has constant
  indices and no pointer registers. The row FIFO went from 2,511 to 1,260
  cells and the partition from 16,306 to 15,056. Depths 2 and 3 are
  unchanged. The row FIFO's proofs pass at depths 1 and 2 with the change.
  Neither outline moves.
- ``eoc_bank_pairs``: ``older_full`` chose which of two full pairs drains
  first, and the bank-pair proof shows that two full pairs never wait at
  once (``a_one_waiting``). The register and the choice were dead logic,
  found while the surviving mutants were explained (doc/verification.rst,
  Mutant check). The drain now takes the full pair. The bank-pair proofs
  pass without the register's own invariant.
- Clock gating of release 1.1, by the clock gating plan (Specification,
  Power) and its review (Design review, Clock gating plan). The gates and
  their enables are listed in the specification (Gate list). Every change
  keeps each gated bank's reset value and puts its load mux on the gate's
  own enable, so no cycle's outputs change.

  ======================== ==================================================
  Module                   Change
  ======================== ==================================================
  ``eoc_clock_gate``       Asserts a known enable at each rising clock edge
                           while the test enable is low (GT6).
  ``eoc_partition``        ``scan_enable`` goes to every unit with a gate.
  ``eoc_partition_regs``   One gate for each mask word, each counter, and
                           ``cfg_rdata``. Counters load on their event or
                           write.
  ``eoc_row_input``        The held beat 0 loads only with beat 0, behind a
                           gate. ``low_valid`` stays free.
  ``eoc_row_fifo``         One gate for each slot.
  ``eoc_extractor``        ``data`` and ``row`` behind one gate on
                           ``head_pop``.
  ``eoc_bank_pairs``       ``frame_number`` and each pair's summary behind
                           their own gates.
  ``eoc_drain``            Skid words 1 to 4 behind their own gates. Slot 0
                           (``rec_data``) stays free.
  ``eoc_clock_reset``      ``cfg_phase`` is held high in scan mode.
  ``eoc_config_slave``     New output ``return_wait``.
  ``eoc_config_relay``     Request fields behind a gate on ``in_select ||
                           out_select``, the return stage behind a gate on
                           ``return_wait``.
  ``eoc_record_relay``     Parameter ``GATED``. Stages 1 to 3 put
                           ``out_data`` and ``skid_data_q`` behind their own
                           gates. Stage 0 stays free.
  ``eoc_merger``           Each header queue behind its own gate.
  ``eoc_stream_output``    Each buffer entry behind its own gate.
  ``eoc_core_registers``   FRAMES_SENT, FRAMES_INCOMPLETE and the read data
                           behind their own gates.
  ``eoc_top``              ``scan_enable`` and ``return_wait`` to the units
                           above.
  ======================== ==================================================

  No port of ``eoc_partition`` or ``eoc_top`` changes, nor their order.
  The bench passes its twelve runs at both levels, the gated RTL matches
  the RTL of release 1.0 output for output in the gating bench, and the
  proofs pass (runs/clock_gating_rtl.rst). The partition synthesizes to
  15,998 cells instead of 15,054 and the top to 19,655 instead of 18,833,
  with the same flops. Neither outline is changed, and no layout of the
  gated RTL exists yet.
- ``eoc_config_slave``: the slave raised AWREADY and WREADY (or ARREADY)
  and at the next ``clk_cfg`` edge took the address and data without
  looking at the valids. A ``rst_cfg_n`` fall in the ``clk_core`` cycle
  that ends at that edge drops the valids at once, while the reset
  synchronizer keeps the slave running for two more edges, so the slave
  issued a partition write with whatever the master in reset showed on
  AWADDR and WDATA. The transfer run, with the master in reset showing
  another partition's mask, failed its four cfg-reset write sweeps on
  that RTL (for example ``partition 1 COLUMN_MASK0, never addressed, reads
  524c2719, expected 460d2e1f, cfg reset at 3``). The slave now returns to
  idle with no effect when the valids are low in its accepting state, for
  writes and reads to every target, and the twelve runs pass. The
  reference patch of the gating bench was written again for the new
  ``rtl/``.
