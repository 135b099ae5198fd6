Clock tree
==========

The tree stage builds the trunk, the taps and the spines by script and
leaves only the leaf clusters to the tree builder (see the specification,
Clock distribution). Three runs decided its present form. Arrivals below are
at SS from placement parasitics with the M6 and M7 clock wire estimate,
before timing repair.

First tree
----------

The first trunk had five buffer levels in LVT: a root under the pin, a
repeater where the trunk turns into the band, a centre buffer, two branch
buffers and four tap buffers, with the gates and free-clock buffers below
the taps::

    clock_root_buffer/Y            30.8 ps
    clock_trunk_turn_buffer/Y      74.5 ps
    clock_trunk_centre_buffer/Y   128.4 ps
    clock_branch_west_buffer/Y    172.4 ps
    clock_tap_0_buffer/Y          198.4 ps
    gen_lane[2].u_lane.u_gate.u_cell/GCLK   292.2 ps
    clock_spine_lane2_north_buffer/Y        373.0 ps

    report_clock_skew: clk_main latency 168.02 .. 872.16, skew 704.15

The trunk alone took 200 ps of the 350 ps budget, and the leaf trees under
the lane gates spanned the tile because the lanes' registers did (see
``lane_regions.rst``). The stage also stopped twice on its way there: the
tree builder wanted a dummy load cell that has no LEF
(``CTS-0118 ... CKINVDCx6p67_ASAP7_75t_L``), so it now runs with
``-dont_use_dummy_load``, and a tap with no free registers left its free
buffer driving nothing.

Second tree
-----------

The trunk lost the turn repeater, the branch buffers and the tap buffers:
the root drives the trunk to the band buffer at the centre, which drives the
band to the gates and free-clock buffers at every tap. Trunk cells, gates,
spines and leaf buffers are SLVT, and the gates are upsized to ICGx4. With
every lane in its channel the arrivals became::

    clock_band_buffer/Y                      118.5 ps
    gen_lane[0].u_lane.u_gate.u_cell/GCLK    173.4 ps
    clock_free_0_buffer/Y                    192.9 ps
    spine clock_spine_free2_south   n    94  min 238.8  max 248.7
    spine clock_spine_lane2_north   n  1861  min 295.3  max 336.9
    spine clock_spine_free0_north   n   349  min 297.2  max 373.7

Small spines arrived 100 ps before the large ones, because the tree
builder balances each spine on its own.

Balanced spines
---------------

A spine whose mean arrival lies more than a buffer delay before the latest
spine's now gets a BUFx2 ahead of it, round by round. A first version with
a 12 ps threshold overshot and raised the latest spine from 340 to 369 ps in
six rounds; with 20 ps the latest stays put::

    balance round 1: spine means 240.0 to 340.4 ps, 12 delay buffers added
    balance round 4: spine means 299.3 to 340.4 ps, 3 delay buffers added
    balance round 6: spine means 322.8 to 340.4 ps, 0 delay buffers added

.. list-table:: Own clock check on the tree stage's database, placement parasitics with the M6 and M7 clock estimate
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Skew, SRAM latency counted (limit 80 ps)
     - 99.9 ps
     - 91.7 ps
     - 85.8 ps
   * - Insertion, ``clk_main`` (limit 350 ps at SS)
     - 378.6 ps
     -
     -
   * - Insertion, ``clk_lite`` (limit 420 ps at SS)
     - 304.2 ps
     -
     -

The latest sinks are the falling-edge input registers of lane 2's operand
SRAMs, at the north end of the operand slice, under the free-clock spine
that starts in the band. The figures of the routed design, from extracted
parasitics, are in the README.

Routed tree of the first layout
-------------------------------

The first layout run (commit 15f851e) missed skew (98.0 ps at SS) and
insertion (408.7 ps). Tracing its latest sinks through the extracted
parasitics at SS showed four causes::

    clock_root_buffer/Y        rise   29.1
    clock_band_buffer/A        rise   98.5   slew 209.5
    clock_band_buffer/Y        rise  146.9
    clkbuf_1_1__f_..._free0_north/Y   rise 292.7
    clkbuf_leaf_5_..._free0_north/A   rise 345.2   slew 169.1
    clkbuf_leaf_5_..._free0_north/Y   rise 392.7

- The 210 um trunk from the corner to the centre buffer had no repeater:
  70 ps of wire and a 209 ps slew into the centre buffer.
- The global router put the clock nets on M4 and M5 (trunk) and M2 and M3
  (branches and leaves), whatever the clock layer range said, while the
  tree was built and balanced on an M6 and M7 estimate. A 40 um branch on
  M2 and M3 reached its leaf buffer with a 169 ps slew.
