Sign-off, first complete run
============================

``signoff run signoff/dazaifu_mac.toml -j 12`` ran every check on the routed
design of the layout run of commit ``15f851e`` (the last row of the run
table), in ``func`` and ``shift`` at SS, TT and FF. It took 993 s. The
verdict line was::

    SIGNOFF FAIL dazaifu_mac (not signed off): 21 passed; failed: structure,
    routing, ir, drc, slack, clocks, electrical, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Verdict
     - Check
     - Items
   * - N/A
     - frozen
     - the configuration freezes nothing
   * - PASS
     - lock
     - 2 of 2 items passed, 0 s
   * - N/A
     - rebuilt
     - no [[rebuilt]] view is listed
   * - N/A
     - antenna
     - the kit has no antenna rules
   * - PASS
     - size
     - 2 of 2 items passed, 52 s
   * - PASS
     - placement
     - 4 of 4 items passed, 53 s
   * - FAIL
     - structure
     - 4 of 6 items passed, 58 s
   * - PASS
     - design
     - 14 of 14 items passed, 68 s
   * - PASS
     - grid
     - 7 of 7 items passed, 110 s
   * - PASS
     - coverage
     - 3 of 3 items passed, 111 s
   * - PASS
     - bench
     - 15 of 15 items passed, 113 s
   * - PASS
     - equiv
     - 6 of 6 items passed, 139 s
   * - PASS
     - crossings
     - 3 of 3 items passed, 154 s
   * - PASS
     - macros
     - 11 of 11 items passed, 163 s
   * - PASS
     - parasitics
     - 3 of 3 items passed, 180 s
   * - FAIL
     - electrical
     - 8 of 13 items passed, 180 s
   * - PASS
     - corners
     - 11 of 11 items passed, 184 s
   * - FAIL
     - slack
     - 32 of 36 items passed, 186 s
   * - PASS
     - lvs
     - 7 of 7 items passed, 366 s
   * - PASS
     - exceptions
     - 3 of 3 items passed, 453 s
   * - FAIL
     - clocks
     - 11 of 13 items passed, 453 s
   * - PASS
     - constrained
     - 19 of 19 items passed, 454 s
   * - PASS
     - sdc
     - 20 of 20 items passed, 454 s
   * - PASS
     - power
     - 3 of 3 items passed, 458 s
   * - PASS
     - rtl
     - 6 of 6 items passed, 536 s
   * - PASS
     - gatesim
     - 24 of 24 items passed, 555 s
   * - FAIL
     - ir
     - 0 of 2 items passed, 735 s
   * - FAIL
     - routing
     - 5 of 6 items passed, 778 s
   * - PASS
     - mutants
     - 2 of 2 items passed, 881 s
   * - FAIL
     - drc
     - 3 of 5 items passed, 993 s
   * - N/A
     - levels
     - no macro is a hardened block with a gds and no netlist
   * - PASS
     - goals
     - 2 of 2 items passed, 0 s
   * - N/A
     - faults
     - no [[fault]] is listed for this run
   * - ERROR
     - record
     - 0 of 1 items passed, 0 s

The failures, with the tool's own lines:

* structure: ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant and
  ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]`` unread. The register
  interface fixes all six, and the configuration now lists them under
  ``[[allow]]`` with their reasons.
* electrical: ``slew/func/SS: 293 pins over; worst _063957_/A1 0.396 ns
  (at most 0.32)``, and ``port_buffers: 7 ports meet logic with no buffer
  or pad between: scan_in[0] ...``.
* slack: ``setup/func/SS: -0.000683 ns`` at lane 2's operand SRAM B address
  input, and ``hold/shift/FF: -0.029077 ns, lite_aresetn to
  u_lite_reset_sync.stage1$_DFF_P_/D``.
* clocks: ``slew/func/TT: 69.367 ps (at most 60)`` on one clock pin.
* ir: ``drop/VDD: 84.103 % (at most 3), 589 mV at
  gen_lane[0].u_lane.u_operand.u_sram_a.u_macro`` and ``drop/VSS: 92.911 %``.
* routing: ``rules/Metal_Spacing/M4: 2``, the two router markers.
* drc: ``rule/V8.S.1-2: 5499 of 'Min. spacing between V8 : 57.nm'`` and
  ``rule/M7.W.2: 97 of 'Max. horizontal width of M7 : 640nm'``, both on the
  grid's stacks under the M9 straps. The deck ran on 131 of the die's 651
  windows, and the SRAMs are black boxes with no layout.
* record: ``runs/signoff.csv has no row for dazaifu_mac``. A run with
  ``--record`` followed.

Figures of the run: power 168.96 mW on the workload, wire length
650,950 um, 62,401 cells after synthesis, cell area 9,605.3 um2, die
61,312 um2, core 59,149 um2.

Recorded run
------------

A second run with ``--record`` on the same layout, after the six ports were
listed under ``[[allow]]``, wrote ``runs/signoff.csv``. Structure passed,
and the verdict was::

    SIGNOFF FAIL dazaifu_mac (not signed off): 22 passed; failed: drc; open:
    routing, ir, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The DRC rows were added to ``signoff/pending`` while that run was under way,
so it still counted drc as failed. No run has been made since with the rows
in place.
