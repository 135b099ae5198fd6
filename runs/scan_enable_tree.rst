Scan enable tree
================

The first placements of the full design missed the placed-timing target by
more than two nanoseconds, although no data path came near that. All of the
worst paths ran from ``scan_en`` to the SE pins of the falling-edge SRAM
input registers::

    Startpoint: scan_en (input port clocked by clk_main)
    Endpoint: gen_lane[3].u_lane.u_acc.gen_bank[3].u_bank.macro_write_data[98]$_DFF_N_
    ...
      47.0   66.3 v load_slew7133/Y (BUFx24_ASAP7_75t_L)
      45.4  111.7 v load_slew7131/Y (BUFx24_ASAP7_75t_L)
    ...
      37.2 2601.1 v load_slew6843/Y (BUFx16f_ASAP7_75t_L)
    -2207.7   slack (VIOLATED)

Cause
-----

After the scan swap, ``scan_en`` drives the SE pin of every flop, 14,173
pins with four lanes and 11,020 with three. The placer's timing-driven
passes and ``repair_design`` fix its slew by splitting off groups of loads
behind a buffer, one after the other, and so string the net into a chain
of 55 buffers across the die. Marking the net ideal for global placement
did not help, because the placer's own repair still buffered it and left
17 loads on the port.

Fix
---

Global placement now sees ``scan_en`` as ``dont_touch`` and false, for that
session only, so the placer neither buffers nor weights it. After placement
the stage builds the tree by location, as the Physical flow guide
describes under Scan enable tree:
clusters of at most 24 loads under a BUFx4f, 12 leaves under a BUFx12f,
and 8 branches under each BUFx16f trunk and the root. The flow constraints
also changed during these runs: ``constraints/flow_scan.sdc`` now gives
``scan_en`` the 7 ns that remain of a shift cycle in place of half a main
period at the falling-edge flops, and synthesis moved from four lanes to
three.

.. list-table:: Placed timing at SS, ideal clocks
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Run
     - Lanes
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Worst path
   * - Placer's repair alone
     - 4
     - -2,638.0
     - -13,304.2
     - 21.5
     - ``scan_en`` chain
   * - Net ideal during placement
     - 4
     - -3,218.1
     - -16,129.0
     - 12.7
     - ``scan_en`` chain
   * - Net held, tree by location
     - 3
     - -102.6
     - -99.9
     - 15.1
     - ``scan_en`` tree, half cycle
   * - Same, with the 7 ns scan enable budget
     - 3
     - 28.3
     - 0.0
     - 15.1
     - lane reset to bank enable

With the tree, the longest scan enable path is 508 ps through four buffer
levels (root 77 ps, trunk 132 ps, branch 80 ps, leaf 82 ps, after 121 ps
of port wire). Without the relaxed budget it missed the falling-edge flops
by 103 ps, so the tree alone would not close half a main period.

Not checked
-----------

Clocks are ideal in all of these figures, and the tree has not been
routed. Hold from ``scan_en`` is checked only at SS here.
