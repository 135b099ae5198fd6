Dazaifu-MAC integration notes
=============================

Dazaifu-MAC is a hard tile that multiplies wide unsigned integers, and the
accelerator carries sixteen copies of it. Each copy is one flat ASAP7 block
with its own clock tree, power grid and scan chains. This note tells you how
to place, connect, clock, reset, power and time a tile in the chip. Its
behaviour at the ports and registers is given in *Dazaifu-MAC interface*,
and its design in *Dazaifu-MAC specification*.

Figures marked "release run" come from release 1.3, one ``make signoff``
from a clean checkout of commit 33e4e39, which lays out and signs off both
grades. Release 1.4 (commit f5947fd) has the same RTL, floorplan, clock tree and
constraints, with the ``clk`` pin drawn 96 nm wide and the layout routed
anew with keep-outs around the power grid's M3 pads. Its clock figures lie
within 2.3 ps of the release-run figures given here (the 1.2 GHz grade's
SS model gives 326.6 ps falling in place of 324.3 ps), and its setup
slack at SS is +9.0 ps and +8.6 ps in place of +12.2 ps and +6.1 ps;
README gives its figures. The hand-off views in ``handoff/`` and
``handoff/dazaifu_mac_1g2/`` are release 1.4's, and ``make check-handoff``
read them back in the release 1.4 run, where the 1.1 GHz grade's hand-off
SDC in shift at SS gave port slacks 1.1 to 1.2 ps above sign-off's, over
the check's 1 ps (README, What is open). The figures are refreshed from
each new layout by the targets named with them.


Speed grades
------------

The tile comes in two grades from the same RTL and scripts: the 1.1 GHz
grade (sign-off level ``dazaifu_mac``, views in ``handoff/``) for chips
whose DDR5-4400 channels run the controller clock at 1.1 GHz, and the
1.2 GHz grade (level ``dazaifu_mac_1g2``, views in
``handoff/dazaifu_mac_1g2/``) for DDR5-4800 channels at 1.2 GHz. Both have
the same die, pins, abstract macro name, cell name, ports and port delays,
so either grade fits the same place in the chip's floorplan, and
``make check-pins LEVEL=dazaifu_mac_1g2`` holds every pin of the grade's
LEF to the released one. The rest of this note gives the 1.1 GHz figures
where the grades differ.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - ``clk`` period
     - 909 ps
     - 833 ps
   * - ``clk_lite`` period, and the chip clock that ``lite_phase`` follows
     - 1,818 ps, 550 MHz
     - 1,666 ps, 600 MHz
   * - ``clk_main`` mean arrival at SS, TT, FF
     - 279.5, 220.5, 189.1 ps
     - 289.0, 229.3, 197.3 ps
   * - ``clk_main`` register insertion at SS, earliest early to latest late
       arrival with the 5% OCV (limit 350 ps on the latest)
     - 248.1 to 312.4 ps
     - 254.1 to 326.1 ps
   * - ``clk_lite`` register insertion at SS, the same (limit 420 ps)
     - 252.2 to 298.7 ps
     - 255.7 to 303.8 ps
   * - SS timing model's ``max_clock_tree_path`` at ``clk``, rising and
       falling
     - 288.6 and 314.0 ps
     - 301.6 and 324.3 ps
   * - Skew at SS, SRAM latency counted, with the 5% OCV (limit 80 ps)
     - 52.0 ps
     - 56.6 ps
   * - Power on the workload, an estimate (of which SRAMs)
     - 169.2 mW (124.6 mW)
     - 184.3 mW (135.7 mW)
   * - Static drop, worst rail (an estimate)
     - 1.96%
     - 2.13%

Both grades' figures come from the release run, and both grades meet every
clock limit. Drive ``lite_phase`` for the 1.2 GHz grade from a register on
the 1.2 GHz clock, high in the main cycle before each rising edge of the
chip's 600 MHz clock, exactly as described under `Driving lite_phase`_ for
550 MHz. Balance the chip's tree to the
grade's own mean arrival, because the two grades differ by 9.5 ps at SS.


Outline and placement
---------------------

The tile is a 1.5:1 rectangle with its long side east-west.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die
     - 298.08 x 198.72 um
   * - Core
     - 293.76 x 194.4 um, 2.16 um inside every die edge
   * - Orientation
     - R0 only

