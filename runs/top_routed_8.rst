Top: the ECO's extraction, the east tap feed and the pin trim
=============================================================

These passes worked on the top after make_signoff_4, in the working build
at 8 flow threads, to bring ``u_partition3``'s pin inside its slow window
(1.758 ns against 1.75 ns in make_signoff_4) with margin at every pin.

The ECO's extraction
--------------------

Extracting the same routed database twice in one session, with the
ECO's sequence of ``adjust_rc`` calls, gave these total capacitances on
the trunk's east arm net and on the whole design (pF):

================== ============ ============ ===========
Extraction         Nominal      Slow copy    Fast copy
================== ============ ============ ===========
First              0.1377       0.1542       0.1212
Second             0.1377       0.1752       0.1377
Whole, first       357.5        400.4        314.6
Whole, second      357.5        455.0        357.5
================== ============ ============ ===========

``adjust_rc`` scales by the ratio to the factor set last, and that factor
outlives a new extraction. Every extraction of the ECO after its first
was therefore read at 1.27 times the nominal capacitance for the slow
corner and at the nominal for the fast one. The trim had read its pins on
the first extraction, correctly, but every repair round of top_routed_7f
and make_signoff_4 ran on the second and later ones: they read the pins
0.08 ns later than the hand-off SPEF did and took three rounds for setup
misses that sign-off did not see (+0.346 ns there). The ECO now sets the
factor back to 1.0 after writing each pair of copies.

top_routed_8a is make_signoff_4's routed database with only that change.
The ECO took two rounds instead of three and changed 662 cells instead of
828. Its reading of the pins after each round now equals the hand-off
SPEF's, and ``u_partition3`` stayed at 1.758 ns.

The pins' band
--------------

Read on sign-off's parasitics, a pin meets both windows only between
about 1.67 and 1.75 ns at the slow corner. A pad behind the tap adds about
0.09 ns at the slow corner and 0.04 ns at the fast one, less than the
trunk's own ratio, so the best margin that any pad gives a pin is about
18 ps to each window, and it is reached only where the pin's unpadded
arrival falls right. ``u_partition3`` came unpadded at 1.657 / 0.763 ns,
7 ps under the fast window, and padded at 1.749 / 0.802 ns. The trim had
timed the pad's new nets without wire, and once routed the pin came 9 to
11 ps later.

Probes on the routed database of top_routed_7f (pads put in, the two new
nets estimated one by one with ``est::estimate_parasitic_net``):

=============================== ================== ==================
``u_partition3``, pad of _16    Unestimated        Estimated
=============================== ================== ==================
Beside the tap                  1.752 / 0.804      1.757 / 0.807
100 um out and back             1.752 / 0.804      1.784 / 0.828
200 um out and back             1.752 / 0.804      1.820 / 0.858
=============================== ================== ==================

The estimated pad beside the tap matches the routed 1.758 / 0.810 ns.
The trim now estimates every net it makes.

The east tap feed
-----------------

The east arm's net to its two taps carried 0.229 pF, against 0.138 pF for
the west arm's over the same 1.1 mm (top_routed_7f), and the east pins
came 0.05 to 0.08 ns after the west ones. In top_routed_8b both tap feeds
routed at double spacing. The nets then carried 0.148 and 0.122 pF, and
every pin came about 0.06 ns earlier, at 1.551 to 1.617 ns, with the east
pins still 0.05 ns after the west ones.

Trim results
------------

Slow / fast arrivals in ns, read by the ECO on its own extraction, at the
trim and after the last round.

========================= ================== ================== ================== ==================
Pin                       8c trim            8c after round 1   8d trim            8d after round 1
========================= ================== ================== ================== ==================
``u_partition0``          1.713 / 0.806      1.670 / 0.763      1.734 / 0.783      1.712 / 0.767
``u_partition1``          1.708 / 0.801      1.685 / 0.771      1.734 / 0.784      1.753 / 0.782
``u_partition2``          1.723 / 0.802      1.719 / 0.795      1.720 / 0.799      1.702 / 0.787
``u_partition3``          1.721 / 0.799      1.716 / 0.793      1.716 / 0.795      1.698 / 0.784
========================= ================== ================== ================== ==================

