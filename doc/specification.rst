Dazaifu-MAC specification
=========================

Dazaifu-MAC is the wide-integer multiply-accumulate tile of the public-key and
homomorphic-encryption accelerator. It computes the full product of two
unsigned operands of up to 8,192 bits, for Montgomery multiplication in RSA
and ECC and for CRT reconstruction in homomorphic encryption. The tile has
``LANES`` lanes, and each lane builds one product at a time from 32-bit limbs.
It is built in ASAP7 and hardened flat. Two speed grades are built from the
same RTL, top module and scripts: the 1.1 GHz grade, level ``dazaifu_mac``,
and the 1.2 GHz grade, level ``dazaifu_mac_1g2`` (see `Speed grades`_).
Figures in this document are those of the 1.1 GHz grade unless a section
says otherwise.

You set the lane count with the parameter ``LANES``. Four lanes are planned,
and three is the only other value, for use if synthesis shows that four do
not fit. Throughput scales with the number of lanes. What you see at the
ports and registers is given in *Dazaifu-MAC interface*. This document
describes how the tile is built and derives its main sizes and margins.

Figures marked "release run" come from release 1.3, one ``make signoff``
from a clean checkout of commit 33e4e39, which lays out and signs off both
grades. Release 1.4 (commit f5947fd) has the same RTL, floorplan, clock tree and
constraints, with the ``clk`` pin drawn 96 nm wide and the layout routed
anew with keep-outs around the power grid's M3 pads. Its clock figures lie
within 2.3 ps of the release-run figures given here (the 1.2 GHz grade's
SS model gives 326.6 ps falling in place of 324.3 ps), and its setup
slack at SS is +9.0 ps and +8.6 ps in place of +12.2 ps and +6.1 ps;
README gives its figures.

.. list-table:: Build figures
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - ``LANES``
     - 3, chosen at the first synthesis (see `Lane count`_)
   * - Cells after synthesis
     - 62,414 with three lanes at the first synthesis, 62,261 in the release
       run; 82,866 with four (about 50,000 estimated)
   * - SRAM macros
     - 18 for three lanes (12 ``fakeram_256x128``, 6 ``fakeram_256x64``)
   * - Utilization of the routed design
     - 54.12% in the release run (target 54%), 52.2% in the first full pass
       on the first outline (see `RTL freeze`_)
   * - Outline
     - Core 293.76 x 194.4 um, die 298.08 x 198.72 um (59,234 um2), see
       `Floorplan`_


Lane count
----------

The lane count was set by the first synthesis of the full RTL (OpenROAD flow
scripts, Yosys and ABC at the slow corner, LVT, RVT and SLVT cells). Both
configurations were synthesized from the same sources, at commit
``c767e48``.

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``LANES``
     - Cells
     - Cell and macro area
     - Distance from 50,000 cells
   * - 4
     - 82,866
     - 38,510 um2
     - 32,866
   * - 3
     - 62,414
     - 28,933 um2
     - 12,414

Three lanes come nearest the estimate of 50,000 cells, so ``LANES`` is 3. A
lane is about 20,450 cells, of which the multiplier is about 6,500, and the
shared logic is about 1,060 cells. Throughput scales with the lanes, and each
lane computes every product in the 4,096 cycles of `Latency and
throughput`_. With four lanes a lane's result can wait for the results of
other lanes that leave first, 127 cycles each, so that a single interval
between two of its last result words can exceed 4,320 cycles; three lanes
keep the figure. The four-lane
configuration stays supported and has its own testbench target.

Hierarchy
---------

The flow finds macros and clock gates by their instance names, so the names
below are fixed.

.. list-table:: Tile
   :header-rows: 1
   :widths: 32 24 44

   * - Instance
     - Module
     - Function
   * - ``gen_lane[L].u_lane``
     - ``mac_lane``
     - One lane, L = 0 to ``LANES`` - 1
   * - ``u_stream_in``
     - ``mac_stream_in``
     - Skid registers on the stream inputs, operand checks and error
       events, dispatch by ``s_axis_tdest``
   * - ``u_result_arbiter``
     - ``mac_result_arbiter``
     - Round-robin output of whole results
   * - ``u_regfile``
     - ``mac_regfile``
     - AXI4-Lite registers and ``irq``
   * - ``u_main_reset_sync``, ``u_lite_reset_sync``
     - ``mac_sync``
     - Reset synchronizers
   * - ``u_lite_gate``
     - ``mac_clock_gate``
     - Gate that makes ``clk_lite``

.. list-table:: Lane
   :header-rows: 1
   :widths: 32 24 44

   * - Instance
     - Module
     - Function
   * - ``u_operand``
     - ``mac_operand_buffer``
     - A and B buffers, ``u_sram_a`` and ``u_sram_b`` (``mac_sram_256x64``)
   * - ``u_sequencer``
     - ``mac_sequencer``
     - Schedule of limb pairs and bank slots
   * - ``u_mul``
     - ``mac_mul32``
     - 32 x 32 multiplier
   * - ``u_acc``
     - ``mac_column_acc``
     - Column accumulator with banks ``gen_bank[K].u_bank``
       (``mac_sram_256x128``), K = 0 to 3
   * - ``u_resolve``
     - ``mac_carry_resolve``
     - Carry resolution and result output registers
   * - ``u_gate``
     - ``mac_clock_gate``
     - Lane clock gate

Each SRAM wrapper names its macro ``u_macro``, and each clock-gate wrapper
names its cell ``u_cell``. Bank 2 of lane 1, for example, is
``gen_lane[1].u_lane.u_acc.gen_bank[2].u_bank.u_macro``. SRAMs, clock gates
and synchronizers are instantiated only through these wrappers.


Lane datapath
-------------

A lane computes the product by operand scanning. Row ``i`` takes limb
``a[i]`` and walks ``b[0]`` to ``b[nb-1]``, so the product ``a[i] * b[j]``
adds its low half to column ``i+j`` and its high half to column ``i+j+1``.
Columns are 32 bits wide, and a product of ``na`` by ``nb`` limbs has
``na+nb`` result limbs.