Place every tile unrotated and unflipped. The clock pin must face the
spine's tap at the tile's northeast corner, and the drop analysis assumes a
bump array aligned to the tile as it stands (see `Power`_). The abstract
(``handoff/dazaifu_mac.lef``) therefore declares no symmetry. It blocks M1
to M7 over the whole die and gives the supply straps on M8 and M9 as the
``VDD`` and ``VSS`` pins, so you cannot route chip signals through the tile
below M8, and M8 and M9 are filled with straps at a pitch of 1.35 um and
2.7 um.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 40 36 10 14

   * - Ports
     - Edge
     - Layer
     - Pins
   * - ``s_axis_*``, ``m_axis_*``
     - West, within the middle band between the macro rows
     - M4
     - 139
   * - ``s_axil_*``, ``irq``, ``lite_phase``, ``aresetn``,
       ``lite_aresetn``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - South, in the operand channel
     - M5
     - 128
   * - ``clk``
     - North, over the east bank column at the northeast corner; 96 nm
       wide, 512 nm long
     - M7
     - 1
   * - ``VDD``, ``VSS``
     - M8 straps east-west and M9 straps north-south over the core
     - M8, M9
     -

The exact positions are those of the LEF. The stream ports face the router
on the west, the control ports face the AXI4-Lite controller on the south,
and the clock enters where the chip's spine taps it.


Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 18 16 16 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk_main``
     - 360 ps
     - 380 ps
     - ``clk`` rise at the registers
   * - ``lite_phase``
     - ``clk_main``
     - 360 ps
     -
     - ``clk`` rise at the registers
   * - ``s_axil_*``, ``irq``
     - 550 MHz clock
     - 950 ps
     - 1,000 ps
     - 550 MHz rise at the registers
   * - ``aresetn``, ``lite_aresetn``
     - none
     -
     -
     - asynchronous
   * - ``scan_en``, ``test_mode``
     - none
     -
     -
     - static
   * - ``scan_in``, ``scan_out`` (shift)
     - ``clk_scan``
     - 3 ns
     - 3 ns
     - ``clk`` rise at the registers

The delays are the largest that the tile accepts, with 0 as the smallest.
Every port is timed as driven by a ``BUFx4_ASAP7_75t_L`` and loaded with
5 fF. The delays count from the clock as it reaches the tile's registers,
not from the ``clk`` pin, so you meet them when your clock tree treats the
tile's ``clk`` pin as a sink with the tile's insertion delay and clocks the
tile's registers together with the router's and the controller's. The
hand-off SDCs give the same budgets as delays from the ``clk`` pin, for
each corner. At SS, for example, an AXI4-Stream input may change until
661.4 ps after the ``clk`` edge at the pin in the 1.1 GHz grade and until
670.8 ps in the 1.2 GHz grade (release run).

No output depends combinationally on an input, so you can chain the tile's
port paths with any other block's without a combinational loop or a
through-path budget.


Clocks
------

``clk`` is the 1.1 GHz (909 ps) controller clock of the chip's DDR5-4400
channels, shared so that the streams need no crossing. Inside the tile it is
``clk_main``. The AXI4-Lite port runs on ``clk_lite``, which a clock gate in
the tile makes from ``clk`` by passing every other rising edge. ``clk_lite``
has a period of 1,818 ps and is high for 454.5 ps, and it rises with the
chip's 550 MHz clock.

.. list-table:: Insertion delay from ``clk`` (ps), earliest early to latest late arrival with the 5% OCV, 1.1 GHz grade, release run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk_main`` registers
     - 248.1 to 312.4
     - 195.6 to 249.9
     - 166.2 to 218.6
   * - ``clk_main``, mean arrival
     - 279.5
     - 220.5
     - 189.1
   * - ``clk_lite`` registers
     - 252.2 to 298.7
     - 200.0 to 236.1
     - 172.0 to 202.9
   * - SRAM clock pins with internal latency (estimate)
     - 255.2 to 315.2
     - 211.9 to 261.3
     - 186.9 to 233.3
   * - Timing model's ``max_clock_tree_path`` at ``clk``, rising / falling
     - 288.6 / 314.0
     - 228.8 / 243.4
     - 199.3 / 211.8

Balance your tree to the mean arrival of ``clk_main``. The specification
limits the insertion delay, the latest late arrival, to 350 ps for
``clk_main`` and 420 ps for ``clk_lite`` at SS with the 5% OCV, and the
skew to 80 ps. The 1.1 GHz grade reaches 312.4 ps for ``clk_main`` and
298.7 ps for ``clk_lite``, and a skew of 52.0 ps at SS (53.7 ps at TT,
56.6 ps at FF). The 1.2 GHz grade reaches 326.1 ps and 303.8 ps, and a
skew of 56.6 ps at SS (54.2 ps at TT, 56.1 ps at FF). The timing models
give the insertion delay as the ``clk`` pin's clock tree paths, which start
at the pin and so leave out the port's driving cell. With that cell, the
edge reaches the tile's root buffer 12.2 ps after the ideal edge at SS.
``make checks`` writes the tree report traced from the ``clk`` port to
every register and SRAM clock pin (``build/checks/clock_tree/``).

Driving ``lite_phase``
~~~~~~~~~~~~~~~~~~~~~~

