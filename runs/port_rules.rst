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

Every check of the bench has been seen to fail on a bad input. Most failed
on one of the RTL above or on a scratch copy of the RTL with one fault added
(the AXI4-Lite outputs masked by the main domain's copy of the lite reset, a
lite reset that never ends, ``s_axis_tready`` high in reset,
``m_axis_tdata`` changing while it waits, an output register that keeps its
word through a reset, and buffer halves that are always free).

``make port-rules`` then runs ``tests/cases/port_rules_damaged.sh``, which
shows the four remaining checks failing, each on its own bad input. Each
damaged run is paired with a control run that must pass, and the damaged run
must end in ``BENCH FAIL`` with the intended check in its first error line.
A time-out, a simulator error or another first error fails the test.

.. list-table:: Damaged runs on the RTL of commit a065103
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - First error
   * - ``clk_lite`` phase
     - RTL copy with ``lite_phase`` taken through one register instead of
       two, ``kept_operand`` at three lanes
     - ``bench: clk_lite rose on odd edge 5``
   * - No operand inside a ``LANE_ENABLE`` change
     - ``kept_operand`` at four lanes with ``+enable_wait=0``, so B2 leaves
       as soon as the lane is enabled again
     - ``bench: operand for lane 3 arrives on edge 2515, inside a
       LANE_ENABLE change``
   * - ``m_axis_tvalid`` held until ``m_axis_tready``
     - RTL copy whose output register reloads while its word waits,
       ``result_reset`` at offset 8 and three lanes
     - ``m_axis_tvalid dropped before m_axis_tready``
   * - Unknown-lane case kept to three lanes
     - ``late_unknown`` at four lanes
     - ``scenario: the unknown lane case needs LANES = 3``

No fault of the RTL can reach the ``LANE_ENABLE`` check, because the bench
sets both the change window (from the edge of the write's ``s_axil_bvalid``)
and the edge at which it offers the next operand, with the stream port idle.
The bench therefore has an ``+enable_wait`` plusarg (8 cycles by default)
that sets the wait between a ``LANE_ENABLE`` write and the next operand, and
only the damaged-input test lowers it. Both faults of the RTL copy are
switched on by plusargs, so one build serves both, and the copy without them
is the control.

With an empty build folder, on three cores, ``make port-rules`` took 86 s:
59 of 59 runs passed and the damaged-input test gave 4 passed, 0 failed. In
a separate run of the two scripts the port-rule runs took 71 s and the
damaged-input test 13 s, because it finds the four-lane bench already built
and compiles the damaged copy without optimization (12 s). Run alone, it
builds the four-lane bench first and took 84 s.