Operand buffer
~~~~~~~~~~~~~~

The operand buffer contains one 256x64 SRAM for A and one for B. Entries 0
to 127 form half 0 and entries 128 to 255 form half 1. A half holds one
operand of up to 128 words (8,192 bits), two limbs to a word. Product ``k``
uses half ``k mod 2`` of each buffer, so the stream fills one half while the
lane reads the other. A lane needs one B word every two cycles and one A word
every two rows, so a stream write to a buffer that the lane is reading waits
at most one cycle. The operand buffer and its SRAMs run on the free-running
``clk``.

Multiplier
~~~~~~~~~~

``mac_mul32`` is a 32 x 32 unsigned multiplier with partial products, a
compressor tree and four register stages. The last stage is a 64-bit
carry-propagate adder, so the product leaves as one exact 64-bit word. A
carry-save pair from the tree is exact only modulo 2^64, and splitting such a
pair at bit 32 can add 2^64 to the result.

Column accumulator
~~~~~~~~~~~~~~~~~~

The accumulator contains four 256x128 banks interleaved by column. Column
``c`` lives in bank ``c mod 4`` at address ``{half, c / 4}``, which gives
128 columns to each half of each bank. An entry holds the column's 64-bit sum
word in bits 63:0 and its 64-bit carry word in bits 127:64.

A column receives the low halves of the products with ``i+j = c`` and the
high halves of those with ``i+j+1 = c``, at most 256 of each for 8,192-bit
operands. Its 512 terms are each below 2^32, so its value stays below 2^41,
and a 64-bit word has 23 bits to spare. The sum and carry words wrap modulo
2^64, while their sum stays exact. No column resolves before the product is
complete.

The accumulator keeps a window of two columns in registers. In each cycle the
product's low half is compressed into window column ``c`` and its high half
into column ``c+1``, by a 3:2 compressor on each column's sum and carry
words. Column ``c`` then leaves the window and is written back, and the next
column enters it from its bank. The steady state is one bank read and one
bank write a cycle. At the start and end of a row it peaks at two reads and
two writes, which is 512 bits a cycle through the adders.

A column is read from its bank R cycles before the compression that first
needs it and written back W cycles after the compression that retires it.
In any cycle the column being read is then R + W + 1 columns ahead of the
column being written. If R + W + 1 were a multiple of 4, both accesses would
fall on one single-port bank in every cycle and the lane would lose about a
quarter of its throughput. The schedule uses R = 3 and W = 1, so the read
always goes to the bank after the one being written. The sequencer inserts a
bubble wherever a row boundary or carry resolution would still put two
accesses on one bank, and ``mac_column_acc`` asserts that no bank is read and
written in the same cycle.

A column touched for the first time in a product is marked fresh (every
column of row 0, and column ``i+nb`` of row ``i``). Its read data is replaced
by zero, so the banks never have to be cleared.

The accumulator is double-buffered by ``half``. Product ``k`` accumulates in
one half while product ``k-1`` is resolved from the other. The next product
starts in the cycle after the last row of the previous one, provided that its
operands are loaded and the half it needs has been resolved.

Carry resolution
~~~~~~~~~~~~~~~~

``mac_carry_resolve`` reads each finished column once and adds its sum word,
its carry word and the incoming carry in one 64-bit three-input add. Bits
31:0 are the result limb, and bits 63:32 are carried into the next column in
the next cycle. Resolution handles one column a cycle. It takes any bank that
the window leaves idle in a cycle and always yields to the window. Two limbs
make one result word, which waits in the result output registers until the
result arbiter takes it.

Sequencer
~~~~~~~~~

``mac_sequencer`` is the one control-heavy unit of the lane. It performs the
following duties:

* starts a product when both operand halves are loaded and the accumulator
  half is free, and latches the two lengths,
* issues the operand reads and steps ``(i, j)`` over the rows,
* owns every bank slot and gives idle slots to carry resolution,
* marks fresh columns,
* detects the read-after-write hazard between short rows and stalls,
* hands the finished half to carry resolution and frees the operand halves
  after their last read.


Latency and throughput
----------------------

Cycle 0 is the cycle in which the B buffer captures its read address.

.. list-table:: Schedule of one limb product
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Stage
   * - 0
     - Operand SRAM read
   * - 1 to 2
     - Operand transport to the lane, two registers in every lane so that all
       lanes share one schedule
   * - 3 to 6
     - Multiplier stages, the last one the carry-propagate adder
   * - 4
     - Window read of the entering column captured by its bank (R = 3)
   * - 7
     - 3:2 compression into the window, result registered
   * - 8
     - Write-back of the retired column captured by its bank (W = 1)

A limb product reaches its columns in cycle 7 and its bank in cycle 8, which
meets the specification's limit of eight cycles from the operand read.
Resolution carries into the next column in one cycle.

A back-to-back 2,048-bit product has 64 rows of 64 limb products. With 64
limbs a row, the two reads and two writes at a row boundary fall on four
different banks, so no bubble is needed and the product takes 4,096 cycles
plus the pipeline fill.

.. list-table:: Throughput budget for 2,048-bit products
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Cycles
   * - Limb products, 64 x 64
     - 4,096
   * - Longest interval for 0.95 limb products a cycle (4,096 / 0.95 = 4,311.6)
     - 4,311
   * - Allowance for fill and bubbles (4,311 - 4,096)
     - 215
   * - Specification's ceiling (0.948 limb products a cycle)
     - 4,320
   * - Measured (``FIGURE product_cycles``), release run
     - 4,096 on every lane, 1.000 limb products a cycle

The binding figure is 4,311 cycles, because 4,320 cycles gives only 0.948
limb products a cycle. Rows shorter than about seven limbs stall on the
read-after-write hazard between rows, so short operands run below one limb
product a cycle.


Interfaces
----------

The AXI4-Stream ports carry operands in and results out on ``clk_main``, and
the AXI4-Lite port carries control and status on ``clk_lite``. Their
behaviour is given in *Dazaifu-MAC interface*, and their edges and budgets in
*Dazaifu-MAC integration notes*, sections Outline and placement and Port
timing.