``lite_phase`` sets the phase of ``clk_lite``. Drive it from a register on
the 1.1 GHz clock in the chip's clock generator, high in the main cycle
before each rising edge of the chip's 550 MHz clock and low in the other.
Send the same signal to all sixteen tiles, so that every tile and the
AXI4-Lite controller agree on the phase. The tile registers ``lite_phase``
twice before its clock gate, which makes ``clk_lite`` rise on the same
``clk`` edge as the 550 MHz clock.

.. list-table:: ``lite_phase`` and ``clk_lite`` on consecutive ``clk`` edges
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - ``clk`` edge
     - 0
     - 1
     - 2
     - 3
     - 4
   * - 550 MHz clock rises
     - yes
     - no
     - yes
     - no
     - yes
   * - ``lite_phase`` sampled
     - 1
     - 0
     - 1
     - 0
     - 1
   * - Gate enable after the edge (two registers)
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``clk_lite`` rises
     - yes
     - no
     - yes
     - no
     - yes

After ``lite_phase`` starts to alternate, the tile needs two ``clk`` cycles
before ``clk_lite`` has the right phase. If ``lite_phase`` stays low,
``clk_lite`` stops and the AXI4-Lite port does not respond. No reset moves
or stops ``clk_lite``.


Resets
------

``aresetn`` resets the main domain (stream ports and lanes) and
``lite_aresetn`` the AXI4-Lite domain (registers and ``irq``). Both are
asynchronous and active low, and the tile synchronizes each to ``clk`` with
two flip-flops. After power-up you can assert and release them at any time
and in any order, independently of each other and of ``lite_phase``, and you need to
time neither against a clock. The path from each pin to its synchronizer is
bounded inside the tile.

Hold each reset low for at least 16 ``clk`` cycles, with ``clk`` running and
``lite_phase`` alternating. A shorter pulse, including a glitch, can reset
part of the tile and not the rest, so drive both resets glitch-free. Reset
the AXI4-Lite controller together with ``lite_aresetn``, because a
transaction in progress is abandoned. At power-up, assert ``aresetn`` before
you release ``lite_aresetn``, because until its first reset the main domain
runs from its power-up state, and a result word that it sends then sets
``DONE`` and ``PRODUCT_COUNT``. What each reset does at the ports is given in
*Dazaifu-MAC interface*, section Resets.


Test
----

``scan_en`` and ``test_mode`` are static. Both high select scan shift, in
which ``clk`` carries the 100 MHz shift clock ``clk_scan`` and the eight
chains run from ``scan_in[k]`` to ``scan_out[k]``. In normal operation hold
``scan_en``, ``test_mode`` and ``scan_in`` low. ``scan_out`` is low while
``test_mode`` is low.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Chains
     - 8
   * - Flops a chain
     - 1,379 (release run)
   * - Shift clock
     - 10 ns, ports 3 ns in and out


Power
-----

The tile has one supply, ``VDD`` and ``VSS``. Its grid has straps on M9
(north-south, 1.6 um wide, the two nets alternating every 2.7 um) and on M8
(east-west, 0.4 um wide, alternating every 1.35 um) over the whole core.
Connect the chip's supply to the M9 straps, which are the ``VDD`` and
``VSS`` pins of the LEF together with the M8 straps.

The tile's static drop is held within 3% of the supply on each rail,
measured from the bumps. These 3% are the tile's own share of the chip's
drop budget. The drop in the chip's package, bumps and upper grid adds to
it, so the chip's own share lies outside them. The analysis
(``scripts/bump_sources.tcl``, ``make bumps``) assumes a bump array aligned
to the tile:

- one bump for each rail every 50 um in x and y, the ``VSS`` array offset
  from the ``VDD`` array by 25 um in x and y,
- the arrays centred together on the die, with as many rows and columns
  as keep every pad wholly over the die, which for the present outline
  puts the first ``VDD`` bump at (11.54, 11.86) um and the first ``VSS``
  bump at (36.54, 36.86) um from the die's lower left corner, 24 bumps of
  each rail (``make bumps``, release run),
- each bump a 16 um pad over the M9 straps of its rail, feeding them at
  points 4 um apart.

If your bump array does not line up with the tile in this way, the drop
must be analysed again with the real bump positions. In the grid trials on
an earlier placed design an array 11 um further north-east raised the drop
by about a third.

.. list-table:: Power of the 1.1 GHz grade, release run (sign-off)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Workload run at TT, whole tile
     - 169.2 mW
   * - Workload run at TT, SRAMs
     - 124.6 mW
   * - Added to the SRAMs' typical views (12 x 4.5 mW and 6 x 2.5 mW)
     - 69 mW, included in the 124.6 mW
   * - Static drop, ``VSS`` (worst rail)
     - 1.96% (13.7 mV), limit 3%
   * - Static drop, ``VDD``
     - 1.44% (10.1 mV), limit 3%

