Hold closure, 1.2 GHz grade
===========================

Hold is checked as for the 1.1 GHz grade (``runs/hold_closure.rst``): at FF
and SS in ``func`` and ``shift``, with 8 ps of hold uncertainty and 5% OCV,
on the extracted parasitics, with the same path classes. The grade's flow
repairs hold at FF in ``func`` at every stage from the clock tree on, and
its engineering change round then repairs hold once more in a ``shift``
session (stage ``eco_shift``), because ``shift`` times every port against
the mean arrival of the whole tree, where the AXI4-Lite inputs reach
registers behind the lite gate.

This record is of the grade's layout run of commit ``29ad16f``, whose flow
scripts equal those of later commits. In that run the ``shift`` session
found no path under its 8 ps margin (worst hold +8.1 ps at FF before and
after) and added no buffer. The tables under *Figures* are written by::

    make hold-record LEVEL=dazaifu_mac_1g2 LAYOUT_RUN="..."

Figures
-------

.. Begin of the figures written by scripts/layout_report.sh hold_closure.

Figures of the 1.2 GHz layout run of commit 29ad16f (``build/dazaifu_mac_1g2/flow``),
read from its extracted parasitics in one session for each mode and corner.

.. list-table:: Worst hold slack (ps) and hold buffers by class
   :header-rows: 1
   :widths: 22 9 9 8 8 8 8 9 9 10

   * - Class
     - Ends, func
     - Ends, shift
     - func, FF
     - func, SS
     - shift, FF
     - shift, SS
     - Hold buffers
     - Area (um2)
     - Share of cell area
   * - SRAM inputs
     - 2,088
     - 2,088
     - 370.0
     - 413.6
     - 4,953.5
     - 4,997.1
     - 0
     - 0.00
     - 0.000%
   * - SRAM outputs
     - 1,404
     - 1,404
     - 194.7
     - 175.3
     - 194.7
     - 175.3
     - 0
     - 0.00
     - 0.000%
   * - Scan
     - 11,010
     - 11,030
     - 8.1
     - 26.3
     - 8.1
     - 26.3
     - 555
     - 56.67
     - 0.586%
   * - Reset
     - 1,543
     - 1,543
     - 21.7
     - 53.6
     - 21.7
     - 53.6
     - 6
     - 0.58
     - 0.006%
   * - Ports
     - 452
     - 452
     - 21.6
     - 65.2
     - 9.8
     - 42.3
     - 130
     - 13.27
     - 0.137%
   * - Register to register
     - 11,011
     - 11,011
     - 8.8
     - 36.4
     - 8.8
     - 36.4
     - 67
     - 6.84
     - 0.071%
   * - All
     - 24,226
     - 24,246
     - 8.1
     - 26.3
     - 8.1
     - 26.3
     - 758
     - 77.36
     - 0.800%

The standard-cell area is 9,668.1 um2, without macros, fill, decap and tap cells.

.. list-table:: Worst hold path of each class at FF
   :header-rows: 1
   :widths: 10 18 10 62

   * - Mode
     - Class
     - Slack (ps)
     - Path
   * - func
     - SRAM inputs
     - 370.0
     - ``gen_lane[2].u_lane.u_acc.gen_bank[0].u_bank.macro_write_data[48]$_DFF_N_/QN`` to ``gen_lane[2].u_lane.u_acc.gen_bank[0].u_bank.u_macro/wd_in[48]``
   * - func
     - SRAM outputs
     - 194.7
     - ``gen_lane[0].u_lane.u_operand.u_sram_b.u_macro/rd_out[46]`` to ``gen_lane[0].u_lane.b_word[46]$_DFFE_PP_/D``
   * - func
     - Scan
     - 8.1
     - ``u_stream_in.lane_data[38]$_DFFE_PP_/QN`` to ``u_stream_in.lane_data[33]$_DFFE_PP_/SI``
   * - func
     - Reset
     - 21.7
     - ``u_lite_reset_sync.stage1$_DFF_P_/QN`` to ``u_lite_reset_sync.data_out$_DFF_P_/D``
   * - func
     - Ports
     - 21.6
     - ``s_axis_tdata[18]`` to ``u_stream_in.skid_data[18]$_DFF_P_/D``
   * - func
     - Register to register
     - 8.8
     - ``gen_lane[1].u_lane.u_sequencer.issue_token[13]$_SDFF_PP0_/QN`` to ``gen_lane[1].u_lane.u_sequencer.stage0[13]$_SDFF_PP0_/D``
   * - shift
     - SRAM inputs
     - 4953.5
     - ``gen_lane[2].u_lane.u_acc.gen_bank[0].u_bank.macro_write_data[48]$_DFF_N_/QN`` to ``gen_lane[2].u_lane.u_acc.gen_bank[0].u_bank.u_macro/wd_in[48]``
   * - shift
     - SRAM outputs
     - 194.7
     - ``gen_lane[0].u_lane.u_operand.u_sram_b.u_macro/rd_out[46]`` to ``gen_lane[0].u_lane.b_word[46]$_DFFE_PP_/D``
   * - shift
     - Scan
     - 8.1
     - ``u_stream_in.lane_data[38]$_DFFE_PP_/QN`` to ``u_stream_in.lane_data[33]$_DFFE_PP_/SI``
   * - shift
     - Reset
     - 21.7
     - ``u_lite_reset_sync.stage1$_DFF_P_/QN`` to ``u_lite_reset_sync.data_out$_DFF_P_/D``
   * - shift
     - Ports
     - 9.8
     - ``s_axil_arvalid`` to ``u_regfile.s_axil_rdata[31]$_SDFFE_PN0P_/D``
   * - shift
     - Register to register
     - 8.8
     - ``gen_lane[1].u_lane.u_sequencer.issue_token[13]$_SDFF_PP0_/QN`` to ``gen_lane[1].u_lane.u_sequencer.stage0[13]$_SDFF_PP0_/D``

.. End of the figures written by scripts/layout_report.sh hold_closure.

What is not covered
-------------------

* The SRAM views are typical only, with a 10% derate, so the SRAM figures
  are estimates.
* The platform has one set of extraction rules, so the same SPEF serves
  FF and SS.
* Hold is not reported at TT here; the sign-off run times it.
