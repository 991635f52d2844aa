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

The design is **signed off at commit 8a5b9c3** (release 1.0.1). One `make
signoff` from a clean checkout of that commit, with an empty build folder
and the locked files beside it (runs/make_signoff_6.rst), gave SIGNOFF
PASS for `eoc_partition` and `eoc_top`, and every own check passed, the
clock table on sign-off's parasitics and the stricter antenna check among
them. Release 1.0.1 is commit 9a3d256, which adds only documents and
runs/signoff.csv to 8a5b9c3, and where `signoff run --release` gave SIGNOFF
PASS at both levels (runs/release_1.0.1.rst).
Releases are named by commit (runs/releases.rst); release 1.0 is 19817b4
(runs/release_1.0.rst). RTL freeze is declared at commit d146d79 with two
later changes recorded under its rules (runs/rtl_freeze.rst); release 1.0.1
changes no RTL. Since the release line left bd86d5b, main also carries the clock
gating RTL of release 1.1, which no release holds yet (Open items).

Main differs from release 1.0.1 in three ways that change what is laid out:
the clock gating RTL; a configuration slave that takes a request only at an
AXI4 handshake, so that a `rst_cfg_n` fall between READY and the handshake
edge leaves every register as it was (runs/rtl_freeze.rst); and scan chains
that leave out only the two reset synchronizers and the `clk_cfg` toggle
register, chosen by name, where the gated partition had also lost its
end-of-frame mark flop (implementation note, Scan). Main's partition is laid out
as run gated_main_2 (runs/gated_main_2.rst) and its top, on the wider
stream column, as gated_main_3 (runs/gated_main_3.rst), whose ECO
ended at setup +0.228 ns and hold +0.078 ns on its own extraction; the
top's sign-off ends SIGNOFF OPEN, with only `levels` open. It is **not signed off**: the partition's sign-off fails its port skew
(0.519 ns against 0.5 ns) and the gated partition's flops alone spread
0.84 ns at the slow corner against the skew limit of 0.7 ns, so that
`make check-clock` reads 0.890 ns of skew through both levels, and the
stricter antenna deck finds gates at ratios of 216.9 and 200.5 against
200 (Open items).
The figures of the table below are release 1.0.1's unless a gated_main run
is named.

Release 1.0.1 against 1.0: the clock table is read on the hand-off SPEF of
each corner and the partitions' fast pin window is centred on those
parasitics at the same width (doc/specification.rst, Clocking); the
output FIFO's read registers stand at their SRAMs' pins (review finding
DR6); a diode stands beside each two-port SRAM input; the top's ECO
extracts at sign-off's corners, trims the clock on its own extraction and
fails on capacitance and unattached nets; and a stricter antenna deck runs
on both GDS (runs/top_routed_7.rst to runs/top_routed_9.rst).

## Targets and results

Figures come from make_signoff_6 (commit 8a5b9c3) unless another run is
named (records in runs/). Bench, mutant and coverage figures come from the
frozen RTL. Clock figures are read on the hand-off SPEF of each corner.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock `clk_core`, partition | 7.2 ns, slack >= 0 | setup +0.075 ns (slow), hold +0.033 ns (fast), SIGNOFF PASS | make_signoff_6 |
| Clock `clk_core`, top | 7.2 ns, slack >= 0 | setup +0.0007 ns (slow, core reset recovery; worst data path +0.311 ns), hold +0.070 ns (fast), SIGNOFF PASS | make_signoff_6 |
| Partition clock pins | in each corner's window, within 0.1 ns | 1.629 to 1.638 ns (slow, window 1.55 to 1.75), 0.742 to 0.753 ns (fast, window 0.68 to 0.82), spread 0.011 ns | make_signoff_6 |
| Insertion delay, every sink, both levels | <= 5.1 ns, in each corner's window | 2.759 to 3.084 ns (slow, window 2.65 to 3.25), 1.264 to 1.413 ns (fast, window 1.19 to 1.55) | make_signoff_6 |
| Flat timing across both levels | slack >= 0 | setup +0.001 ns, hold +0.207 ns (slow); hold +0.041 ns (fast) | make_signoff_6 |
| Clock skew, both levels | <= 0.7 ns | 0.325 ns (slow), 0.149 ns (fast) | make_signoff_6 |
| Top's own sinks of one clock | spread <= 0.3 ns | 0.194 ns at most (slow, shift mode) | make_signoff_6 |
| Partition utilization | near 52% | 51.7% | make_signoff_6 |
| Outlines | die-area goals of the limits | partition 1064.64 x 1065.96 um, top 4487.04 x 1338.12 um | rtl_freeze, make_signoff_6 |
| Static IR drop | <= 1.5% each level | partition 0.093%, top 0.113%, 0.206% through both | make_signoff_6 |
| Power at the workload | recorded | partition 44.8 mW, top 233.6 mW with its four copies | make_signoff_6 |
| Stream throughput | >= 1.9 records a cycle | 1.9966, no record dropped | bench `test=workload` |
| Partition cells | about 14,000 | 15,054 synthesized at `ROW_FIFO_DEPTH` 1 | make_signoff_6 (`synth_cells`); by module in runs/cell_counts_by_module.txt |
| Top cells | about 10,000 | 18,833 synthesized; 73,728 through both levels | make_signoff_6 (`synth_cells`, `all_levels_cells`) |
| Mutants caught, all / control | 85% / 70% | partition 100% / 95%; top 96.7% / 95% | make_signoff_6 |
| Coverage, lines / branches | 90% / 90% | partition 100% / 98.5%; top 99.8% / 98.0% | make_signoff_6 |
| DRC and LVS | clean | both levels clean | make_signoff_6 |
| Scan chains | every chain flushes | every chain of both levels flushes | make_signoff_6 |
| Hand-off views | equal to the ones built | `rebuilt` passes at both levels | make_signoff_6 |