- top_routed_8c trimmed 8b's routed database with pads up to 300 um from
  their taps, their nets estimated with the platform's clock wire figures.
  The pads at 180 and 210 um routed 23 and 43 ps earlier at the slow
  corner than estimated, and ``u_partition0`` fell under the fast window.
  A probe with Metal5's figures still read the 210 um pad 24 ps late,
  and the pads at 60 and 90 um within 5 ps. The same probe read
  ``u_partition0`` at 1.645 / 0.751 ns with its pad beside the tap, so
  the 214 um out and back that routed at 1.670 / 0.763 ns added about
  0.11 ps/um at the slow corner and 0.06 ps/um at the fast one.
- top_routed_8d trimmed the same database with Metal5's figures and pads
  at most 90 um out. Both west pins took a tap of ``sg13g2_buf_4`` and a
  pad of ``sg13g2_buf_8`` 90 um out. They routed 22 ps earlier and 19 ps
  later than the trim had read them, and both missed a window by 3 ps.
  The east pins, with the same taps and pads as in 8c, came 17 ps
  earlier than in 8c, whose ECO had repaired other cells.
- top_routed_8e routed the layout again from the tree stage with double
  spacing on the east arm's tap feed only. Unpadded, the pins came at
  1.643, 1.656, 1.634 and 1.625 ns at the slow corner (0.759 to 0.770 ns
  fast), within 31 ps of each other against 85 ps in top_routed_7f, and
  the trim read margins of 0.003 to 0.029 ns on the windows of that time.
  It was stopped in its first round, once the windows were centred anew.

The ECO itself converged: one round in 8c and 8d (568 cells in 8d), with
setup +0.145 and +0.166 ns and hold +0.059 and +0.066 ns on its last
extraction, against three rounds and 828 cells in make_signoff_4.

Windows centred on sign-off's parasitics
----------------------------------------

A pin met both windows only between about 1.69 and 1.75 ns at the slow
corner, so no pin could have more than 18 ps to either window, and the
ECO, which routes every signal wire again in each round, moved pins with
unchanged taps and pads by up to 18 ps. No trim could hold every pin
inside both windows. The fast window had been centred on the trunk as
read on the flow's nominal SPEF. It is now centred on the trunk as
sign-off reads it, at the same width, 0.68 to 0.82 ns, and the third
row's fast window is 1.19 to 1.55 ns (Specification, Clocking).

top_routed_8f is the ECO on 8e's routed database with those windows. The
trim added no pad at any pin (margins 0.050 to 0.063 ns) and one
``sg13g2_buf_16`` behind the register root. After its one round:

========================= ================== ================== ===============
Sinks                     Slow               Fast               Worst margin
========================= ================== ================== ===============
Partition pins            1.645 to 1.674     0.765 to 0.777     0.043 ns
Own registers             up to 3.197        from 1.328         0.053 ns
========================= ================== ================== ===============

``make check-clock`` on it, on the hand-off SPEF of each corner, passed
with the same figures: pins 1.645 to 1.674 ns slow, 1.091 to 1.110 ns
typical and 0.765 to 0.777 ns fast (spread 0.029 ns at most), every sink
2.775 to 3.197 ns slow and 1.287 to 1.438 ns fast, and skew 0.423 ns at
most. Its views are the ones in views/, and the clock window case was cut
again from its tables.

========================== ======== ========== ========= ======== =============================
Pass                       Setup    Hold       Rounds    Cells    Worst pin margin (ns)
========================== ======== ========== ========= ======== =============================
make_signoff_4 (ECO)       n/a      n/a        3         828      -0.008 (hand-off SPEF)
top_routed_8a              +0.025   +0.075     2         662      -0.008, ``u_partition3``
top_routed_8c              +0.145   +0.059     1         470      -0.007, ``u_partition0``
top_routed_8d              +0.166   +0.066     1         568      -0.003, ``u_partition0`` and 1
top_routed_8f              +0.240   +0.049     1         466      +0.043, ``u_partition1``
========================== ======== ========== ========= ======== =============================

Setup and hold are the ECO's own reading of its last extraction, slow and
fast corner, func mode, and the margins are to the windows of each pass's
time. Sign-off was not run on these passes.
