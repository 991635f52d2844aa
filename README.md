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

The design is **signed off at commit 72c7d7b** (release 1.0). One `make
signoff` from a clean checkout of that commit, with an empty build folder
(runs/make_signoff_3.rst), gave SIGNOFF PASS for `eoc_partition` and
`eoc_top`, and every own check of that release passed. Releases are named by
commit (runs/releases.rst); release 1.0 is 19817b4, where `signoff run
--release` gave SIGNOFF PASS at both levels (runs/release_1.0.rst). RTL
freeze is declared at commit d146d79 with two later changes recorded under
its rules (runs/rtl_freeze.rst).

Since release 1.0 the flow reads the clock table on sign-off's parasitics,
runs a stricter antenna check on both GDS, trims the top's clock on its
own extraction and extracts its ECO cleanly, and the partitions' fast pin
window is centred on the parasitics that sign-off reads
(doc/specification.rst, Clocking; runs/top_routed_7.rst,
runs/top_routed_8.rst). A clean `make signoff` of that flow at bd86d5b,
beside the locked files (runs/make_signoff_5.rst), gave SIGNOFF PASS for
`eoc_partition`, and for `eoc_top` every check but one item of
`electrical`: the two-port SRAM pin `B_DOUT[16]` drives 64.36 fF against
its 64 fF limit at the slow corner. The stricter antenna check found two
gates of the top over its rule. Release 1.0.1 is not cut; until it is
recorded in runs/releases.rst, release 1.0 is the signed-off design and its
figures below stand. Since bd86d5b, main carries the clock gating RTL of
release 1.1 (Open items).

## Targets and results

Figures come from make_signoff_3 (commit 72c7d7b) unless another run is
named (records in runs/). Bench, mutant and coverage figures come from the
frozen RTL.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock `clk_core`, partition | 7.2 ns, slack >= 0 | setup +0.075 ns (slow), hold +0.033 ns (fast), SIGNOFF PASS | make_signoff_3 |
| Clock `clk_core`, top | 7.2 ns, slack >= 0 | setup +0.226 ns (slow), hold +0.036 ns (fast), SIGNOFF PASS | make_signoff_3 |
| Flat timing across both levels | slack >= 0 | setup +0.075 ns, hold +0.137 ns (slow); hold +0.036 ns (fast) | make_signoff_3 |
| Partition clock pins | in each corner's window, within 0.1 ns | 1.567 to 1.661 ns (slow, window 1.55 to 1.75), 0.788 to 0.838 ns (fast, window 0.77 to 0.91), spread 0.095 ns | make_signoff_3 |
| Insertion delay, every sink, both levels | <= 5.1 ns, in each corner's window | 2.686 to 3.042 ns (slow), 1.286 to 1.501 ns (fast, window from 1.28 ns) | make_signoff_3 |
| Clock skew, both levels | <= 0.7 ns | 0.356 ns (slow), 0.215 ns (fast) | make_signoff_3 |
| Top's own sinks of one clock | spread <= 0.3 ns | 0.196 ns at most (slow, shift mode) | make_signoff_3 |
| Partition utilization | near 52% | 51.7% | make_signoff_3 |
| Outlines | die-area goals of the limits | partition 1064.64 x 1065.96 um, top 4487.04 x 1338.12 um | rtl_freeze, make_signoff_3 |
| Static IR drop | <= 1.5% each level | partition 0.093%, top 0.101%, 0.194% through both | make_signoff_3 |
| Power at the workload | recorded | partition 44.8 mW, top 233.6 mW with its four copies | make_signoff_3 |
| Stream throughput | >= 1.9 records a cycle | 1.9966, no record dropped | bench `test=workload` |
| Partition cells | about 14,000 | 15,054 synthesized at `ROW_FIFO_DEPTH` 1 | make_signoff_3 (`synth_cells`); by module in runs/cell_counts_by_module.txt |
| Top cells | about 10,000 | 18,833 synthesized; 73,728 through both levels | make_signoff_3 (`synth_cells`, `all_levels_cells`) |
| Mutants caught, all / control | 85% / 70% | partition 100% / 95%; top 96.7% / 95% | make_signoff_3 |
| Coverage, lines / branches | 90% / 90% | partition 100% / 98.5%; top 99.8% / 98.0% | make_signoff_3 |
| DRC and LVS | clean | both levels clean | make_signoff_3 |
| Scan chains | every chain flushes | every chain of both levels flushes | make_signoff_3 |
| Hand-off views | equal to the ones built | `rebuilt` passes at both levels | make_signoff_3 |

Own checks of that run: flat timing, four-state, hold buffers (partition
1.32%, top 2.06%), channels, TopMetal2 spacing, clock slew (197.8 ps worst)
and IR sum pass.

## Open items

- On release 1.0's layout, read on the hand-off SPEF of each corner (the
  parasitics that sign-off reads), the clock table misses the fast windows
  of that release: partitions 2 and 3 reach their pins at 0.764 and 0.745
  ns against 0.77 ns, and the top's own registers start at 1.270 ns against
  1.28 ns (runs/top_routed_7.rst). The figures in the table above read the
  flow's nominal SPEF. The fast windows are now 0.68 to 0.82 ns at the pins
  and 1.19 to 1.55 ns at the sinks, centred on sign-off's parasitics at
  the same width, and on the working build of top_routed_8f every figure
  meets them with the pins 0.043 ns or more inside.
