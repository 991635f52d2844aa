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
