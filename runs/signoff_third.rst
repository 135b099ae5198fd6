Sign-off, third complete run
============================

``make signoff SIGNOFF_JOBS=11`` ran on the layout run of commit ``677a576``
(the layout was up to date, so its flow step did nothing), then
``signoff run signoff/dazaifu_mac.toml -j 10 --record`` wrote
``runs/signoff.csv``.

make signoff
------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Step
     - Result
     - What it showed
   * - views, layout, bumps
     - pass
     - the layout up to date; the committed bump sources equal the
       database's
   * - sram_views
     - pass
     - the generated SRAM views against the kit's
   * - checks
     - fail
     - own misses: skew 91.1 ps at SS (limit 80; 49.6 ps at TT and 36.8 ps
       at FF pass), insertion 372.0 ps (limit 350), utilization 52.30%
       (target 54%); hold buffers, SLVT share, SRAM hold and input-to-output
       paths pass
   * - four_state, scan_shift
     - pass
     - no unknown control output after reset; all eight chains shifted
       with no mismatch (522 s)
   * - handoff
     - pass
     - views written in ``build/handoff`` (209 s)
   * - checks_damaged
     - fail, then pass
     - the input-to-output damage test expected one allowed ``test_mode``
       path where the routed database has seven; the check itself failed
       on the damaged copy as it should. The test now takes the count from
       the as-built run (commit c622b8a), and it and the four tests that
       the first failure had cut off (four-state, scan shift, GDS, SRAM
       views) then passed on the same database
   * - signoff
     - fail (record only)
     - ``SIGNOFF FAIL dazaifu_mac (not signed off): 27 passed; failed:
       record; open: routing``; the figures had moved from the recorded
       ones

The recording run
-----------------

::

    SIGNOFF OPEN dazaifu_mac (not signed off): 27 passed; open: routing;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes except routing, which stays open on the pending row of
the two M4 spacing markers at the abutting operand SRAMs. Figures: setup
slack +6.2 ps, hold slack +3.4 ps, static drop 2.05% (14.3 mV), power
169.75 mW, 62,401 cells after synthesis, wire length 653,770 um. The DRC
deck ran on 131 of the die's 651 windows and found no marker in a rule that
stock blocks keep clean; 75,145 markers lie in 20 rules that stock blocks
break too, which the command does not judge.

A second draw of windows (``signoff run ... --only drc --seed 2``) also ran
the deck on 131 of the 651 windows, drawn anew, and passed likewise
(73,200 markers in the rules that stock blocks break too). The two draws
together cover at most 262 of the 651 windows.
