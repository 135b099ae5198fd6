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
   * - CI run of commit b4b0897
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
  ``scan_en`` (the first three rows).
* Power grid over the macro rows: why the M8 straps cover only the macro
  rows.

The picture ``placement.png`` shows the run before the CI run after
detailed placement, without the supply nets. The CI run rebuilt the same
scripts from a clean checkout. Its slack is 17.8 ps below that of the run
before it. The scripts of the earlier run were still being edited and were
not committed in that state, so the cause of the difference was not
isolated. The README quotes the CI run.

Synthesis
---------

The first full synthesis gave 82,805 cells with four lanes (28,090 um2 of
macros and 10,416 um2 of standard cells). A later synthesis with three
lanes gave 62,236 cells, and the design has been built with three lanes
since.