Own checks of that run: flat timing, four-state, hold buffers (partition
1.32%, top 1.96%), channels, TopMetal2 spacing, clock slew (192.6 ps
worst), IR sum and the stricter antenna check (no gate over the rule at
either level) pass.

## Open items

- The top's setup margin is 0.7 ps, on the recovery check of the core
  reset at the stream relays and the packer (five endpoints within 7 ps).
  The reset synchronizer's output reaches them through 14 repair buffers in
  a row, six of them `sg13g2_buf_1`, and the ECO repairs setup only where
  it is missed. A reset tree built from the synchronizer, or the ECO
  repairing to its margin, would give it room (Specification, Timing). The
  worst data path has +0.311 ns.
- The fast windows of release 1.1 and later are those of release 1.0.1:
  0.68 to 0.82 ns at the partition pins and 1.19 to 1.55 ns at the sinks,
  centred on sign-off's parasitics at release 1.0's width. On release 1.0's
  layout, read on those parasitics, partitions 2 and 3 reached their pins
  at 0.764 and 0.745 ns against the old 0.77 ns (runs/top_routed_7.rst).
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
- Not checked: DRC density.
- Release 1.1 (clock gating) is in the RTL of main since the merge that
  follows bd86d5b: 32 gates in each partition and 47 in the top's own
  logic (doc/specification.rst, Gate list; runs/clock_gating_rtl.rst). The
  gated RTL passes the bench and matches release 1.0 output for output in
  the gating bench. Earlier probes of the gated partition at 4 threads are
  gated_partition_1 to 3 (runs/gated_partition_1.rst to
  runs/gated_partition_3.rst).
- gated_main_2 (runs/gated_main_2.rst) lays main out again from an
  empty build folder, since gated_main_1's build folder was lost in its
  top's ECO (runs/gated_main_1.rst). Every stage runs at 8 threads except
  the top's detailed route and ECO, at 14. The partition came out as in
  gated_main_1, figure for figure: routed with its hand-off views, it
  reads 23.78 mW at the workload against the 33.6 mW target (44.8 mW in
  release 1.0.1), setup +0.018 ns and hold +0.032 ns. Its sign-off run
  passed 29 checks (DRC, LVS, equivalence, gate-level simulation,
  mutants, power, IR and `record` among them) and left two open:
  - `clocks`: port skew 0.519 ns against 0.5 ns at the slow corner, on the
    gated held beat 0 of the row input (`u_row_input/low_bits[191]` at
    3.754 ns against a mean of 3.235 ns, 7 of 3,063 port registers over).
    It stands in signoff/pending.
  - `rebuilt`: views/ held release 1.0.1's views then. With the views of
    gated_main_2 and gated_main_3 committed, `--only rebuilt` passes
    (8 of 8 items).
