Setup by path class, 1.2 GHz grade
==================================

The flow of commit 1a4b5b5 was run at 833 ps (level ``dazaifu_mac_1g2``)
from synthesis to global routing, on the released floorplan and with no
setting of its own for the grade. It took 2,099 s on 8 threads. Its own
reports, with setup at SS and hold at FF in one session, compare with the
release 1.1 layout as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz, release 1.1 layout
     - 1.2 GHz trial
   * - Worst setup slack after the tree's repair (placement estimate)
     - +12.9 ps
     - +9.5 ps
   * - Worst setup and hold slack at global routing
     - +7.3 ps, +8.0 ps
     - +7.4 ps, +8.4 ps
   * - Design area at global routing
     - 30,955 um2
     - 30,941 um2
   * - SLVT cells at global routing
     - 5,310 of 65,892 (8.1%)
     - 5,330 of 65,714 (8.1%)

The flow's repair reaches 833 ps with the same SLVT share and the same
area, so the 76 ps that the period takes come out of slack that the
released layout did not use. Synthesis at 833 ps gave 63,865 cells at
detailed placement against 63,862.

Path classes
------------

``make setup-classes STAGE=global_route`` (``scripts/setup_classes.tcl``)
timed each global-route database at SS in ``func``, with the sign-off
constraints and the global routes made again in the session, and wrote
the worst setup path of every class. The 909 ps column reads the release
1.1 layout at its global routing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Class
     - 909 ps
     - 833 ps
     - Worst path at 833 ps
   * - Register to register
     - +4.2
     - -7.8
     - ``u_stream_in.operand_open`` to ``u_stream_in.lane_data[35]``
   * - SRAM read data to the window registers
     - +464.8
     - +350.7
     - lane 1 operand A ``rd_out[7]`` to ``a_word[7]``
   * - SRAM read data to the column registers
     - +383.6
     - +331.7
     - lane 1 bank 0 ``rd_out[41]`` to ``low_data5[41]``
   * - Rising edge to a falling-edge SRAM input register
     - +5.3
     - +4.5
     - ``gen_lane[2].lane_reset`` to lane 2 bank 1 ``chip_enable``
   * - Falling-edge SRAM input register to its SRAM
     - +8.3
     - +6.7
     - lane 2 operand B ``macro_address[3]`` to ``addr_in[3]``
   * - Clock-gate enables
     - +270.7
     - +265.5
     - lane 0 ``u_resolve.reserved[0]`` to the lane gate's ``ENA``
   * - Multiplier stages (from a multiplier register)
     - +325.4
     - +282.6
     - lane 2 ``stage2_rows[0][54]`` to ``stage3_generate[59]``
   * - Carry resolution (from a resolution register)
     - +29.3
     - +5.5
     - lane 2 ``request_half`` to lane 2 bank 3 ``chip_enable``
   * - Sequencer (from a sequencer register)
     - +21.5
     - +10.8
     - lane 2 ``read_a`` to lane 2 operand A ``macro_address[5]``
   * - Stream and AXI4-Lite inputs
     - +132.9
     - +56.3
     - ``m_axis_tready`` to ``u_result_arbiter.m_axis_tdata[31]``
   * - Stream and AXI4-Lite outputs
     - +179.8
     - +64.2
     - ``u_result_arbiter.m_axis_tlast`` to ``m_axis_tlast``
   * - Resets
     - +377.0
     - +308.4
     - ``lite_aresetn`` to the lite synchronizer's first stage

No path runs from a rising-edge register straight into an SRAM. The
worst paths into the falling-edge registers and out of them stay within
2 ps of their 909 ps slack, because the flow at 833 ps sized and buffered
them to its margin. The register-to-register class reads 15 ps below the
flow's own figure, as the release layout's does (12 ps): this session
routes globally again and times SS alone. The stream input's word routing
(``operand_open`` through 16 cells, 665 ps, to ``lane_data``) is the one class
that misses at global routing, by 7.8 ps. The extracted figures of the
whole layout decide it, and the engineering change round repairs setup
there.

Falling-edge SRAM input registers
---------------------------------

