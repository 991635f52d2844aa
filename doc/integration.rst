Integration notes
=================

``eoc_top`` is a hard block of 4487.04 x 1338.12 um
that takes the four 512-column row buses of the matrix and sends the hit
records on a 64-bit AXI4-Stream, with column masks and counters behind a
32-bit AXI4-Lite port. It holds four copies of the hardened
``eoc_partition`` (``u_partition0`` to ``u_partition3``, west to east) and
two two-port SRAMs (interface note for ports, stream words and registers).
We hand over both levels as ``make handoff`` builds them. The figures
below come from run make_signoff_6, the clean run of release 1.0.1 (commit
8a5b9c3), unless another run is named. Both levels passed sign-off there,
and views/ holds that hand-off. Main's gated layout (runs/gated_main_2.rst)
has no hand-off yet, and its gated partition does not fit the clock
budget of the specification (Clocking).

Clock
-----

``clk_core`` (7.2 ns) is the only clock input. It enters on the west edge on
Metal3 and must run during reset. In shift mode it runs at 50 ns.
``clk_cfg`` (14.4 ns) is not a port. It is made at the root by a clock gate
with test enable, opened every second cycle by the toggle register that also
drives ``cfg_phase``, and held open in scan mode. Buffers under the gate
bring the ``clk_cfg`` registers to the mean of the ``clk_core`` registers
(specification, Clocking).

Every register and SRAM clock pin of both levels is balanced to one
insertion delay from the ``clk_core`` pin, so the chip drives one clock pin.
The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The table gives the windows and the arrivals that
``make check-clock`` measured on the hand-off SPEF of each corner (maximum
RC slow, typical, minimum RC fast) in run make_signoff_6. The fast windows
were 1.28 to 1.64 ns and 0.77 to 0.91 ns in release 1.0 (Specification,
Clocking).

================================== ============== ============== ==============
Figure (ns from the clk_core pin)  Slow           Typical        Fast
================================== ============== ============== ==============
Insertion window, every sink       2.65 to 3.25   1.77 to 2.22   1.19 to 1.55
Every sink, measured               2.759 to 3.084 1.804 to 2.014 1.264 to 1.413
Skew over all sinks                0.325          0.210          0.149
Partition clock pin window         1.55 to 1.75   1.05 to 1.21   0.68 to 0.82
Partition clock pins, measured     1.629 to 1.638 1.069 to 1.076 0.742 to 0.753
Top's own ``clk_core`` registers   2.891 to 3.081 1.853 to 2.014 1.274 to 1.413
``clk_cfg`` registers              3.070 to 3.084 1.915 to 1.926 1.294 to 1.304
================================== ============== ============== ==============

Every port budget counts from the mean clock arrival at the registers of the
block (``at_mean_arrival`` in the constraints), not from the ``clk_core``
pin. The stand-alone constraints fix it as a reference pin, the register
clock pin nearest that mean. A chip register that exchanges data with the
block must be clocked at that arrival, which lies inside the insertion
window of each corner. The reference pins and their arrivals at each
corner are under Port budgets.

The partition pin window is the ``clk_core_pin_window`` of the partition
constraints, and the four pins spread 0.011 ns at the fast corner and
0.009 ns at the slow one (limit 0.1 ns). The top's own sinks of one clock
spread 0.194 ns at most (shift mode, slow corner) against the 0.3 ns that
the specification allows. The closest margin is the partition pins' at the
typical corner, 0.019 ns inside the window's low edge (1.069 ns against
1.05 ns); every sink at the typical corner lies 0.034 ns inside its window. ``make check-clock``
also prints each corner's reading on the flow's nominal SPEF beside it,
not judged.

Port budgets
------------

An input budget is the latest arrival at the pin after the reference
arrival, and an output budget the time that the chip needs after the pin.
All minimum delays are 0 ns, so inputs from the chip may change no earlier
than the reference arrival. Sign-off drives every input with
``sg13g2_buf_4`` and loads every output with 10 fF. The reference of each
port is a register clock pin of the top that lies within 5 ps of the mean
arrival (views/eoc_top_budgets.txt; make_signoff_6):

===== ======== ================================================== ===== ======= =====
Mode  Clock    Reference pin                                      Slow  Typical Fast
===== ======== ================================================== ===== ======= =====
func  clk_core ``g_stream[3].g_stage[0].u_relay/out_data[4]/CLK`` 2.985 1.924   1.327
func  clk_cfg  ``u_config/s_axil_rdata[6]/CLK``                   3.077 1.920   1.299
shift clk_core ``g_stream[3].g_stage[0].u_relay/out_data[0]/CLK`` 2.985 1.925   1.328
===== ======== ================================================== ===== ======= =====

Budgets and the worst slack of each interface at sign-off in run
make_signoff_6, in ns, from sign-off's record of the worst path at each
endpoint (``scripts/interface_slack.py``). Hold is read at the fast corner
and setup at the slow corner, in func mode:

=============== ============================= ======== ====== ======= ======== ========
Interface       Ports                         Clock    In max Out max Hold     Setup
=============== ============================= ======== ====== ======= ======== ========
Row buses       ``row0_*`` to ``row3_*``      clk_core 3.6    none    +0.071   +1.723
Record stream   ``m_axis_tready``             clk_core 2.9    none    +0.127   +0.603
Record stream   ``m_axis_tvalid``, ``tdata``, clk_core none   2.9     +0.250   +2.620
                ``tkeep``, ``tlast``
AXI4-Lite in    ``s_axil_*`` inputs           clk_cfg  6.5    none    see note +2.924
AXI4-Lite out   ``s_axil_*`` outputs          clk_cfg  none   6.5     +0.156   +6.607
Phase           ``cfg_phase``                 clk_core none   2.9     +0.174   +3.288
Scan, func      ``scan_*`` but ``scan_mode``  clk_core 1.0    2.0     +0.156   +0.311
=============== ============================= ======== ====== ======= ======== ========

The AXI4-Lite inputs start the worst hold path of no endpoint, so the record
gives no hold figure for them; every hold check of the level passed
(+0.070 ns at worst). In shift mode every port has 10 ns each way of the
50 ns period, and the worst hold at a port is +0.070 ns (row bus, fast
corner).

- The row buses keep the least hold. Timed flat through both levels on the
  hand-off views, where the partitions' own trees replace their timing
  views, they keep +0.042 ns at the fast corner (``row2_address[0]``, own
  check in make_signoff_6). A chip register clocked at the reference covers
  that with its clock-to-output.
- The AXI4-Lite master runs on ``clk_core`` with ``cfg_phase`` as its clock
  enable, so its registers sit at the ``clk_core`` reference and see 14.4 ns
  between the edges that count (interface note, ``cfg_phase`` and the
  AXI4-Lite master).

Resets
------

Both reset pins are asynchronous and active low, and each must stay low for
at least 4 ``clk_core`` cycles (28.8 ns) with the clock running. Each enters
a two-flop synchronizer on ``clk_core`` that takes assertion as well as
release, so a pin may change at any phase of the clock. The four cycles are
two edges for the synchronizer and two for the ``clk_cfg`` logic to see the
core reset (specification, Resets). The pins have no port budget. Each path
from the pin is held to 2.0 ns, without the clock tree, and has no hold
check.

No order is required between the two pins. ``rst_core_n`` resets the
partitions and the top's ``clk_core`` logic, and ``m_axis_tvalid`` is low
from the third edge after the pin falls. After release the stream starts
with the header of the first frame whose beat 0 of row 0 is sampled at the
third ``clk_core`` edge after ``rst_core_n`` rises, or later, numbered 0.
``rst_cfg_n`` resets the divider, the AXI4-Lite slave and the configuration
registers, and ``clk_cfg`` stops and ``cfg_phase`` stays low while it acts.
An access that meets a configuration reset gets no response, so the
AXI4-Lite master must be reset with ``rst_cfg_n``. An access to a
``clk_core`` register during a core reset gets SLVERR (interface note,
Requests that meet).

Scan
----

=========== ============= =============== ===================== =======
Mode        ``scan_mode`` ``scan_enable`` Reset pins            Period
=========== ============= =============== ===================== =======
Functional  0, static     0               as the chip needs     7.2 ns
Shift       1             1               1, held released      50 ns
=========== ============= =============== ===================== =======

Scan mode holds the ``clk_cfg`` gate open and lets the raw reset pins bypass
the synchronizers. A capture cycle is not timed as a mode of its own.

The top has four chains. Chain *i* runs from ``scan_in[i]`` through chain
*i* of ``u_partition0`` to ``u_partition3`` in turn, then through the top's
own segment, walked from east to west, to ``scan_out[i]``. Each partition
chain ends in a lockup latch (``sg13g2_dllrq_1``) that is open while the
clock is low, so the next copy may be clocked up to half a period late. The
two reset synchronizers and the ``clk_cfg`` toggle register are left out of
the chains (implementation note, Scan).

``make check-scan`` shifts a pattern through every chain of the final
netlists and compares what comes out. In run make_signoff_6 every chain of
both levels flushed:

======== ======================= ==================
Chain    Flops in one partition  Flops, whole chain
======== ======================= ==================
0        764                     3,883
1        765                     3,888
2        765                     3,888
3        765                     3,888
======== ======================= ==================

The check shifts 4,088 cycles at the top: the longest chain, then 200 more
that it compares.

Power
-----

Sign-off measures power in func mode at the typical corner, with the
activity of the bench's workload on the final netlist, and counts each
partition copy in the figure of the top at the figure of the partition run.
The static IR drop of each level is held to 1.5% of the supply (specification,
Power). Run make_signoff_6:

============== ========== ============== =================================
Level          Power      Static IR drop Supply pins
============== ========== ============== =================================
eoc_partition  44.8 mW    0.093%         TopMetal1 stripes, 4.0 um, up
eoc_top        233.6 mW   0.113%         TopMetal2 straps, 10.0 um, across
============== ========== ============== =================================