- The gated partition's timing views put its flops 1.08 to 1.92 ns behind
  its clock pin at the slow corner, against 1.13 to 1.36 ns in release
  1.0.1. That spread of 0.84 ns alone exceeds the skew limit of 0.7 ns
  through both levels. The late registers sit behind gates that stand near
  the leaves of the tree builder's tree, and a gate with its `sg13g2_buf_4`
  leaf takes 0.46 to 0.59 ns. Hanging the gates by arrival, and padding
  the early leaves, did not narrow it at the tree stage; one
  `sg13g2_buf_8` leaf under each gate clone brought the tree stage's
  spread from 0.72 to 0.60 ns (probes 4a to 4d,
  runs/gated_partition_4.rst). The cause is the depth of the gated
  branches: the gates fall back to other levels where a net is full, so
  gated registers sit 8 to 12 cells deep against 10 for the free ones,
  and a gate with its leaf takes as long as two and a half tree levels
  (runs/gated_partition_5.rst). Every gate on its stand-in's leaf net,
  with pads on the free groups (probe 5d), brought the tree stage's
  spread to 0.339 ns, but 0.35 ns later than the latency aim and with 6%
  more cell area. None of the probes is in the flow. The views also lie
  outside the specification's budget of 1.10 to 1.40 ns behind the pin
  (Clocking), which stays as it is, as does the skew limit.
- The top of gated_main_1 and gated_main_2 was routed on a stream column
  of 100.32 um east of partition 3, where global routing ran at its limit:
  fresh global routes detoured 12 to 43 nets by over 500 um, the worst on the stream output, and
  the top's ECO did not converge (runs/gated_main_2.rst). Main now places
  the partitions 10.08 um apart, which widens the column to 175.20 um in
  the same die (gated_main_3, runs/gated_main_3.rst): the top's global
  route reads setup +0.217 ns and hold +0.119/+0.031 ns with no overflow
  and no net detoured by over 500 um, and its detailed route ends with no
  violation. The top's ECO reads setup -1.149 ns at its extraction
  (`scan_enable` buffers of the merger, slew up to 2.60 ns). Its global
  route now runs outside incremental mode, so that its antenna repairs
  reroute only their diodes' nets (commits 11050df and 80e7980). With
  that, its three rounds, repairing setup to 0.05 ns, routed at -0.143,
  -0.031 and -0.278 ns setup (hold +0.050 to +0.081 ns), and the stage
  stopped on setup: each round's routed result came out 0.083 to 0.33 ns
  worse than its repair's estimate, last on the merger's `entry_q` paths
  (runs/gated_main_3.rst). The ECO now repairs setup to 0.35 ns (commit
  9a40dc7) and was started again: its three rounds routed at -0.013,
  -0.008 and +0.228 ns setup (hold +0.061, +0.073 and +0.078 ns), and the
  stage ended with no slew, capacitance, setup or hold miss on its own
  extraction. Where each round's loss against its repair's estimate
  arises (0.11 to 0.36 ns) has not been read.
  The top's own registers spread 0.331 ns on the global routes against
  the 0.3 ns allowed, and the trim script's margin to their window was
  -0.041 to -0.089 ns after each ECO round. The top's final report reads
  setup +0.510 ns and hold +0.066 ns (func mode, flow's report). Its
  hand-off views are in views/. `make check-clock` fails on that
  hand-off: the skew through both levels is 0.890 ns at the slow corner
  against 0.7 ns, the partitions' sinks reach 3.609 ns against the slow
  window's 3.25 ns, and the top's own `clk_core` registers spread
  0.393 ns (func) and 0.479 ns (shift) against 0.3 ns, while the
  partition pins lie inside their window (1.638 to 1.686 ns). It stands
  in signoff/pending. The top's sign-off run on that hand-off passed 30
  checks, slack, clocks, DRC, LVS, equivalence, gate-level simulation,
  mutants, IR and power among them (setup +0.165 ns, hold +0.080 ns,
  136.52 mW). `record` failed because runs/signoff.csv still held release
  1.0.1's top figures; a run with `--record` renewed them and ended
  SIGNOFF OPEN, with `levels` open on the partition's open run.
  check-scan passes at both levels, and so does flat timing through both
  levels (setup +0.031 ns at the slow corner, hold +0.034 ns at the fast
  one). The
  stricter antenna deck fails on two partition gates at a ratio of 216.9
  and three top gates at 200.5, against 200 (runs/gated_main_3.rst).
  The top's fix for the incremental global route sits in
  `flow/eoc_top/eco.tcl`, not in the shared `flow/lib/eco_route.tcl`,
  whose fallback after GRT-0232 still leaves the incremental mode open.
  The partition's ECO has not taken that path, so it is unchanged, and
  mending the shared script would have run the partition's ECO again.
  The script is left as it is and this weakness is listed here.
  No ECO script or metal patch of an earlier layout is kept: the ECO is a
  stage of the flow (`flow/eoc_top/eco.tcl`) and runs in every build.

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
its two failing cases (a bad floorplan, and a flop behind a clock gate's
enable kept out of scan), `signoff --early` at both levels, and the gate list check
and gating bench with their failing cases.

`build/` holds every result and may be a link to a folder elsewhere. A
stage reruns when the content of its inputs changes.
