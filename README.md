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
"Release 1.2 run" is one `make signoff` from a clean checkout of commit
680cd21, with `build/` empty at first, which built and signed off both
grades side by side in 9,566 s (`runs/release_run.rst`, sixth rebuild):
for each grade synthesis to GDS with the engineering change round on the
routed database, the hand-off views, `signoff run`, the own checks and
simulations, and the tests that show each own check failing. Its 1.1 GHz
layout is release 1.1's: its final netlist and DEF equal those of the
release 1.1 run (commit d709a0f) byte for byte. That layout is release
1.0's (commit 9abe96d) with the round's 1 setup and 11 hold buffers. The
clock-tree report and the hold record in `runs/` were written again from
the release 1.2 run's build (`make clock-record`, `make hold-record`); only
their headers changed, which now name the database by its path inside the
build folder.
Every timing figure that crosses an SRAM rests on typical-only SRAM views,
so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 909 ps (1.1 GHz) | every stage run at 909 ps | `constraints/flow.sdc` |
| Back-to-back 2,048-bit products, worst lane | at most 4,320 cycles (4,311 for 0.95) | 4,096 cycles, checked exactly | release 1.2 run, bench test=workload |
| Limb products per cycle | at least 0.95 | 1.000 | same |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 62,401 with `LANES` = 3 (82,866 with 4) | release 1.2 run, size (four lanes: the lane-count synthesis, specification, Lane count) |
| Setup slack, SS, extracted | 0 or more | +9.2 ps (func; shift +1,683.5 ps) | release 1.2 run, slack |
| Hold slack, FF, extracted | 0 or more | +2.8 ps in shift, +8.2 ps in func | release 1.2 run, slack |
| Port skew at port registers | within 5% of the period | 35.6 ps, passes | release 1.2 run, clocks |
| Clock skew, SRAM latency counted, with the 5% OCV | at most 80 ps | **misses**: 98.2 ps SS, 73.7 ps TT, 70.0 ps FF (67.2 ps SS between midpoints of early and late arrival) | own check of commit c56d30a on the layout rebuilt from 17f46f1 |
| Insertion delay from `clk`, latest late arrival with the 5% OCV | at most 350 ps, 420 ps for `clk_lite` (SS) | **misses**: 372.1 ps (344.3 ps midpoint), 345.6 ps for `clk_lite`; the SS timing model's `max_clock_tree_path` is 337.5 ps rising and 358.5 ps falling, without the port driver's 11.4 ps | same |
| Hold buffers | under 10% of cell area | 0.93% (885 buffers) | same |
| SLVT share of cells | at most 35% | 8.1% (5,310 of 65,921) | same |
| Utilization, routed | 54% | 54.21% | same |
| Outline | 1.5:1 at 54%, die at most 59,400 um2 | core 293.76 x 194.4 um, die 298.08 x 198.72 um (59,234 um2) | release 1.2 run, goals |
| Global-route overflow | 0 | 0 | release 1.2 run, flow's global route |
| Router markers | 0 | 0 | release 1.2 run, routing |
| Static IR drop | within 3% per rail | 1.96% at most | release 1.2 run, ir |
| DRC | no class of error beyond a stock block's | passes on each draw of 120 of the 600 windows | release 1.2 run, drc, and its `--release`; release 1.1 run and its `--release`; `--seed 1` on the round's first run |
| LVS | clean | passes | release 1.2 run, lvs |
| Equivalence, RTL match, crossings | pass | pass | release 1.2 run |
| Gate-level bench, coverage | pass, 90% | pass, 100% lines and branches | release 1.2 run |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 95% (19 of 20) | release 1.2 run, mutants |
| Power, workload | no limit | 169.8 mW, of which 124.6 mW in the SRAMs | release 1.2 run, power |
| Four-state simulation after reset | no unknown control output | none | own simulation, release 1.2 run |
| Input-to-output paths | none | none (8 from `test_mode` to `scan_out` in the free mode only) | own check, release 1.2 run |
| Scan shift through all eight chains | every bit back at `scan_out` | every chain, no mismatch | own simulation, release 1.2 run |
| Hand-off views read back | model within 5 ps of the netlist | func 2.2 ps SS, 1.6 ps TT, 1.3 ps FF; shift 0.0 ps | own check, release 1.2 run |

