Power grid on M8 and M9
=======================

The plan puts the straps on M8 (horizontal) and M9 (vertical), with only
the rails and via stacks below them, and holds the static drop within 3% of
the supply on each rail. Three grids were built before one met both.

First grid: M8 in one core grid
-------------------------------

With both layers in one core grid over the whole tile, pdngen stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 89.0910) - (322.2720, 93.4290) on M2 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

ASAP7's rails run east-west on M1 and M2, the same direction as M8. A
1.6 um M8 strap lies over six rails, three of them of the other net, and
the stacks from those rails to M9 would pass through it. pdngen leaves
those stacks out and finds whole rows with no connection. Narrower M8
straps centred on rails of their own net (0.32 um, drawn by pdngen) stop
the same way: pdngen takes the rails beside any strap parallel to them for
blocked, its own net's included.

Second grid: M8 over the macro rows only (first layout run)
-----------------------------------------------------------

The M8 straps went into the grid over the SRAMs, so they covered only the
macros, and the rows of cells took stacks from M9 alone. pdngen and
``check_power_grid`` passed, but the complete sign-off run of the first
layout (commit 15f851e) gave a drop of 84% on VDD and 93% on VSS, worst at
lane 0's operand SRAMs::

    Worstcase IR drop: 5.89e-01 V
    Percentage drop  : 84.10 %

Reading the database showed two faults:

- pdngen's trimming removed every VDD M8 strap over the macros; one
  stripe command for both nets left only VSS. Over lane 0's operand SRAM
  A, 17 stacks reached its VDD pins and 44 its VSS pins.
- The M8 straps of a macro grid cover that macro and its halo only, so
  they tie together the two or three M9 straps over one macro and nothing
  else. An M9 strap with no bump over it is fed only through the rails.

Trials
------

Each trial rebuilt the grid on this run's placed database (before the
tree) and ran OpenROAD's static analysis (``analyze_power_grid``) with
the instance and SRAM powers of the first layout's sign-off run and the
bump points of ``scripts/bump_sources.tcl``. The figures are estimates
for choosing the grid. The sign-off figure of the routed design is in the
README.

.. list-table:: Worst static drop on the placed design, by grid
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid
     - VDD
     - VSS
     - Bumps
   * - M8 over each macro (two stripe commands, trimming kept)
     - 35.9%
     - 64.7%
     - first
   * - The same with trimming skipped, so that VDD keeps its M8 straps
     - 39.9%
     - 101.2%
     - first
   * - M8 0.32 um, one strap per net every 10.8 um, drawn across the core
     - 10.1%
     - 11.1%
     - first
   * - M8 over every rail and every SRAM supply pin, 0.16 um
     - 17.5%
     - 18.3%
     - first
   * - M8 0.4 um, one strap per net every 2.7 um, drawn across the core
     - 2.1%
     - 4.7%
     - first
   * - The same
     - 2.2%
     - 3.5%
     - centred
   * - The same, M9 every 5.4 um for each net instead of 10.8 um
     - 1.7%
     - 2.2%
     - centred

"First" is the bump array of the first sign-off run (VDD from 25 um, VSS
from 50 um, so the south-west corner had no VSS bump within 35 um in
either direction). "Centred" is the array centred on the die, VDD from
(13.5, 14.0) um and VSS from (38.5, 39.0) um. The M8 straps over every
rail and pin are short: they tie the M9 straps together only over one
channel or one macro. A trial with M7 straps under the M8 and M9 grid gave
1.6% and 3.8%, but the specification keeps power on M8 and M9, so it was
not taken.

Fix
---

``flow/pdn.tcl`` now builds the rails, the M9 straps (1.6 um, VDD and VSS
alternating every 2.7 um) and the stacks to the rails and the SRAM pins
with pdngen, then draws the M8 straps itself:

- 0.4 um wide, VDD and VSS alternating every 1.35 um, across the whole
  core, each centred on a rail of its own net. The other net's rails lie
  0.27 um from the centre line, so their stacks pass the strap 40 nm
  away.
- Over the SRAMs the supply pins alternate every 0.384 um, so a strap
  passes over pins of the other net; the stacks of those pins that would
  come within 40 nm of the strap are removed with their pads.
- Where a strap crosses an M9 strap of its net, two rows of V8 cuts
  114 nm either side of its centre line join them, besides the rail's own
  stack on the centre line.

``scripts/bump_sources.tcl`` centres the bump array on the die, which is
the alignment that the tile asks of chip integration (see the integration
notes). ``check_power_grid`` passes on both nets.
