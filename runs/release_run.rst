Clean rebuilds
==============

``make signoff`` was run from a fresh clone of the repository, with
``build/`` pointing at an empty folder, so that every stage from synthesis
on was built from committed files. The eighth run read a layout that was
built in steps, and the ninth did not finish (their sections say how).

First rebuild, commit 4982d07
-----------------------------

The layout took 4,216 s (synthesis to the final database, on 8 threads,
with other runs on the machine). The router ended with no marker. The
sign-off run had passed every check it had finished (lock, placement,
size, design, structure, grid, equivalence, coverage, crossings, bench,
macros, parasitics, electrical, corners, slack with 36 of 36 items, LVS)
except ``rebuilt``, which compares the committed hand-off views with the
ones just built and had to fail, since the views came from an earlier
layout. The own clock check failed at SS::

    FAIL  skew/func/SS: 124.3 ps (limit 80), arrivals 275.5 to 399.8 ps
    FAIL  insertion/func/SS/clk_main: 399.8 ps at gen_lane[0].u_lane.u_acc.low_data5[31]$_DFFE_PP_/CLK
    ok    skew/func/TT: 77.7 ps      ok    skew/func/FF: 57.7 ps
    ok    utilization: 54.21%        ok    hold-share: 0.97% (922 hold buffers)

The clock-tree report put the whole of lane 0's north spine (1,276
registers) at 392.5 to 399.8 ps with a 197 ps slew, while every other
spine stayed within 275 to 343 ps. The clock path of its latest register
showed the cause::

    gen_lane[0].u_lane.u_gate.u_cell/GCLK (ICGx4_SL)        fanout 4  slew  54.0  1080.5
    clock_spine_lane0_north_delay_5_buffer/Y (BUFx2_L)      fanout 4  28.9 fF  slew 184.6  delay 91.0
    clock_spine_lane0_north_buffer/Y (BUFx12f_SL)

The SRAM tap rounds of the tree stage had hung three SRAM clock buffers on
the BUFx2 delay buffer that the spine balancing had put ahead of the spine.
Each round judged a tap by its own arrival, not by what the added load did
to the registers behind it. The tap rounds now leave delay buffers out of
their candidates (commit dfe4f00), and the run was stopped there; its
scan shift simulation and the rest of its sign-off run were not finished.

Second rebuild, commit bd81c9e
------------------------------

The same clone was brought to commit bd81c9e, which changes only the tree
stage, and ``make signoff`` was run again. The flow's content stamps left
synthesis to detailed placement as built and ran the tree stage and every
later stage again.

The layout took 2,640 s from the tree stage to the final database. The
tree stage logged::

    balance round 6: spine means 303.2 to 329.0 ps, 0 delay buffers added
    early leaf round 2: register mean 318.1 ps, 14 delay buffers added
    SRAM tap round 1: worst SRAM 54.0 ps from the mean, 14 buffers moved
    SRAM tap round 2: worst SRAM 27.5 ps from the mean, 6 buffers moved

The router ended with no marker, and the flow's final report gave
+1.7 ps of setup and +3.8 ps of hold (extracted, SS and FF in one session).
The clock-tree report (``runs/clock_tree_report.txt``) gives, from the
``clk`` port::

    clk_main   registers          10769    277.1 to 344.3    228.2 to 276.9    200.9 to 244.3
    clk_main   SRAM pins + L         18    311.9 to 336.6    257.6 to 281.4    226.0 to 253.5
    clk_lite   registers            249    316.1 to 322.1    254.1 to 258.9    221.3 to 225.5

(SS, TT and FF). The hold record of this run is ``runs/hold_closure.rst``.

Sign-off
--------

``make signoff`` built the hand-off views and started the sign-off run
beside the own checks. That run holds the committed hand-off views to the
ones just built, and the views committed before it came from an earlier
layout, so the hand-off views of this run were copied into ``handoff/`` as
soon as they were built, and a second sign-off run with ``--release
--record`` read the same layout and wrote ``runs/signoff.csv``.

The ``--record`` run (1,632 s) gave::

    SIGNOFF PASS dazaifu_mac: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... setup_slack_ns=0.001658 hold_slack_ns=0.002811 ... power_mw=169.75