The sign-off run of the 1.1 GHz grade inside the release 1.2 run ended
with `SIGNOFF PASS dazaifu_mac: 30 passed; not applicable: frozen,
antenna, levels, faults`, with `rebuilt` holding the committed hand-off
views to the ones just built and `record` holding the figures to
`runs/signoff.csv`. Every own check, simulation and damaged-input test of
both grades passed (13 of 13 steps each), the round's own
(`tests/cases/eco_held_damaged.sh`) included.

## Current RTL and its layouts

The RTL since commit 972867c is not released. The stream input now judges
each operand (lane, `LANE_ENABLE`, order rule) on the edge of its first
word's handshake and raises every error from that edge, and every port's
ready and valid clear one register ahead of the reset of the logic behind
the port, so that no handshake completes on an edge at which that logic
takes its reset (*Dazaifu-MAC design review*, P1 to P4). `make port-rules`
shows each case failing on the RTL of 17f46f1 (43 of 59 runs) and passing
now (59 of 59, `runs/port_rules.rst`). The testbench's twelve runs and eight
random-start runs, the four-lane runs, the mutants and the coverage pass on
this RTL in CI.

The tree stage of commit 7c5374c balances the spines finely and hangs the
SRAMs off the spines (specification, Clock distribution;
`runs/clock_tree.rst`, Balanced for the skew with the OCV). Both grades
were laid out with it in one build folder that began empty, side by side
on 8 threads each, with the flow of commit 7ba20cf:

| Figure | 1.2 GHz, layout run of commit 7ba20cf | 1.1 GHz, same run |
|---|---|---|
| Sign-off | `SIGNOFF PASS dazaifu_mac_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record` (`signoff run --record`, which writes `runs/signoff.csv` in place of comparing it) | not reached: the engineering change round stopped after its four passes with 2 router markers (corner spacing on M2 and M3) on its changed nets |
| Setup at SS, hold at FF, extracted | +6.1 ps, +8.1 ps (func and shift) | - |
| Skew with the 5% OCV (limit 80 ps) | 56.6 ps SS, 54.2 ps TT, 56.1 ps FF (own check) | 52.0 ps SS, 53.7 ps TT, 56.6 ps FF on the routed database before the round, extracted by the round |
| Insertion delay, latest late arrival with the 5% OCV (limit 350 ps) | 326.1 ps, `clk_lite` 303.8 ps | 312.5 ps, `clk_lite` 298.7 ps, before the round |
| SS timing model's `max_clock_tree_path`, rising and falling | 301.6 ps and 324.3 ps | - |
| Hold buffers, SLVT, utilization | 0.83% (787), 8.2%, 54.12% | - |
| Power, IR drop | 184.3 mW (135.7 mW in the SRAMs), 2.13% | - |

The 1.2 GHz run's own steps passed (12 of 13: the clock-tree record
failed on the first run, because the report did not know the tree's new
SRAM feeders and delay buffers; with the report mended it was written,
`runs/dazaifu_mac_1g2/clock_tree_report.txt`), the hand-off read-back
and every damaged-input test included. The hand-off views in
`handoff/dazaifu_mac_1g2/` and the grade's rows of `runs/signoff.csv` are
this layout's. The 1.1 GHz grade's views and rows are still release 1.2's,
and neither grade has been through one `make signoff` from a clean
checkout on this RTL.

## Release 1.2

Release 1.2 is commit 680cd21. It holds two grades of the tile on the same
die and pins: the 1.1 GHz grade `dazaifu_mac`, whose layout is release
1.1's, and the 1.2 GHz grade `dazaifu_mac_1g2` (below). It is signed off by
the release 1.2 run, which gave SIGNOFF PASS at both levels with every own
step passing, and by `signoff run --release` on each level of its build,
run side by side in folders of their own: `SIGNOFF PASS dazaifu_mac: 30
passed; not applicable: frozen, antenna, levels, faults` (1,519 s) and
`SIGNOFF PASS dazaifu_mac_1g2: 30 passed; not applicable: frozen, antenna,
levels, faults` (1,499 s), with `rebuilt` and `record` passing in both. The
GDS, the netlists, the LEF, the Liberty models, the SPEF and the SDCs of
`build/handoff/` and `build/dazaifu_mac_1g2/handoff/` come from its final
databases, and the LEF, Liberty and SDC files in `handoff/` and
`handoff/dazaifu_mac_1g2/` are those views, with timing models of `func`
and of `shift` at SS, TT and FF for each grade. `doc/integration.rst`
tells the chip team how to use either grade. What the release leaves
open is below. Its own clock
check took the midpoint of each sink's early and late arrival; measured
with the 5% OCV, its 1.1 GHz grade misses the insertion delay and the skew
at SS, so that grade is not signed off on them. The commits from 680cd21
to 17f46f1 change records and documents only.

