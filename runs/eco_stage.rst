ECO stage
=========

The flow has two stages after detailed routing: ``eco``, which extracts
the routed database, repairs setup and hold at the extracted figures and
legalizes the new cells, and ``eco_route``, which routes the changed nets in
detail. ``final`` then reads the result. Every flow run to ``final`` runs
them (``make layout``, ``make eco``, ``make signoff``); ``FLOW_ECO=0``
leaves them out. This record gives why an earlier repair stage on the
routed database routed the whole design again, the rounds run with the
stage's first routing scheme, which routed in the changed database itself
(on the layout of commit 677a576, and on the release layout, where the
router tore up held clock nets), and the scheme that the stage uses now,
which routes the changed nets in a scratch database with every other net
held, on the release layout.

The runs of the next five sections read a copy of the routed database of
the layout run of commit 677a576 in ``build/eco_dev`` and ran the stage
scripts directly, each on 4 threads, with the flow scripts of commit
dd96260 (those of 677a576 for every stage before ``eco``). The machine was
shared with other flow runs throughout.

Why the earlier stage routed everything
---------------------------------------

The earlier stage extracted the routed database in the session that then
repaired and routed it. Extraction rewrites every net's wire into one
ordered path and drops the router's patches. A wire of the routed database
and the same wire after ``extract_parasitics``::

    routed      PATH M3 (58401 22257) (58401 22284)  PATH M2 (21465 2655) (21501 2655) ...
                PATH M2 (58401 22257) patch
    extracted   PATH M1 (21465 2655) iterm VIA12 (21501 2655) VIA23 (21501 22284) VIA34 ...

After extraction and a hold repair, 67,809 of the 67,813 nets had other
wires than the routed database. The router's own check of a 40 x 20 um
window found 23,786 markers there (1 in the routed database), and the
route that followed stopped at 30% of its first round::

    Completing 30% with 977442 violations.
    elapsed time = 00:02:53, memory = 20769.86 (MB).

The ``eco`` stage therefore extracts in a session of its own
(``flow/eco_extract.tcl``) and reads the SPEF for both corners, and its own
session never extracts.

A plain ``detailed_route`` on a routed database does not keep the wires
either. Its first round, which on a routed database runs in rip-up mode 3,
routes only the nets without a wire and keeps the others. Its second and
third rounds run in mode 1, which rips up every net in every tile of the
die, each about as long as the first round::

    Start 1st optimization iteration.
        Completing 10% with 13 violations.
        elapsed time = 00:00:45, memory = 14790.50 (MB).

``eco_route`` runs the router one round at a time (``-single_step_dr``):
the first round in mode 3, then up to 19 rounds in marker mode, which visit
only the tiles that have markers, with the offsets and costs of the
router's later rounds.

Approaches that were tried and dropped
--------------------------------------

* Taking the guides off every net that kept its wire, so that the router
  touched only the changed nets. Exactly the 20 changed nets were routed,
  but a short between a changed net and a held one
  (``_004030_`` and ``...gen_bank[1].u_bank.read_data[16]`` on M2) stayed
  through 19 marker rounds, because the router may not rip up a net without
  guides. With the guides kept, the marker rounds clear it.
* The first round in rip-up mode 1, with those guides off: 1,086 markers at
  half the round, and the router stopped with DRT-0206
  (``checkConnectivity error``).
* First-round tiles of 5 and 11 gcells instead of the router's 7: both runs
  stopped with DRT-1231 (``Pin ...pending_data[0][87]$_DFFE_PP_/SI does not
  have access point``, and the same on an SE pin). Tiles of 11 took less
  memory, 10.8 GB at half the round against 15 GB.
* Routing in the timing session: the libraries, two SPEF corners and the
  timing graph take about 3.5 GB, and the session reached 17.8 GB at 20% of
  the first round. Routing is a stage of its own for that reason.

The round on the layout of 677a576
----------------------------------

