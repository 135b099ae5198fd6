Port-rule cases
===============

``make port-rules`` (``tests/cases/port_rules_run.sh``) builds
``tests/cases/port_rules_tb.sv`` at three and four lanes and makes 59 runs.
The bench drives the tile from its ports only, except that it reads the
reset of the logic behind each port (``u_stream_in.rst``,
``u_result_arbiter.rst`` and ``u_regfile.rst``) to judge whether a handshake
completed on an edge at which that logic was in reset.

.. list-table:: Runs of the RTL of commit 17f46f1 and of commit b8d312b
   :header-rows: 1
   :widths: 34 10 28 28

   * - Runs
     - Lanes
     - 17f46f1
     - b8d312b
   * - ``kept_operand``
     - 3, 4
     - Fail: product 2 never comes, ``DISABLED[L]`` set
     - Pass
   * - ``dropped_operand``, ``dropped_operand_lite_reset``
     - 3, 4
     - Fail: the word sent while lane D was disabled becomes D's A0
     - Pass
   * - ``late_disabled``, ``late_order``
     - 3, 4
     - Fail: the bit reads 0 at both reads and is set 2,232 cycles after
       the handshake
     - Pass
   * - ``late_unknown``
     - 3
     - Fail, as above
     - Pass
   * - ``result_reset_k0`` to ``k8``
     - 3, 4
     - Fail at k = 3: the last word is taken with the arbiter in reset and
       not counted; the other offsets pass
     - Pass
   * - ``stream_reset_k0`` to ``k8``
     - 3, 4
     - Fail: a word is taken on an edge with the stream input in reset
     - Pass
   * - ``lite_reset_k0`` to ``k5``
     - 3, 4
     - Fail: AW, W, AR, B and R handshakes complete with the register file
       in reset
     - Pass
   * - Total
     -
     - 43 of 59 fail, exit status 1
     - 59 of 59 pass in 47 s

Four of the bench's checks were never seen to fail on a bad input: its check
of the ``clk_lite`` phase, the check that no operand arrives inside a
``LANE_ENABLE`` change, the check that ``m_axis_tvalid`` does not fall before
``m_axis_tready``, and the guard that keeps the unknown-lane case to three
lanes. Every other check failed on one of the RTL above or on a scratch copy
of the RTL with one fault added (the AXI4-Lite outputs masked by the main
domain's copy of the lite reset, a lite reset that never ends,
``s_axis_tready`` high in reset, ``m_axis_tdata`` changing while it waits, an
output register that keeps its word through a reset, and buffer halves that
are always free).