Every stream input passes a skid register, and ``s_axis_tready`` comes from a
register. The stream input judges an operand on the edge that takes its
first word: the lane number, the lane's ``LANE_ENABLE`` bit as the main
domain holds it on that edge, and the order rule from counts of the
operands kept for each lane. The decision travels with the word through
the head and skid registers, so a word that waits for a free half keeps
the fate that it arrived with, and the error pulse leaves on the next
edge. Dropped operands never reach the lanes. The lanes cut only the words
past 128 of an overlong operand, which the stream input also counts. No output depends combinationally on an input, because an
input-to-output path would have only 909 - 360 - 380 - 30 = 139 ps at the
slow corner (63 ps in the 1.2 GHz grade), less than the port buffers and a
lane select take before any wire.

Signals between ``clk_main`` and ``clk_lite`` are timed as synchronous paths
of one main period. A signal from the main domain to the lite domain must be
a level or must hold for two main cycles, because the lite domain samples
only every other main edge.


Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 10 50 26

   * - Clock
     - Mode
     - Source
     - Period
   * - ``clk_main``
     - func
     - Port ``clk``
     - 909 ps
   * - ``clk_lite``
     - func
     - Output of ``u_lite_gate``, edges 1, 2 and 5 of ``clk_main``
     - 1,818 ps, high for 454.5 ps
   * - ``clk_scan``
     - shift
     - Port ``clk``
     - 10 ns

These are the periods of the 1.1 GHz grade. The 1.2 GHz grade's are given
in `Speed grades`_, where the chip's lite clock runs at 600 MHz. What this
document says of the 550 MHz clock holds for that clock.

``clk_lite`` is ``clk_main`` through an integrated clock gate that passes
every other rising edge. The gate's enable is ``lite_phase`` registered twice
on ``clk_main`` by two plain registers without reset. ``lite_phase`` is high
in the main cycle before each rising edge of the chip's 550 MHz clock, so
after two registers the enable is high in the cycle that ends with that edge,
and ``clk_lite`` rises together with the 550 MHz clock. With one register
the enable would be high one cycle early and the gate would pass the main
edge after the 550 MHz edge, which puts every AXI4-Lite output 909 ps late at
the controller. The phase comes from the chip's clock generator, so all
sixteen tiles and the AXI4-Lite controller agree on it, and no reset moves
it.

The modes are ``func`` and ``shift``. The flow's own SDC leaves ``scan_en``
and ``test_mode`` free, so that one repair covers both modes. OpenSTA passes
no edge through an ASAP7 clock gate whose enable or test enable is held at 1,
so holding them in the flow would leave the gated registers untimed. The
sign-off SDCs hold the values below by case analysis.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - Clocks
     - Held by case analysis
   * - func
     - ``clk_main``, ``clk_lite``
     - ``scan_en`` = 0 and ``test_mode`` = 0 at the ports, ``scan_in`` = 0,
       since the chip drives the scan inputs low outside test. ``scan_out``
       is then constant low.
   * - shift
     - ``clk_scan``
     - ``test_mode`` = 1 at the port, and scan enable = 1 at the SE pins of
       the scan flip-flops. The test enables of the clock gates stay free, so
       that ``clk_scan`` reaches every register. Every other port has delays
       against ``clk_scan``.


Resets
------

``aresetn`` and ``lite_aresetn`` are asynchronous and active low. Each passes
a two-flop synchronizer (``mac_sync``, plain flip-flops without reset that
sample the raw level) clocked by ``clk_main``. Every other register resets
synchronously from an active-high internal reset, and the lite registers
take theirs at the lite rate, on ``clk_lite``. The ready and valid registers
of each port clear on the synchronizer's output, and the logic behind the
port takes the reset one ``clk_main`` register later (two for the lite
registers, which see every other main edge). A port is therefore already
quiet on every edge at which the logic behind it takes its reset, and no
handshake completes on such an edge. No register has an
asynchronous reset, which the kit's scan flip-flops lack. Neither reset stops
or moves ``clk_lite``.

Each lane gate is enabled while the main reset is asserted, so a stopped lane
still takes its reset. Without this, a lane that came up from power-on or
scan shift with a random valid bit would keep its state through any reset
and send a result word that no operand produced.

A reset input must be held low for at least 16 ``clk`` cycles, with ``clk``
running and ``lite_phase`` alternating. The figure adds the delays of the
reset path to the time that the reset must be held, which errs on the long
side.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 44 12 44

   * - Step
     - Cycles
     - Reason
   * - Synchronizer
     - 3
     - Two flip-flops, and up to one cycle lost because the input is
       asynchronous
   * - Clock-gate latch
     - 1
     - A lane gate passes its first edge one cycle after the reset enables it
   * - Registered reset copies
     - 2
     - The logic's reset after the ports', and each lane's copy that
       limits the fanout (two stages for the lite registers)
   * - Two ``clk_lite`` edges
     - 4
     - The lite registers see one main edge in two
   * - Margin
     - 6
     - Rounds the sum of 10 up to 16
   * - Minimum length
     - 16
     -

The outcome of each reset at the ports is given in *Dazaifu-MAC interface*,
section Resets.


Clock gates
-----------

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 28 48 24

   * - Instance
     - Enable
     - Test enable
   * - ``u_lite_gate``
     - ``lite_phase`` after two registers on ``clk_main``
     - ``scan_en``
   * - ``gen_lane[L].u_lane.u_gate``
     - Lane has work, a bank access is pending in an SRAM input register,
       or the main reset is asserted
     - ``scan_en``

Each wrapper contains the kit's latch-based integrated clock gate (pins
``CLK``, ``ENA``, ``SE``, ``GCLK``). The lane datapath (sequencer, multiplier,
accumulator with its banks, carry resolution and result output registers)
runs on the lane gate's output. A lane gate stays enabled while an access
waits in a falling-edge SRAM input register, because closing the gate would
suppress the rising edge that performs the access. With ``scan_en`` as every
gate's test enable, the registers behind the gates receive ``clk_scan`` in
shift mode. No other clock gates are inferred.


SRAMs
-----

