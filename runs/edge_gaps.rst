Clock pin width and gaps at short edges
=======================================

This record gives the width of the ``clk`` pin, the gaps at short metal
edges that the sign-off deck does not measure, what the flow changed for
them, and what is left. The rule names are those of the kit's design rule
manual (M1-M3 Design Rules, M4-M7 Design Rules, M8-M9 Design Rules).

Clock pin on M7
---------------

The floorplan drew ``clk`` 64 nm wide on M7 (294.896 to 294.960 um at the
north edge), twice the 32 nm minimum, which M7.W.3 forbids. The sign-off
deck reads 120 of the die's 600 windows, and the draws of the release 1.3
run did not take the window of the pin; ``--seed 91`` does. The pin is now
96 nm wide (294.880 to 294.976 um, 512 nm long), three times the minimum
and as wide as the trunk, and the floorplan stage stops on any pin on M4
to M7 whose width across its layer's direction is an even multiple of the
layer's minimum (``flow/pin_widths.tcl``: 268 pin shapes read on those
layers, none of such a width). ``tests/cases/pin_widths_damaged.sh`` shows
the check failing on copies of a database with ``clk`` 64 nm wide or the
first M4 pin 48 nm tall, and passing on the database as drawn and on a copy
with ``clk`` 96 nm wide (CI runs it on the database of detailed placement,
``make signoff`` on the final database).

``signoff run signoff/LEVEL.toml --only drc --seed 91`` on the layouts of
commit 1f5313b (96 nm pin, no keep-outs; each in a folder of its own, one
job): ``PASS drc 3 of 3 items passed`` at both grades (3,717 s and
3,732 s), with 69,252 and 68,888 markers in the 19 rules that stock blocks
break too. The same command on the layouts of commit b92520c (two jobs)
passed at both grades as well (2,131 s and 2,130 s), and so did the
default draw of the release 1.4 run's sign-off runs.

Gaps at short edges
-------------------

The manual sets the spacing of two facing edges on M1 to M3 by the length
of both: 25 nm from an edge of 36 nm or less to a longer one (S.2), 27 nm
between two of 24 to 36 nm (S.3), and 31 nm when one or both are under
24 nm (S.4, S.5); on M8 and M9 43 nm from an edge under 80 nm to a longer
one and 46 nm between two such edges. The flow's KLayout deck filters its
markers by the edges that they touch, and a marker between two short
edges always touches the long sides next to them, so it reports none of
these. ``scripts/check_edge_gaps.py`` measures every such pair over the
whole die (``make edge-gaps``), and ``tests/cases/edge_gaps_damaged.sh``
shows it passing on a clean drawn stream and failing on ten damaged ones:
a gap too small under each of six rules (M2 S.2 tip to side, M1 S.3, M3
S.4, M2 S.5, M8 S.2, M9 S.3), a pair inside a cell named as the kit's and
one between such a cell and a wire (each with its two counts), a missing
layer and an unreadable file.

Pairs closer than the rule, whole die, ``final.gds`` of each layout run
(smallest gap in brackets; every item not shown had no pair in any run):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layout run, grade
     - M1.S.2 tip to side (25 nm)
     - M1.S.2 end to side (25 nm)
     - M1.S.4 tip to tip (31 nm)
     - M1.S.5 end to tip (31 nm)
     - M3.S.2 end to side (25 nm)
     - M3.S.2 tip to side (25 nm)
   * - 1f5313b, 1.1 GHz
     - 7,751 (18)
     - 652 (18)
     - 8,081 (19)
     - 3,405 (20)
     - 6,512 (19)
     - 0
   * - 1f5313b, 1.2 GHz
     - 7,563 (18)
     - 653 (18)
     - 8,114 (19)
     - 3,461 (18)
     - 6,333 (19)
     - 0
   * - 233b940, 1.1 GHz
     - 7,742 (18)
     - 666 (18)
     - 8,066 (19)
     - 3,397 (20)
     - 0
     - 1 (20)
   * - 233b940, 1.2 GHz
     - 7,621 (18)
     - 635 (18)
     - 8,119 (19)
     - 3,480 (18)
     - 0
     - 0
   * - b92520c, 1.1 GHz
     - 7,735 (18)
     - 643 (18)
     - 8,087 (19)
     - 3,394 (20)
     - 0
     - 0
   * - b92520c, 1.2 GHz
     - 7,635 (18)
     - 657 (18)
     - 8,094 (19)
     - 3,475 (18)
     - 0
     - 0


M3: wires beside the grid's pads
--------------------------------

Every M3 pair of commit 1f5313b lay outside the kit's cells: a signal wire
19 nm from the east or west end of an M3 pad of a power-grid via stack
(``VIA23`` and ``VIA34_1_2_114_114``, 34 nm tall and wider than tall, so
its ends are short edges). The router keeps only the 18 nm side spacing of
the LEF there. Commit 233b940 had the detailed routing stage draw a
routing obstruction over each such pad, 7 nm longer at each end, before it
routes (45,404 on each grade), and the final stage remove them before it
writes the database, the DEF and the GDS. That took the end-to-side pairs
to none, but the 1.1 GHz layout had one new pair: net ``_022098_`` ends in
a ``VIA34`` whose 18 nm M3 tip stands 20 nm below the long north side of a
pad at (99.360, 150.417) um, drawn by the detailed route. Since commit
b92520c the obstructions stand 7 nm beyond every side of each pad. The
changed nets of the engineering change round are routed in a scratch
database read from the changed database's DEF, which carries the
obstructions too. Each grade's detailed route ended with no marker
(1,535 s and 1,533 s), and the round took three passes at 1.1 GHz (3,122 s)
and four at 1.2 GHz (4,182 s) (the stage allows eight), and the check finds no M3 pair
in either grade.

M1: router via pads at the kit's cell pins
------------------------------------------

Every M1 pair needs both a router shape and a cell shape: the check finds
none in the router's shapes alone nor in the kit's cells alone. At
(2.871, 92.745) um of the 1.1 GHz layout, for example, a ``VIA12`` of the
router (its M1 pad 18 by 22 nm) sits on a BUFx2's horizontal M1 pin with
11 nm of the pad below the pin, and that jog's 11 nm ends face the cell's
next M1 side 18 nm away. The router places these vias by its pin access
and holds the LEF's M1 spacing only. The flow's stock design ``gcd``, run
through the platform's own flow, shows the same kind (82, 2, 19 and 10
pairs in the four M1 items, and 8 on M3 S.2 end to side). No change of the
flow was made for them, and they stay as a miss.

Not measured
------------

On M4 to M7 the manual sets spacing regardless of edge length (M4.S.1 and
M4.S.2, M6.S.1 and M6.S.2, and so on), so no gap there depends on a short
edge, and the check leaves those layers to the deck. The check measures
no corner-to-corner rule (the deck does) and no width rule: M7.W.3 and the
other width rules are measured only by the sampled deck, and the pin width
stop of the floorplan covers pins alone. The rules that the outside edge
of a wide polygon may not touch a routing track edge (M4.AUX.4, M6.AUX.4)
and that a width may not span an even number of tracks (M4.W.4, M6.W.4)
are measured by nothing in the project. The trunk and the ``clk`` pin are
96 nm wide on M7 and centred on a track of the 64 nm pitch, so their
outside edges lie on the inner edges of the neighbouring 32 nm tracks. If
the manual's "wide" (which it does not define) takes in 96 nm, M6.AUX.4,
which holds for M7 too, forbids that; any width that M7.W.3 allows, centred
on a track, has the same edges. This is open.
