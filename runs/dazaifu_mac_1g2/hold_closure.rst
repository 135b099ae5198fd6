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

The prose is of the grade's layout run of commit ``29ad16f``. In that run
the ``shift`` session found no path under its 8 ps margin (worst hold
+8.1 ps at FF before and after) and added no buffer. The tables under
*Figures* are of the layout that their first line names, now the layout
run of commit ``b92520c`` (release 1.4), whose engineering change round
inserted 8 hold buffers in the functional session and 3 in the ``shift``
session. The tables are written by::

    make hold-record LEVEL=dazaifu_mac_1g2 LAYOUT_RUN="..."

Figures
-------

.. Begin of the figures written by scripts/layout_report.sh hold_closure.

Figures of the layout run of commit b92520c (``build/dazaifu_mac_1g2/flow``),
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
     - 371.5
     - 420.3
     - 4,955.0
     - 5,003.8
     - 0
     - 0.00
     - 0.000%
   * - SRAM outputs
     - 1,404
     - 1,404
     - 191.6
     - 180.7
     - 191.6
     - 180.7
     - 0
     - 0.00
     - 0.000%
   * - Scan
     - 11,024
     - 11,044
     - 8.0
     - 19.2
     - 8.0
     - 19.2
     - 523
     - 53.40
     - 0.554%
   * - Reset
     - 1,551
     - 1,551
     - 19.0
     - 49.1
     - 19.0
     - 49.1
     - 8
     - 0.82
     - 0.008%
   * - Ports
     - 487
     - 487
     - 30.2
     - 73.0
     - 22.5
     - 60.5
     - 194
     - 19.81
     - 0.206%
   * - Register to register
     - 11,022
     - 11,022
     - 10.2
     - 37.1
     - 10.2
     - 37.1
     - 62
     - 6.33
     - 0.066%
   * - All
     - 24,254
     - 24,274
     - 8.0
     - 19.2
     - 8.0
     - 19.2
     - 787
     - 80.35
     - 0.834%

The standard-cell area is 9,631.6 um2, without macros, fill, decap and tap cells.

.. list-table:: Worst hold path of each class at FF
   :header-rows: 1
   :widths: 10 18 10 62

   * - Mode
     - Class
     - Slack (ps)
     - Path
   * - func
     - SRAM inputs
     - 371.5
     - ``gen_lane[1].u_lane.u_acc.gen_bank[3].u_bank.macro_write_data[8]$_DFF_N_/QN`` to ``gen_lane[1].u_lane.u_acc.gen_bank[3].u_bank.u_macro/wd_in[8]``
   * - func
     - SRAM outputs
     - 191.6
     - ``gen_lane[0].u_lane.u_operand.u_sram_b.u_macro/rd_out[40]`` to ``gen_lane[0].u_lane.b_word[40]$_DFFE_PP_/D``
   * - func
     - Scan
     - 8.0
     - ``gen_lane[0].u_lane.u_acc.gen_bank[0].u_bank.macro_write_data[56]$_DFF_N_/QN`` to ``gen_lane[0].u_lane.u_acc.gen_bank[0].u_bank.macro_write_data[85]$_DFF_N_/SI``
   * - func
     - Reset
     - 19.0
     - ``u_lite_reset_sync.data_out$_DFF_P_/QN`` to ``lite_reset_delay$_DFF_P_/D``
   * - func
     - Ports
     - 30.2
     - ``s_axis_tdest[0]`` to ``u_stream_in.balance[2][2]$_SDFFCE_PN0P_/D``
   * - func
     - Register to register
     - 10.2
     - ``gen_lane[0].u_lane.u_mul.stage1_rows[9][52]$_DFF_P_/QN`` to ``gen_lane[0].u_lane.u_mul.stage2_rows[0][180]$_DFF_P_/D``
   * - shift
     - SRAM inputs
     - 4955.0
     - ``gen_lane[1].u_lane.u_acc.gen_bank[3].u_bank.macro_write_data[8]$_DFF_N_/QN`` to ``gen_lane[1].u_lane.u_acc.gen_bank[3].u_bank.u_macro/wd_in[8]``
   * - shift
     - SRAM outputs
     - 191.6
     - ``gen_lane[0].u_lane.u_operand.u_sram_b.u_macro/rd_out[40]`` to ``gen_lane[0].u_lane.b_word[40]$_DFFE_PP_/D``
   * - shift
     - Scan
     - 8.0
     - ``gen_lane[0].u_lane.u_acc.gen_bank[0].u_bank.macro_write_data[56]$_DFF_N_/QN`` to ``gen_lane[0].u_lane.u_acc.gen_bank[0].u_bank.macro_write_data[85]$_DFF_N_/SI``
   * - shift
     - Reset
     - 19.0
     - ``u_lite_reset_sync.data_out$_DFF_P_/QN`` to ``lite_reset_delay$_DFF_P_/D``
   * - shift
     - Ports
     - 22.5
     - ``s_axil_wdata[8]`` to ``u_regfile.w_data[8]$_DFFE_PP_/D``
   * - shift
     - Register to register
     - 10.2
     - ``gen_lane[0].u_lane.u_mul.stage1_rows[9][52]$_DFF_P_/QN`` to ``gen_lane[0].u_lane.u_mul.stage2_rows[0][180]$_DFF_P_/D``

.. End of the figures written by scripts/layout_report.sh hold_closure.

What is not covered
-------------------

* The SRAM views are typical only, with a 10% derate, so the SRAM figures
  are estimates.
* The platform has one set of extraction rules, so the same SPEF serves
  FF and SS.
* Hold is not reported at TT here; the sign-off run times it.
