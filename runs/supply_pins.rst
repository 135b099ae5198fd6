Supply pins of added cells
==========================

The floorplan check on the first placement that met timing failed on the
supply pins::

    FAIL  supply-pins: 8124 open, first place5036/VDD

Cause
-----

The power grid stage ties every supply pin, but the cells that later stages
add (the placer's buffers, the scan enable tree, port buffers and repair
buffers) came without supply connections, and nothing tied them before the
database was saved. The grid check in the power grid stage could not see
them, because they did not exist yet.

Fix
---

Global and detailed placement now apply the supply connections again
before they save, and the floorplan check holds every supply pin to a net
of its own kind.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Open supply pins after detailed placement
   * - Before
     - 8,124
   * - After
     - 0

Not checked
-----------

Whether each added cell's rails reach the grid is left to the grid check
at sign-off. The cells sit in rows whose rails were checked in the power
grid stage.
