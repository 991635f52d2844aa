Integration notes
=================

``eoc_top`` is a hard block of 4487.04 x 1338.12 um
that takes the four 512-column row buses of the matrix and sends the hit
records on a 64-bit AXI4-Stream, with column masks and counters behind a
32-bit AXI4-Lite port. It holds four copies of the hardened
``eoc_partition`` (``u_partition0`` to ``u_partition3``, west to east) and
two two-port SRAMs (interface note for ports, stream words and registers).
We hand over both levels as ``make handoff`` builds them. The figures
below come from run make_signoff_3, the clean run of release 1.0 (commit
72c7d7b), unless another run is named. Both levels passed sign-off there.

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
``make check-clock`` measured on the hand-off SPEF of each corner in run
make_signoff_5, the clean run of the flow that release 1.0.1 is to come
from. The fast windows
were 1.28 to 1.64 ns and 0.77 to 0.91 ns in release 1.0 (Specification,
Clocking).

================================== ============== ============== ==============
Figure (ns from the clk_core pin)  Slow           Typical        Fast
================================== ============== ============== ==============
Insertion window, every sink       2.65 to 3.25   1.77 to 2.22   1.19 to 1.55
Every sink, measured               2.775 to 3.197 1.826 to 2.076 1.287 to 1.438
Skew over all sinks                0.423          0.250          0.151
Partition clock pin window         1.55 to 1.75   1.05 to 1.21   0.68 to 0.82
Partition clock pins, measured     1.645 to 1.674 1.091 to 1.110 0.765 to 0.777
Top's own ``clk_core`` registers   3.000 to 3.197 1.929 to 2.076 1.328 to 1.438
``clk_cfg`` registers              3.097 to 3.110 1.930 to 1.941 1.303 to 1.313
================================== ============== ============== ==============

Every port budget counts from the mean clock arrival at the registers of the
block (``at_mean_arrival`` in the constraints), not from the ``clk_core``
pin. The stand-alone constraints fix it as a reference pin, the register
clock pin nearest that mean. A chip register that exchanges data with the
block must be clocked at that arrival, which lies inside the insertion
window of each corner. The reference pins and their arrivals at each
corner are under Port budgets.

The partition pin window is the ``clk_core_pin_window`` of the partition
constraints, and the four pins spread 0.095 ns at the slow corner (limit
0.1 ns). The top's own sinks of one clock spread 0.196 ns at most (shift
mode, slow corner) against the 0.3 ns that the specification allows. The
closest margins are the ``clk_cfg`` registers at the fast corner, 6 ps
inside the window, and the pin spread, 5 ps inside its limit. The table
reads the flow's nominal SPEF at every corner.

Port budgets
------------

An input budget is the latest arrival at the pin after the reference
arrival, and an output budget the time that the chip needs after the pin.
All minimum delays are 0 ns, so inputs from the chip may change no earlier
than the reference arrival. Sign-off drives every input with
``sg13g2_buf_4`` and loads every output with 10 fF. The reference of each
port is a register clock pin of the top that lies within 5 ps of the mean
arrival (views/eoc_top_budgets.txt):

====== ========== ============================================= ======= ======= =======
Mode   Clock      Reference pin                                 Slow    Typical Fast
====== ========== ============================================= ======= ======= =======
func   clk_core   ``u_stream_output/stage1_data_q[36]/CLK``     2.998   1.931   1.326
func   clk_cfg    ``u_config/scratch_q[17]/CLK``                3.039   1.894   1.276
shift  clk_core   ``u_merger/entry_q[69]/CLK``                  2.998   1.923   1.319
====== ========== ============================================= ======= ======= =======

Budgets and the worst slack of each interface at sign-off in run
make_signoff_3, in ns. Hold is read at the fast corner and
setup at the slow corner, in func mode:

=============== ============================= ======== ====== ======= ======== ========
Interface       Ports                         Clock    In max Out max Hold     Setup
=============== ============================= ======== ====== ======= ======== ========
Row buses       ``row0_*`` to ``row3_*``      clk_core 3.6    none    +0.068   +1.692
Record stream   ``m_axis_tready``             clk_core 2.9    none    +0.185   +0.519
Record stream   ``m_axis_tvalid``, ``tdata``, clk_core none   2.9     +0.211   +2.672
                ``tkeep``, ``tlast``
AXI4-Lite in    ``s_axil_*`` inputs           clk_cfg  6.5    none    +0.285   +2.939
AXI4-Lite out   ``s_axil_*`` outputs          clk_cfg  none   6.5     +0.153   +6.683
Phase           ``cfg_phase``                 clk_core none   2.9     +0.193   +3.222
Scan, func      ``scan_*`` but ``scan_mode``  clk_core 1.0    2.0     +0.111   +0.372
=============== ============================= ======== ====== ======= ======== ========

In shift mode every port has 10 ns each way of the 50 ns period, and the
worst hold at a port is +0.067 ns (``row3_data[145]``, fast corner).

- The row buses keep the least hold. Timed flat through both levels on the
  hand-off views, where the partitions' own trees replace their timing
  views, they keep +0.062 ns at the fast corner (``row3_data[145]``, own
  check in make_signoff_3). A chip register clocked at the reference covers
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
with the header of the first frame that begins afterwards, numbered 0.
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
netlists and compares what comes out. In run make_signoff_3 every chain of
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
Power). Run make_signoff_3:

============== ========== ============== =================================
Level          Power      Static IR drop Supply pins
============== ========== ============== =================================
eoc_partition  44.8 mW    0.093%         TopMetal1 stripes, 4.0 um, up
eoc_top        233.6 mW   0.101%         TopMetal2 straps, 10.0 um, across
============== ========== ============== =================================

The two drops add to 0.194% of the supply (own check in make_signoff_3). The supplies are VDD and VSS, and the SRAMs' ``VDD!`` and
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

Release 1.0 (runs/release_1.0.rst) passed sign-off at both levels, with
every own check. The tightest margins are the ``clk_cfg`` registers at the
fast corner, 6 ps inside the insertion window, and the partition pins'
spread, 5 ps inside its limit at the slow corner. The lock, DRC density
and the stricter antenna deck were not checked in the release runs.
