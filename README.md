# Dazaifu-MAC

Dazaifu-MAC is the wide-integer multiply-accumulate tile of a public-key and
homomorphic-encryption accelerator, built flat in ASAP7 for a 1.1 GHz clock,
with a 1.2 GHz grade of the same tile on the same die and pins.
Each of its three lanes computes the full product of two unsigned operands of
up to 8,192 bits from 32-bit limbs, with its own operand buffer, pipelined
32 x 32 multiplier, banked column accumulator and carry resolution. Operands
and results move on 64-bit AXI4-Stream, control on 32-bit AXI4-Lite.

![Routed tile](runs/routed.png)

## Targets and measured figures

Figures come from the runs named in the last column. `runs/README.rst` has
the table of flow runs and a record of each run that decided something.
"Release 1.4 run" is one `make signoff` of commit f5947fd (`runs/release_run.rst`,
eighth run) on the build of the layout run of commit b92520c, whose stages
it found up to date by their content stamps; it was not a rebuild from an
empty `build/`. In 2,911 s it built for each grade the hand-off views and
ran `signoff run`, the own checks and simulations, and the tests that show
each own check failing, and beside them the random-start testbench runs
and the port-rule cases on the RTL. The layouts that the current flow
builds differ from those of commit b92520c (Sign-off state, below), and
no `make signoff` of the current flow has finished, so these figures are
of the last run that finished, not of the current tree's layout. Every timing figure that crosses an SRAM rests on typical-only
SRAM views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 909 ps (1.1 GHz) | every stage run at 909 ps | `constraints/flow.sdc` |
| Back-to-back 2,048-bit products, worst lane | at most 4,320 cycles (4,311 for 0.95) | 4,096 cycles, checked exactly | release 1.4 run, bench test=workload |
| Limb products per cycle | at least 0.95 | 1.000 | same |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 62,261 with `LANES` = 3 (82,866 with 4) | release 1.4 run, size (four lanes: the lane-count synthesis, specification, Lane count) |
| Setup slack, SS, extracted | 0 or more | +9.0 ps (func; shift +1,632.4 ps) | release 1.4 run, slack |
| Hold slack, FF, extracted | 0 or more | +8.1 ps in func and in shift | release 1.4 run, slack |
| Port skew at port registers | within 5% of the period | 10.3 ps at most (shift, SS), passes | release 1.4 run, clocks |
| Clock skew, SRAM latency counted, with the 5% OCV | at most 80 ps | 51.9 ps SS, 53.9 ps TT, 56.8 ps FF | own check, release 1.4 run |
| Insertion delay from `clk`, latest late arrival with the 5% OCV | at most 350 ps, 420 ps for `clk_lite` (SS) | 312.3 ps, 299.4 ps for `clk_lite`; the SS timing model's `max_clock_tree_path` is 288.5 ps rising and 314.0 ps falling, without the port driver | same |
| Hold buffers | under 10% of cell area | 0.84% (789 buffers) | same |
| SLVT share of cells | at most 35% | 8.2% (5,347 of 65,518) | same |
| Utilization, routed | 54% | 54.11% | same |
| Outline | 1.5:1 at 54%, die at most 59,400 um2 | core 293.76 x 194.4 um, die 298.08 x 198.72 um (59,234 um2) | release 1.4 run, goals |
| Global-route overflow | 0 | 0 | layout run of commit b92520c, flow's global route |
| Router markers | 0 | 0 | release 1.4 run, routing |
| Static IR drop | within 3% per rail | 1.96% at most | release 1.4 run, ir |
| DRC | no class of error beyond a stock block's | passes on the draw of 120 of the 600 windows, and on the draw of `--seed 91`, which takes the window of the `clk` pin | release 1.4 run, drc; `signoff run --only drc --seed 91` on the same layouts |
| Gaps at short edges (the kit's M1 to M3 S.2 to S.5, M8 and M9 S.2 and S.3), whole die | none closer than the rule | M2, M3, M8, M9: none; M1: 19,859 pairs (7,735 tip to side, 643 end to side, 8,087 tip to tip, 3,394 end to tip), smallest 18 nm: **miss** (What is open) | own check (`make edge-gaps`), release 1.4 run |
| LVS | clean | passes | release 1.4 run, lvs |
| Equivalence, RTL match, crossings | pass | pass | release 1.4 run |
| Gate-level bench, coverage | pass, 90% | pass, 100% lines and branches | release 1.4 run |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 95% (19 of 20) | release 1.4 run, mutants |
| Power, workload | no limit | 169.2 mW | release 1.4 run, power |
| Four-state simulation after reset | no unknown control output | none | own simulation, release 1.4 run |
| Input-to-output paths | none | none (8 from `test_mode` to `scan_out` in the free mode only) | own check, release 1.4 run |
| Scan shift through all eight chains | every bit back at `scan_out` | every chain, no mismatch | own simulation, release 1.4 run |
| Hand-off views read back | model within 5 ps of the netlist; port slacks with the hand-off SDC within 1 ps above sign-off's | model: func 2.2 ps SS, 1.6 ps TT, 1.3 ps FF; shift 0.0 ps. SDC: fails at shift SS, 117 port slacks 1.1 to 1.2 ps above sign-off's: **miss** (What is open) | own check, release 1.4 run |

## Sign-off state

The design is not signed off. The requirements count it signed off when
one `make signoff` from a clean checkout gives SIGNOFF PASS at every level
and the project's own steps pass; until then each miss stands in
`signoff/pending` with its figure and cause. These rows stand there now:

* `dazaifu_mac:rebuilt` and `dazaifu_mac_1g2:rebuilt`: the hand-off views
  in `handoff/` and `handoff/dazaifu_mac_1g2/`, like the clock-tree
  reports, the hold records and the routed picture in `runs/`, are those
  of the layout run of commit b92520c, which the current flow no longer
  builds, and no `make signoff` of the current flow has finished, so no
  views of its layouts are committed.
* `edge_gaps.dazaifu_mac` and `edge_gaps.dazaifu_mac_1g2`: gaps at short
  M1 edges closer than the kit's rules (What is open), on the layouts of
  commit b92520c in the release 1.4 run.
* `handoff_read_back.dazaifu_mac`: the 1.1 GHz hand-off SDC in shift at SS
  (What is open), in the release 1.4 run.

Builds of one commit gave different layouts up to commit 21a4099
(`runs/repeatable_build.rst`). The flow now runs under `setarch -R`, and
the global-route stage and the change round route the whole design
globally wherever they route again; the change round estimates the nets
that its repairs change from placement, since estimates from global routes
stopped it on the routed 1.1 GHz database. Two clean builds of the current flow (a
clone of commit 9255f94, whose stage scripts up to the detailed route are
the same, with the change round of commit d0237d7 run on its routed
databases, and the d0237d7 run below) gave at 1.2 GHz byte-identical
databases from synthesis to the final database, and equal final netlists,
DEF and GDS apart from the GDS's dates. At 1.1 GHz they gave equal
databases through the clock tree, equal DEF and guides through the
detailed route, and an equal change round up to its routing, whose first
two passes left the same markers; neither build finished that routing,
so the 1.1 GHz layouts were not compared beyond it.

One `make signoff` of commit d0237d7 from a clean checkout with an empty
`build/` (`runs/release_run.rst`, ninth run) was stopped after 14,073 s, when the 1.2 GHz grade had reached its final
database and was building its hand-off views and the 1.1 GHz grade was in
the third pass of the change round's routing,
before any sign-off step ran, so its layouts are not handed over and it
gave no sign-off figure.

Both grades share the die and pins of release 1.4: the `clk` pin is 96 nm
wide on M7 (`RECT 294.880 198.208 294.976 198.720` in both LEFs), three
times the minimum, since the kit's M7.W.3 forbids an even multiple, and
the floorplan stage stops on any pin on M4 to M7 of such a width. The
detailed router keeps its wires at least 25 nm from the power grid's M3
via pads (the kit's M3.S.2) by routing obstructions that the final stage
removes (`flow/README.rst`, Detailed routing). `make edge-gaps` measures
the gaps at short metal edges that the sign-off deck does not measure
(`runs/edge_gaps.rst`). The stream input judges each operand (lane,
`LANE_ENABLE`, order rule) on the edge of its first word's handshake, every
port's ready and valid clear one register ahead of the reset of the logic
behind the port (*Dazaifu-MAC design review*, P1 to P4), and the tree
stage balances the spines finely and hangs the SRAMs off the spines
(specification, Clock distribution; `runs/clock_tree.rst`).

Every script of the engineering change round runs in the layout's flow
(`make layout`), so no change script or patch stands outside it.

Earlier releases. Release 1.4 is commit f5947fd: its `make signoff` ran on
the build of the layout run of commit b92520c, not from an empty `build/`,
and gave SIGNOFF PASS at both levels, but its own steps `edge_gaps` (both
grades) and `handoff_read_back` (1.1 GHz) failed, so by the requirements'
definition it was not signed off; clean builds of its tree gave layouts
other than its hand-off views (`runs/repeatable_build.rst`). Release 1.3
is commit 33e4e39 (`runs/release_run.rst`, seventh rebuild), signed off by
one `make signoff` from a clean checkout. Its `clk` pin is 64 nm wide on
M7, which the kit's M7.W.3 forbids, outside the sign-off deck's sampled
windows, and the layouts of commit 1f5313b, routed by its routing
scripts, have signal wires 19 nm from the ends of the grid's M3 pads
(`runs/edge_gaps.rst`). Release 1.2 is commit 680cd21 (sixth rebuild): its
own clock check left out the OCV, and measured with the 5% OCV its 1.1 GHz
grade missed the insertion limit (372.1 ps) and the skew limit at SS
(98.2 ps). Release 1.1 is commit d709a0f and release 1.0 commit 9abe96d
(fourth and third rebuilds).

## 1.2 GHz grade

The grade is the sign-off level `dazaifu_mac_1g2` (833 ps main clock,
`signoff/dazaifu_mac_1g2.toml`, `designs/dazaifu_mac_1g2.json`), built
from the same RTL, top module, constraints and scripts with
`make ... LEVEL=dazaifu_mac_1g2` into `build/dazaifu_mac_1g2/`. The figures
below come from the release 1.4 run: its sign-off run of the level and its
own steps. The clock-tree report and the hold record in
`runs/dazaifu_mac_1g2/` were written from the layout run of commit
b92520c, which the release run read; the class figures there are of the
layout run of commit 7ba20cf.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 833 ps (1.2 GHz) | every stage run at 833 ps | `designs/dazaifu_mac_1g2.json` |
| Back-to-back 2,048-bit products, worst lane | at most 4,320 cycles | 4,096 cycles | release 1.4 run, bench |
| Setup slack, SS, extracted | 0 or more | +8.6 ps (func; shift +1,704.4 ps) | release 1.4 run, slack |
| Hold slack, FF, extracted | 0 or more | +8.0 ps in func and in shift | release 1.4 run, slack |
| Reset bound | one main period, 833 ps | 0.833 ns, passes | release 1.4 run, sdc and record |
| Port skew at port registers | within 5% of the period | 15.1 ps at most (shift, SS), passes | release 1.4 run, clocks |
| Clock skew, SRAM latency counted, with the 5% OCV | at most 80 ps | 57.5 ps SS, 56.8 ps TT, 58.7 ps FF | own check, release 1.4 run |
| Insertion delay from `clk`, latest late arrival with the 5% OCV | at most 350 ps, 420 ps for `clk_lite` (SS) | 326.6 ps, 303.2 ps for `clk_lite`; the SS timing model's `max_clock_tree_path` is 302.1 ps rising and 326.6 ps falling | same |
| Hold buffers | under 10% of cell area | 0.83% (787 buffers) | same |
| SLVT share of cells | at most 35% | 8.2% (5,353 of 65,497) | same |
| Utilization, routed | reported | 54.12% | same |
| Die | 298.08 x 198.72 um | 298.08 x 198.72 um | release 1.4 run, goals |
| Pins | those of the released LEF | size and all 270 pins equal | own check (`make check-pins`), release 1.4 run |
| Hand-off views read back | model within 5 ps of the netlist | model: func 2.2 ps SS, 1.7 ps TT, 1.4 ps FF; shift 0.0 ps; SDC within its bounds | own check, release 1.4 run |
| Router markers, overflow | 0 | 0 | release 1.4 run, routing; flow's global route |
| Static IR drop (4.91 and 2.73 mW per SRAM) | within 3% per rail | 2.13% at most | release 1.4 run, ir |
| DRC, LVS | as the 1.1 GHz grade | pass (DRC on its draw of 120 windows, and on the draw of `--seed 91`) | release 1.4 run; `signoff run --only drc --seed 91` |
| Gaps at short edges, whole die | as the 1.1 GHz grade | M2, M3, M8, M9: none; M1: 19,861 pairs (7,635, 657, 8,094, 3,475), smallest 18 nm: **miss** | own check (`make edge-gaps`), release 1.4 run |
| Mutants caught, coverage | as the 1.1 GHz grade | 100% (30 of 30), 95% (19 of 20); 100% lines and branches | release 1.4 run |
| Power, workload at 833 ps | no limit | 184.4 mW | release 1.4 run, power |
| Four-state simulation, scan shift | as the 1.1 GHz grade | pass; every chain, no mismatch | own simulations, release 1.4 run |

## What is open

* No `make signoff` of the current flow has finished (Sign-off state), so
  the current tree's layouts have no sign-off verdict, no own-check
  figures and no hand-off views; `signoff/pending` lists the misses.
* The change round's routing of changed nets runs on one core and takes
  long: on the 1.1 GHz layout of the current flow one run needed more than
  three passes (2, 2 and 1 markers) and over two hours, beside other runs
  (`runs/repeatable_build.rst`).
* The 1.1 GHz databases of two builds of the current flow differ in their
  bytes from the global-route stage on, while their DEF, guides and the
  round's changed nets are equal; what differs was not traced.
* The round's scratch router does not check corner spacing against the
  held wires, so each pass can leave new markers that the check after the
  copy finds. In the layout run of commit b92520c the passes left 5 and 1
  markers and the third none at 1.1 GHz (3,122 s), and 2, 10 and 1 and the
  fourth none at 1.2 GHz (4,182 s); the stage allows eight passes
  (`runs/eco_stage.rst`). A rule that only the kit's deck holds is seen
  near a changed net only by the sampled sign-off DRC. New wires are held
  only to the LEF's spacing against a held clock net with a non-default
  rule.
* The SRAM rounds of the tree stage name a delay buffer after their
  label, and the label of the last round holds a space ("sram final"); no
  such buffer was added in either layout, but one would carry a space in
  its name.
* The port-rule bench's check that no operand arrives inside a
  `LANE_ENABLE` change guards the bench's own timing, so it is seen to
  fail only on a wrong stimulus (`tests/cases/port_rules_damaged.sh`,
  `runs/port_rules.rst`), not on a fault of the RTL.
* With `LANES` = 4 a single interval between two results of a lane can
  exceed 4,320 cycles, when its result waits behind other lanes' results
  (interface, Throughput). The project's four-lane runs measured 4,096
  cycles and have not reproduced a longer interval.
* Both half-cycle classes of the 1.2 GHz grade keep their slack by the
  flow's sizing and buffering alone (+9.5 ps rising to falling, +16.8 ps
  into the operand SRAMs at SS, `make setup-classes` in the release 1.4
  run). Their cause stays: lane 2's operand address registers stand 232 to
  246 um from the SRAM pins that they drive, and the `lane_reset`
  registers drive their banks and operand SRAMs about 200 um apart. Three
  trials to bring the registers beside the pins failed, and a fourth,
  with a reset register of the operand buffer's own, kept every class at
  least +1.9 ps at global routing but was not taken into the grade
  (`runs/dazaifu_mac_1g2/setup_classes.rst`).
* CI's length follows the flow through scan stitching and varied by a
  quarter between runs on a quiet machine: 1,208 s at commit 45ef203, at
  the aim of 20 minutes, and 900 s and 921 s at commits f1d9a92 and
  bc8c16e. With the random-start and port-rule runs added it took 1,094 s
  and 1,052 s at low priority beside layout runs (commits 66e8667 and
  2434e83), and 1,078 s at commit 996e649 beside a flow stage and its
  checks. A clean checkout of commit d0237d7, with a first version of
  `signoff/pending` added, passed 19 of 19 in 1,652 s at low priority
  beside two detailed routes (stitching 1,252 s).
* The hold repairs' logs of the 1.1 GHz layout add up to 569 buffers
  (552, 4, 10 and 3), while the own check counts 789 cells named
  `hold<N>` in the final database (`runs/hold_closure.rst`); the
  difference was not traced.
* The margins are small: in the 1.1 GHz grade setup +9.0 ps at SS and
  hold +8.1 ps at FF; in the 1.2 GHz grade setup +8.6 ps at SS and hold
  +8.0 ps at FF.
* The hand-off read-back of the 1.1 GHz grade fails on the hand-off SDC in
  shift at SS: 117 port slacks lie 1.1 to 1.2 ps above sign-off's, where
  the check allows 1 ps (release 1.4 run). The layout run of commit 1f5313b
  failed the same way at TT (1.2 ps), and the 1.2 GHz grade passes. The
  hand-off SDC counts each budget from the late arrival at one register
  that its own session found nearest the mean arrival; at SS that session
  took `bit_propagate[21]` of lane 2 in shift (300.7 ps late, 258.3 ps
  early, mean 279.5 ps) and `token_valid` of lane 1 in func (301.5 ps,
  257.5 ps, the same mean), so registers equally near the mean differ by
  about a picosecond in their late arrival. Which register the sign-off
  constraints took in the check's session was not read, so the cause is
  not traced.
* Gaps at short M1 edges break the kit's M1.S.2, M1.S.4 and M1.S.5 at both
  grades: 7,735, 643, 8,087 and 3,394 pairs closer than the rule at
  1.1 GHz (tip to side, end to side, tip to tip, end to tip) and 7,635,
  657, 8,094 and 3,475 at 1.2 GHz, the smallest 18 nm where the rules ask 25 and 31 nm
  (`make edge-gaps`, `runs/edge_gaps.rst`). Each pair needs both a router
  via's M1 pad (18 by 22 nm) standing partly off a cell's M1 pin and the
  cell's next M1 edge; the router holds only the LEF's M1 spacing. The
  flow's stock design `gcd`, run through the platform's own flow, has the
  same kind (82, 2, 19 and 10 pairs). No fix was made, so the `edge_gaps`
  step of `make signoff` fails at both levels. The sign-off deck does not
  measure these rules.
* The trunk and the `clk` pin, 96 nm wide on M7 and centred on a track,
  have their outside edges on the edges of the neighbouring tracks. The
  kit's M6.AUX.4, which holds for M7 too, forbids that for a wide polygon;
  the manual does not say whether 96 nm counts as wide. Nothing in the
  project or the sign-off deck measures it.
* DRC ran on sampled windows only: on each grade, the draw of 120 of the
  die's 600 windows of the d0237d7 run's sign-off runs (whether runs
  without `--seed` always take the same windows was not checked). The
  draw of `--seed 91`, which takes the window of the `clk` pin, passed on
  the layouts of commit b92520c and was not run on the d0237d7 run's
  layouts. The windows that no draw took have not been run through the
  deck; the sign-off routing check reads the whole die.
* Every SRAM timing figure rests on typical-only views with a 10% derate.
* The plan's double-width trunk is drawn at triple width, because the
  kit's rules M6.W.3 and M7.W.3 forbid a width that is an even multiple of
  the minimum (specification, Clock distribution). The wide rule holds on
  M7 only.
* One control mutant survives the sign-off run: the term of the
  sequencer's read-after-write check that compares high columns with the
  token three cycles ahead, stuck at 0. `make proof` shows by k-induction
  that the mutated sequencer equals the original in every cycle
  (`formal/sequencer_mutant.rst`), so no bench run can catch it.
* The RTL assertions are armed by the internal reset being low, which a
  random start can hold low before the first reset. The testbench therefore
  holds them with `$assertoff` until its first main reset is released, and
  a bench of your own that starts from random values must do the same. In
  RTL simulation a first reset of 4 to 15 cycles also passes, because the
  synchronizers' lost capture cycle is not modelled.
* The hand-off models hold for drivers of about the slew of the hand-off
  constraints' BUFx4 (27 ps at `clk` at SS). The shift models are measured
  with that driver on every input, so their read-back against the netlist
  with the same driver checks files, names, edges and constraints more
  than the characterization itself. The AXI4-Lite input budgets in the
  hand-off SDC leave out up to 23.6 ps at SS (23.9 ps in the 1.2 GHz
  grade) of clock credit that the tile's own timing takes
  (`constraints/README.rst`).

## Using the repository

The test command is:

    make ci

`.ci/run` installs the Debian packages that it needs and then runs it. It runs the
checks of every landing: the locked limits, the reference model and its tests,
`signoff run --only lock,design,bench,mutants,coverage` of the 1.1 GHz
grade and `--only lock,design,bench` of the 1.2 GHz grade, the four-lane
testbench, the eight random-start testbench runs and their damaged-input
test, the port-rule cases at three and four lanes with their damaged-input test, the multiplier and sequencer mutant proofs, the SRAM view check, the edge gap check's drawn cases, the constraints on the
synthesized netlist, the four-state simulation of the synthesized netlist,
the scan shift simulation of a small stitched netlist and the flow through
detailed placement. `signoff run --early` reads the database of global
placement once the scan chains are stitched, because it leaves the scan
outputs unjudged on open chains. The floorplan and scan chain check and its
damaged cases, and the pin width cases, read the database of detailed placement, because global
placement leaves cells inside the macro keep-outs (5,257 of them at commit
4982d07).

The flow runs beside the other checks, and each of its databases is checked
as soon as it is written, so the flow sets the length of a run.
`scripts/ci.sh` keeps the log of each step in `build/ci/` and ends with a
table of the steps with their start and length. From a clean checkout of
commit c5ee14b, with an empty `HOME` and an otherwise empty environment,
on a machine with no other run, `.ci/run` passed 15 of 15 steps in
1,368 s, over the aim of 20 minutes. The flow through stitching took
1,032 s of it (synthesis 146 s before it), and the floorplan tests 122 s
after detailed placement. A clean checkout of commit d709a0f took 1,483 s
at low priority beside the release run's `make signoff`, and earlier ones
1,242 s (commit 1f624f3) and 1,085 s (commit 221228b) beside other runs.
A clean checkout of commit 8a99395, with the 1.2 GHz grade's checks,
passed 16 of 16 in 1,442 s on a machine loaded by a two-level
`make signoff`, two hand-off read-backs and a sign-off run (stitching
1,079 s). Commit f5e1ed8, whose floorplan tests run their cases side by
side, passed 16 of 16 in 1,430 s under the same kind of load (stitching
1,115 s, floorplan tests 37 s in place of 122 s). A clean checkout of
commit 45ef203 on a machine with no other run passed 16 of 16 in 1,208 s
(20 min 8 s with the package check), at the aim: synthesis 143 s,
stitching 969 s, then early sign-off 82 s beside detailed placement 65 s
and the floorplan tests 17 s. A clean checkout of commit f1d9a92 passed
16 of 16 in 900 s (15 min 0 s with the package check), with a trial flow
run at 4 threads and low priority on the machine for its first eight
minutes and report sessions of a few threads for part of the rest: synthesis 102 s, stitching 732 s, early sign-off 57 s beside
detailed placement 47 s and the floorplan tests 11 s. A clean checkout of
commit bc8c16e on a machine with no other run passed 16 of 16 in 921 s
(15 min 21 s). These runs and the one of commit 45ef203 differ by about a
quarter in every flow step; the cause was not found.

Every make target takes `LEVEL=dazaifu_mac_1g2` to work on the 1.2 GHz
grade in `build/dazaifu_mac_1g2/` (the default is `LEVEL=dazaifu_mac`), and
`make signoff` signs off both levels side by side.

| Target | What it does |
|---|---|
| `make model` | reference model, its tests and the cycle budget |
| `make bench` | the twelve testbench runs on the RTL, and eight from random register values (Verilator) |
| `make bench-random` | the eight random-start runs and their damaged-input test |
| `make four-lane` | the four-lane configuration's testbench runs |
| `make port-rules` | cases at the ports, at three and four lanes: operand checks and error events at the handshake of a word that waits, and no handshake on an edge at which the logic behind a port takes its reset, then four of the bench's checks on damaged inputs |
| `make proof` | the multiplier proof and the sequencer mutant proof (sby, smtbmc with z3) |
| `make views` | SRAM timing views with internal latency, and their check |
| `make place` | synthesis and the flow stages through detailed placement |
| `make layout` | every flow stage to the final database, netlist, SPEF and GDS, the engineering change round included (`FLOW_ECO=0` leaves it out) |
| `make checks` | the own checks of clock tree, hold buffers, cells and input-to-output paths |
| `make netsim` | the four-state and scan shift simulations of the final netlist |
| `make handoff` | LEF, late and early Liberty for each corner, netlists, SPEF and SDCs in `build/handoff/`, from the database in `FLOW_BUILD_DIR` (default `build/flow`) |
| `make handoff-update` | `make handoff`, then the LEF, Liberty and SDC files copied into `handoff/` (`handoff/dazaifu_mac_1g2/` for the 1.2 GHz grade) |
| `make check-pins` | the level's LEF against the released pins and size, and the damaged abstracts that it must fail on |
| `make setup-classes` | the worst setup path of each path class at SS, on the final database or on a stage (`STAGE=global_route`) |
| `make check-handoff` | the hand-off views read back as the chip would, and the damaged views that it must fail on |
| `make edge-gaps` | the gaps at short metal edges of the final GDS over the whole die, by the kit's rules that the sign-off deck does not measure (`runs/edge_gaps.rst`) |
| `make bumps` | the bump sources of the drop analysis, written from the final database |
| `make eco` | the same flow as `make layout`, which ends with the engineering change round on the routed database (`runs/eco_stage.rst`); `make eco-compare` lists the wires it changed |
| `make clock-report` | the clock tree traced from the `clk` port at SS, TT and FF; `make clock-record` also writes `runs/clock_tree_report.txt` |
| `make hold-report`, `make setup-report` | worst hold and setup paths by class, with the hold buffers of each class; `make hold-record` also writes `runs/hold_closure.rst` |
| `make signoff` | for each level, the layout where its inputs changed, `signoff run`, the own checks and simulations, and the tests that show each own check failing; beside the levels, the random-start runs and the port-rule cases on the RTL |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off,
configured in `signoff/`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`,
with its ASAP7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
SymbiYosys with z3, KLayout with its Python module, Python 3, Tcl and
`setarch` (util-linux), under which the flow runs with address-space
randomization off. Only SIGNOFF PASS from `signoff` counts
as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | reference model (Python) |
| `formal/` | multiplier proof, sequencer mutant proof |
| `constraints/` | SDC files by mode, and the constraints document |
| `flow/` | synthesis settings and the flow stages (Tcl) |
| `scripts/` | SRAM view generator, checks and CI driver |
| `signoff/` | sign-off configuration and locked limits |
| `handoff/` | LEF, Liberty and SDC hand-off views, generated by `make handoff-update` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | the project's own tests |