The extracted figures equal those of the layout run's final stage, so the
SPEF read through the separate session matches. Hold repair at the flow's
8 ps margin found ten scan-input endpoints between 3.4 ps and 8 ps, and
setup at +6.2 ps needed nothing (margin 5 ps)::

    worst slack max 6.2
    worst slack min 3.4
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
        0 |  0 |  0 | 0 | +0.0% | 3.395 | 0.000 | gen_lane[1].u_lane.u_operand.pending_data[0][61]$_DFFE_PP_/SI
    final |  0 | 10 | 0 | +0.0% | 8.038 | 0.000 | gen_lane[1].u_lane.u_acc.hold[88]$_DFFE_PP_/SI
    eco: 10 cells added, 0 resized
    eco: 20 nets changed

Legalization moved only the ten buffers (3.3 um in all, 0.7 um at most).
The router's rounds::

    [INFO DRT-0184] Done with 296299 vertical wires in 11 frboxes and 209191 horizontal wires in 8 frboxes.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0267] cpu time = 00:40:44, elapsed time = 00:10:41, memory = 15142.27 (MB), peak = 15688.35 (MB)
    [INFO DRT-0199]   Number of violations = 2.
    ...
    routed in 1167 s
    eco_route: 2 markers, 2 in the routed database
    [INFO ANT-0002] Found 0 net violations.

The two markers left are the routed database's M4 spacing markers at the
abutting operand SRAMs. ``scripts/compare_routes.tcl`` compared the wires of
every net in ``detail_route.odb`` and ``eco_route.odb``::

    compare_routes: cells 72971 unchanged, 0 moved or resized, 10 added, 0 removed
    compare_routes: fillers 135682 before, 135686 after
    compare_routes: 67792 unchanged, 21 changed, 10 added, 0 removed
    compare_routes: 20 nets listed as changed by the round
    compare_routes: 11 changed or added nets not listed

The 11 nets beyond the 20 that the round listed are neighbours that the
marker rounds ripped up to clear the 13 markers of the first round
(``scan_enable_leaf_314``, ``scan_enable_leaf_389``,
``scan_enable_branch_39``, ``gen_lane[0].u_lane.u_operand.pending_data[0][50]``
and seven unnamed nets). No other net's wire changed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Routed database (677a576)
     - After the round
   * - Setup slack, SS, extracted
     - +6.2 ps
     - +6.2 ps
   * - TNS
     - 0
     - 0
   * - Hold slack, FF, extracted
     - +3.4 ps
     - +8.0 ps
   * - Design area
     - 30,936 um2
     - 30,937 um2
   * - Router markers
     - 2
     - 2
   * - Nets whose wire changed
     - none
     - 31 of 67,823 (20 listed, 11 neighbours)
   * - Antenna violations
     - 0
     - 0

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step (4 threads)
     - Time
   * - ``eco``: extraction in its own session
     - 32 s
   * - ``eco``: timing read, repairs, legalization, global route, fill
     - 112 s
   * - ``eco_route``: pin access
     - 393 s
   * - ``eco_route``: track assignment
     - 34 s
   * - ``eco_route``: first round
     - 641 s
   * - ``eco_route``: 19 marker rounds
     - 97 s
   * - ``eco_route`` in all
     - 1,193 s
   * - ``final`` (netlist, DEF, GDS, extraction)
     - 143 s

The peak memory was 3.5 GB in ``eco``, 16.1 GB in ``eco_route`` and 2.0 GB
in ``final``. The final stage's GDS check passed on the new layout (208,667
cell instances, and 921,297 vias in both the GDS and the DEF).

A round with a clock edit
-------------------------

A trial round on the same database sourced one edit through
``FLOW_ECO_EDITS``, a BUFx2 put in front of the clock pin of lane 2's bank 0
with ``insert_buffer -load_pins``. The file stayed in the build folder. The
first attempt stopped inside ``insert_buffer``::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&)
     3# dpl::Opendp::legalCellPos(odb::dbInst*)
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