Release 1.1 is commit d709a0f, signed off by a `make signoff` from a clean
checkout (`runs/release_run.rst`, fourth rebuild) and by `signoff run
--release` on its build (`SIGNOFF PASS dazaifu_mac: 30 passed`, 2,235 s):
release 1.0's layout after the engineering change round on the routed
database, which every flow run to the final database now makes: one setup
buffer and eleven hold buffers, whose 24 nets are routed with every other
net held (`runs/eco_stage.rst`). Release 1.0 is commit 9abe96d
(`runs/release_run.rst`, third rebuild): the same layout without the
round, signed off with setup +1.7 ps and hold +2.8 ps.

## 1.2 GHz grade

The grade is the sign-off level `dazaifu_mac_1g2` (833 ps main clock,
`signoff/dazaifu_mac_1g2.toml`, `designs/dazaifu_mac_1g2.json`), built
from the same RTL, top module, constraints and scripts with
`make ... LEVEL=dazaifu_mac_1g2` into `build/dazaifu_mac_1g2/`. Its release
flow differed only in the round's hold repair in a `shift` session
(`flow/dazaifu_mac_1g2.tcl`), which the committed flow now makes in both
grades (`flow/dazaifu_mac.tcl`). The figures below come from the release 1.2
run: its sign-off run of the level (`SIGNOFF PASS dazaifu_mac_1g2: 30
passed; not applicable: frozen, antenna, levels, faults`, `rebuilt` and
`record` included) and its own steps. Its layout is that of the grade run,
the flow of commit 29ad16f from synthesis to the final database on an
empty build folder (5,370 s on 8 threads), whose final netlist and DEF
the release 1.2 run rebuilt byte for byte. `signoff run --record` on the
grade run's build at commit 8a99395 wrote the level's rows of
`runs/signoff.csv`, and the clock-tree report, the hold record and the
class figures in `runs/dazaifu_mac_1g2/` were written from that build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 833 ps (1.2 GHz) | every stage run at 833 ps | `designs/dazaifu_mac_1g2.json` |
| Back-to-back 2,048-bit products, worst lane | at most 4,320 cycles | 4,096 cycles | release 1.2 run, bench |
| Setup slack, SS, extracted | 0 or more | +8.6 ps (func; shift +1,679.0 ps) | release 1.2 run, slack |
| Hold slack, FF, extracted | 0 or more | +8.1 ps in func and in shift | release 1.2 run, slack |
| Reset bound | one main period, 833 ps | 0.833 ns, passes | release 1.2 run, sdc and record |
| Port skew at port registers | within 5% of the period | 28.5 ps, passes | release 1.2 run, clocks |
| Clock skew, SRAM latency counted | at most 80 ps with the 5% OCV | 53.0 ps SS, 44.2 ps TT, 44.9 ps FF between midpoints of early and late arrival; not measured with the OCV on this layout | own check, release 1.2 run |
| Insertion delay from `clk` | at most 350 ps, 420 ps for `clk_lite` (SS, 5% OCV) | 326.8 ps, 302.2 ps for `clk_lite` between midpoints; the SS timing model's `max_clock_tree_path` is 341.8 ps; the latest late arrival was not measured on this layout | same |
| Hold buffers | under 10% of cell area | 0.80% (758 buffers) | same |
| SLVT share of cells | at most 35% | 8.1% (5,330 of 65,739) | same |
| Utilization, routed | reported | 54.18% | same |
| Die | 298.08 x 198.72 um | 298.08 x 198.72 um | release 1.2 run, goals |
| Pins | those of the released LEF | size and all 270 pins equal | own check (`make check-pins`), release 1.2 run |
| Hand-off views read back | model within 5 ps of the netlist | func 2.2 ps SS, 1.6 ps TT, 1.3 ps FF; shift 0.0 ps | own check, release 1.2 run |
| Router markers, overflow | 0 | 0 | release 1.2 run, routing; flow's global route |
| Static IR drop (4.91 and 2.73 mW per SRAM) | within 3% per rail | 2.13% at most | release 1.2 run, ir |
| DRC, LVS | as the 1.1 GHz grade | pass (DRC on its draw of 120 windows) | release 1.2 run |
| Mutants caught, coverage | as the 1.1 GHz grade | 100% (30 of 30), 95% (19 of 20); 100% lines and branches | release 1.2 run |
| Power, workload at 833 ps | no limit | 184.7 mW, of which 135.7 mW in the SRAMs | release 1.2 run, power |
| Four-state simulation, scan shift | as the 1.1 GHz grade | pass; every chain, no mismatch | own simulations, release 1.2 run |