- The stricter antenna deck found 25 gate shapes over the rule in release
  1.0's top GDS (the partition's is clean), seven of them at buffers that
  the ECO put at partition outputs without a diode (doc/signoff_checks.rst).
  On the working build of top_routed_7f both GDS pass it.
- Release 1.0.1 is not cut. In make_signoff_5 (bd86d5b) the top failed
  `electrical`: `u_output_fifo/u_sram_word0/u_macro/B_DOUT[16]` at 64.36 fF
  against 64 fF at the slow corner, func and shift (listed in
  `signoff/pending`). The top's ECO reports
  capacitance and does not fail on it, and its own extraction read no miss.
  The stricter antenna deck found two gates of the top at a cumulative
  ratio of 251.5 against 200, at (2717.69, 98.44) and (2717.69, 100.46) um,
  first over on Metal5; their net is not traced yet. Every other check of
  both levels passed there, with `lock` compared and `rebuilt` passing,
  and the clock table met every window. Earlier, the
  clean run of 2da0d68 (runs/make_signoff_4.rst) failed `rebuilt` and
  check-clock, and every repair round of its top ECO read the capacitance
  27% high at the slow corner and nominal at the fast one, because
  `adjust_rc` kept its factor across extractions; fixed since
  (runs/top_routed_8.rst).
- The output FIFO's read registers are not at their SRAMs' pins (review
  finding DR6): moved there, the top no longer routed (runs/top_routed_7.rst).
- The top's ECO times func mode only.
- Surviving mutants, each explained in doc/verification.rst (Mutant
  check): at `eoc_partition` the control mutant
  `rtl/partition/eoc_frame_buffer.sv:32` (`u_drain.token_lane[0]` stuck at
  0); at `eoc_top` `rtl/lib/eoc_sram_1p.sv:12` (`A_REN` of pair 1, lane 0 of
  `u_partition0` held high) and the control mutant
  `rtl/top/eoc_config_slave.sv:128` (`request_write` inverted). None changes
  a port, and each has a proof that stands for it. On the gated RTL of
  main the draw keeps further survivors, listed with their reasons in
  doc/verification.rst (Survivors of the gated RTL): bit 20 of
  FRAMES_SKIPPED stuck at 0 (no run reaches it), a bit of the merger's
  `header_next` (not answered), two held-beat control mutants that only the
  gating bench catches, and a counter enable held high, which the
  equivalence check proves equal to release 1.0.
- Not checked in the runs of release 1.0: the lock and DRC density.
- Release 1.1 (clock gating) is in the RTL from the merge that follows
  bd86d5b: 32 gates in each partition and 47 in the top's own logic
  (doc/specification.rst, Gate list; runs/clock_gating_rtl.rst). The gated
  RTL passes the bench and matches release 1.0 output for output in the
  gating bench. One probe layout of the gated partition, not at the
  pinned thread count, read 24.97 mW at the workload against 44.8 mW, but
  missed setup by 0.091 ns and hold by 0.011 ns, and its flops sit 1.85 ns
  behind the pin against the 1.10 to 1.40 ns of the clock plan, because
  the tree stage did not balance the gates (runs/gated_partition_1.rst).
  The tree stage now splits each gate into clones one level above their
  leaf buffers. The next probe read 22.68 mW, hold met at every corner and
  the flops' mean 1.37 ns behind the pin as the top drives it, but missed
  setup by 0.042 ns on the pick logic, port skew (0.81 ns against 0.5 ns)
  and clock slew (181 ps against 150 ps at the typical corner), because the
  gated registers come 0.20 ns after the free ones and the frame summaries'
  spread leaf groups up to 0.8 ns (runs/gated_partition_2.rst). These
  three misses are rows of `signoff/pending`.
  No layout of the gated top exists, views/ and every figure above belong
  to the ungated design, and none of the review's timing, clock tree,
  scan-chain or power rows of the gating plan is run (doc/design_review.rst,
  Clock gating plan). Release 1.0.1 is to be cut from bd86d5b, the last
  commit before the gated RTL.

## Hand-off

`make handoff` writes, for `eoc_partition` and `eoc_top`, the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session with that corner alone), the netlist with its antenna diodes, SPEF
at each corner and a stand-alone SDC for each mode. The small text views
(LEF, Liberty, SDC, pin and budget tables) are committed in `views/`, and
both sign-off configurations check that they equal the ones just built.
doc/integration.rst gives the clock windows, port budgets, resets, scan,
power and pins for the chip that places the block.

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
| runs/releases.rst | Releases, each named by its commit |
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
| `make bench-gating` | The gated RTL in lockstep with release 1.0, with resets and scan shift |
| `make check-gates` | The gate list against the RTL, every test enable on `scan_enable` |
| `make place` | Both levels through placement |
| `make handoff` | Both levels to GDS with the hand-off views, pin and budget tables in `build/flow/handoff/` (after `make check-clock`) |
| `make views` | Copies the small text views of the hand-off into `views/` |
| `make signoff` | Every level from the RTL to GDS with its hand-off views, the clock table, then `signoff` at both levels, the own checks and the worst paths; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`make test` runs `signoff` for lock, design, bench, mutants and coverage at
both levels, the proofs, the partition's flow through placement with its
constraint, placement, macro and supply checks, the floorplan check and
its failing case, `signoff --early` at both levels, and the gate list check
and gating bench with their failing cases.

`build/` holds every result and may be a link to a folder elsewhere. A
stage reruns when the content of its inputs changes.