The same edit went through in a session that had run ``check_placement``
first, and failed again without it, so the stage now runs
``check_placement`` ahead of the edits. The trial then gave::

    trial edit: delay buffer in front of gen_lane[2].u_lane.u_acc.gen_bank[0].u_bank.u_macro/clk
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco: 11 cells added, 0 resized
    eco: 22 nets changed
    eco_route: 2 markers, 2 in the routed database
    compare_routes: cells 72971 unchanged, 0 moved or resized, 11 added, 0 removed
    compare_routes: 67789 unchanged, 24 changed, 11 added, 0 removed
    compare_routes: 13 changed or added nets not listed

The bank's clock pin arrives 76 ps later at SS (282.7 ps before, 358.7 ps
after, of which 84.3 ps in the new buffer), and its worst read path went
from 431.4 ps to 355.4 ps of slack. The design's figures after extraction
were those of the round above: setup +6.2 ps, TNS 0, hold +8.0 ps. The
first router round left 19 markers, the second 2; ``eco_route`` took
1,276 s and 16.6 GB. A delay this large would break the skew target, and
the edit was only a trial.

A round without edits
---------------------

A second round on the result of the first found nothing to repair, since
the hold repair had left every endpoint at 8.0 ps or more after
extraction::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: 0 cells added, 0 resized
    eco: 0 nets changed
    eco_route: no net changed, so nothing is routed

It took 153 s and 18 s. Every cell and every wire of its database equals
those of its input, and the fillers placed again are as many::

    compare_routes: cells 72981 unchanged, 0 moved or resized, 0 added, 0 removed
    compare_routes: fillers 135686 before, 135686 after
    compare_routes: 67823 unchanged, 0 changed, 0 added, 0 removed

The round on the layout of 677a576 and this one ran before the stage had its
``check_placement`` ahead of the edits, which changes no data.

The round on the release layout
-------------------------------

The stages were run directly on 8 threads on a copy of the routed database
of the release run (commit bd81c9e), with the flow scripts of commit
15d3c09, beside other runs. At the flow's margins the round found the setup
path at +1.7 ps and eleven hold endpoints under 8 ps::

    worst slack max 1.7
    worst slack min 3.8
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 12 cells added, 0 resized
    eco: 24 nets changed

The router's first round left 36 markers and the marker rounds 3, all of
type Rect Only on the M7 wire of ``gen_lane[0].u_lane.lane_clk`` near
(115.8, 123.6) um, a gated clock net that the round did not list. The
routed database has none there (the router's own check of that window on
``detail_route.odb`` and on ``eco.odb`` finds no Rect Only marker), so the
marker rounds had torn the net up and drawn it again. ``eco_route`` stopped
as it should::

    eco_route: 3 markers, 0 in the routed database
    Error: eco_route.tcl, 71 the round leaves 3 markers more than the routed database

A second attempt destroyed the wire of every held net that the rounds left
with markers (here ``lane_clk`` alone) and routed it again from its guides
in a second router session. That pass went from 40 markers to 0 in 866 s,
and the final stage gave +9.4 ps of setup and +7.5 ps of hold in the flow's
own timing. A sign-off run on that layout then failed on an open clock net
that neither pass had listed, which the marker rounds must have torn up::

    fail opens: 1 of 67992 nets open: clock_free_1 (clock_spine_free1_north_delay_1_buffer/A
      on M1 at 117.433 101.862 um does not reach clock_spine_free1_south_delay_1_buffer/A)
    fail SS: 1 of 67986 loaded nets have no or partial parasitics (unrouted or open?): clock_free_1

The same run's routing check also found three M6 spacing markers between
the trunk net ``clock_band`` and its signal neighbours, and two M6 minimum
area markers on ``clock_free_1``, none of which the router reported::

    fail rules/Metal_Spacing/M6: 3 ... _024416_ and clock_band at 150.683 100.128 um,
      clock_band and net7353 at 114.456 99.360 um, clock_band and net7353 at 126.864 99.520 um
    fail rules/Min_Area/M6: 2 ... clock_free_1 at 115.308 101.968 um, clock_free_1 at 117.456 101.968 um