The 1.1 GHz grade was built again with the scripts of commit b26afd1
(the constraints reading the period from `MAIN_PERIOD_PS`, the round's
procedures moved to `flow/setup.tcl`) on an empty build folder: its
synthesized netlist, final netlist and final DEF equal release 1.1's byte
for byte (6,227 s), and `signoff run signoff/dazaifu_mac.toml` on it gave
`SIGNOFF PASS dazaifu_mac: 30 passed`, `rebuilt` and `record` included.

## What is open

* Measured with the 5% OCV that the targets hold at, release 1.2's 1.1 GHz
  grade misses the insertion limit (372.1 ps against 350 ps) and the skew
  limit at SS (98.2 ps against 80 ps), so it is not signed off on either.
  The 1.1 GHz views in `handoff/` are now those of the layout of the
  current RTL, which meets both limits, so `signoff/pending` is empty.
  These figures come from a flow run of commit 17f46f1 on an empty build
  folder, whose setup, hold and midpoint figures equal the release's; its
  netlist was not compared with the release's byte for byte.
  Its 1.2 GHz grade was not measured so; its midpoints read 326.8 ps and
  53.0 ps, and its SS model's longest clock path 341.8 ps. The release's
  own check took the midpoint of early and late arrival, the delay without
  OCV. The layouts of the current RTL with the tree stage of commit
  7c5374c meet both limits (*Current RTL and its layouts*).
* The current RTL has no release. Its 1.2 GHz layout passes sign-off
  (*Current RTL and its layouts*); its 1.1 GHz layout stops in the
  engineering change round, and no `make signoff` from a clean checkout
  has been run on it.
* The round's scratch router does not check corner spacing against the
  held wires, so each pass can leave new markers that the check after the
  copy finds. On the 1.1 GHz layout of commit 7ba20cf the passes left 2,
  6, 1 and 2 markers, and the fifth none (7,182 s); the stage now allows
  eight passes (`runs/eco_stage.rst`).
* The SRAM rounds of the tree stage name a delay buffer after their
  label, and the label of the last round holds a space ("sram final"); no
  such buffer was added in either layout, but one would carry a space in
  its name.
* The port-rule bench's check that no operand arrives inside a
  `LANE_ENABLE` change guards the bench's own timing, so it is seen to
  fail only on a wrong stimulus (`tests/cases/port_rules_damaged.sh`,
  `runs/port_rules.rst`), not on a fault of the RTL.
* Both half-cycle classes of the 1.2 GHz grade keep their slack by the
  flow's sizing and buffering alone (+8.6 ps and +8.7 ps at SS). Their
  cause stays: lane 2's operand address registers stand 232 to 246 um from
  the SRAM pins that they drive. Three trials to bring them beside the pins
  failed (`runs/dazaifu_mac_1g2/setup_classes.rst`): moving them and their
  issue registers after placement lost 229 ps at the tree stage, because
  the logic that they share with the stream input stayed behind; fixing
  the same cells before global placement made the placer diverge
  (GPL-0305), since they stood stacked; and placement strips along the
  operand SRAMs' pin edges put them within 43 um of their pins but moved
  the miss to the rising-to-falling half cycle from the `lane_reset`
  registers of lanes 1 and 2, each of which drives its banks and its
  operand SRAMs about 200 um apart (-97.4 ps at the tree stage). A fourth
  trial added a reset register of the operand buffer's own to the strips
  (RTL of the trial's clone only): at global routing the operand SRAMs'
  half cycle into the macro kept +54.2 ps (against +6.7 ps) and every
  class at least +1.9 ps, with the flow's own worst +0.6 ps. Taking it
  into the grade (a define of the grade, the strips as a grade setting, a
  new layout and sign-off) has not been done.
* The engineering change round (`runs/eco_stage.rst`) repairs hold with
  the flow constraints only. Sign-off's worst hold after it is unchanged at
  +2.8 ps at FF in `shift`, on a port path (`s_axil_arvalid` to
  `u_regfile.s_axil_rdata[31]`) that `shift` times against `clk_scan`;
  `func` at FF reads +8.2 ps. The round routes its nets with every other
  net held as special wiring, against which the router does not check
  corner spacing, so it checks windows around the changed nets with the
  router's checker and routes again clear of each marker (three passes on
  the released layout). A rule that only the kit's deck holds is seen
  there only by the sampled sign-off DRC.