The 1.2 GHz grade draws 184.3 mW, of which 135.7 mW in the SRAMs, with
75.3 mW added to their typical views, and its drop is 2.13% (14.9 mV) on
``VSS`` and 1.56% (10.9 mV) on ``VDD``. The SRAM power in these figures is that of the SRAMs' typical views and of
the specification's figure for each macro, so every figure is an estimate.


Hand-off views
--------------

``make handoff`` builds every view from the final database into
``build/handoff/``, and ``make handoff-update`` copies the abstract, the
timing models and the constraints into ``handoff/``. ``make check-handoff``
reads the views back as a chip would.

The 1.2 GHz grade has the same views, built with ``LEVEL=dazaifu_mac_1g2``
into ``build/dazaifu_mac_1g2/handoff/`` and committed in
``handoff/dazaifu_mac_1g2/``. Its file names begin with ``dazaifu_mac_1g2``
where the table below has ``dazaifu_mac``, while the LEF macro and the
Liberty cell keep the name ``dazaifu_mac``. ``make check-pins
LEVEL=dazaifu_mac_1g2`` compares its size and pins with the released
abstract.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - File
     - Content
   * - GDS
     - ``dazaifu_mac.gds``
     - The signed-off layout, with fill.
   * - LEF
     - ``dazaifu_mac.lef``
     - Outline, signal pins, M1 to M7 blocked, ``VDD`` and ``VSS`` on the
       M8 and M9 straps.
   * - Liberty
     - ``dazaifu_mac_SS.lib``, ``dazaifu_mac_SS_min.lib``, and the same
       for TT and FF
     - Timing models at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C): the
       late model for max and the early model for min analysis, with the
       tile's derates in their arcs.
   * - Liberty, shift
     - ``dazaifu_mac_shift_SS.lib``, ``dazaifu_mac_shift_SS_min.lib``,
       and the same for TT and FF
     - The same for scan shift on ``clk_scan``, with ``test_mode`` and the
       scan flops held as in the shift SDC.
   * - Netlist
     - ``dazaifu_mac.v``, ``dazaifu_mac_pg.v``
     - The final netlist without taps, fill and decap, and with every cell
       and its supply pins.
   * - SPEF
     - ``dazaifu_mac_SS.spef`` and the same for TT and FF
     - Parasitics of the final layout. The kit has one set of extraction
       rules, so the three are one extraction.
   * - SDC
     - ``dazaifu_mac_func_SS.sdc``, ``dazaifu_mac_shift_SS.sdc``, and the
       same for TT and FF
     - Constraints for each mode and corner, every budget a number from
       the ``clk`` pin. Each file reads on the netlist and on a chip around
       the timing model of its mode.

Read both models of a corner (``read_liberty -max`` and ``read_liberty
-min`` in OpenSTA) and time the model with a propagated clock. With an
ideal clock OpenSTA moves the model's ``clk`` pin early by its clock tree
path, as a balanced tree would, and the budgets no longer count from the
pin. The models cannot tell the ``clk`` edges on which ``clk_lite`` rises
from the others, so the AXI4-Lite paths between the tile and the 550 MHz
domain take two ``clk`` periods for setup and hold on the launching edge,
as the functional SDC sets them. Time scan shift with the shift models and
the shift SDC, which reads on them as on the netlist.

The models are characterized at the slew that the BUFx4 driver of the
hand-off SDCs gives each input (27 ps at ``clk`` at SS). If you drive
``clk`` with a much sharper or slower edge, time the netlist instead.

The read-back of the hand-off views found every port's slack in the model
within 2.2 ps of the netlist's at SS (1.6 ps at TT, 1.3 ps at FF) in the
1.1 GHz grade, and within 2.2, 1.6 and 1.4 ps in the 1.2 GHz grade. The
hand-off SDCs put the AXI4-Lite inputs up to 23.6 ps (1.2 GHz grade
23.9 ps) below the tile's own sign-off at SS, because a chip register
shares no clock path with the tile's registers.


What the chip must check
------------------------

The tile's sign-off leaves these to the chip:

- The SRAM macros have only a typical timing view, generated with their
  internal clock latency and derated by 10%. Every timing figure that
  crosses an SRAM is an estimate until you re-time the tile with corner
  views of the macros.
- Sign-off ran the DRC deck on sampled windows only. On each grade's
  layout the release run's draw of 120 of the die's 600 windows passed.
  Run the full deck on the chip's GDS over the tile.
- The static drop covers the tile's own 3% with the bump array of
  `Power`_. Add the drop of your package, bumps and upper grid, and analyse
  the tile again if your bumps lie elsewhere.
