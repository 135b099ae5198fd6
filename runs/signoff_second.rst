Sign-off, second complete run
=============================

``signoff run signoff/dazaifu_mac.toml -j 12`` on the layout run of commit
``138f774`` (the M8 straps drawn across the core, the trunk repeater, the
falling-edge spines, the SRAM clock buffers, the reset hold, the scan input
buffers and the slew margin). It took 769 s. The verdict line was::

    SIGNOFF FAIL dazaifu_mac (not signed off): 22 passed; failed: ir, drc,
    slack, clocks, electrical, record; open: routing; not applicable:
    frozen, antenna, rebuilt, levels, faults

Against the first complete run (commit 15f851e), slew, the scan input
buffers, setup, the reset's hold in ``shift``, the clock slew and the
static drop now pass. Ir, slack and electrical failed only because their
rows in ``signoff/pending`` no longer matched a miss ("nothing fails under
the pending row ... remove the row"); those rows are gone. Record failed
because the figures moved from the recorded ones. The misses left:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Tool's line
   * - drc
     - ``fail rule/M8.L.1: 2 of 'Minimum feature length of M8 : 40nm' at (212.56, 48.66) ...``
       and ``fail rule/M8.S.1: 26 of 'Min. spacing between two M8' edges, when
       both edges are >= 80 nm : 40nm' at (166.86, 82.83) ...``, on 131 of
       the die's 651 windows
   * - clocks
     - ``fail port_skew/func/SS/clk_main: 0.046215 ns (at most 0.04545),
       u_stream_in.skid_data[49]$_DFF_P_/CLK at 0.307, mean 0.3532; 4 of 212
       port registers over``
   * - routing
     - the 2 M4 spacing markers at the abutting operand SRAMs, pending

Figures: static drop 2.16% (15.1 mV, limit 3%), power 169.6 mW of which
124.6 mW in the SRAMs, setup slack +9.8 ps, hold slack +4.3 ps.

Diagnosis and fixes
-------------------

- M8: every marker stood where an SRAM stack of the strap's own net came
  within 40 nm of a strap (spacing) or reached partly into it (a step of
  18 nm). ``flow/pdn.tcl`` now removes those stacks as it removes the other
  net's.
- Port skew: the stream input skid registers sat on the earliest leaves of
  the operand slice's free spine, 46 ps before the mean. The tree stage now
  puts a delay buffer ahead of every leaf more than 25 ps before the
  register mean.
- The own clock check on the same database (extracted, SS) gave 127.4 ps
  of skew and 392.2 ps of insertion, both set by the SRAM clock pins:
  behind the BUFx4 beside each pin they arrived at 336 to 392 ps (plus
  30 or 40 ps of latency), because that buffer took 55 ps into the 25 fF
  pin instead of the 18 ps allowed for. The registers alone spread over
  70.0 ps at SS (304.8 to 374.8 ps), 47.3 ps at TT and 37.7 ps at FF. The
  SRAM buffers are now BUFx12f, and the tree stage times each SRAM with its
  buffer in place and moves the buffer twice to the tap that its error
  calls for.