The check holds a net with a non-default rule to the LEF's spacing, so
these break the plain rule, not only the trunk's wider one.

Every other check of that sign-off run passed. Its timing figures show
what the round bought::

    release layout   setup_slack_ns=0.001658 hold_slack_ns=0.002811
    after the round  setup_slack_ns=0.009372 hold_slack_ns=0.002831

Setup gained 7.7 ps from the one buffer. Hold did not move, although the
flow's own timing put it at +7.5 ps after the round. The round times SS
and FF in one session, while sign-off loads one corner at a time, and the
endpoint behind sign-off's hold figure was not read.

``design_is_routed`` passed on that layout, so the stage has no check that
finds such an open. The second pass is therefore not in the stage, the
round stays out of ``make signoff``, and the released layout has not been
through it.

Markers of the routed database read back
----------------------------------------

To tell the round's own damage from what the router finds in any routed
database that it reads back, the routed database of the release run was
given one change only: the wire of ``_001154_``, a net near (240, 102) um,
was destroyed, and the router ran its
first round (rip-up mode 3) on it, as ``eco_route`` does. That round left
five markers, every one on lane 0's gated clock net, on M6 at
(114.4, 140.7) um, far from the net that it routed::

    violation type: Min Width
        srcs: net:gen_lane\[0\].u_lane.lane_clk
        bbox = (114.3670, 140.7040) - (114.3960, 140.7360) on Layer M6
    violation type: Rect Only
        srcs: net:gen_lane\[0\].u_lane.lane_clk
        bbox = (114.3670, 140.7360) - (114.4280, 140.7680) on Layer M6

The routed database had no marker when its own router session ended, and
the sign-off routing check passes on it. So ``lane_clk``'s wire holds
shapes that the router flags only once it reads them back, and the round's
marker rounds then tear the clock net up to clear them. The three Rect Only
markers of the first attempt and the open of the second follow from that.
The round's marker count must therefore be judged against the markers of
the routed database read back in the same way, not against the report of
the routing stage, and the clock nets need holding so that the marker
rounds leave them alone. Whether the flagged shapes break the kit's deck
was not checked, nor whether a sampled sign-off DRC window covered them.

The round with every other net held
-----------------------------------

``eco_route`` now routes the changed nets in a scratch database read from
the changed database's DEF, in which every other routed net is a special
net with the shapes of its wire as special wires (``flow/eco_held.py``,
described in ``flow/README.rst``). The router keeps special wiring as fixed
shapes: it cannot tear them up, and it reported nothing between two of
them, so the read-back markers on ``lane_clk`` did not appear. The wires of
the changed nets are then drawn into the changed database, which is itself
never routed.

The round below ran through ``flow/run.tcl`` on 8 threads, in the build of
the release run of commit 9abe96d, with the flow scripts of commit c24bbe6:
every stage up to ``detail_route`` was up to date, and ``eco``,
``eco_route`` and ``final`` ran::

    == detail_route: up to date
    == eco: done in 144 s
    == eco_route: done in 302 s
    == final: done in 126 s

``eco`` repaired what it did in the earlier round on this layout (its
scripts are unchanged)::

    worst slack max 1.7
    worst slack min 3.8
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 12 cells added, 0 resized
    eco: 24 nets changed

``eco_route`` held 67,962 nets and routed the 24 changed ones. The router's
first round left 19 markers among the changed nets (4 shorts and 15
end-of-line keep-outs on M2 to M4) and its second none::

    eco_held: 67962 nets held with 1402738 shapes
    eco_held: 175 guides on 24 changed nets
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 0.
    eco_held: 0 markers after routing the changed nets
    eco_route: route done at 243 s
    eco_held: 24 wires drawn, every changed net joins its pins
    [INFO ANT-0002] Found 0 net violations.
    eco_route: apply done at 298 s

