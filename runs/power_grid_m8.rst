Power grid over the macro rows
==============================

The plan puts the straps on M8 (horizontal) and M9 (vertical), with only
the rails and via stacks below them. The first grid had both layers in one
core grid over the whole tile, with the rails joined to M9 by via stacks,
and pdngen stopped after 138 such warnings::

    [WARNING PDN-0178] Remaining channel (2.1600, 89.0910) - (322.2720, 93.4290) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (2.1600, 94.4910) - (322.2720, 98.8290) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (2.1600, 99.8910) - (322.2720, 104.2290) on M2 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

ASAP7's rails run east-west on M1 and M2, the same direction as M8. A
1.6 um M8 strap lies over six rails, three of them of the other net, and
the via stacks from those rails to M9 would have to pass through the strap.
pdngen leaves those stacks out, finds whole rows between the macros with no
connection to the grid, and cannot repair them with straps of its own.
In trials on the four-lane floorplan, narrower M8 straps over rails of
their own net failed the same way, and M8 drawn as a follower of the rails
left rails without stacks (``check_power_grid`` then reported unconnected
tap and end cap cells).

Fix
---

The M8 straps now belong to the grid over the SRAMs and cover only the
macro rows, where there are no rails. Over the rows of cells, the rails
take stacks from the M9 straps alone. The M8 straps still tie the M9
straps together over the bank rows, which carry the highest current
density, and the SRAMs' M4 supply pins take stacks from M9 wherever no M8
strap of the other net lies above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - pdngen
     - check_power_grid
   * - M8 and M9 over the whole core
     - stops, PDN-0179
     - not reached
   * - M9 over the core, M8 over the macro rows
     - passes
     - every shape connected on VDD and VSS

Not checked
-----------

The static drop has not been computed. The 3% limit per rail is for
sign-off, with the bump sources and the macro power of the specification.
The cut spacing of the stacks (0.078 um cut pitch) and of the M8 to M9
vias (0.114 um) follows the known rules of the kit's deck, and no DRC has
been run on the grid yet.