- A buffer passes a falling edge about 30 ps later than a rising one at
  SS. On leaves shared by rising-edge registers and the falling-edge SRAM
  input registers, the two kinds arrived 30 to 40 ps apart.
- The SRAM clock pins (25 fF each) hung on tree nets far from their
  leaves came 40 to 60 ps later than estimated.

Changes
-------

- A repeater (``clock_turn_buffer``) where the trunk turns into the band.
- The falling-edge registers get spines of their own under each gate and
  free buffer, and the balancing times those spines on the falling edge.
- Each SRAM clock pin gets a BUFx4 beside it, fed from the tree buffer
  within 60 um (or the nearest) whose arrival, plus 18 ps for the buffer
  and the SRAM's internal latency, comes nearest the mean register arrival.
- Clock wires are estimated on M3 and M4.

A trial layout with the first two changes (and a power grid that was not
kept) gave, extracted at SS: latest register 386.1 ps (from 408.7), the
rising and falling registers of a leaf within 4 ps of each other, but
skew 119.3 ps, because the SRAM clock pins, still on tree nets, arrived
at up to 379 ps (419 ps with their latency). The last two changes answer
that. The figures of the layout run with all four are in the README.

Layout runs with the changes
----------------------------

The layout run of commit 138f774 had the repeater, the falling-edge spines,
the M3 and M4 estimate and a BUFx4 beside each SRAM clock pin. Extracted at
SS, its registers spread over 70.0 ps (304.8 to 374.8 ps), but the SRAM
pins arrived at 336 to 392 ps, and with their latency the skew was 127.4 ps
and the insertion delay 392.2 ps (record in ``signoff_second.rst``).

The layout run of commit 677a576 gave each SRAM a BUFx12f, timed each SRAM
with its buffer in place and moved the buffer to the tap that its error
called for, raised the leaves more than 25 ps early, and stopped the spine
balancing at 26 ps. The tree stage logged::

    balance round 1: spine means 240.1 to 389.5 ps, 16 delay buffers added
    balance round 8: spine means 364.2 to 389.5 ps, 0 delay buffers added
    early leaf round 1: register mean 374.6 ps, 4 delay buffers added
    early leaf round 2: register mean 375.0 ps, 2 delay buffers added
    SRAM tap round 1: worst SRAM 77.5 ps from the mean, 17 buffers moved
    SRAM tap round 2: worst SRAM 52.4 ps from the mean, 16 buffers moved

(placement parasitics with the M3 and M4 estimate, which reads about 40 ps
later than the extracted design). Own clock check, extracted:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Skew, SRAM latency counted (limit 80 ps)
     - 91.1 ps
     - 49.6 ps
     - 36.8 ps
   * - Registers alone, earliest to latest
     - 290.2 to 372.0 ps
     - 242.7 to 290.9 ps
     - 213.2 to 250.0 ps
   * - SRAM clock pins with their latency
     - 280.8 to 345.6 ps
     -
     -
   * - Insertion, ``clk_main`` (limit 350 ps at SS)
     - 372.0 ps
     -
     -
   * - Insertion, ``clk_lite`` (limit 420 ps at SS)
     - 311.4 ps
     -
     -

The sign-off command's port skew, which failed at 46.2 ps in the run
before, passes. Skew still misses at SS: the registers alone spread 81.8 ps,
from the operand slice's north free spine to lane 1's north spine, and lane
0's operand SRAM A, moved to an early tap, arrives 9 ps before the earliest
register. The insertion delay is set by the trunk and the leaf trees: the
band buffer's output arrives at about 133 ps and the lane gates at about
195 ps, so the spines and their trees take the rest. Not yet tried: a
third SRAM tap round with the wire to the tap counted, and shallower leaf
trees under the largest spines.

Clock on M6 and M7, balanced on global routes
---------------------------------------------

The routed tree of commit 677a576 showed why the trunk was slow. The global
router gives a clock net the lowest layers of its clock range, so with M4
to M7 the trunk and the spines ended on M4 and M5, and the double-width rule
defined on M6 and M7 never applied. A global route of that tree's database
with each range gave this share of wire and via-stack length by layer::

    range M4-M7  trunk  M4:72% M5:20%           spines M4:40% M5:28%
    range M6-M7  trunk  M6:68% M7:19%           spines M6:31% M7:23%