Pin access and track assignment took under a minute and the router's peak
was 2.3 GB, against 16 GB for the first scheme. ``make eco-compare``
(``scripts/compare_routes.tcl``) on the routed database and the round's,
from a run of the same scripts on a copy of the same databases::

    compare_routes: cells 73024 unchanged, 0 moved or resized, 12 added, 0 removed
    compare_routes: 67966 unchanged, 12 changed, 12 added, 0 removed
    compare_routes: 24 nets listed as changed by the round
    compare_routes: 0 changed or added nets not listed

So no net outside the round's list changed its wire. The round's own
checks (``tests/cases/eco_held_damaged.sh``) passed on its database and
failed on both damaged inputs::

    eco_held: every one of 24 changed nets joins its pins
    eco_held: removing VIA12 from _000483_
    eco_held: open _000483_: gen_lane\[0\].u_lane.u_acc.stage4\[22\]$_SDFF_PP0_/QN is not joined to hold7373/A
    eco_held: 67986 wires copied, 0 differ
    eco_held: dropping rect from the copy of _000000_
    eco_held: 67986 wires copied, 1 differ

A complete ``signoff run --record`` on that layout (the views written
again by ``make handoff-update``) passed every check but two::

    FAIL  routing      5 of 7 items passed, 1234 s
        fail rules/Corner_Spacing/M2: 1 ...: _015852_ and net7377 at 55.074 178.641 um
        fail rules/Corner_Spacing/M3: 2 ...: _003493_ and _034202_ at 250.263 72.660 um,
          _007176_ and net7116 at 24.579 70.031 um
    FAIL  drc          3 of 4 items passed, 1820 s
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (250.26, 72.66)
    figures: ... setup_slack_ns=0.009189 hold_slack_ns=0.002811 ...

Each marker lies between a changed net and a held one. The router had
reported none. The sign-off routing check runs the router's own checker
(``drt::check_drc``) on the design; run on a 6 um box around each marker,
it found the marker in the changed database and nothing in the scratch
database with the same wires drawn in, where the neighbour is special
wiring. So the router does not check corner spacing against special
wiring, and a held net's corners are not seen by the changed nets.

``eco_held.py apply`` therefore runs ``drt::check_drc`` on a window of 1 um
around each changed net once the wires are drawn into the changed
database, where every net is a plain net again. A marker that names a
changed net fails the pass, which saves nothing, and the next pass routes
again from the changed database with a routing obstruction over each marker
so far (widened by 10 nm, in the scratch database only). ``eco_route``
allowed four passes then. On this round the 24 windows found the three sign-off
markers and no other; the second pass left one new Corner Spacing marker on
M2 (``_007176_`` and ``net7119``), and the third none::

    eco_held: marker Corner Spacing on M3 at (250254, 72658, 250272, 72661): _003493_ _034202_
    eco_held: marker Corner Spacing on M3 at (24570, 70030, 24588, 70033): _007176_ net7116
    eco_held: marker Corner Spacing on M2 at (55072, 178632, 55075, 178650): _015852_ net7377
    eco_held: 3 markers on changed nets, nothing saved
    eco_held: 3 obstructions over earlier markers
    eco_held: marker Corner Spacing on M2 at (24472, 69984, 24475, 70002): _007176_ net7119
    eco_held: 4 obstructions over earlier markers
    eco_held: no marker on a changed net

Those passes were run step by step on a copy of the changed database with
the scripts of commit 8ae8617, which runs them in ``eco_route``; a pass took
7 to 10 minutes, of which about 3 in the 24 windows.

The stage itself then ran through ``flow/run.tcl`` in the release run's
build with the scripts of commit 8ae8617 (``eco`` up to date, since its
scripts did not change)::

    eco_route: pass 1, route done at 328 s
    eco_route: pass 1, apply done at 456 s
    eco_route: pass 1 leaves 3 markers on changed nets
    eco_route: pass 2, route done at 780 s
    eco_route: pass 2, apply done at 900 s
    eco_route: pass 2 leaves 1 markers on changed nets
    eco_route: pass 3, route done at 1302 s
    eco_route: pass 3, apply done at 1480 s
    == eco_route: done in 1484 s
    == final: done in 158 s