with no router marker, DRC clean on 120 of the 600 windows, static drop
1.96% at most, port skew 35.6 ps and coverage of 100%. The own checks of
``make signoff`` passed (skew 67.2 ps at SS, insertion 344.3 ps, 54.21%
utilization, 0.92% hold buffers, 8.1% SLVT, no input-to-output path), as
did the four-state and scan shift simulations of the final netlist (2,850
bits through each chain, no mismatch), the clock-tree and hold reports
and the damaged-input tests. The hand-off read-back failed at SS: the SS
model gives output setup slacks up to 6.3 ps above the netlist's (5 ps
allowed), while TT (3.7 ps) and FF (2.2 ps) pass. The inner sign-off run
of ``make signoff`` was stopped once the ``--record`` run had started,
since it could only fail ``rebuilt``. A ``signoff run --release`` on the
same build was started after it and did not finish in time to be
recorded.

Third rebuild, commit 9abe96d (release run)
-------------------------------------------

Commit 9abe96d writes the timing models at the input slews of the hand-off
constraints' drivers and commits the models so written from the final
database of the second rebuild. ``make signoff`` was run once in a new
clone of it, with ``build/`` pointing at an empty folder, beside other
runs on the machine.

Every stage database from synthesis to the final database equals that of
the second rebuild byte for byte (the content stamps' output hashes
match), and so do the final netlist and DEF. The SPEF differs only in its
date line, and the GDS in its time stamps. The hand-off views built by the
run equal the committed ones, so ``rebuilt`` passed in the same command.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Layout, synthesis to the final database (8 threads)
     - 4,426 s (detailed route 2,185 s, global placement 738 s)
   * - Hand-off views
     - 553 s
   * - Sign-off run, beside the own checks
     - 1,514 s to its last check
   * - Own checks (134 s), four-state (20 s) and scan shift (534 s)
       simulations, read-back of the hand-off views (1,045 s), clock-tree
       and hold reports (221 s)
     - 1,954 s
   * - Damaged-input tests
     - 692 s
   * - ``make signoff`` in all
     - 7,617 s (ended with 13 of 13 steps passed)

The sign-off run gave::

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  routing      6 of 6 items passed, 926 s
    PASS  drc          3 of 3 items passed, 1514 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen, antenna, levels, faults

with the figures of the second rebuild (setup +1.7 ps, hold +2.8 ps, power
169.75 mW). The own checks gave the same figures as before (skew 67.2 ps
at SS, 53.2 ps at TT and 52.6 ps at FF, insertion 344.3 ps for
``clk_main`` and 322.1 ps for ``clk_lite``, 54.21% utilization, 0.92% hold
buffers, 8.1% SLVT), and the read-back of the new models passed::

    ok    model/SS: 482 slacks within 5.0 ps, largest difference +2.2 ps (m_axis_tready setup)
    ok    model/TT: 482 slacks within 5.0 ps, largest difference +1.6 ps (s_axis_tdata[9] setup)
    ok    model/FF: 482 slacks within 5.0 ps, largest difference +1.3 ps (s_axis_tdata[3] setup)

``signoff run --release`` on the same build, run after it in a folder of
its own, took 1,578 s and gave::

    PASS  drc          3 of 3 items passed, 1578 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen, antenna, levels, faults

This build is release 1.0.

The sign-off DRC reads a draw of 120 of the die's 600 windows of 10 um, so
five more draws were taken on the same build, each with ``signoff run
--only drc --seed N`` in a folder of its own. Every draw passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Result
     - Stock markers, not judged
   * - Sign-off run and ``--release`` (no seed)
     - pass
     - 72,916
   * - Seed 1
     - pass
     - 72,271
   * - Seed 2
     - pass
     - 72,531
   * - Seed 3
     - pass
     - 71,599
   * - Seed 4
     - pass
     - 72,136
   * - Seed 5
     - pass
     - 73,951

The draws overlap, and how many distinct windows they covered was not
counted.


Fourth rebuild, commit d709a0f (release run)
--------------------------------------------

Commit d709a0f ends the flow with the engineering change round on the
routed database (``runs/eco_stage.rst``) and commits the hand-off views
written from the round's first run on release 1.0's build. ``make signoff``
was run once in a new clone of it, with ``build/`` pointing at an empty
folder. The first part of the run shared the machine with a CI run of the
same commit at low priority.

