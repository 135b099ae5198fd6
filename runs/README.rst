Flow runs
=========

Each row below is a run of the flow on the full design, with the stage that
it reached and its figures. Timing is placed timing at SS (0.63 V, 100 C)
with ideal clocks, the flow constraints, 5% OCV derates and 30 ps of setup
uncertainty. The SRAM views are typical only, so every figure that crosses
an SRAM is an estimate. Overflow is that of a trial global route after
detailed placement. No run has reached routing, so no DRC count exists yet.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 10 12 10 10 12

   * - Run
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area (um2)
   * - Placer's repair alone
     - 4
     - detail_place
     - -2,638.0
     - -13,304.2
     - 21.5
     - not run
     - 40,487
   * - Scan enable ideal
     - 4
     - detail_place
     - -3,218.1
     - -16,129.0
     - 12.7
     - not run
     - 40,601
   * - Scan enable tree
     - 3
     - detail_place
     - -102.6
     - -99.9
     - 15.1
     - not run
     - 30,502
   * - 7 ns scan enable budget
     - 3
     - detail_place
     - 28.3
     - 0.0
     - 15.1
     - 0
     - 30,502
   * - North operand macros flush (CI run of commit b4b0897)
     - 3
     - detail_place
     - 10.5
     - 0.0
     - 19.7
     - 0
     - 30,498

Area is the design area after global placement, standard cells and macros
together. The records below give the cause and the fix behind each change.

* Scan enable tree: why the flow builds its own buffer tree for
  ``scan_en`` (the first four rows).
* Power grid over the macro rows: why the M8 straps cover only the macro
  rows.
* Supply pins of added cells: why the placement stages tie supplies again
  before they save.

The last two rows differ by one change to the floorplan. The operand
macros of the third lane moved from the bottom to the top of the north
macro row, so that the north row stays flush with the core edge with three
lanes. Two runs with otherwise the same scripts gave 28.3 ps before the
change and 10.5 ps after it, the second one also from a clean checkout in
CI. The worst path became the shared lane reset to lane 0's bank enables
(see below).

The picture ``placement.png`` shows the last run after detailed placement,
without the supply nets.

Last run
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Core
     - 320.112 x 213.840 um, 68,453 um2
   * - Utilization (cells, taps and macros)
     - 44.6%
   * - Standard cells
     - 61,957, of which 3,451 SLVT (5.6%), no RVT
   * - Scan flops
     - 11,016 (8,928 SDFH, 2,088 SDFL), not stitched
   * - Worst setup slack, TNS
     - 10.5 ps, 0 ps
   * - Worst hold slack (ideal clocks)
     - 19.7 ps
   * - Trial global route
     - no overflow, 13.1% of resources used
   * - Run time on 8 threads
     - synthesis 100 s, floorplan 8 s, scan 6 s, power grid 165 s,
       global placement 332 s, detailed placement 69 s

Every path within 100 ps of failing ends at a falling-edge SRAM input
register, which has half a main period. The six worst start at one lane
reset register that synthesis shares between all three lanes, so the
reset of lane 0's banks crosses the tile from lane 2 (one AND gate and
three buffers). The next ones are the accumulator's write and read
selects (``write_low``, ``read_high``) to the 128 write-data and address
registers of a bank, four to six cells deep.

Synthesis
---------

The first full synthesis gave 82,805 cells with four lanes (28,090 um2 of
macros and 10,416 um2 of standard cells). A later synthesis with three
lanes gave 62,236 cells, and the design has been built with three lanes
since.