Its ``eco_route.odb`` is byte for byte the one of the passes run step by
step, and ``make eco-compare`` on it gives the same counts as above
(67,966 nets unchanged, 12 changed, 12 added, none outside the list). The
final stage's own timing, SS and FF in one session with the flow
constraints::

    worst slack max 9.2
    worst slack min 8.2
    tns max 0.0

The views written again from this layout by ``make handoff-update`` were
committed (commit dbfc9d7), and a complete ``signoff run --record`` on the
build then gave::

    PASS  routing      6 of 6 items passed, 917 s
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=9682 ... power_mw=169.75 ... setup_slack_ns=0.009189 hold_slack_ns=0.002811 ...
    SIGNOFF PASS dazaifu_mac: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv``. Setup gained 7.5 ps from the one setup
buffer. The round's eleven hold buffers moved ``func`` at FF from +3.8 ps
to +8.2 ps; sign-off's hold figure is that of ``shift`` at FF, which did
not move (see What is open). The clean rebuild with the round, one
``make signoff`` of commit d709a0f, is recorded in ``release_run.rst``.


The round on the 1.1 GHz layout of the balanced tree
----------------------------------------------------

The layout run of commit 7ba20cf (the tree stage of commit 7c5374c, on an
empty build folder, 8 threads) gave the round 64 nets to route. Its passes
left 2, 6, 1 and 2 markers on changed nets, and the stage stopped after
its four passes. The same stage with eight passes, on the same database,
left none after its fifth pass (7,182 s)::

    eco_held: marker Short on M2 at (203899, 98586, 203963, 98604): _038037_ net7245
    eco_held: 2 held nets met by changed nets, routed again next pass: _029286_ _038037_
    eco_route: pass 1 leaves 2 markers on changed nets
    eco_route: pass 2 leaves 6 markers on changed nets
    eco_route: pass 3 leaves 1 markers on changed nets
    eco_route: pass 4 leaves 2 markers on changed nets
    eco_held: 4 held nets routed again: _001507_ _029286_ _038037_ _055217_
    eco_route: pass 5, apply done at 7178 s

The second and fourth passes' markers are corner spacing on M2 and M3
between a changed net and a held one, which the scratch router does not
check; each later pass routes the held net of such a marker again. The
stage therefore allows eight passes. The release 1.3 run (commit 33e4e39)
repeated the same five passes in 5,819 s, and its 1.2 GHz round routed
48 nets in two passes (1,460 s).


What is open
------------

* The round repairs hold with the flow constraints, SS and FF in one
  session. Sign-off's worst hold after the round is still +2.8 ps at FF in
  ``shift``, on ``s_axil_arvalid`` to ``u_regfile.s_axil_rdata[31]``'s D
  pin, a port path that ``shift`` times against ``clk_scan`` and the flow
  constraints time in ``func`` only; in ``func`` at FF sign-off gives
  +8.2 ps, the flow's own figure.
* The router does not check corner spacing against special wiring, and
  other rules may be missed the same way. The windows after the copy run
  the router's own checker, so they find what the sign-off routing check
  finds; a rule that only the kit's deck holds is seen only by the
  sign-off DRC, which reads sampled windows.
* New wires are held to the LEF's spacing against a held clock net with a
  non-default rule, since special wiring carries no rule, as in the
  sign-off routing check.
* An obstruction over a marker could close a pin's access, and the stage
  gives up after eight passes. DRT-1231 (a pin without access point) was not
  met with the held nets, and nothing in the stage recovers from it.
* The wire copy stops on any entry that the router does not write (a
  junction, a short, a virtual wire, a pin reference, a property), which a
  clock edit through ``FLOW_ECO_EDITS`` that moves a wire by script could
  bring.

The first routing scheme's figures above (16 GB, about 25 minutes a round)
no longer apply: the held-net stage took 1,484 s for its three passes on
the round's first run and 1,283 s in the release run, its router peaking
at 2.3 GB.
