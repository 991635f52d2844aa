# Headwind-EOC

Headwind-EOC is the end-of-column hit sparsifier of a 2,048-column
monolithic pixel sensor, in IHP SG13G2 at 139 MHz. The matrix sends a row
every two cycles, 512 rows in a 7.4 us frame, and cannot be stalled. Four
copies of one hardened partition (`eoc_partition`, 512 columns and four
256x32 SRAMs each) find the eight-column groups that hold hits and store a
32-bit record for each. The top level (`eoc_top`) merges the four record
streams in row order and sends two records a cycle on a 64-bit
AXI4-Stream. Column masks and counters sit behind a 32-bit AXI4-Lite port.

![eoc_top, routed](runs/layout.png)

The design is **not signed off**, because the one `make signoff` from a
clean checkout was made on the commit before the top's last ECO fixes and
failed at the top (runs/make_signoff_1.rst). On the final commit, in the
working build, both levels pass their whole `signoff` run (SIGNOFF PASS,
runs/top_routed_2.rst and partition_signoff_3) and every own check of the
plan passes, flat timing and the clock table through both levels
included. Both levels are routed to GDS with their hand-off views. RTL
freeze is declared at commit d146d79 (runs/rtl_freeze.rst). Every open
item stands in `signoff/pending`.

## Targets and results

Figures name the run that made them (records in runs/). Bench, mutant and
coverage figures come from the frozen RTL.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock `clk_core`, partition | 7.2 ns, slack >= 0 | setup +0.199 ns (slow), hold +0.029 ns (fast), SIGNOFF PASS | partition_signoff_3, make_signoff_1 |
| Clock `clk_core`, top | 7.2 ns, slack >= 0 | setup +0.128 ns (slow), hold +0.033 ns (fast), both modes, SIGNOFF PASS | top_routed_2 |
| Flat timing across both levels | slack >= 0 | setup +0.271 ns, hold +0.081 ns (slow); hold +0.012 ns (fast); both modes | top_routed_2 |
| Insertion delay, every sink, both levels | <= 5.1 ns | 3.410 ns at most (slow), 1.698 ns (fast) | top_routed_2 |
| Clock skew, both levels | <= 0.7 ns | 0.596 ns (slow), 0.376 ns (fast), both modes | top_routed_2 |
| Partition clock pins | one budget of 2.0 ns for all four | 1.642 ns at the slow corner, spread 0.031 ns | top_routed_2 |
| Partition utilization | near 52% | 51.9% (core 1041.6 x 1043.3 um) | partition_signoff_3 |
| Outlines | from 52% utilization | partition 1064.64 x 1065.96 um, top 4487.04 x 1338.12 um | rtl_freeze |
| Channels between partitions | <= 50 um | 35.04 um, all R0, in order | top_routed_2 |
| Hold buffers | < 10% of cell area | partition 0.89%, top 4.34% | top_routed_2 |
| Static IR drop | <= 1.5% each level, 3% in all | partition 0.13%, top 0.13%, sum 0.259% | top_routed_2 |
| Clock-path slew | <= 0.4 ns (SDC) | partition 182 ps, top 227 ps (slow) | top_routed_2 |
| TopMetal2 spacing (TM2.bR) | >= 5 um | no marker in the top's GDS | top_routed_2 |
| Stream throughput | >= 1.9 records a cycle | 1.9966, no record dropped | bench `test=workload` |
| Partition cells | about 14,000 | 16,306 synthesized (15,248 without buffers) at `ROW_FIFO_DEPTH` 1 | partition_signoff_3 |
| Top cells | about 10,000 | 18,833 synthesized | top_routed_2 |
| Mutants caught, all / control | 85% / 70% | partition 97% / 95%; top 97% / 95% | partition_signoff_3; top_routed_2 |
| Coverage, lines / branches | 90% / 90% | partition 99.7% / 97.2%; top 99.6% / 97.5% | partition_signoff_3; top_routed_2 |
| DRC and LVS | clean | both levels clean | top_routed_2 |
| Scan chains | every chain flushes | 4 chains at both levels, all flush | top_routed_2 |

## Open items

- `make signoff` from a clean checkout has been run once, on commit
  0c4df1c, before the top's last ECO fixes. It gave SIGNOFF PASS for the
  partition and SIGNOFF FAIL for the top on one slew, one clock pin and
  the missing record, and flat timing and clock slew failed there. On the
  final commit these pass in the working build, but the clean run has not
  been repeated.
- The locked planned sizes are twice the requirements' estimates of
  14,000 and 10,000 cells; the top synthesizes to 18,833 cells.
- Four mutants survive at the bench (doc/verification.rst, Mutant check).
  One of them, `request_write` inverted where `eoc_config_slave` issues a
  request, is not explained.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Function, pipeline timing, resets, floorplan, power and clock plan |
| doc/interface.rst | Ports, stream words, registers, and the outcome where requests meet |
| doc/integration.rst | What the chip that places the block must provide |
| doc/design_review.rst | Review findings, their fixes and the tests that cover them |
| doc/verification.rst | Testbench, reference model and its runs |
| doc/verification_formal.rst | SymbiYosys proofs |
| doc/implementation.rst | Flow, floorplans, power grids, clock trees and constraints as built |
| doc/signoff_checks.rst | The project's own checks beside `signoff` |
| runs/ | Run table and records of the runs that decided something |

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS signs a level off. It also needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end,
Verilator, Icarus Verilog, SymbiYosys with Yices and Z3, OpenSTA, KLayout
and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`, cells and SRAMs).

## Use

| Command | What it does |
|---|---|
| `make test` | The checks of every landing, run by `.ci/run` (about 20 minutes) |
| `make bench` | The testbench on the RTL of both levels, through `signoff` |
| `make formal` | The SymbiYosys proofs |
| `make place` | Both levels through placement |
| `make handoff-eoc_partition handoff-eoc_top` | Both levels to GDS and the hand-off views in `build/flow/handoff/` |
| `make signoff` | Every level from the RTL to GDS, then `signoff` at both levels and the own checks |

`make test` runs `signoff` for lock, design, bench, mutants and coverage at
both levels, the proofs, the partition's flow through placement with its
constraint, placement, macro and supply checks, the floorplan check and
its failing case, and `signoff --early` at both levels.

`build/` holds every result and may be a link to a folder elsewhere. A
stage reruns when the content of its inputs changes.