Every register that drives an SRAM input (address, write data, write enable,
chip enable) is clocked on the falling edge of the SRAM's clock and sits in
the wrapper beside the macro pins. Each SRAM input then has half a cycle of
hold margin and needs no hold buffer. The setup paths on either side of these
registers are half a cycle long and contain only a register, a select and a
short wire. Each SRAM clock pin is clocked ahead of the mean register
arrival by the macro's internal latency L (see below and `Clock
distribution`_), so a falling-edge input register launches about L after
the edge at its SRAM's pin, and the setup path into the macro loses L.

.. list-table:: Half-cycle paths at a 256x128 input (909 ps clock)
   :header-rows: 1
   :widths: 34 22 44

   * - Path
     - Edges
     - Margin before register delays, wire and skew
   * - Lane logic to SRAM input register, setup
     - Rise to fall
     - 454.5 - 30 = 424.5 ps, less the register's setup
   * - SRAM input register to macro, setup
     - Fall to rise
     - 454.5 - 30 - 10 - 40 = 374.5 ps
   * - SRAM input register to macro, hold
     - Fall to previous rise
     - 454.5 - 8 - 90 = 356.5 ps, not counting the L by which the register
       launches late

Without these registers the 2,800 SRAM inputs of four lanes (16 x 138 on
the banks, 8 x 74 on the operand buffers) would each need about 90 ps of
hold at the internal clock. That is about 10,000 hold buffers, near 9% of the
cell area, against a limit of 10%.

The macros clock their arrays a fixed internal latency L after the clock pin,
40 ps for a 256x128 and 30 ps for a 256x64, which the kit's abstract views
leave out. The timing views used by the flow and at sign-off are copies
generated at build time, with clock-to-output + L, setup - L and hold + L.

.. list-table:: SRAM timing views
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - Kit view
     - 256x128, L = 40
     - 256x64, L = 30
   * - Clock to output
     - 218
     - 258
     - 248
   * - Setup
     - 50
     - 10
     - 20
   * - Hold
     - 50
     - 90
     - 80

The generated views remain single typical views, so the 10% derate for
instances with only a typical view applies to them. Every timing figure that
rests on them is an estimate.


Floorplan
---------

The outline is a 1.5:1 rectangle with its long side east-west. It is sized
for 54% utilization, counting standard cells, taps and macros over the core
area of the routed design. The routed design of the first full pass covers
30,883 um2, so 54% calls for a core of about 57,190 um2. The core height is
a whole number of 2.16 um (eight rows and 45 M4 tracks), so that macros
flush with the south and north edges keep their pins on track, and its
width is a whole number of 0.432 um (two sites and nine M5 tracks).

.. list-table:: Three-lane outline
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - Die, 1.5:1, with 2.16 um on every side
     - 298.08 x 198.72 um (59,234 um2)
   * - Core, 680 sites by 720 rows
     - 293.76 x 194.4 um (57,107 um2)
   * - Utilization of the first pass's routed 30,883 um2
     - 54.1%
   * - 12 banks of 16.72 x 84 um
     - 16,854 um2
   * - 6 operand SRAMs of 16.72 x 42 um
     - 4,213 um2
   * - Macro area
     - 21,067 um2 (37% of the core)
   * - Middle band (194.4 - 2 x 84)
     - 26.4 um, 25.296 um at the operand slice
   * - Operand channel, lane channels
     - 42.388 um, 39.204 um

All macros sit in two rows, one flush with the south core edge and one flush
with the north core edge, 84 um tall. The middle band between them carries
the east-west buses, the multipliers and the sequencers. From west to east
the core is divided into the operand slice and one slice for each lane. The
eight macro columns take 133.76 um of the 293.76 um, and the four channels
share the rest, the operand channel 3 um more than a lane channel.

.. list-table:: Columns, west to east
   :header-rows: 1
   :widths: 18 14 44 24

   * - Slice
     - Width (um)
     - Contents
     - Channel (um)
   * - Operand
     - 75.828
     - Two columns of three ``fakeram_256x64`` (lanes 0 and 1 stacked in the
       south row, lane 2 in the north row), facing a channel with the stream
       input, operand write and read arbitration, result arbiter, register
       file and reset synchronizers
     - 42.388
   * - Lane 0 to 2
     - 72.644 each
     - Two columns of ``fakeram_256x128`` (one bank in each row of each
       column), facing the lane channel, which holds every register of the
       lane
     - 39.204

The macro column west of a channel is placed ``MY`` (pins east), and the one
east of it ``R0`` (pins west). No macro is flipped about the X axis, so bit
``k`` of each of a lane's four banks lies at the same height in its row, and
every clock pin lies near the top of its macro. Macro columns that meet back
to back abut, and the outer columns are flush with the west and east core
edges.

Macros stacked one above the other never abut. Every fakeram has M4 pins
48 nm from its lower and upper edges and an M4 obstruction up to its edges,
so an abutting neighbour leaves those pins without a legal route. In the
operand slice, lane 1's SRAMs stand 1.104 um (four rows, rounded up to 23 M4
tracks so that their pins stay on track) above lane 0's, and a hard
placement blockage covers the gap. The stack is 85.104 um tall. Apart from
the stack gaps, no gap narrower than 14 um is left between a macro and
another macro or the core edge. Operand read data travel east in the middle
band to each lane, and result words travel west to the operand slice.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 44 56

   * - Ports
     - Position
   * - ``s_axis_*``, ``m_axis_*`` (139 pins)
     - West edge, within the middle band
   * - ``s_axil_*``, ``irq``, ``lite_phase``, resets, ``scan_*``,
       ``test_mode`` (128 pins)
     - South edge, in the operand channel, since the south macro row covers
       the rest of the edge
   * - ``clk``
     - North edge at the northeast corner, on M7 over lane 2's east bank
       column, 1 um inside the core's east edge; 96 nm wide (three times
       the minimum, since the kit's M7.W.3 forbids an even multiple) and
       512 nm long

The 139 stream pins get about 150 nm each over the 21.3 um of the middle
band left clear of the stacked operand SRAMs and the north row by 2 um, and
the 128 south pins about 300 nm each over the 38.4 um of the operand
channel.


RTL freeze
----------

The RTL is frozen at commit ``f951da0``, the last change to the logic of
``rtl/``, after the first full pass of the flow to GDS. That pass called for
no further change to the logic. A later change to the RTL needs a reason
from a report, a review or a failing test.

The outline was first fixed at the core of that pass, 297.648 x 198.72 um,
the smallest 1.5:1 core that kept a 30 um middle band. The band width was an
estimate, not a requirement, and the routed design filled only 52.3% of that
core (layout run of commit ``677a576``), under the 54% target. The outline
was therefore corrected to the one above, derived from the 54% target and
the first pass's routed area, with the middle band taking what is left. The
die area is held to at most 59,400 um2 by a goal of the locked limits.

Clock distribution
------------------

The tree is designed, not left to the tree builder. The flow's tree stage
builds it in this order:

#. The ``clk`` pin stands at the northeast corner, and its net runs west
   over lane 2's east bank column to the root buffer (BUFx24, SLVT) at the
   top of lane 2's channel. That first segment counts in the insertion
   delay. The root drives the trunk down the channel to a repeater
   (BUFx24, SLVT) where the trunk turns into the middle band, and the
   repeater drives it west to the band buffer at the tile's centre.
#. The band buffer (BUFx24, SLVT) drives the middle band from the centre to
   a tap at every channel, the operand slice and each lane. Feeding the taps
   from the centre halves the difference in trunk length between the taps.
#. At each tap sit the channel's clock gate (the lite gate in the operand
   slice, the lane gate in a lane, each upsized to ICGx4 in SLVT) and a
   buffer (BUFx12f, SLVT) for the free-running registers nearest that tap.
   Gated and free registers are therefore the same number of cells below
   the band.
#. Each gate and free buffer drives a spine north and a spine south of the
   band's centre line for its rising-edge registers, and another pair for
   its falling-edge registers (the SRAM input registers), because a buffer
   passes a falling edge about 30 ps later than a rising one at SS. The
   tree builder makes only the leaf clusters under the spines.
#. Each SRAM clock pin gets a buffer (BUFx12f, SLVT) beside it, fed by one
   feeder buffer (BUFx12f) beside its domain's clock gate, or beside the
   nearest tap's free buffer for the free clock, so that no SRAM loads a
   spine.
#. A tree buffer whose registers see the clock more than 8 ps after its
   spine's mean is upsized one step, round by round.
#. A spine whose registers see the clock more than one buffer delay (26 ps)
   before the latest spine's gets a delay buffer ahead of it, round by
   round, because the tree builder balances each spine on its own. The
   falling-edge spines are timed on the falling edge.
#. Each spine then steps its buffer down a ladder of weaker buffers, about
   5 ps a step, until its mean lies within 4 ps of the latest spine's mean
   after step 7; at the ladder's end it gets another delay buffer.
#. A leaf whose registers see the clock more than 14 ps before the mean of
   all registers gets a delay buffer ahead of it, so that the registers at
   the ports stay within the 5% port skew. Registers hung beside buffers on
   a branch net get a delay buffer of their own instead, so that the
   branch's other leaves keep their timing.
#. Each SRAM's arrival plus its internal latency is brought to the mean
   register arrival: more than 16 ps early, its buffer gets a delay buffer
   ahead of it; more than 4 ps early, its buffer steps down a ladder of
   weaker buffers; more than 4 ps late, one step back. Steps 8 and 10 are
   then repeated once.

The clock nets above the leaves (trunk, gate outputs, spines and the tree
builder's upper levels) are routed on M6 and M7 alone, and the trunk and
the gate outputs carry triple width (96 nm) and double spacing on M7. The
plan's double width is not used, because the kit's rule M7.W.3 forbids a
width that is an even multiple of the 32 nm minimum. On M6 they keep the
default rule, because under each M9 strap the power grid's via stacks leave
an M6 pad on every rail, 216 nm apart, which a wide wire with its spacing
cannot pass, so the router dropped the wide band to M4 under every strap
column. The global router
gives a clock net the lowest layers of its range, so with a range of M4 to
M7 the trunk ended on M4 and M5. Leaf nets, which reach the register pins,
are routed as signals, mostly on M2 and M3. Steps 6 to 10 time the tree on a
global route of the whole design, rerouted incrementally after each edit,
because one placement estimate for every clock net cannot follow both
kinds of net. Every lane's registers lie in its own channel (see
*Implementation flow*), so no leaf tree spans more than one channel. The
record of the tree's versions is ``runs/clock_tree.rst``.

An SRAM's arrival counts as its clock-pin arrival plus its internal latency
L, 40 ps for a ``fakeram_256x128`` and 30 ps for a ``fakeram_256x64``. The
targets hold with the 5% OCV: insertion delay is the latest late arrival
from the ideal edge at the ``clk`` port, and skew the late arrival of one
sink against the early arrival of another, less the spread of the last pin
that their paths share. The figures below are those of the own clock check
in the release run, for both grades, and of the SS timing model in each
grade's hand-off views.

.. list-table:: Clock targets with the 5% OCV, release run
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - 1.1 GHz
     - 1.2 GHz
   * - Insertion delay from ``clk``, ``clk_main``, SS, latest late arrival
     - 350 ps
     - 312.4 ps
     - 326.1 ps
   * - Insertion delay from ``clk``, ``clk_lite``, SS, latest late arrival
     - 420 ps
     - 298.7 ps
     - 303.8 ps
   * - SS timing model's ``max_clock_tree_path`` at ``clk``, rising and
       falling
     - 350 ps
     - 288.6 and 314.0 ps
     - 301.6 and 324.3 ps
   * - Skew over registers and SRAM clock pins, with L, at SS, TT and FF
     - 80 ps
     - 52.0, 53.7 and 56.6 ps
     - 56.6, 54.2 and 56.1 ps

The timing model's path starts at the ``clk`` pin and leaves out the
port's driving cell, which the own check counts. Every SRAM figure rests
on the typical-only SRAM views and is an estimate.


Power
-----

The power straps are on M8 (horizontal) and M9 (vertical). Below them there
are only the followpins and the via stacks down to them and to the SRAMs' M4
supply pins, so signals keep M2 to M7. Static drop is held within 3% of the
supply on each rail.

As built (``flow/pdn.tcl``, record in ``runs/power_grid_m8.rst``):

- M9 straps 1.6 um wide, VDD and VSS alternating every 2.7 um, over the
  whole core.
- M8 straps 0.4 um wide, VDD and VSS alternating every 1.35 um, across the
  whole core, each centred on a rail of its own net, so that it covers no
  rail of the other net. They are drawn by the stage's script after
  pdngen, which cannot place a strap parallel to the rails without taking
  the rails beside it for blocked. Two rows of V8 cuts join each M8 strap
  to every M9 strap of its net that it crosses.
- Via stacks two cuts wide from every M9 strap to every rail of its net,
  and stacks at most four cuts wide from every M9 strap to the SRAMs' M4
  supply pins, except where an M8 strap of the other net passes over the
  pin. All cuts stand 114 nm apart.
- The bumps are modelled on a 50 um array for each rail, the VDD and VSS
  arrays offset by 25 um in x and y and centred together on the die, with
  as many rows and columns as keep every pad over the die. On the present
  die the first VDD bump is at (11.54, 11.86) um and the first VSS bump at
  (36.54, 36.86) um from the die's lower left corner, 24 bumps a rail
  (``make bumps``, release run).

.. list-table:: Power figures
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - Each ``fakeram_256x128``
     - 4.5 mW (54 mW for 12)
   * - Each ``fakeram_256x64``
     - 2.5 mW (15 mW for 6)
   * - Bank density, 4.5 mW over 1,404 um2
     - About 3.2 W/mm2
   * - Tile average
     - Near 2 W/mm2 (estimate)
   * - Workload run at TT, whole tile, release run
     - 169.2 mW, of which 124.6 mW in the SRAMs
   * - Logic power from the workload run, release run
     - 44.6 mW (clock network 9.0 mW, registers 18.8 mW, combinational
       logic 16.8 mW)
   * - Static drop, ``VSS``, release run
     - 1.96% (13.7 mV), limit 3%
   * - Static drop, ``VDD``, release run
     - 1.44% (10.1 mV), limit 3%

A bank pair draws about 3.2 W/mm2, against a tile average near 2 W/mm2, so
the straps are sized for the bank rows. The supply comes from the chip's bump
array at a 50 um pitch for each rail. Each bump is modelled as the source
points on the M9 straps under its 16 um pad, not as a single point, which
would overstate the drop.

The power run and the drop analysis load each SRAM with the power of its
typical view on the workload plus the figure above (69 mW for the 18
macros), so every power and drop figure is an estimate.


Cell limits
-----------

.. list-table:: Cell limits
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Limit
   * - Base threshold flavour
     - LVT
   * - SLVT cells
     - At most 35% of cells
   * - Hold buffers
     - Under 10% of standard-cell area (macros, fill and taps excluded)

Hold repair may use the HB delay cells, which the platform bars by default.


Implementation flow
-------------------

Timing is repaired at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with 5% OCV,
30 ps of setup uncertainty and 8 ps of hold uncertainty. The clock is 909 ps
from the first run.

.. list-table:: Stages
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - ``synth``
     - OpenROAD-flow-scripts with Yosys and ABC, at the slow corner.
       Flip-flops are mapped to cells that have a scan twin.
   * - ``floorplan``
     - Outline, macro rows and columns placed by query on instance names,
       pins by edge, taps.
   * - ``scan``
     - DFFHQN swapped to SDFH and DFFLQN to SDFL by script.
   * - ``pdn``
     - M8 and M9 straps, followpins and via stacks.
   * - ``global_place``
     - Global placement with each lane's cells held in its channel, the
       scan enable tree by location, port buffers and slew repair.
   * - ``stitch``
     - Eight chains by location, falling-edge flops first in each, a
       synchronizer's second stage right after its first, a buffer on each
       ``scan_in`` and an AND gate with ``test_mode`` on each ``scan_out``.
   * - ``detail_place``
     - Legalization and a trial global route for congestion.
   * - ``cts``
     - The designed tree of *Clock distribution*, the constraints read again
       with the tree built, setup repair at SS and hold repair at FF with
       the HB delay cells allowed.
   * - ``global_route``
     - Global routing on M2 to M7, then repair with routed parasitics (slew
       with a 20% margin, capacitance with 10%).
   * - ``fill``
     - Decap and filler cells in both flavours, before detailed routing.
   * - ``detail_route``
     - Detailed routing, with a routing obstruction 7 nm beyond every side
       of each M3 pad of the power grid's via stacks, so that wires keep
       the kit's 25 nm (M3.S.2) from the pads' short ends and long sides,
       and the antenna check.
   * - ``final``
     - The obstructions removed; database, DEF, netlist, extracted SPEF and
       the merged GDS.

Each stage saves its database in ``build/flow/`` (``build/dazaifu_mac_1g2/flow/``
for the 1.2 GHz grade) and runs again only when the
content of one of its inputs changes. A lane's cells are the registers,
gate and banks named for that lane, and every unnamed cell whose fan-out
reaches only them. Global placement keeps them in the lane's channel over the
full core height, and the region is removed before legalization, so that
repair and clock buffers can go anywhere.


Speed grades
------------

The 1.2 GHz grade serves chips whose DDR5-4800 channels run the controller
clock at 1.2 GHz (1:2). It is built from the same RTL, the same top module
``dazaifu_mac`` and the same scripts as the 1.1 GHz grade, and it is a
sign-off level of its own, ``dazaifu_mac_1g2``, with its own locked limits.
The 1.1 GHz grade keeps its targets. This section gives the 1.2 GHz grade's
targets and budgets, and its measured clock figures are in `Clock
distribution`_.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Sign-off level
     - ``dazaifu_mac``
     - ``dazaifu_mac_1g2``
   * - ``clk_main``
     - 909 ps
     - 833 ps
   * - ``clk_lite`` (chip's lite clock)
     - 1,818 ps (550 MHz)
     - 1,666 ps (600 MHz)
   * - ``clk_scan``
     - 10 ns
     - 10 ns
   * - Reset bound to the synchronizers, one main period
     - 909 ps
     - 833 ps
   * - SRAM power for the drop analysis, 256x128 and 256x64
     - 4.5 and 2.5 mW
     - 4.91 and 2.73 mW
   * - Build folder
     - ``build/``
     - ``build/dazaifu_mac_1g2/``

The SRAM power is scaled with the clock, by 1.2 / 1.1, which gives 75.3 mW
for the 18 macros in place of 69 mW. Every other target is the same in both
grades: port delays, uncertainty, OCV, corners, insertion delay, skew,
hold-buffer share, SLVT share, layers and static drop.

The chip's side of every port keeps its 1.1 GHz delay (360 and 380 ps on
AXI4-Stream and ``lite_phase``, 950 and 1,000 ps on AXI4-Lite, 3 ns in
shift), because the router, the AXI4-Lite controller and the clock
generator's ``lite_phase`` net stay where they are and their wires do not get
shorter. The tile's part of each port path takes the whole cut. The
insertion delay (350 ps, 420 ps for ``clk_lite``) and the skew (80 ps with
L) are absolute figures, because the chip balances its sixteen tiles to the
same clock.

The outline and the pins are those of the 1.1 GHz grade, so that the chip's
floorplan takes either grade in the same place. The die is 298.08 by
198.72 um, and every pin has the released layer, position and size. Only
the obstructions of the grade's LEF may differ. The limits hold the die's
width and height as well as its area, and every pin's name, layer and
rectangle must match the released LEF.

The two fixed latencies stand in both grades. A limb product reaches its
columns at most eight cycles after its operands are read, and the
resolution pass carries into the next column in one cycle. The schedule of
`Latency and throughput`_ already uses all eight cycles, so no stage can be
added to the multiplier or the window path. Throughput in cycles is the
same (at most 4,320 cycles for each 2,048-bit product, at least 0.95 limb
products a cycle), and both grades must pass the same testbench unchanged.

Budgets by path class
~~~~~~~~~~~~~~~~~~~~~

With T the main period, each budget below counts 30 ps of setup uncertainty
(8 ps for hold) and the SRAM timing views with L (see `SRAMs`_). The SRAM clock to
output is derated by 10% (258 ps with L, 284 ps derated), and the 5% OCV on
cells and nets falls on the paths themselves. Because each SRAM clock pin is
clocked L ahead of the mean register arrival, a falling-edge SRAM input
register launches about L after its SRAM's pin edge. Each budget covers the
register delays, logic and wire of the path, and the figures are for a
256x128 (L = 40 ps, setup 10 ps, hold 90 ps).

.. list-table:: Budgets by path class
   :header-rows: 1
   :widths: 40 24 18 18

   * - Path class
     - Budget
     - 1.1 GHz
     - 1.2 GHz
   * - Register to register
     - T - 30, less skew
     - 879 ps
     - 803 ps
   * - SRAM read data to the window registers, after the macro
     - T - 30 - 284
     - About 595 ps
     - About 519 ps
   * - Lane logic (rising edge) to a falling-edge SRAM input register
     - T/2 - 30
     - 424.5 ps
     - 386.5 ps
   * - Falling-edge SRAM input register to its SRAM
     - T/2 - 30 - 10 - L
     - 374.5 ps
     - 336.5 ps
   * - SRAM input hold from the falling edge
     - T/2 - 8 - 90
     - 356.5 ps
     - 318.5 ps
   * - Stream input to its skid register
     - T - 360 - 30
     - 519 ps
     - 443 ps
   * - Register to stream output
     - T - 380 - 30
     - 499 ps
     - 423 ps
   * - AXI4-Lite input to its register
     - 2T - 950 - 30
     - 838 ps
     - 686 ps
   * - Register to AXI4-Lite output
     - 2T - 1,000 - 30
     - 788 ps
     - 636 ps
   * - Resets to their synchronizers
     - T
     - 909 ps
     - 833 ps

The half-cycle classes are the ones to read first. The worst setup path of
the first full sign-off at 909 ps ended at lane 2's operand SRAM B address
input (``runs/signoff_first.rst``), and the read address of the easternmost
lane travels about 180 um west to the operand slice in half a cycle. If
that path misses, the sequencer can issue the address a cycle earlier into a
register in the operand slice, so that cycle 0 of the schedule stays where
it is.

Closure of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run closes setup of the 1.1 GHz grade at +12.2 ps with 8.2%
SLVT cells. At 833 ps a full-cycle path loses 76 ps and a half-cycle path
38 ps, so the grade's worst paths must gain about that much. Setup is closed in this order:

#. Read the worst paths of each class at 833 ps on the released floorplan
   at global route.
#. Move the critical classes to SLVT, within 35% of cells, since it costs no
   area.
#. Size and buffer within the area that the fixed die leaves. The core of
   57,107 um2 holds 30,904 um2 in the release run (54.1%).
#. Restructure logic within the same cycle, where a class's report shows
   that no physical fix reaches it.

An RTL change for the grade must be switched by a define that only the
grade's design description sets, so that the 1.1 GHz grade's netlist does
not change.

Faster cells shorten hold paths too. ``shift`` times every port against
the mean arrival of the whole tree, and the AXI4-Lite inputs reach
registers behind the lite gate, so their hold slack in ``shift`` can be
smaller than in ``func``, where the flow's repair sees them. Hold is therefore
repaired at FF in a ``shift`` session as well as a ``func`` one, in both
grades: their flow settings (``flow/dazaifu_mac.tcl`` and
``flow/dazaifu_mac_1g2.tcl``) add the stage ``eco_shift`` to the
engineering change round, which repairs hold with the shift constraints
after the functional repairs. In the release run the worst hold slack of
either grade is +8.1 ps at FF in both modes, on a scan path, and the worst
port path in ``shift`` has 19.3 ps (21.2 ps in the 1.2 GHz grade). Hold is
recorded by mode and path class, and the hold buffers must stay under 10%
of cell area (0.84% and 0.83% in the release run).

On the grade's layout the flow's sizing and buffering closed every class
(lever 3 above) at +6.1 ps, with the same SLVT share as the 1.1 GHz grade
(8.2%), so neither the RTL nor the floorplan differs between the grades.

To build the grade, give make ``LEVEL=dazaifu_mac_1g2`` (the default is
``LEVEL=dazaifu_mac``). The constraints read the main period from
``MAIN_PERIOD_PS``, which make and the flow driver take from the grade's
design description and the sign-off configuration sets for each mode (see
*Dazaifu-MAC constraints*).


Verification
------------

The testbench is written from this specification and *Dazaifu-MAC
interface*, checks every result word against the reference arithmetic, and
ends each run with ``BENCH PASS`` or ``BENCH FAIL``. It also checks that
every AXI4-Lite output changes only after a rising edge of its 550 MHz
reference clock, from which it also derives ``lite_phase``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - Back-to-back 2,048-bit products on every lane. Prints
       ``FIGURE product_cycles`` (the longest interval on any lane between
       the last result words of two consecutive products) and
       ``FIGURE limb_products_per_cycle`` (4,096 divided by that interval).
       Gives the activity for power.
   * - ``test=sizes``
     - 1 x 1 to 128 x 128 words, unequal lengths, all-ones and zero limbs,
       3 x 3 and 0 x 0xFFFF_FFFF, then random lengths on every lane.
   * - ``test=short``
     - Every pair of lengths from 1 to 8 words, and long A against short B,
       which hit the read-after-write hazard between rows.
   * - ``test=orders``
     - The orders A A B B, B A and A1 B1 A2 A3 B2 B3, orders that break the
       rule, overlong operands, disabled and re-enabled lanes, with traffic
       for other lanes queued behind.
   * - ``test=stalls``
     - Random and long holds on ``m_axis_tready``.
   * - ``test=resets``, ``test=reset_sweep``
     - Each reset alone and both together, at the minimum length and at
       random lengths, in mid-traffic, with a stream word and a register
       access in the first cycle after each reset ends. ``lite_aresetn`` is
       released in consecutive main cycles with the ``clk_lite`` phase
       checked each time. The sweep asserts ``aresetn`` at 200 points
       within products.
   * - ``test=crossings``
     - Resets in each cycle around a last result word, a ``LANE_ENABLE``
       write and an error event.
   * - ``test=registers``
     - Register map, write strobes, W1C bits, ``SLVERR``, a read and a write
       on one edge, and ``irq``.
   * - ``test=random``
     - Mixed random episodes, with two seeds.
   * - ``test=unknown_lane``
     - Operands with ``s_axis_tdest`` 6 and 7, which name lane 3, mixed with
       normal traffic.

Every run has a watchdog, and the bank-conflict assertion is active in all of
them. Eight more runs start from random register values (a second Verilator
build with random initial values and a seed for each run): the reset test
from four seeds, the crossing test and the reset sweep from two each, with
the first reset at its minimum length and the two resets released together
or up to seven cycles apart. Each prints a hash of its start state, and the
script fails unless the eight hashes differ. The RTL assertions are held off
until the first release of ``aresetn``, because a random start can fire them
before any reset has acted. Note that a first reset of 4 to 15 cycles
passes in RTL simulation, which does not model the lost capture cycle of
the synchronizers, so only resets of 3 cycles or fewer are seen to fail.
The four-lane configuration has its own script,
``tests/cases/four_lane_run.sh``, with five of these runs. The sign-off gate
simulation repeats the twelve runs on the synthesized and the final netlist
of each grade, from random and all-ones starts. The eight random-start runs,
the four-lane runs and the port-rule cases run on the RTL only.

The port-rule cases (``make port-rules``, 59 runs at three and four lanes)
drive the tile from its ports through the cases that decide when an operand
arrives and when a port is quiet: a kept operand that waits for a free half
while its lane is disabled and enabled again, a word for a disabled lane
taken behind a waiting word, the error bits of words that wait, read
within 4 ``clk_lite`` cycles, and resets swept across the edges of a
pending handshake at each port, where no handshake may complete on an edge
at which the logic behind the port is in reset and every last word taken
must be counted.

.. list-table:: Other checks
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Content
   * - Proof ``formal/mac_mul32``
     - The multiplier's output equals the product, on smtbmc with z3
   * - Proof ``formal/sequencer_mutant``
     - The sign-off mutant that holds the high-high term of the
       read-after-write check at 0 equals the original sequencer, by
       k-induction on smtbmc with z3, so no testbench run can catch it
   * - Mutants and coverage
     - Sign-off mutants from the first passing testbench, coverage from RTL
       freeze
   * - Scan shift simulation
     - A pattern shifted through every chain of the final netlist
   * - Four-state simulation
     - Icarus, no control output unknown after reset
   * - Project targets
     - Hold-buffer share, SLVT share, insertion delay, skew with L,
       outline and utilization

.. list-table:: Results
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Value
   * - Testbench runs
     - The twelve runs pass on the RTL and on the synthesized and final
       netlists of each grade in the release run. The eight random-start
       runs and the 59 port-rule runs pass on the RTL in CI and beside the
       release run's sign-off (``make signoff`` runs both), and the five
       four-lane runs on the RTL in CI. None of these is made on a netlist
   * - Coverage and mutants
     - 100% of lines and branches, 30 of 30 mutants and 19 of 20 control
       mutants caught, in the release run at both levels
   * - Proofs ``formal/mac_mul32`` and ``formal/sequencer_mutant``
     - Pass in the CI run of commit ``221228b`` (``make proof``), which the
       release run does not repeat
   * - Sign-off
     - ``SIGNOFF PASS dazaifu_mac`` and ``SIGNOFF PASS dazaifu_mac_1g2``
       in the release run, with frozen, antenna, levels and faults not
       applicable at either level
   * - Own checks and simulations
     - Pass in the release run at both levels, the read-back of the
       hand-off views within 2.2 ps at SS in either grade (*Dazaifu-MAC
       integration notes*, Hand-off views)