The layout is the round's first run again (see ``runs/eco_stage.rst``):
the databases through the tree stage are byte for byte those of release
1.0's build; from global routing on the databases differ from them in the
order of some internal lists, while ``scripts/compare_routes.tcl`` finds
every cell and wire of the routed database equal and every stage log
equal but for times and paths. ``eco`` made the same repairs, ``eco_route``
the same three passes, and the final netlist and DEF equal those of the
round's first run byte for byte. The hand-off views built by the run equal
the committed ones, so ``rebuilt`` passed in the same command.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Layout, synthesis to the final database (8 threads)
     - 5,968 s (detailed route 2,201 s, ECO round 172 s and 1,283 s,
       global placement 813 s)
   * - Hand-off views
     - 522 s
   * - Sign-off run, beside the own checks
     - 2,814 s to its last check
   * - Own checks (137 s), four-state (22 s) and scan shift (669 s)
       simulations, read-back of the hand-off views (1,008 s), clock-tree
       and hold reports (218 s)
     - 2,054 s
   * - Damaged-input tests
     - 760 s (the ECO round's own tests included)
   * - ``make signoff`` in all
     - 9,307 s (ended with 13 of 13 steps passed)

The sign-off run gave::

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  routing      6 of 6 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1665 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9682 ... power_mw=169.75 ... setup_slack_ns=0.009189 hold_slack_ns=0.002811 ...
    SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared with the figures of release 1.0 (setup +1.7 ps), which
lie within 2%; ``runs/signoff.csv`` now holds those of the round's first
run, equal to these. The own checks gave skew 67.2 ps at SS, 53.2 ps at TT
and 52.6 ps at FF, insertion 344.3 ps for ``clk_main`` and 322.1 ps for
``clk_lite`` (as release 1.0), 54.21% utilization, 0.93% hold buffers (885)
and 8.1% SLVT (5,310 of 65,921 cells), and the read-back of the models
passed::

    ok    model/SS: 482 slacks within 5.0 ps, largest difference +2.2 ps (m_axis_tready setup)
    ok    model/TT: 482 slacks within 5.0 ps, largest difference +1.6 ps (s_axis_tdata[9] setup)
    ok    model/FF: 482 slacks within 5.0 ps, largest difference +1.3 ps (s_axis_tdata[22] setup)

``signoff run --release`` on the same build, started once the hand-off
views were built and run beside the rest of ``make signoff`` in a folder of
its own, took 2,235 s and gave::

    PASS  routing      6 of 6 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 2224 s
    SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen, antenna, levels, faults

This build is release 1.1. One more DRC draw, ``signoff run --only drc
--seed 1``, ran on the build of the round's first run, whose final DEF and
netlist equal this build's, and passed (1,189 s); draws 2 and 3 were
started beside it and stopped, since with the other runs they overloaded
the machine.

Fifth rebuild, commit b26afd1 (two grades)
------------------------------------------

Commit b26afd1 made the constraints read the main period from
``MAIN_PERIOD_PS`` and moved the engineering change round's bookkeeping
into procedures of ``flow/setup.tcl``, which changes every stage's inputs.
The 1.1 GHz grade was therefore built again in a fresh clone on an empty
build folder (``tclsh flow/run.tcl -to final``, 6,227 s on 8 threads beside
the 1.2 GHz grade's runs). Its synthesized netlist, final netlist and final
DEF equal those of the release 1.1 run byte for byte. ``make handoff`` on
it rebuilt every functional view byte for byte, and ``signoff run
signoff/dazaifu_mac.toml`` on the same build gave::

    SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen, antenna, levels, faults

with ``rebuilt`` and ``record`` among the passes. Once the shift models
were added, ``make handoff-update`` on this build wrote them and the
shift SDCs, ``signoff run --only rebuilt`` passed 19 of 19 items against
the committed views, and ``make check-handoff`` passed 13 of 13 (shift
models within 0.1 ps of the netlist) with its damaged cases.

Sixth rebuild, commit 680cd21 (release 1.2 run)
-----------------------------------------------

``make signoff`` was run once in a new clone of commit 680cd21, with
``build/`` pointing at an empty folder, and built and signed off both
levels side by side (``scripts/signoff.sh``): the layout of each level
from synthesis, its hand-off views, then its sign-off run beside its own
checks, simulations and damaged-input tests, in three lanes a level. A
trial flow run at 4 threads and low priority shared the machine for about
40 minutes of the first hour.

Both layouts are those signed off before. The 1.1 GHz grade's final
netlist and DEF equal those of release 1.1 byte for byte, and the 1.2 GHz
grade's equal those of the grade run (flow of commit 29ad16f). The hand-off
views built by the run equal the committed ones, so ``rebuilt`` passed in
the same command at both levels, and ``record`` held both levels' figures
to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Layout, synthesis to the final database (8 threads each)
     - 6,230 s (global placement 857 s, detailed route 2,542 s, ECO
       round 184 s and 1,201 s)
     - 5,450 s (global placement 868 s, detailed route 2,476 s, ECO
       round 186 s, shift hold repair 117 s and routing 360 s)
   * - Hand-off views
     - 829 s
     - 805 s
   * - Sign-off run, beside the own steps
     - 2,503 s
     - 2,424 s
   * - Own checks, four-state and scan shift simulations, pins, clock-tree,
       hold and setup-class reports
     - 152 s, 19 s, 658 s, 12 s, 80 s, 188 s, 76 s
     - 120 s, 17 s, 501 s, 8 s, 56 s, 163 s, 61 s
   * - Read-back of the hand-off views, damaged-input tests
     - 1,845 s, 1,005 s
     - 1,923 s, 923 s
   * - Steps passed
     - 13 of 13
     - 13 of 13

``make signoff`` ended after 9,566 s with ``signoff: every level passed``.
The sign-off runs gave::

    PASS  rebuilt      19 of 19 items passed, 2 s
    PASS  routing      6 of 6 items passed, 886 s
    PASS  drc          3 of 3 items passed, 1664 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9682 ... power_mw=169.75 period_ns=0.909 setup_slack_ns=0.009189 hold_slack_ns=0.002811 ...
    SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      19 of 19 items passed, 2 s
    PASS  routing      6 of 6 items passed, 1035 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9668.1 ... power_mw=184.73 period_ns=0.833 setup_slack_ns=0.008565 hold_slack_ns=0.008104 ...
    SIGNOFF PASS dazaifu_mac_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks gave the figures of the earlier runs of each layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Own check
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Skew at SS, TT, FF (SRAM latency counted)
     - 67.2, 53.2, 52.6 ps
     - 53.0, 44.2, 44.9 ps
   * - Insertion at SS, ``clk_main`` and ``clk_lite``
     - 344.3 ps, 322.1 ps
     - 326.8 ps, 302.2 ps
   * - Hold buffers, SLVT share, utilization
     - 0.93% (885), 8.1% (5,310 of 65,921), 54.21%
     - 0.80% (758), 8.1% (5,330 of 65,739), 54.18%
   * - Hand-off read-back, largest difference at SS, TT, FF
     - func 2.2, 1.6, 1.3 ps; shift 0.0 ps
     - func 2.2, 1.6, 1.3 ps; shift 0.0 ps
   * - Pins against the released abstract
     - size and 270 pins equal
     - size and 270 pins equal
   * - Scan shift, four-state simulation
     - every chain, no mismatch; pass
     - every chain, no mismatch; pass

``signoff run --release`` then ran on each level of the same build, side
by side in folders of their own (``-j 6`` each), while a trial flow run at
4 threads and low priority shared the machine:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--release``
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Time
     - 1,519 s
     - 1,499 s
   * - ``rebuilt``, ``routing``, ``drc``, ``record``
     - 19 of 19, 6 of 6, 3 of 3, 17 of 17 items passed
     - 19 of 19, 6 of 6, 3 of 3, 17 of 17 items passed
   * - Verdict
     - ``SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen,
       antenna, levels, faults``
     - ``SIGNOFF PASS dazaifu_mac_1g2: 30 passed; not applicable: frozen,
       antenna, levels, faults``

This build is release 1.2.

Seventh rebuild, commit 33e4e39 (release 1.3 run)
-------------------------------------------------

``make signoff`` was run once in a new clone of commit 33e4e39, with
``build/`` pointing at an empty folder, and built and signed off both
levels side by side (``scripts/signoff.sh``, 8 threads for each flow,
``-j 6`` for each sign-off run), with the random-start testbench runs and
the port-rule cases on the RTL beside them. A clean-checkout CI run shared
the machine for about 15 minutes during the 1.1 GHz round.

Both layouts are those of the layout run of commit 7ba20cf (the 1.1 GHz
round with the eight passes of commit 996e649): each grade's final
netlist and DEF equal that run's byte for byte, and every stage stamp's
output hash is equal except the 1.1 GHz grade's global route and fill
databases, whose logs are equal line for line but for the clone's path.
The hand-off views built by the run equal the committed ones, so
``rebuilt`` passed at both levels, and ``record`` held both levels'
figures to ``runs/signoff.csv``. The 1.1 GHz round routed 64 nets and
needed five passes, as in the layout run (2, 6, 1 and 2 markers, then
none); the 1.2 GHz round routed 48 nets in two passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Layout, synthesis to the final database (8 threads each)
     - 10,129 s (global placement 603 s, tree 594 s, detailed route
       1,894 s, ECO round 134 s, shift hold repair 74 s and routing
       5,819 s)
     - 5,688 s (global placement 573 s, tree 569 s, detailed route
       1,900 s, ECO round 139 s, shift hold repair 77 s and routing
       1,460 s)
   * - Hand-off views
     - 968 s
     - 698 s
   * - Sign-off run, beside the own steps
     - 3,130 s
     - 2,017 s
   * - Own checks, four-state and scan shift simulations, pins, clock-tree,
       hold and setup-class reports
     - 339 s, 23 s, 948 s, 14 s, 109 s, 228 s, 95 s
     - 97 s, 16 s, 383 s, 6 s, 60 s, 125 s, 49 s
   * - Read-back of the hand-off views, damaged-input tests
     - 2,182 s, 1,550 s
     - 1,634 s, 835 s
   * - Steps passed
     - 13 of 13
     - 13 of 13

The random-start runs with their damaged-input test and the port-rule
cases with theirs passed on the RTL (74 s each). ``make signoff`` ended
after 14,232 s with ``signoff: every level and the RTL runs passed``. The sign-off runs gave::

    PASS  rebuilt      19 of 19 items passed, 1 s
    PASS  routing      6 of 6 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 2218 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9630.1 ... power_mw=169.16 period_ns=0.909 setup_slack_ns=0.01222 hold_slack_ns=0.008078 ...
    SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      19 of 19 items passed, 1 s
    PASS  routing      6 of 6 items passed, 786 s
    PASS  drc          3 of 3 items passed, 1381 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9631.4 ... power_mw=184.35 period_ns=0.833 setup_slack_ns=0.00605 hold_slack_ns=0.008085 ...
    SIGNOFF PASS dazaifu_mac_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Own check
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Skew with the 5% OCV at SS, TT, FF (SRAM latency counted)
     - 52.0, 53.7, 56.6 ps
     - 56.6, 54.2, 56.1 ps
   * - Insertion at SS, latest late arrival, ``clk_main`` and ``clk_lite``
     - 312.4 ps, 298.7 ps
     - 326.1 ps, 303.8 ps
   * - Hold buffers, SLVT share, utilization
     - 0.84% (796), 8.2% (5,348 of 65,528), 54.12%
     - 0.83% (787), 8.2% (5,353 of 65,496), 54.12%
   * - Hand-off read-back, largest difference at SS, TT, FF
     - func 2.2, 1.6, 1.3 ps; shift 0.0 ps
     - func 2.2, 1.6, 1.4 ps; shift 0.0 ps
   * - Pins against the released abstract
     - size and 270 pins equal
     - size and 270 pins equal
   * - Scan shift, four-state simulation
     - every chain, no mismatch; pass
     - every chain, no mismatch; pass

``signoff run --release`` then ran on each level of the same build, in
folders of their own (``-j 6`` each), the 1.2 GHz one started while the
1.1 GHz level's sign-off run was still going and the 1.1 GHz one beside
that level's sign-off run and own steps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--release``
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Time
     - 2,036 s
     - 1,920 s
   * - ``rebuilt``, ``routing``, ``drc``, ``record``
     - 19 of 19, 6 of 6, 3 of 3, 17 of 17 items passed
     - 19 of 19, 6 of 6, 3 of 3, 17 of 17 items passed
   * - Verdict
     - ``SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen,
       antenna, levels, faults``
     - ``SIGNOFF PASS dazaifu_mac_1g2: 30 passed; not applicable: frozen,
       antenna, levels, faults``

This build is release 1.3.

Eighth run, commit f5947fd (release 1.4 run)
--------------------------------------------

This run is not a rebuild from an empty ``build/``. ``make layout`` of
commit b92520c built both grades side by side (8 threads each) from the
fill stage's databases, which a ``make signoff`` of commit 1f5313b had
built from an empty ``build/`` with the same scripts for every stage
before detailed routing: detailed route 1,535 s and 1,533 s, the
engineering change round in three passes (5 and 1 markers, then none;
3,122 s) at 1.1 GHz and four (2, 10 and 1, then none; 4,182 s) at
1.2 GHz, 5,056 s and 6,074 s to the final database. ``make
handoff-update`` of each grade wrote the hand-off views of commit f5947fd.
``make signoff`` of commit f5947fd then found every stage of both grades
up to date by its content stamps and ran for 2,911 s (``-j 6`` for each
sign-off run), with a clean-checkout CI run and two ``--only drc --seed
91`` runs on the machine for its first part.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Layout (stamps up to date)
     - 3 s
     - 3 s
   * - Hand-off views
     - 760 s
     - 758 s
   * - Sign-off run, beside the own steps
     - 1,665 s
     - 2,147 s
   * - Own checks, gaps at short edges, four-state and scan shift
       simulations, pins, clock-tree, hold and setup-class reports
     - 246 s, 148 s (fails), 19 s, 687 s, 6 s, 69 s, 193 s, 77 s
     - 230 s, 180 s (fails), 21 s, 701 s, 11 s, 86 s, 185 s, 74 s
   * - Read-back of the hand-off views, damaged-input tests
     - 978 s (fails), 1,150 s
     - 1,446 s, 1,161 s
   * - Steps passed
     - 12 of 14
     - 13 of 14

The random-start runs with their damaged-input test (55 s) and the
port-rule cases with theirs (19 s) passed on the RTL. ``make signoff``
ended with ``signoff: a level or an RTL run failed``. The sign-off runs
gave ``SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen,
antenna, levels, faults`` and the same for ``dazaifu_mac_1g2``, with
``rebuilt`` (19 of 19) and ``record`` (17 of 17) passing, and::

    figures: ... cell_area_um2=9628.9 wire_length_um=6.4625e+05 power_mw=169.17 period_ns=0.909 setup_slack_ns=0.009037 hold_slack_ns=0.008062 ...
    figures: ... cell_area_um2=9631.6 wire_length_um=6.4655e+05 power_mw=184.37 period_ns=0.833 setup_slack_ns=0.008611 hold_slack_ns=0.008032 ...

``edge_gaps`` failed at both grades on the four M1 items only
(``runs/edge_gaps.rst``), and ``handoff_read_back`` at 1.1 GHz on
``sdc/shift/SS`` only (12 of 13 items; README, What is open).

Ninth run, commit d0237d7
-------------------------

One ``make signoff`` of commit d0237d7 from a clean checkout, with
``build/`` an empty folder, on a machine that also ran, at lower
priority, the comparison runs of ``runs/repeatable_build.rst`` and, for
28 minutes, a clean-checkout CI run. Both grades were built side by side
from the RTL. The run did not finish: it was stopped in the change
round's routing (below), so it built no hand-off view and ran no sign-off
step, and the layouts were not handed over.

Stage times, in seconds (8 threads each, the two grades side by side):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Synthesis, floorplan, scan, power grid
     - 183, 12, 9, 163
     - 185, 12, 10, 163
   * - Global placement, stitching, detailed placement
     - 806, 11, 69
     - 794, 11, 69
   * - Clock tree, global route, fill
     - 968, 1,088, 17
     - 929, 1,083, 17
   * - Detailed route
     - 4,108
     - 4,106
   * - Change round: eco, eco_shift
     - 199 (26 cells added, 2 resized, 47 nets changed), 123 (3 cells
       added, 6 nets changed)
     - 215 (18 cells added, 2 resized, 39 nets changed), 119 (3 cells
       added, 6 nets changed)
   * - Change round's routing
     - not finished: passes 1 and 2 left 2 and 2 markers (second pass's
       route done at 4,372 s); stopped in pass 3
     - 6,001 s, three passes (1 and 7 markers, then none); final stage
       215 s

The flow's own timing at SS and FF (worst setup and hold slack, ps):
global route +7.6 and +8.1 at 1.1 GHz, +0.6 and +8.0 at 1.2 GHz; before
the eco stage's repairs, on the extracted routed database, +15.9 and +4.9
at 1.1 GHz and -2.3 and +5.0 at 1.2 GHz; after them +15.9 and +8.0, and
+8.6 and +8.2; shift hold before and after the eco_shift stage -10.9 and
+8.0 at 1.1 GHz, -3.2 and +8.2 at 1.2 GHz. The random-start testbench runs
and the port-rule cases passed on the RTL (103 s each).

The run was stopped after 14,073 s, while the 1.2 GHz grade built its
hand-off views and the 1.1 GHz grade's routing was in its third pass, so no
sign-off run, own check or hand-off view of either grade came out of it.
Its 1.2 GHz final database, netlist and DEF equal those of a second build
byte for byte (``runs/repeatable_build.rst``).

