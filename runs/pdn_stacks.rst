Grid via stacks
===============

The first detailed route of the full design converged slowly and would not
have ended clean::

    0th 31104   1st 16363   3rd 6697   5th 3874   7th 3252   10th 2308   12th 1923

    violation type: Short
        srcs: net:_006823_ net:VSS
    3358 Short, 494 Metal Spacing (report after round 5), 3355 of the shorts on M3

The markers lay at the x positions of the M9 straps, 10.8 um apart with VDD
and VSS 5.4 um from each other.

Cause
-----

The rails take via stacks from the M9 straps at every crossing, and pdngen
made each stack as wide as the 1.6 um strap. Every stack therefore left a
pad of 1.58 um on each of M3 to M8 at every rail::

    VIA34_1_21_78_78 M3 1588x34   6114 stacks
    VIA23_1_21_78_78 M3 1578x28   6114 stacks

With a rail every row, those pads closed M3, the first vertical signal
layer, under each strap, and the cells below had no pin access that did not
cross a supply pad.

Fix
---

The stacks to the rails are now two cuts wide (``-max_columns 2``), which
leaves a pad of about 0.1 um on M3::

    VIA34_1_2_78_78 M3 106x34   6170 stacks

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Strap-wide stacks
     - Two-cut stacks
   * - Global route resources (all layers)
     - 6,256,701
     - 7,056,749
   * - Router markers after round 3
     - 6,697
     - 13
   * - Router markers at the end
     - 1,923 after 12 rounds, stopped
     - 2 after 20 rounds
   * - Detailed route time
     - stopped at 60 minutes
     - 1,794 s

The first route shared the machine with a stale placement run for most of
its time, so its round times are longer than they would be alone. The
narrower stacks carry more current per cut; the drop analysis of the
sign-off run gives the figure.