The worst falling-edge path at 833 ps::

    320.0  launch of lane 2 operand B macro_address[3] (fall edge at 416.5)
     82.1  SDFLx1 clock to QN
    228.1  three buffers, an inverter and two buffers
    255.7  SRAM clock pin (hung early by its internal latency)
    +6.7   slack after 30 ps uncertainty, 14.8 ps pessimism removal, 20 ps setup

A count on the trial's global-route database placed each of the 2,088
falling-edge SRAM input registers against the pin that it drives: 20.5 um
apart on average, 538 farther than 30 um, and lane 2's operand B address
and enable registers 232 to 246 um. The operand buffers belong to no lane
region, so the placer pulls their address registers towards the lane
whose sequencer drives them, and the half cycle from the register to the
SRAM carries most of the wire. Moving only these registers to their pins
would put the whole wire into the rising-to-falling half cycle, whose
worst path (the sequencer's ``read_a`` to lane 2 operand A
``macro_address[5]``) keeps 10.8 ps. The issue registers of the
sequencer that drive them must therefore move with them, so that the wire
falls into the full cycle ahead of the issue registers.

A trial of that move was run from synthesis to the tree stage. After
global placement, a flow step moved each operand SRAM's falling-edge input
registers, with the buffers or inverter behind them, beside their macro
pins, moved the input logic that drove nothing else just outside them, and
moved the sequencer registers that feed them (``read_a``, ``read_b``, both
issue words and the issue half, 17 registers a lane), 1,106 cells in all,
before legalization. The tree stage's repair then ended at -219.5 ps
(against +9.5 ps without the move), on paths from the moved ``read_a`` of
lane 2 to its operand A ``chip_enable`` (through the stream write logic,
which stayed where the placer had put it) and to ``u_stream_in.lane_data``
(the operand buffer's ready logic). Moving cells after placement leaves
the logic that they share with the stream input behind, so the move was
dropped. A second trial fixed the same 1,106 cells at their places before
global placement (the lane regions leaving them out), so that the placer
would spread the rest around them; global placement diverged after 970 s
(GPL-0305), because the fixed cells stand stacked where several of them
take the height of one pin.

A third trial (flow of commit f5e1ed8 with an experimental step, 4
threads) put the same 1,106 cells into placement regions of their own
during global placement: one strip 8 um wide along the pin edge of each
operand SRAM, over the macro's height (10.5% of each strip filled), taken
out of the lane regions and removed again after global placement, like
them. Global placement converged (764 s). On the tree stage's database,
against the grade run's at the same stage, 20 operand SRAM input
registers stood farther than 30 um from their pins, at most 42.9 um
(against 56, at most 246.3 um), but all falling-edge SRAM input registers
farther than 30 um rose from 538 to 769 and their mean distance from
20.5 um to 27.7 um, because bank input registers of lanes 1 and 2 moved
away from their pins (up to 126.2 um). The tree stage's
repair ended at -97.4 ps (against +9.5 ps without the strips), on the
rising-to-falling half cycle from the ``lane_reset`` registers of lanes 1
and 2 to the chip and write enables of their banks and operand SRAMs:
each drives both, about 200 um apart, and lane 2's clock arrived 58 ps later than without
the strips (433.2 ps against 375.0 ps at the tree stage). Global routing's
repair went from -122.4 ps to -92.2 ps on the same paths, and the run was
stopped there.

A fourth trial (the same strips, 4 threads) gave each lane's operand
buffer a reset register of its own, a second register beside
``lane_reset`` that takes the same main reset in the same cycle, kept
apart by the ``keep`` attribute and left out of the lane regions, so that
the placer could put it near the operand SRAMs. It is an RTL change of
the trial's clone only, not of the design. Global placement converged
(854 s, 1,112 cells in the strips), the tree stage's repair ended at
+0.5 ps and global routing at +0.6 ps setup and +8.0 ps hold with no
overflow (against +7.4 ps and +8.4 ps for the first trial at 833 ps). The
classes at global routing, from ``make setup-classes STAGE=global_route``
in the same way as the table above:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Class
     - First trial
     - Fourth trial
   * - Register to register
     - -7.8
     - +1.9 (lane 2 sequencer ``column_in_row`` to ``issue_a_word``)
   * - Rising edge to a falling-edge SRAM input register
     - +4.5
     - +3.7 (lane 0 ``lane_reset`` to bank 1 ``chip_enable``)
   * - Falling-edge SRAM input register to its SRAM
     - +6.7
     - +54.2 (lane 2 bank 2 ``macro_address[7]``)
   * - Sequencer
     - +10.8
     - +1.9
   * - Stream and AXI4-Lite inputs
     - +56.3
     - +8.6
   * - Clock-gate enables
     - +265.5
     - +167.6

The operand SRAMs' half cycle into the macro gains 47.5 ps, and the long
wire from lane 2's sequencer now lies in the full cycle ahead of its issue
registers, where the sequencer class keeps +1.9 ps. The worst class of the
whole table rises from -7.8 ps to +1.9 ps, while the flow's own worst
figure falls from +7.4 ps to +0.6 ps. The bank input registers still move
away from their pins (801 falling-edge SRAM input registers farther than
30 um at the tree stage, up to 111.7 um, all of them bank registers). The
trial was not routed in detail and is not part of the design. Taking it
into the grade needs the operand reset register behind a define that only
the grade's design description sets, with the locked testbench, the
mutants and the coverage of both grades, the strips as a setting of the
grade's flow, and a new layout and sign-off of the grade.
``runs/dazaifu_mac_1g2/operand_strips_trial.patch`` holds the steps of the
third and fourth trials as a change to this repository (the RTL part is
the fourth's; ``STRIP_UM=8 FLOW_LEVEL=dazaifu_mac_1g2 tclsh flow/run.tcl
-to global_route`` runs them at 4 threads). It applies to commit 17f46f1,
and not to later RTL, whose stream input and resets changed. The trials themselves sourced
the same procedure from a scratch file and switched it on through the
grade's settings; the patch has not been run as written.

Clock-gate enables
------------------

Each lane gate's clock pin is reached at about 121 ps at SS, at the root of
its gated branch, while the registers that drive its enable are clocked at
the leaves, at about 310 ps. The enable paths lose that difference, 189 ps
on the worst one, and still keep 265.5 ps at 833 ps, so the class needs no
change.

Final layouts
-------------

``make setup-classes`` on each final database with its SPEF (SS,
``func``) gives the classes of the routed layouts after the engineering
change round: the release 1.1 layout at 909 ps, and the grade's layout run
of commit 29ad16f at 833 ps, whose sign-off run read +8.6 ps of setup.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - 909 ps
     - 833 ps
     - Lost
   * - Register to register
     - +36.4
     - +8.7
     - 27.7
   * - SRAM read data to the window registers
     - +411.6
     - +319.1
     - 92.5
   * - SRAM read data to the column registers
     - +376.5
     - +311.5
     - 65.0
   * - Rising edge to a falling-edge SRAM input register
     - +36.9
     - +8.7
     - 28.2
   * - Falling-edge SRAM input register to its SRAM
     - +9.2
     - +8.6
     - 0.6
   * - Clock-gate enables
     - +282.0
     - +281.7
     - 0.3
   * - Multiplier stages (from a multiplier register)
     - +342.2
     - +293.2
     - 49.0
   * - Carry resolution (from a resolution register)
     - +38.9
     - +10.1
     - 28.8
   * - Sequencer (from a sequencer register)
     - +49.0
     - +22.8
     - 26.2
   * - Stream and AXI4-Lite inputs
     - +136.2
     - +70.7
     - 65.5
   * - Stream and AXI4-Lite outputs
     - +190.2
     - +62.5
     - 127.7
   * - Resets
     - +363.4
     - +301.0
     - 62.4

The worst path of the grade at SS is lane 2's operand B
``macro_address[7]`` to its SRAM (+8.6 ps), and the rising-edge paths into
the falling-edge registers follow at +8.7 ps (lane 1's ``retire[115]`` to
bank 0's ``macro_write_data[115]``). Both half-cycle classes keep their
slack by the flow's sizing and buffering, with 8.1% SLVT cells; neither
the register placement nor the RTL was changed for the grade.

Not done in this run
--------------------

No detailed routing, extraction or sign-off was run on either trial, and
no class was timed at TT or FF in this report; the sign-off runs time
every corner.
