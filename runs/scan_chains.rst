Scan chains
===========

The stitch stage links every scan flop into one of eight chains after
global placement. Each chain takes one east-west slice of the core, walks
its falling-edge flops by nearest neighbour from its ``scan_in`` pin, then
its rising-edge flops from where that walk ended, so that no chain passes
from a rising-edge flop to a falling-edge one. Each synchronizer's second
stage follows its first. The chain end passes an AND gate with
``test_mode`` into the buffer that synthesis left on ``scan_out``.

.. list-table:: Chains of the first stitched placement
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Flops
     - 2,088 falling-edge, 8,930 rising-edge
   * - Chain lengths
     - 1,376 to 1,378
   * - Stage time
     - 7 s

Scan input budget
-----------------

The first stitched placement missed placed timing by 259 ps, and every
failing path ran from a ``scan_in`` pin to the first flop of its chain::

    Startpoint: scan_in[7] (input port clocked by clk_main)
    Endpoint: gen_lane[2].u_lane.u_acc.gen_bank[0].u_bank.macro_write_data[73]$_DFF_N_
              (falling edge-triggered flip-flop clocked by clk_main)
      360.0  360.0 v input external delay
      242.4  602.4 v scan_in[7] (in)
     -259.2   slack (VIOLATED)

A chain that starts on a falling-edge flop has half a main cycle from its
pin, and the flow constraints gave ``scan_in`` the 360 ps budget of the
stream inputs. Neither applies to a real mode: in ``func`` the chains are
constant, and in ``shift`` these routes have 7 ns of the 10 ns cycle. The
flow constraints now give ``scan_in`` and ``scan_out`` zero max delays and
keep their zero min delays, so that hold repair still covers the chain
ends. Placed WNS went from -259.2 ps to +81.7 ps on the same placement
settings, before the lane regions were added (see ``lane_regions.rst``).
