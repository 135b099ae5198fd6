Dazaifu-MAC design review
=========================

Before design work started, the tile's architecture was reviewed by working
concrete cases through it, in ordinary operation, at limits, on errors and
mode changes, and against the area, timing, clock and power budgets. Every
fault that could be shown with a failing case is listed below as R1 to R11.
Each was fixed in the architecture before the RTL was written, and the last
column names the testbench run, proof or sign-off check that must show the
fix. C1 and C2 were found later by reading the design, and P1 to P4 by
working cases through the ports of the release 1.2 RTL; each of their
covering runs fails on that RTL and passes on the RTL of commit b8d312b
(``runs/port_rules.rst``). F1 to F3 come from
the review of the floorplan change after the first full pass, which
derived the outline from the 54% target and kept a blocked gap between
stacked macros. S1 to S5 come from the review of the 1.2 GHz speed grade,
which recomputed the grade's budgets against its draft limits. Each was
fixed in the specification or in the grade's limits before the limits were
locked. Their covering checks ran on the grade's layout run of commit
29ad16f and its sign-off run, and again in the release 1.2 run, a
``make signoff`` of both grades from a clean checkout of commit 680cd21
whose 1.2 GHz layout equals the grade run's byte for byte and whose
sign-off run and own checks gave the same figures. The design as it stands is described in *Dazaifu-MAC
specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the bank read two cycles before compression and the write one
       cycle after it, the column read was four columns ahead of the column
       written, so both fell on one single-port bank. In row 1 of a 2,048-bit
       product, cycle 75 reads column 9 and writes column 5, both in bank 1.
       Three limb products fit in four cycles (0.75 a cycle, against 0.95).
     - Serious
     - The bank read R cycles before compression and the write W cycles
       after it, with R + W + 1 not a multiple of 4 (R = 3, W = 1). An
       assertion that no bank is read and written in one cycle.
     - Bank-conflict assertion in ``mac_column_acc``, active in every
       testbench run. Testbench run ``test=workload``,
       ``FIGURE product_cycles`` at most 4,311.
   * - R2
     - A Booth tree's sum and carry words equal the product only modulo
       2^64. For A = 3 and B = 3 they were 0xFFFF_FFFF_FFFF_FFF1 and 0x18,
       the high halves put an extra 2^32 into column 1, and the result came
       out as words 9 and 1 instead of 9 and 0. A = 0 with B = 0xFFFF_FFFF
       fails the same way.
     - Serious
     - The multiplier ends in a 64-bit carry-propagate adder (four stages),
       and the window adds the exact product by 3:2 compression.
     - Proof ``formal/mac_mul32`` (smtbmc, z3). Testbench run
       ``test=sizes`` with 3 x 3, 0 x 0xFFFF_FFFF and all-ones 128-word
       operands.
   * - R3
     - A lane gate opened only while its lane had work. After power-up or
       scan shift, an idle lane with a random valid bit kept its state
       through any reset, and the result arbiter sent a word that no operand
       produced, which blocked every later result.
     - Serious
     - Each lane gate is also enabled while the main reset is asserted,
       every test enable is ``scan_en``, and the minimum reset length counts
       the gate's latch.
     - Sign-off gate simulation of testbench run ``test=resets`` from random
       and all-ones starts, with a minimum-length reset, then a one-word
       product on each lane and no stray ``m_axis`` word.
   * - R4
     - The lite clock divider restarted on the edge after each lite reset
       was released, on either parity of the main clock. In one outcome the
       950 ps AXI4-Lite input budget missed the tile's lite edge by about
       70 ps and every response missed the controller. Sixteen tiles would
       each pick their own phase.
     - Serious
     - The phase comes in as ``lite_phase``, a main-clock input that the
       gate's enable registers follow. No reset moves it, and the lite
       registers reset at the lite rate.
     - Testbench run ``test=resets``, releasing ``lite_aresetn`` in
       consecutive main cycles, each with an access in the first cycle after
       release, and checking that ``clk_lite`` keeps the phase that
       ``lite_phase`` gives.
   * - R5
     - Sending A0, A1 and A2 to one lane before B0 filled both halves with
       an A each. A2 then held ``s_axis_tready`` low, B0 could never arrive,
       and the shared stream stopped for every lane. With product 1 running
       from half 0, A3 could also overwrite A2 or the A1 still being read,
       because the stream waited only when both halves of the lane were
       taken.
     - Serious
     - No operand of product k+2 may be sent before both operands of
       product k. An operand that breaks the rule is dropped and flagged
       instead of stalling the stream. A word waits while the buffer that its
       ``s_axis_tdest`` names (lane and operand) has no free half.
     - Testbench run ``test=orders``: A A B B, B A, A1 B1 A2 A3 B2 B3 with
       three correct products, and one breaking order with traffic for
       another lane queued behind, under the watchdog.
   * - R6
     - With three lanes, ``s_axis_tdest`` 6 or 7 named a lane that did not
       exist and the words vanished. A 129-word operand wrapped its write
       address onto word 0 of its own half, or onto the half that a running
       product was reading.
     - Moderate
     - Such words are dropped up to ``s_axis_tlast``. An overlong operand
       keeps its first 128 words, and its write address never leaves its
       half. A sticky error register gives the cause and lane and can raise
       ``irq``.
     - Testbench run ``test=orders`` with a 130-word operand sent to a lane
       that is computing, and run ``test=unknown_lane`` with
       ``s_axis_tdest`` 6 and 7 on the three-lane build, both mixed with
       normal traffic.
   * - R7
     - OpenSTA passes no edge through an ASAP7 clock gate whose enable is
       held at 1. With ``scan_en`` held at 1 in the flow, no register behind
       the lite gate or a lane gate had a clock, and shift paths went
       unrepaired.
     - Moderate
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and only the
       sign-off mode SDCs hold them. In each mode every port is constrained
       against that mode's clock or held with a written reason.
     - ``check_setup`` in the flow with no unclocked register. Sign-off
       ``slack``, hold in shift at SS and FF.
   * - R8
     - The 2,800 SRAM inputs need about 90 ps of hold at the internal clock.
       With the pins clocked one level early, each still needed about 48 ps
       of added delay at FF, about 10,600 buffers (773 um2). With the scan
       shift hold buffers the total reached about 10.7% of cell area, against
       10%.
     - Serious
     - Registers that drive SRAM inputs are clocked on the falling edge of
       ``clk_main`` beside the macro pins, which gives each input half a
       cycle of hold margin. HB delay cells are allowed for the remaining
       repair.
     - The project's hold-buffer share after hold repair at FF (under 10%).
       Sign-off ``slack``, hold in func at FF on every SRAM input.
   * - R9
     - A bank pair draws about 3.2 W/mm2. With one source point for each
       bump at a 50 um pitch, a drop of 2.7% at 1.6 W/mm2 scales to about
       4.5% there. The fallback of straps on lower layers broke the rule that
       power uses M8 and M9.
     - Moderate
     - M8 and M9 straps are sized for the bank rows, each bump is modelled
       as the points under its 16 um pad, and there are no lower-layer
       straps.
     - Sign-off ``ir`` with those sources and the stated macro power, under
       3% on VDD and VSS.
   * - R10
     - ``s_axis_tready`` depended combinationally on ``s_axis_tdest``. An
       input-to-output path has 909 - 360 - 380 - 30 = 139 ps at SS, and the
       port buffers with a lane select already take about 132 ps before any
       wire.
     - Moderate
     - A skid register behind every stream input, and no combinational path
       from an input to an output.
     - ``report_checks -from [all_inputs] -to [all_outputs]`` in the flow
       finds no path. Sign-off ``slack`` and ``clocks`` on the port paths.
   * - R11
     - The SRAM timing views added the internal latency L to the setup
       figure. The array captures L after the pin edge, so the setup figure
       at the pin is 50 - L, not 50 + L.
     - Minor
     - The generated views take clock-to-output + L, setup - L and hold + L
       (setup 10 ps and hold 90 ps for a 256x128), and stay typical-only
       views.
     - A check of the generated views against the kit's, which must fail on
       a view built with setup + L.
   * - C1
     - With a single ``clk_main`` register between ``lite_phase`` and the
       gate enable, the gate passes the main edge after each 550 MHz edge
       (edges 1, 3, 5 instead of 0, 2, 4). AXI4-Lite outputs launched 909 ps
       late miss the 1,000 ps output budget, which leaves only 818 ps
       inside the tile, and the controller sees every handshake a cycle
       late. Sign-off stays clean, because the port delays refer to
       ``clk_lite`` itself.
     - Serious
     - Two registers between ``lite_phase`` and the gate enable.
     - The testbench's check, in every run, that every AXI4-Lite output
       changes only after an edge of the 550 MHz reference.
   * - C2
     - Shift-mode sign-off with ``scan_en`` held at 1 on the port stops
       ``clk_scan`` at every clock gate, because OpenSTA passes no edge
       through an ASAP7 gate whose SE is held at 1. Lane and AXI4-Lite
       registers then have no clock in shift mode, and their scan paths go
       unchecked.
     - Serious
     - The shift SDC holds scan enable at the SE pins of the scan flip-flops
       and leaves the gates' test enables free.
     - ``tests/cases/sdc_check.sh`` (run in CI) finds ``clk_scan`` at every
       register and SRAM clock pin in shift mode, and shows those behind the
       clock gates losing it when the port is held at 1. Sign-off
       ``constrained`` in shift mode.
   * - P1
     - An operand's fate was decided when its first word reached its lane,
       not when the tile took it. Lane L's A2 taken on edge T waits for a
       free half behind a 24 x 24-word product. ``LANE_ENABLE`` bit L is
       cleared at T+23 and set again later, yet A2 is dropped with
       ``DISABLED[L]`` when the half frees, and every later product of
       lane L pairs the wrong operands.
     - Serious
     - The stream input judges the lane, ``LANE_ENABLE`` and the order rule
       on the edge that takes the first word and carries the decision with
       the word.
     - ``make port-rules``, case A at three and four lanes
   * - P2
     - The converse of P1: a one-word A for disabled lane D, taken right
       behind a waiting word, was kept once the lane was enabled again
       before the word reached it, and D's first product used it.
     - Serious
     - As P1. Dropped operands never reach the lanes.
     - ``make port-rules``, case B, with a ``LANE_ENABLE`` write and with a
       lite reset
   * - P3
     - Every error bit was raised when its word reached the lane or the head
       of the input, so ``DISABLED[D]`` for a word waiting behind another
       came about 2,300 cycles after its handshake, against 4 ``clk_lite``
       cycles, and could be set after a lite reset had ended.
     - Moderate
     - Every error pulse leaves the stream input on the edge after the
       handshake of the word that causes it.
     - ``make port-rules``, case C and its ``UNKNOWN_LANE`` and ``ORDER``
       variants
   * - P4
     - Each port's ready or valid was a register cleared by the same reset
       as the logic behind it, so it still showed its old value in the
       first cycle of that reset. A last result word taken on that edge was
       lost: ``PRODUCT_COUNT`` read 12 where 13 was due, and ``DONE`` stayed
       low. The AXI4-Lite B and R channels completed handshakes the same
       way.
     - Moderate
     - Each port's ready and valid clear on the synchronized reset, one
       register ahead of the logic behind the port (two stages for the
       AXI4-Lite registers, which see every other main edge).
     - ``make port-rules``, the reset sweeps at ``s_axis``, ``m_axis`` and
       the AXI4-Lite port
   * - F1
     - Six ``fakeram_256x64`` in two columns fill four slots of the 84 um
       rows, so two slots hold a stacked pair. With the four-row gap that
       stacked macros need, a pair is 42 + 1.08 + 42 = 85.08 um tall and
       does not fit an 84 um row. A third column would need
       3 x 16.72 + 40 + 14 = 104 um of the slice's 74 um.
     - Minor
     - The operand slice's stacks are 85.104 um tall (a 1.104 um gap, on
       the M4 tracks), and the middle band there is 25.296 um, which still
       takes the 139 stream pins (about 13.3 um of M4 tracks).
     - The floorplan check (stack gap under a hard blockage, pin sides),
       which fails on a copy with lane 1's operand SRAMs lowered onto
       lane 0's. Router markers at the stacked pins in the layout run.
   * - F2
     - The macro area and the SRAM input count were the four-lane figures.
       Three lanes have 6 x 16.72 x 42 + 12 x 16.72 x 84 = 21,067 um2 of
       macros and 12 x 138 + 6 x 74 = 2,100 SRAM inputs, not 2,800. Without
       the falling-edge input registers they would need about 7,500 hold
       buffers.
     - Minor
     - Figures corrected. The falling-edge SRAM input registers stay.
     - The hold-buffer share and the FF hold slack on every SRAM input in
       the layout run (``runs/hold_closure.rst``).
   * - F3
     - With ``clk`` above the easternmost lane's channel, about 39 um west
       of the northeast corner, the stretch from the corner (5 to 8 ps and
       its driver) lay outside the 350 ps that the requirements count from
       the corner.
     - Minor
     - ``clk`` is on the north edge at the northeast corner, on M7 over the
       east bank column, and the first trunk segment to the channel counts
       in the insertion delay.
     - The floorplan check of the pin position, which fails on a copy with
       the pin over the channel. The insertion delay traced from the
       ``clk`` port in the clock-tree report.
   * - S1
     - The draft scaled the chip's side of every port delay with the period,
       to about 330 ps on a stream input and 871 and 917 ps on AXI4-Lite.
       The router, the AXI4-Lite controller and the ``lite_phase`` net do
       not move, so a router that still needs 360 ps misses at chip level
       by 30 ps, and AXI4-Lite by 79 ps in and 83 ps out.
     - Serious
     - The grade's limits keep the 1.1 GHz delays of the chip's side (360,
       380, 950 and 1,000 ps), which ``flow.sdc`` gives in both grades. The
       tile takes the whole cut, with 443 and 423 ps on the stream and 686
       and 636 ps on AXI4-Lite.
     - Sign-off port timing of ``dazaifu_mac_1g2`` in ``func`` at SS:
       passes on the grade's layout, with +70.7 ps on the worst input and
       +62.5 ps on the worst output (``runs/dazaifu_mac_1g2/setup_classes.rst``).
   * - S2
     - The draft budget from a falling-edge SRAM input register to its
       SRAM, 416.5 - 30 - 10 = 376.5 ps, left out that the SRAM clock pin is
       clocked L ahead of the mean register arrival, so the register
       launches L after the pin. The budget is 336.5 ps. The rise-to-fall
       half cycle into those registers (386.5 ps) was not listed, though the
       first full sign-off's worst setup path ended there, at lane 2's
       operand SRAM B address, and lane 2's read address crosses about
       180 um in it.
     - Moderate
     - Both half-cycle classes are in the specification's budgets and are
       read first at closure. The 1.1 GHz figure is corrected the same way
       (374.5 ps). Neither class misses on the grade's layout, where the
       flow's sizing and buffering keep them, so the address is not issued
       earlier.
     - The grade's setup report by path class at SS, written by
       ``scripts/setup_classes.tcl``, with both half-cycle classes listed:
       +8.7 ps into and +8.6 ps out of the falling-edge registers on the
       grade's layout (``runs/dazaifu_mac_1g2/setup_classes.rst``).
   * - S3
     - The draft limits held only the die area (at most 59,400 um2), which
       a smaller or reshaped die also meets, and nothing compared the
       grade's pins with the released LEF. The fixed die also limits
       growth: at 55% the core takes only about 450 um2 more.
     - Moderate
     - The grade's limits hold the die's width and height at 298.08 by
       198.72 um. Every pin's name, layer and rectangle must match the
       released LEF, and SLVT comes before upsizing at closure.
     - Sign-off ``goals`` of ``dazaifu_mac_1g2`` (die width and height),
       and the project's pin comparison against the released LEF, seen to
       fail on a moved pin (``make check-pins``): both pass on the grade's
       layout, with the size and all 270 pins equal.
   * - S4
     - The release's worst hold path, +2.8 ps at FF in ``shift``
       (``s_axil_arvalid`` to the AXI4-Lite read data), is repaired by the
       flow only in ``func``, where it reads 16 ps better. Faster cells on
       a new layout can take 3 ps off it, and the hold-buffer share does
       not show that.
     - Moderate
     - The grade's engineering change round repairs hold at FF in a
       ``shift`` session (stage ``eco_shift``) after its ``func`` repairs,
       and the hold record gives both modes by path class.
     - Sign-off hold of ``dazaifu_mac_1g2`` in ``shift`` at FF, and the
       grade's hold record: +8.1 ps at FF in both modes, and +9.8 ps on
       the worst port path in ``shift`` (``runs/dazaifu_mac_1g2/hold_closure.rst``).
   * - S5
     - The flow constraints wrote the reset bound as a literal 909 ps, and
       the draft limits set no ``max_delay_ns``, so a build of the grade
       that kept 909 ps passed with a bound longer than one main cycle.
     - Minor
     - ``flow.sdc`` derives the bound from ``MAIN_PERIOD_PS``, and the
       grade's limits set ``max_delay_ns = 0.833``.
     - Sign-off ``sdc`` of ``dazaifu_mac_1g2``, with the longest
       ``set_max_delay`` within 0.833 ns: passes, with 0.833 ns.
