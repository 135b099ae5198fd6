Lane regions
============

The first clock tree on the three-lane outline reached some registers
872 ps after the clock pin, against the 350 ps limit. The lane gates sat at
their taps, but their registers did not sit in their lanes. Counted by the
region that holds them after detailed placement (operand slice, lane 0,
lane 1, lane 2), the registers behind each lane gate were spread over the
tile::

    gen_lane[0].u_lane.lane_clk regions 1122 2008 0 0
    gen_lane[1].u_lane.lane_clk regions 183 654 2293 0
    gen_lane[2].u_lane.lane_clk regions 196 736 658 1540

    report_clock_skew: clk_main latency 168.02 .. 872.16, skew 704.15

The tree builder then spread each lane's leaf tree over most of the core.

Cause
-----

Nothing kept a lane's logic near its channel. Timing-driven placement pulls
the registers that talk to the operand slice and the result arbiter
westwards, and the lanes' multipliers fill the middle band wherever it is
free.

Runs
----

Global placement now groups each lane's cells and keeps them in a region
during global placement only. Four runs led there.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Run
     - Result
     - Next step
   * - Registers alone in a region of the lane's columns and channel
     - The placer treats regions as closed to other cells (``Fixed instances
       area: 48940.730``, top-level utilization 67.5%). HPWL rose from
       4.5e5 to 1.1e7 and overflow stayed at 0.6. Stopped.
     - Give the regions the lane's logic too
   * - Logic by majority of neighbours, timing-driven placement
     - ``[ERROR GPL-0305] RePlAce diverged`` after the timer's buffering,
       whose buffers belong to no region and cannot spread
     - Placement without timing
   * - Same, placement not timing-driven
     - Lanes in their regions, but WNS -623 ps: operand buffer control
       logic had been given to lane 2 and crossed the tile twice
     - Give each cell to the registers that it feeds
   * - Fan-in cones, region of columns and channel, timing weights only
     - WNS -252 ps, but the placer takes a region's bounding box as free,
       so cells landed on the banks and legalization packed them into
       solid walls beside them; the trial global route stopped with
       ``GRT-0228``
     - Region of the channel alone

Fix
---

Each lane's region is its channel over the full core height, which holds
no macro. A cell belongs to a lane when everything that it feeds does: the
lane's registers, gate and banks. Cells that feed the operand slice or more
than one lane stay outside. Placement is timing-driven with the timer's
buffers discarded (``-keep_resize_below_overflow 0``), and the regions are
removed before legalization, so that repair and clock buffers can go
anywhere.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (detail_place)
     - Before
     - After
     - Note
   * - Lane 2 registers in lane 2
     - 1,540 of 3,130
     - 3,130 of 3,130
     -
   * - WNS at SS, ideal clocks
     - +81.7 ps
     - -75.7 ps
     - repaired at the tree stage
   * - TNS
     - 0
     - -4.9 ns
     -
   * - Trial global route overflow
     - 0
     - 0
     -
   * - Placement time
     - 413 s
     - 731 s
     - the ownership walk takes about 150 s

The placer's runs with the timer's buffers kept could not be tried with
regions, so the placement before regions had better ideal-clock slack. The
tree stage's repair closed the difference (WNS +11.2 ps, hold +10.0 ps at
the end of that stage).
