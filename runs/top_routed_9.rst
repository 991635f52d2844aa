Top: read registers at the SRAM pins, diodes at the SRAM inputs
===============================================================

A working build (r101) of the top from placement to hand-off, at 8 flow
threads, on the flow of release 1.0.1's branch: the flow of make_signoff_5
(bd86d5b) with three changes.

- After global placement, ``flow/eoc_top/read_registers.tcl`` moves each
  ``read_data`` flop of the output FIFO, with the five buffers that the
  placer had put on its ``B_DOUT`` net, to the pin that drives it, one
  row above the SRAM's pin edge (review finding DR6). make_signoff_5's
  only sign-off miss was ``B_DOUT[16]`` at 64.36 fF against 64 fF, on the
  wire from the SRAM to a register 1.2 mm away.
- Before global routing, ``flow/eoc_top/antenna.tcl`` also puts a diode
  beside each two-port SRAM input that the top's logic drives (104). The
  stricter antenna deck had read ``B_ADDR[2]`` of ``u_sram_word0`` at a
  cumulative ratio of 251.5 against 200 in make_signoff_5: the macro's own
  Metal2 inside the pin takes a ratio of about 65, and the net's Metal5 run
  176.
- The top's ECO fails on a capacitance miss at its extraction.

The partition, the floorplan and everything up to global placement are
those of make_signoff_5.

Stages
------

=========================== ============ ============ ==========================
Stage (flow's reports)      Setup, slow  Hold         Note
=========================== ============ ============ ==========================
Placement                   +0.474       n/a          make_signoff_5: +0.336
Tree                        +0.084       -0.377 fast  make_signoff_5: +0.343;
                                                      repaired at global route
Global route                +0.220       +0.014       no overflow (Metal5 16.9%
                                                      used); make_signoff_5:
                                                      +0.245 / +0.032
Detailed route              n/a          n/a          0 violations
ECO, before repair          +0.212       +0.035       no capacitance miss
ECO, round 1                -0.252       +0.053       core reset recovery at a
                                                      stream relay
ECO, round 2                +0.001       +0.074       651 cells changed in all
Final report (nominal)      +0.336       +0.061       hold buffers 1.0% of cells
=========================== ============ ============ ==========================

The global route ran its extra iterations, as make_signoff_5's did, and
ended without overflow; the first attempt at this move (top_routed_7a)
had stopped with two Metal5 edges over, on the flow before the top's own
trunk and the later settings of top_routed_7 and 8. The trim set the
four partition pins with margins of 0.057 to 0.069 ns and the own
registers with 0.093 ns.

Sign-off and checks on the working build
----------------------------------------

- ``signoff run signoff/eoc_top.toml --only timing,electrical,clocks``:
  every item passed. Setup +0.0007 ns at the slow corner, on the recovery
  check of the core reset at ``g_stream[3].g_stage[2].u_relay/out_data[2]``
  (14 repair buffers in a row from the synchronizer, six of them
  ``sg13g2_buf_1``); the next four endpoints of that net are within 7 ps.
  The worst data path is +0.311 ns (``scan_enable`` to
  ``u_output_fifo/read_data[62]``'s scan enable). Hold +0.070 ns.
  No capacitance item over.
- ``make check-clock`` on the hand-off SPEF: PASS. Partition pins 1.629 to
  1.638 ns slow, 1.069 to 1.076 ns typical, 0.742 to 0.753 ns fast;
  sinks 2.759 to 3.084, 1.804 to 2.014 and 1.264 to 1.413 ns; skew 0.325,
  0.210 and 0.149 ns.
- Stricter antenna deck on the top's GDS (``scripts/antenna_strict.py``, 4
  threads): no gate over the rule.

The reset's recovery margin is the weakest figure of this layout. The
ECO repairs setup only where it is missed, and the reset net is buffered
by the flow's repair, not built as a tree (Specification, Timing).
