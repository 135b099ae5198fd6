Flow runs
=========

Each row below is a run of the flow on the full design, with the stage that
it reached and its figures. Timing is at SS (0.63 V, 100 C) with the flow
constraints, 5% OCV derates and 30 ps of setup uncertainty. Up to detailed
placement the clocks are ideal and the parasitics estimated from placement.
From the tree stage on the clocks are propagated, and the last stage reads
extracted parasitics with SS and FF loaded in one session. The SRAM views
are typical only, so every figure that crosses an SRAM is an estimate.
Overflow is that of a trial global route after detailed placement, or of
the global route itself. DRC is the detailed router's count of markers.

.. list-table::
   :header-rows: 1
   :widths: 30 6 14 10 9 8 8 8 7

   * - Run
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Placer's repair alone
     - 4
     - detail_place
     - -2,638.0
     - -13,304.2
     - 21.5
     - not run
     - not run
     - 40,487
   * - Scan enable ideal
     - 4
     - detail_place
     - -3,218.1
     - -16,129.0
     - 12.7
     - not run
     - not run
     - 40,601
   * - Scan enable tree
     - 3
     - detail_place
     - -102.6
     - -99.9
     - 15.1
     - not run
     - not run
     - 30,502
   * - 7 ns scan enable budget
     - 3
     - detail_place
     - 28.3
     - 0.0
     - 15.1
     - 0
     - not run
     - 30,502
   * - North operand macros flush (CI run of commit b4b0897)
     - 3
     - detail_place
     - 10.5
     - 0.0
     - 19.7
     - 0
     - not run
     - 30,498
   * - Three-lane core, chains stitched (scan_chains.rst)
     - 3
     - detail_place
     - -259.2
     - -1.0
     - 14.2
     - not run
     - not run
     - 30,477
   * - Zero scan port budgets
     - 3
     - detail_place
     - 81.7
     - 0.0
     - 14.2
     - 0
     - not run
     - 30,477
   * - First tree, five trunk levels (clock_tree.rst)
     - 3
     - cts, tree only
     - -255.8
     - -41.8
     - -438.7
     - not run
     - not run
     - not kept
   * - Lane registers in regions (lane_regions.rst)
     - 3
     - global_place, stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
   * - Lane cells by neighbours, timing-driven
     - 3
     - global_place, GPL-0305
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
   * - Lane cells by neighbours, no timing
     - 3
     - detail_place
     - -623.3
     - not kept
     - not kept
     - not run
     - not run
     - 30,664
   * - Lane cells by fan-in, regions over the banks
     - 3
     - detail_place, GRT-0228
     - -251.7
     - -8.6
     - 15.9
     - stopped
     - not run
     - not kept
   * - Lane channels as regions
     - 3
     - cts
     - 11.2 (-75.7 placed)
     - 0.0
     - 10.0
     - 0
     - not run
     - 30,866
   * - Strap-wide via stacks (pdn_stacks.rst)
     - 3
     - detail_route, stopped
     - 12.1 (global route)
     - 0.0
     - 8.0
     - 0
     - 1,923 after 12 rounds
     - 30,883
   * - Two-cut via stacks, 20 router rounds
     - 3
     - final
     - -0.7 (extracted)
     - -0.0007
     - 1.1
     - 0
     - 2
     - 30,883
   * - Trial: M7 straps under the grid, trunk repeater, falling-edge spines (grid not kept)
     - 3
     - final
     - -3.4 (extracted)
     - -0.0034
     - 1.9
     - 0
     - 2
     - 30,932
   * - M8 straps drawn across the core, SRAM clock buffers (commit 138f774, signoff_second.rst)
     - 3
     - final
     - 9.8 (extracted)
     - 0.0
     - 4.3
     - 0
     - 2
     - 30,931
   * - Own-net stacks cleared from the M8 straps, early leaves raised, SRAM taps timed (commit 677a576, signoff_third.rst)
     - 3
     - final
     - 6.2 (extracted)
     - 0.0
     - 3.4
     - 0
     - 2
     - 30,936
   * - Outline for 54%, stacked macros apart, clock on M6 and M7 balanced on global routes (commit 5c34e3b, clock_tree.rst)
     - 3
     - final
     - 12.3 (extracted)
     - 0.0
     - 3.6
     - 0
     - 0
     - 30,942
   * - First clean rebuild, trunk at triple width (commit 4982d07, release_run.rst)
     - 3
     - final
     - 3.3 (extracted)
     - 0.0
     - 3.9
     - 0
     - 0
     - 30,960
   * - Second clean rebuild, delay buffers kept out of the SRAM taps (commit bd81c9e, release_run.rst)
     - 3
     - final
     - 1.7 (extracted)
     - 0.0
     - 2.8
     - 0
     - 0
     - 30,955
   * - Third clean rebuild, one make signoff, the release run (commit 9abe96d, release_run.rst)
     - 3
     - final
     - 1.7 (extracted)
     - 0.0
     - 2.8
     - 0
     - 0
     - 30,955
   * - ECO round with held nets on the release layout (commit 8ae8617, eco_stage.rst)
     - 3
     - eco_route, final
     - 9.2 (extracted)
     - 0.0
     - 2.8
     - 0
     - 0
     - 30,956
   * - Fourth clean rebuild, one make signoff with the ECO round (commit d709a0f, release_run.rst)
     - 3
     - final
     - 9.2 (extracted)
     - 0.0
     - 2.8
     - 0
     - 0
     - 30,956
   * - Fifth clean rebuild, constraints reading the grade's period (commit b26afd1; final netlist and DEF equal release 1.1's)
     - 3
     - final
     - 9.2 (extracted)
     - 0.0
     - 2.8
     - 0
     - 0
     - 30,956
   * - 1.2 GHz trial on the released floorplan, 833 ps (commit 1a4b5b5, dazaifu_mac_1g2/setup_classes.rst)
     - 3
     - global_route
     - 7.4
     - 0.0
     - 8.4
     - 0
     - not run
     - 30,941
   * - 1.2 GHz trial, operand SRAM input registers moved beside their pins (dropped, dazaifu_mac_1g2/setup_classes.rst)
     - 3
     - cts
     - -219.5
     - -31,542.8
     - 9.5
     - not run
     - not run
     - not run
   * - 1.2 GHz trial, the same cells fixed before global placement (placer diverged, GPL-0305)
     - 3
     - global_place
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 1.2 GHz grade run, 833 ps (commit 29ad16f, dazaifu_mac_1g2/)
     - 3
     - final
     - 8.6 (extracted)
     - 0.0
     - 8.1
     - 0
     - 0
     - 30,942
   * - 1.2 GHz trial, the same cells in placement strips along the operand SRAM pin edges (stopped in global routing's repair at -92.2 ps, dazaifu_mac_1g2/setup_classes.rst)
     - 3
     - cts
     - -97.4
     - -0.6
     - -1.8
     - not run
     - not run
     - 30,868
   * - 1.2 GHz trial, the strips and an operand reset register of each lane's own (RTL of the trial only, dazaifu_mac_1g2/setup_classes.rst)
     - 3
     - global_route
     - 0.6
     - 0.0
     - 8.0
     - 0
     - not run
     - 30,927
   * - Sixth clean rebuild, release 1.2 run, both grades side by side (commit 680cd21; each final netlist and DEF equal to release 1.1's and the grade run's)
     - 3
     - final
     - 9.2 and 8.6 (extracted)
     - 0.0
     - 2.8 and 8.1
     - 0
     - 0
     - 30,956 and 30,942
   * - Operand checks at the handshake, port resets ahead of the logic, spine buffers without the tree builder's root, both grades (commits 3032d15 and 2c5e82d, handshake_layouts.rst)
     - 3
     - final
     - 20.2 and 12.9 (extracted)
     - 0.0
     - -5.2 (shift) and 8.1
     - 0
     - 0
     - 30,916 and 30,913
   * - Balanced tree, SRAMs off the spines, both grades (commit 7ba20cf; the 1.1 GHz round with eight passes of commit 996e649; clock_tree.rst, eco_stage.rst)
     - 3
     - final
     - 12.2 and 6.1 (extracted)
     - 0.0
     - 8.1 and 8.1
     - 0
     - 0
     - 30,904 and 30,906
   * - Seventh clean rebuild, release 1.3 run, both grades side by side (commit 33e4e39; each final netlist and DEF equal to the layout run of commit 7ba20cf)
     - 3
     - final
     - 12.2 and 6.1 (extracted)
     - 0.0
     - 8.1 and 8.1
     - 0
     - 0
     - 30,904 and 30,906
   * - Clock pin 96 nm wide, one make signoff from an empty build (commit 1f5313b; edge_gaps.rst)
     - 3
     - final
     - 8.6 and 6.1 (extracted)
     - 0.0
     - 8.1 and 8.1
     - 0
     - 0
     - 30,904 and 30,906
   * - Keep-outs at the short ends of the grid's M3 pads, both grades (commit 233b940; edge_gaps.rst)
     - 3
     - final
     - 9.7 and 8.0 (extracted, flow's final report)
     - 0.0
     - 8.1 and 8.0
     - 0
     - 0
     - 30,903 and 30,905
   * - Keep-outs around every side of the pads, both grades (commit b92520c; edge_gaps.rst)
     - 3
     - final
     - 9.0 and 8.6 (extracted)
     - 0.0
     - 8.1 and 8.0
     - 0
     - 0
     - 30,903 and 30,906
   * - Release 1.4 run, make signoff on the build of commit b92520c (commit f5947fd; release_run.rst)
     - 3
     - final
     - 9.0 and 8.6 (extracted)
     - 0.0
     - 8.1 and 8.0
     - 0
     - 0
     - 30,903 and 30,906
   * - Clean builds of commit 9255f94, both grades (whole global routes; repeatable_build.rst)
     - 3
     - eco (1.1 GHz, stopped by RSZ-0074); eco_route (1.2 GHz, stopped)
     - 7.6 and 0.6 (global route)
     - 0.0
     - 8.1 and 8.0 (global route)
     - 0
     - not run
     - 30,900 and 30,902 (global route)
   * - d0237d7 run, make signoff from a clean checkout, both grades (release_run.rst, ninth run; stopped in the round's routing)
     - 3
     - eco_shift
     - 15.9 and 8.6 (extracted, changed nets estimated)
     - 0.0
     - 8.0 and 8.2
     - 0
     - not run
     - 30,900 and 30,902 (global route)

Area is the design area, standard cells, taps and macros together, at the
last stage that the run reached. The records below give the cause and the
fix behind each change.

* Scan enable tree: why the flow builds its own buffer tree for
  ``scan_en`` (the first four rows).
* Power grid over the macro rows: why the M8 straps cover only the macro
  rows.
* Supply pins of added cells: why the placement stages tie supplies again
  before they save.
* Scan chains: how the chains are stitched, and the scan port budgets.
* Lane regions: why each lane's cells are held in its channel during
  global placement.
* Clock tree: the versions of the tree, and what the routed tree of the
  first layout showed.
* Handshake layouts: both grades laid out from the RTL that judges
  operands at the handshake, the stops of the round's routing and their
  fixes, and the clock figures with the 5% OCV.
* Port rules: the port-rule runs on the RTL before and after the change.
* Clock pin width and gaps at short edges: the ``clk`` pin's width, the
  gaps at short metal edges by layout run, and the M3 keep-outs.
* Grid via stacks: why the stacks under the straps are two cuts wide.
* Power grid on M8 and M9: the grids tried against the static drop, and
  why the M8 straps are drawn by script.
* Sign-off, first, second and third complete runs: every check's verdict.
* Repeatable builds: where builds of one commit differed, the change
  round's stop on the routed 1.1 GHz database, and the comparisons of two
  builds of the current flow.
* A routed repair stage (extraction, repair_design and repair_timing on the
  routed database, incremental global route, detailed route) was tried on
  the trial layout's routed database. Its detailed route, after 10 cells
  had changed, started over on every net (2,504,836 markers at the end of
  its first round) and was stopped. Slew is repaired at global route with
  a 20% margin instead, and the ECO stage record gives the engineering
  change round that replaced that stage, how it came to route its nets
  with every other net held, and its runs on the release layout.

The flow runs every stage on 8 threads. The clean rebuild of commit
9abe96d in a new clone, beside other runs, wrote every stage database from
synthesis to detailed routing byte for byte equal to that of the release
run of commit bd81c9e, whose flow scripts differ only in the speed of the
lane ownership walk. The clean rebuild of commit d709a0f wrote the
databases through the tree stage byte for byte equal to those again; from
global routing on its databases differ from those of release 1.0's build
in the order of some internal lists while every cell and wire is equal
(``scripts/compare_routes.tcl`` on the routed databases), and its final
netlist and DEF equal those of the engineering change round's first run on
release 1.0's build byte for byte. Earlier runs of the same scripts had differed (the
timing-driven placer once gave -169.2 ps after detailed placement where the
run before gave -75.7 ps), and the cause of that difference was not found.
Clean builds of commit 21a4099 gave different global routes from run to
run, and so different layouts; ``repeatable_build.rst`` gives the cause
and the comparisons of builds of the current flow.

The pictures show the last run after detailed placement
(``placement.png``) and after detailed routing (``routed.png``), without
the supply nets.

Last run
--------

This section is of the layout run of commit 677a576, on the earlier
outline. The release run of commit bd81c9e is recorded in
``release_run.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Core
     - 297.648 x 198.720 um, 59,149 um2
   * - Utilization (cells, taps and macros), routed
     - 52.3% (30,936 um2)
   * - Standard cells, taps and fill aside
     - 65,744, of which 5,305 SLVT (8.1%), no RVT
   * - Scan flops
     - 11,018 in eight chains of 1,377 to 1,378
   * - Hold buffers
     - 833 (85.0 um2, 0.88% of standard-cell area)
   * - Setup slack, TNS, extracted, flow
     - +6.2 ps, 0
   * - Hold slack, extracted, flow
     - +3.4 ps
   * - Global route
     - no overflow, 16.3% of resources used
   * - Detailed route
     - 2 markers after 20 rounds (M4 spacing at two operand SRAM pins)
   * - Run time on 8 threads
     - synthesis 123 s (an earlier run of the same netlist), floorplan 7 s,
       scan 6 s, power grid 115 s, global placement 796 s, stitch 7 s,
       detailed placement 44 s, tree 261 s, global route 420 s, fill 8 s,
       detailed route 1,527 s, final 119 s; the machine ran CI beside it

The two router markers lie where a lane 1 operand SRAM's read-data pin at
the bottom of its macro meets the top of lane 0's macro below it, which
abuts it::

    violation type: Metal Spacing
        srcs: inst:gen_lane\[0\].u_lane.u_operand.u_sram_a.u_macro net:gen_lane\[1\].u_lane.read_a_data\[0\]
        bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4

The sign-off run on this layout listed each of its misses in
``signoff/pending`` at the time. The release run closed them all.

Synthesis
---------

The first full synthesis gave 82,805 cells with four lanes (28,090 um2 of
macros and 10,416 um2 of standard cells). A later synthesis with three
lanes gave 62,236 cells, and the design has been built with three lanes
since.