Leaf nets, which reach register pins, are routed as signals in both cases,
mostly on M2 and M3. The clock range is now M6 and M7. The placement
estimate has one wire model for every clock net, which cannot follow the
trunk on M6 and M7 and the leaves on M2 and M3, so the tree stage now
routes the design globally once the tree is built, times the spine
balancing, the early-leaf rounds and the SRAM tap rounds on those routes,
and reroutes each edit incrementally. The root moved to the top of lane 2's
channel, since ``clk`` now enters at the corner over the bank column. The
tree stage of the layout run of commit 5c34e3b (the new outline) logged::

    balance round 1: spine means 206.6 to 332.8 ps, 15 delay buffers added
    balance round 6: spine means 304.8 to 330.4 ps, 0 delay buffers added
    early leaf round 2: register mean 315.4 ps, 1 delay buffers added
    SRAM tap round 1: worst SRAM 70.8 ps from the mean, 15 buffers moved
    SRAM tap round 2: worst SRAM 34.6 ps from the mean, 13 buffers moved

The clock-tree report (``make clock-report``) of that run's extracted
design gives the trunk at SS::

    clock_root_buffer   root      BUFx24_SL  in  11.1  out  36.5 ps
    clock_turn_buffer   repeater  BUFx24_SL  in  44.8  out  70.6 ps
    clock_band_buffer   band      BUFx24_SL  in  89.5  out 123.6 ps
    lane gates          ICGx4_SL             in 138.4 to 149.6, out 181.7 to 192.7 ps

.. list-table:: Extracted arrivals from ``clk`` at SS, midway between early and late
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - Commit 677a576
     - Commit 5c34e3b
   * - Lane gates, output
     - about 195 ps (input)
     - 181.7 to 192.7 ps
   * - Registers of ``clk_main``
     - 290.2 to 372.0 ps
     - 273.6 to 336.5 ps
   * - SRAM clock pins with their latency
     - 280.8 to 345.6 ps
     - 278.5 to 338.5 ps
   * - Registers of ``clk_lite``
     - 304.3 to 311.4 ps
     - 292.9 to 299.1 ps

Balanced for the skew with the OCV
----------------------------------

Measured with the 5% OCV (late arrival of one sink against early arrival
of another, less the common path's spread), the skew of every layout
missed 80 ps: 98.2 ps on release 1.2's 1.1 GHz layout, 97.7 ps on the 1.1
GHz layout of commit 3032d15 and 92.4 ps on the 1.2 GHz layout of commit
2c5e82d. Grouped by spine, the extracted 1.1 GHz layout of 3032d15 gave
these midpoint arrivals at SS::

    clock_spine_free0_south      462 registers  mean 273.9 ps
    clock_spine_lane1_south     1257 registers  mean 279.4 ps
    clock_spine_lane1_north     1321 registers  mean 305.7 ps
    clock_spine_lane2_south_fall 254 registers  mean 318.8 ps
    SRAM clock pins with L        18 pins       292.4 to 331.6 ps

Three causes made the spread. The delay-buffer step of 26 ps left spines
up to 26 ps apart (lane 1's two spines above). The SRAM pins loaded the
free spines while they were balanced and then moved behind buffers of
their own, which left those spines 40 ps early. And the accumulator SRAMs,
tapped on the spine nets, came up to 43 ps after the register mean.

The tree stage now gives each SRAM its buffer before any balancing, fed by
a feeder buffer beside its domain's clock gate, upsizes late branches,
steps each spine buffer down a ladder of weaker buffers after the coarse
rounds until every spine lies within 4 ps of the latest, gives registers
beside branch buffers delay buffers of their own, and balances each SRAM
with delay buffers and a ladder on its buffer (specification, Clock
distribution). Trials of the tree stage alone on the 1.1 GHz placement of
the current RTL, judged by the own clock-tree check at SS on the tree's
global routes, gave (skew with the OCV, between midpoints, insertion):

    stage of commit a04d56c                      107.7 ps  83.5 ps  362.0 ps
    + spine ladder                               120.2 ps  93.3 ps  373.8 ps
    + SRAMs off the spines, late branches,       80.2 ps  53.4 ps  365.9 ps
      SRAM taps moved as before
    + SRAM feeders, SRAM rounds, side registers   54.6 ps  32.0 ps  335.9 ps

The second trial shows the first cause alone is not enough: balanced with
the SRAMs still on the tree nets, the free spines fell back when the SRAM
buffers took them. In the third, one register beside the buffers of a
branch net pulled that branch's 200 registers 36 ps late through the
early-leaf round, and SRAM buffers moved onto spine nets slowed those
spines again. A fourth trial hung the SRAM buffers straight on the clock
gates' outputs, which slowed every spine of a gate by about 30 ps, and was
stopped; the feeder buffer replaced it.

Both grades were then laid out with this stage (layout run of commit
7ba20cf, see README, Current RTL and its layouts). Extracted, the own
check read at SS a skew of 56.6 ps (limit 80) and an insertion delay of
326.1 ps at 1.2 GHz, and 52.0 ps and 312.4 ps at 1.1 GHz, on the final
databases. The release 1.3 run rebuilt both layouts
(``release_run.rst``, seventh rebuild).