The two drops add to 0.206% of the supply (own check in make_signoff_6). The supplies are VDD and VSS, and the SRAMs' ``VDD!`` and
``VDDARRAY!`` join VDD. The TopMetal2 straps of the top cross the whole die
at a pitch of 100 um, VDD and VSS 40 um apart, with one pair of 5 um straps
over the row-buffer strip. Each partition's TopMetal1 stripes (pitch
68.4 um) are joined to them by vias (implementation note, Top power grid).
Signals route up to TopMetal1 at the top and up to Metal5 in the partition.

The specification plans to feed the top at the west and east ends of its
TopMetal2 straps. The sign-off configurations give no feed points, so the
analysis fed each net over the supply pins of its level on their top layer.
A feed at the strap ends alone has not been analysed.

Pins
----

The north edge carries, west to east, ``row0_*`` to ``row3_*``, each above
its partition from 20 um inside its west edge to 20 um inside its east edge,
at the same x as the row pins of the partition. Each bus is in column order
on Metal4: ``rowk_data[0]`` to ``[127]``, then the address, beat and valid
bits, then ``rowk_data[128]`` to ``[255]``. East of partition 3 follow
``m_axis_*`` in name order on Metal4, from 5 um past the partition to 5 um
short of the east edge. The west edge carries, on Metal3 from south to north
within the height of the band, ``s_axil_*`` in name order, ``clk_core``,
``rst_cfg_n``, ``rst_core_n``, ``cfg_phase`` and the scan ports. The south
and east edges have no pins.

Positions are in the pin tables, views/eoc_top_pins.tsv and
views/eoc_partition_pins.tsv, which give each signal port with its
direction, edge, layer and centre in um, and for the row data bits the
matrix columns of beat 0 and beat 1. The budget tables,
views/eoc_top_budgets.txt and views/eoc_partition_budgets.txt, give the
budget of each port with its reference arrival at each corner.
``make handoff`` writes both kinds after ``make check-clock`` (target
``handoff-tables``), and ``make check-pins`` compares each pin table with
the LEF of the same hand-off. ``make signoff`` makes them before sign-off,
which compares them with the committed ones.

Hand-off views
--------------

``make handoff`` writes the views of each level to
``build/flow/handoff/LEVEL/``:

=================== ===========================================================
View                Contents
=================== ===========================================================
Layout              The final GDS.
Abstract            LEF with the outline, signal pins and supply pins. Each
                    layer that holds a shape is obstructed over the whole block
                    (``write_abstract_lef -bloat_occupied_layers``).
Timing views        Liberty for the slow, typical and fast corners, each from
                    a session with that corner alone, the func constraints
                    without their driving cell, propagated clocks and no
                    source latency.
Netlist             The final netlist with its antenna diodes. Fill and other
                    physical-only cells are left out.
Parasitics          SPEF for each corner. The typical one is the nominal
                    extraction, and the slow and fast ones scale all
                    capacitances by 1.12 and 0.88 with the resistance kept.
Constraints         A stand-alone SDC for each mode (func, shift), with the
                    reference pins resolved, that reads no other file.
Tables              The pin and budget tables (Pins).
=================== ===========================================================

With several corners loaded, the fast view would take the clock-to-output of
the slow corner and hide hold misses at the level above. The partition's
stand-alone SDC sets the middle of the pin window as source latency, for the
corner in the variable ``handoff_corner`` (slow when not set).

Neither abstract carries antenna values. At the top a diode
(``sg13g2_antennanp``) stands beside every south-edge input pin of each
partition and beside every gate that a partition output drives. The row pins
have none, because their wire from the port buffer is about 10 um. A diode
also stands beside each input of the two-port SRAMs that the top's logic
drives. ``make check-antenna`` runs a stricter copy of the kit's antenna
deck on both GDS, which counts at each metal only the diodes that a net
reaches up to that metal. The antenna check of the chip cannot see the
gates behind the pins of the top.

``make views`` checks that each small text view says in its first line that
it is generated, runs ``make check-pins`` and copies the views into views/:
eoc_top.lef, eoc_top.func.sdc, eoc_top.shift.sdc, eoc_top_slow.lib,
eoc_top_typ.lib, eoc_top_fast.lib, eoc_top_pins.tsv, eoc_top_budgets.txt and
the same eight of ``eoc_partition``. GDS, netlist and SPEF stay in the build
folder. ``signoff`` compares committed views with the ones just rebuilt
through ``[[rebuilt]]`` entries of the sign-off configurations, and allows
Liberty figures to differ by 1% or 0.5 ps.

Open items
----------

Release 1.0.1 (runs/release_1.0.1.rst) passed sign-off at both levels,
with every own check, the clock table on the hand-off SPEF and the
stricter antenna deck among them. The tightest margin is the top's setup, +0.7 ps on
the recovery check of the core reset at the stream relays; the worst data
path has +0.311 ns (Specification, Timing). DRC density is not checked.
