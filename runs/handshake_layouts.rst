Layouts of the handshake and reset change
=========================================

Both grades were laid out from the RTL of commit 972867c (operand checks at
the stream handshake, port handshakes cleared a cycle ahead of each reset)
in one build folder, side by side on 8 threads each, with the tree change of
commit 7a4a56c (each spine buffer drives its tree without the tree
builder's root beside it). Neither layout is signed off: the sign-off
command failed ``slack`` on the 1.1 GHz grade (hold in shift at FF,
-5.2 ps) and ``electrical`` on two pins of the 1.2 GHz grade, and the own
clock-tree check fails the skew of both with the 5% OCV. Every other
sign-off check passed on both, the gate-level testbench runs, equivalence,
crossings, mutants, coverage, DRC on its draw and LVS included.

Stages
------

.. list-table:: Stage times (s)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - 1.1 GHz
     - 1.2 GHz
   * - Synthesis to detailed placement
     - 761
     - 745
   * - Clock tree
     - 400
     - 435
   * - Global route
     - 632
     - 580
   * - Detailed route
     - 2,727
     - 1,827 (the first try was ended by the kernel's out-of-memory
       killer after 2,637 s, with three detailed routes of about 16 GB
       each on the 47 GB machine)
   * - Engineering change round
     - 175
     - 145, and 86 for ``eco_shift``
   * - Routing of the round
     - 2,482 (four tries, below)
     - 698 (two tries, below)
   * - Final
     - 153
     - 145

The routing of the round stopped three times, and each stop changed
``flow/eco_held.py``:

* 1.1 GHz, commit 7a4a56c: in its second pass the router reported two
  end-of-line keep-outs against the routing obstructions that the pass had
  put over the first pass's markers, which exist only in the pass's scratch
  database. Commit 2d2506f leaves markers against those obstructions out of
  the count.
* 1.2 GHz, commit 2d2506f: the round put a hold buffer on the net from the
  ``s_axil_arvalid`` port, which the open check did not cover. Commit
  2c5e82d judges a port's pin shapes as a pin of its net. The grade's
  routing then passed in its second pass.
* 1.1 GHz, commit 2c5e82d: two hold-buffer nets kept a corner-spacing
  marker against the same held net at a pin that they must reach through
  four passes, each obstruction moving the wire by a few tens of
  nanometres. Commit 3032d15 routes again, in the next pass, a held net that
  meets a changed net at the same marker twice. The third pass routed the
  two held nets (``_001507_``, ``_023213_``) again with the 28 changed nets,
  and the window check found no marker.

The 1.2 GHz layout was routed with the code of commit 2c5e82d. Commit
3032d15 changes the routing only from a pass that follows a repeated
marker, which that layout's round did not reach, so by reading the code its
result is the same; it has not been rebuilt to show it.

Timing before and after the round, at SS and FF with extracted parasitics
(flow constraints): 1.1 GHz setup -27.4 ps and hold -0.4 ps before, one
setup and 13 hold buffers on 28 nets; 1.2 GHz setup +15.1 ps and hold
+4.6 ps before, 8 hold buffers on 16 nets, and 5.6 ps of shift hold
repaired by ``eco_shift``.

Figures
-------

Sign-off figures come from ``signoff run --record`` on each level of the
build, run beside the project's own steps (``scripts/signoff.sh`` with the
sign-off run given ``--record``, the layout step left out because the
layout had just been built). The clock-tree figures are those of the own
check of commit c56d30a.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.1 GHz (commit 3032d15)
     - 1.2 GHz (commit 2c5e82d)
   * - Sign-off
     - ``SIGNOFF FAIL``: 28 passed, ``slack`` failed on hold in shift at FF (-5.2 ps, ``s_axil_rready`` to ``u_regfile.s_axil_arready``, 2 endpoints), ``record`` written
     - ``SIGNOFF FAIL``: 28 passed, ``electrical`` failed (0.3247 ns of slew
       at ``_057444_/B2`` against 0.32 at SS, 23.1 fF at ``_101173_/Y``
       against 23.04 at TT and 23.37 fF at FF), ``record`` written
   * - Setup, SS, func
     - +20.2 ps
     - +12.9 ps
   * - Hold, FF
     - +8.0 ps in func, -5.2 ps in shift
     - +8.1 ps in func and in shift
   * - Insertion delay, latest late arrival at SS with the 5% OCV
     - 348.9 ps (322.6 ps midpoint), ``clk_lite`` 311.0 ps
     - 341.9 ps (317.4 ps midpoint), ``clk_lite`` 312.8 ps
   * - SS timing model's ``max_clock_tree_path`` at ``clk``, rising and
       falling
     - 310.8 ps and 329.9 ps
     - 311.9 ps and 333.0 ps
   * - Skew with the 5% OCV, SRAM latency counted
     - 97.7 ps SS, 80.8 ps TT, 71.8 ps FF: misses at SS and TT
     - 92.4 ps SS: misses (69.1 ps between midpoints)
   * - Hold buffers
     - 0.94% (886)
     - 0.90% (854)
   * - SLVT share
     - 8.2%
     - 8.2%
   * - Utilization
     - 54.14%
     - 54.13%
   * - Power, workload
     - 169.2 mW, of which 124.6 mW in the SRAMs
     - 184.4 mW, of which 135.7 mW in the SRAMs
   * - Static IR drop
     - 1.96%
     - 2.13%
   * - Own steps
     - every own step passed but ``checks``, whose clock-tree check (commit c56d30a) fails the skew
     - every own step passed with the check of commit 2c5e82d, which took
       the midpoint; the check of commit c56d30a fails its skew

Cause of the skew
-----------------

The tree balances the midpoints of its sinks to about 70 ps at SS, and the
5% OCV on the branches that two sinks do not share adds about 23 ps. The
latest sinks are now the SRAM clock pins with their internal latency,
because their taps hang on spine outputs that stand one level closer to the
registers since commit 7a4a56c.

Next layout
-----------

A trial on the placement of commit 17f46f1 showed that the tree change of
commit 7a4a56c alone reads 318.1 ps at global routing but 354.8 ps once
routed and extracted, because the triple-width horizontal trunk on M6
cannot pass between the power grid's via-stack pads under each M9 strap
(216 nm between pads, 96 nm of wire with 72 nm of spacing on each side),
so the router drops it to M4 about 90 times and its resistance comes out
four times the estimate. Keeping the wide rule on M7 only gave 326.5 ps
extracted there, with setup +22.8 ps and hold +8.0 ps in func and shift
once the round also repaired shift hold, which the faster tree made miss
by 9 ps on the AXI4-Lite inputs. Skew stayed at 98.0 ps with the OCV. A
second trial, a balancing step equal to the delay buffer's measured delay,
saved 8 ps of insertion but cost 6 ps of skew and was dropped. On the 1.2
GHz layout above, the round's repair of slew and capacitance at the
extracted figures (``repair_design`` with margins of 10% and 5%) found 10
slew and 1 capacitance violations and inserted 16 buffers, and the round
then changed 48 nets; its routing left 5 markers after the first pass and
1 after the second, and the trial was not taken further.
