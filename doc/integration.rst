Dazaifu-MAC integration notes
=============================

Dazaifu-MAC is a hard tile that multiplies wide unsigned integers, and the
accelerator carries sixteen copies of it. Each copy is one flat ASAP7 block
with its own clock tree, power grid and scan chains. This note tells you how
to connect, clock, reset, power and time a tile in the chip. Its behaviour at
the ports and registers is given in *Dazaifu-MAC interface*, and its design
in *Dazaifu-MAC specification*.


Ports and edges
---------------

The stream ports face the router on the west edge, the control ports face
the AXI4-Lite controller on the south edge, and the clock enters on the north
edge near the northeast corner, where the chip's spine taps it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 14 14

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``clk``
     - North, at lane 3's channel
     - (source)
     -
     -
   * - ``s_axis_*``, ``m_axis_*``
     - West, within the middle band
     - ``clk_main``
     - 360 ps
     - 380 ps
   * - ``lite_phase``
     - South, in the operand channel
     - ``clk_main``
     - 360 ps
     -
   * - ``s_axil_*``, ``irq``
     - South, in the operand channel
     - ``clk_lite``
     - 950 ps
     - 1,000 ps
   * - ``aresetn``, ``lite_aresetn``
     - South, in the operand channel
     - async
     -
     -
   * - ``scan_en``, ``test_mode``
     - South, in the operand channel
     - static
     -
     -
   * - ``scan_in``, ``scan_out``
     - South, in the operand channel
     - ``clk_scan``
     - 3 ns
     - 3 ns

The delays are the largest that the tile accepts, with 0 as the smallest. In
shift mode every port has 3 ns of input and output delay against
``clk_scan``. Every port is timed as driven by a ``BUFx4_ASAP7_75t_L`` and
loaded with 5 fF.

The delays count from the mean arrival of the clock at the tile's registers,
not from the ``clk`` pin. When you build the chip's clock tree, treat the
tile's ``clk`` pin as a sink whose latency is the tile's insertion delay, so
that the tile's registers are clocked together with the router's and the
controller's.

No output depends combinationally on an input, so you can chain the tile's
port paths with any other block's without a combinational loop or a
through-path budget.


Clocks
------

``clk`` is the 1.1 GHz (909 ps) controller clock of the chip's DDR5-4400
channels, shared so that the streams need no crossing. Inside the tile it is
``clk_main``. The AXI4-Lite port runs on ``clk_lite``, which a clock gate in
the tile makes from ``clk`` by passing every other rising edge. ``clk_lite``
has a period of 1,818 ps and is high for 454.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - Insertion delay from ``clk`` to the ``clk_main`` registers
     - 350 ps
     - Not yet measured
   * - Insertion delay from ``clk`` to the ``clk_lite`` registers
     - 420 ps
     - Not yet measured
   * - Skew, registers and SRAM clock pins with internal latency
     - 80 ps
     - Not yet measured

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
two flip-flops. You can assert and release them at any time and in any
order, independently of each other and of ``lite_phase``.

Hold each reset low for at least 16 ``clk`` cycles, with ``clk`` running and
``lite_phase`` alternating. A shorter pulse, including a glitch, can reset
part of the tile and not the rest, so drive both resets glitch-free. Reset
the AXI4-Lite controller together with ``lite_aresetn``, because a
transaction in progress is abandoned. What each reset does at the ports is
given in *Dazaifu-MAC interface*, section Resets.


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
   * - Longest chain
     - Not yet measured


Power
-----

The tile has one supply, VDD and VSS, on straps on M8 (horizontal) and M9
(vertical). Its signals use M1 to M7, so treat the tile as a routing blockage
up to M7 and plan chip-level wires over it only where its M8 and M9 straps
leave room.

The tile's static drop is held within 3% on each rail, measured from the
bumps. Its analysis assumes bumps at a 50 um pitch for each rail, each a
16 um pad over the M9 straps, the VDD and VSS arrays offset from each other
by 25 um in x and y, and the whole array centred on the tile: with the die's
lower left corner at (0, 0), the first VDD bump lies at (13.48, 14.02) um
and the first VSS bump at (38.48, 39.02) um. ``make bumps`` writes the
points that the analysis uses (``signoff/dazaifu_mac.power.toml``). The
drop in the chip's grid, bumps and package adds to the tile's, so the
chip's own share of the drop budget lies outside these 3%. If the chip's
bump array does not line up with the tile as modelled, run the tile's drop
analysis again with the real bump positions. The drop is worst at the
SRAMs in the corners, and in the grid trials (the power grid record in
``runs/``) an array 11 um further north-east raised it by about a third.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - SRAMs (16 x 4.5 mW and 8 x 2.5 mW)
     - 92 mW
   * - Logic on the workload
     - Not yet measured
   * - Static drop, each rail
     - Limit 3%, not yet measured


Outline
-------

The outline is a 1.5:1 rectangle, long side east-west, fixed at RTL freeze.
The pin positions are fixed with it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Core, first estimate
     - 320 x 213 um
   * - Outline at RTL freeze
     - Not yet measured


Hand-off views
--------------

The Makefile builds every view from the routed database of the tile.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The full layout, with fill.
   * - LEF
     - Abstract with pins, routing blockages on M1 to M7 and the M8 and M9
       supply straps.
   * - Liberty
     - Timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), one file a
       corner. Each is written with that corner alone loaded, and from an
       SDC without the ``clk`` port's driving cell, so that no arc carries
       a driver delay that your own tree replaces.
   * - Netlist
     - The final netlist, with scan.
   * - SPEF
     - Parasitics of the final layout, one file a corner.
   * - SDC
     - Constraints for ``func`` and ``shift``, with every latency assumption
       written out.
   * - Clock-tree report
     - The tree traced from the ``clk`` port to every register and SRAM clock
       pin.

The SRAM macros have only a typical timing view, generated with their
internal clock latency added. Timing figures that rest on these views are
estimates.