* CI's length follows the flow through scan stitching and varied by a
  quarter between runs on a quiet machine: 1,208 s at commit 45ef203, at
  the aim of 20 minutes, and 900 s and 921 s at commits f1d9a92 and
  bc8c16e. With the random-start and port-rule runs added it took 1,094 s
  and 1,052 s at low priority beside layout runs (commits 66e8667 and
  2434e83).
* The margins are small: in the 1.1 GHz grade setup +9.2 ps at SS and
  hold +2.8 ps at FF (in `shift`); in the 1.2 GHz grade setup +8.6 ps at
  SS and hold +8.1 ps at FF. The 1.1 GHz layout of the current RTL keeps
  1.1 ps of insertion delay.
* DRC ran on sampled windows only. On the 1.1 GHz layout: the draws of
  120 of the die's 600 windows of the sign-off and `--release` runs of
  release 1.1 and of release 1.2 (whether runs without `--seed` take the
  same windows was not checked), and one more draw (`signoff run --only drc --seed 1`, on
  the build of the round's first run, whose GDS has the same cells and
  wires), all passing. Release 1.0's layout passed five more draws. On
  the 1.2 GHz layout: the draws of the grade run's sign-off and
  `--release` runs and of the release 1.2 run and its `--release`. The
  draws overlap, and the windows that no draw took have not been run
  through the deck; the sign-off routing check, which reads the whole die,
  found the round's first corner-spacing markers, and the DRC draw only one
  of them.
* Every SRAM timing figure rests on typical-only views with a 10% derate.
* The plan's double-width trunk is drawn at triple width, because the
  kit's rules M6.W.3 and M7.W.3 forbid a width that is an even multiple of
  the minimum (specification, Clock distribution). In the committed flow
  the wide rule holds on M7 only; the released layouts carry it on M6
  too.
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
  than the characterization itself. The AXI4-Lite input budgets in the hand-off SDC leave out
  26.8 ps at SS of clock credit that the tile's own timing takes
  (`constraints/README.rst`).

## Using the repository

The test command is:

    make ci

`.ci/run` installs the Debian packages that it needs and then runs it. It runs the
checks of every landing: the locked limits, the reference model and its tests,
`signoff run --only lock,design,bench,mutants,coverage` of the 1.1 GHz
grade and `--only lock,design,bench` of the 1.2 GHz grade, the four-lane
testbench, the eight random-start testbench runs and their damaged-input
test, the port-rule cases at three and four lanes, the multiplier and sequencer mutant proofs, the SRAM view check, the constraints on the
synthesized netlist, the four-state simulation of the synthesized netlist,
the scan shift simulation of a small stitched netlist and the flow through
detailed placement. `signoff run --early` reads the database of global
placement once the scan chains are stitched, because it leaves the scan
outputs unjudged on open chains. The floorplan and scan chain check and its
damaged cases read the database of detailed placement, because global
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
| `make bumps` | the bump sources of the drop analysis, written from the final database |
| `make eco` | the same flow as `make layout`, which ends with the engineering change round on the routed database (`runs/eco_stage.rst`); `make eco-compare` lists the wires it changed |
| `make clock-report` | the clock tree traced from the `clk` port at SS, TT and FF; `make clock-record` also writes `runs/clock_tree_report.txt` |
| `make hold-report`, `make setup-report` | worst hold and setup paths by class, with the hold buffers of each class; `make hold-record` also writes `runs/hold_closure.rst` |
| `make signoff` | for each level, the layout where its inputs changed, `signoff run`, the own checks and simulations, and the tests that show each own check failing; beside the levels, the random-start runs and the port-rule cases on the RTL |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off,
configured in `signoff/`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`,
with its ASAP7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
SymbiYosys with z3, KLayout with its Python module, Python 3 and Tcl. Only SIGNOFF PASS from `signoff` counts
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
