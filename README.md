# Dazaifu-MAC

Dazaifu-MAC is the wide-integer multiply-accumulate tile of a public-key and
homomorphic-encryption accelerator, built flat in ASAP7 for a 1.1 GHz clock.
Each of its three lanes computes the full product of two unsigned operands of
up to 8,192 bits from 32-bit limbs, with its own operand buffer, pipelined
32 x 32 multiplier, banked column accumulator and carry resolution. Operands
and results move on 64-bit AXI4-Stream, control on 32-bit AXI4-Lite.

![Routed tile](runs/routed.png)

## Targets and measured figures

Figures come from the runs named in the last column. `runs/README.rst` has
the table of flow runs and a record of each run that decided something.
"Layout run" is the flow run of commit 677a576 (`make layout`, the last row
of that table), and "sign-off run" is `signoff run`, started by `make
signoff` on that layout. Every timing figure that crosses an SRAM rests on
typical-only SRAM views, so it is an estimate. The design is not signed off:
the sign-off command leaves the routing check open on two router markers,
and `signoff/pending` lists each miss.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock | 909 ps (1.1 GHz) | every stage run at 909 ps | `constraints/flow.sdc` |
| Back-to-back 2,048-bit products, worst lane | at most 4,320 cycles (4,311 for 0.95) | 4,096 cycles, checked exactly | sign-off run, bench test=workload |
| Limb products per cycle | at least 0.95 | 1.000 | same run |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 62,401 with `LANES` = 3 (82,866 with 4) | sign-off run, size |
| Setup slack, SS, extracted | 0 or more | +6.2 ps | sign-off run, slack |
| Hold slack, FF, extracted | 0 or more | +3.4 ps, in func and shift | sign-off run, slack |
| Port skew at port registers | within 5% of the period | passes | sign-off run, clocks |
| Clock skew, SRAM latency counted | at most 80 ps | 91.1 ps SS, 49.6 ps TT, 36.8 ps FF | own check on the layout run, extracted |
| Insertion delay | at most 350 ps, 420 ps for `clk_lite` (SS) | 372.0 ps, 311.4 ps for `clk_lite` | same |
| Hold buffers | under 10% of cell area | 0.88% (833 buffers) | same |
| SLVT share of cells | at most 35% | 8.1% (5,305 of 65,744) | same |
| Utilization, routed | 54% | 52.3% (see the specification, RTL freeze) | same |
| Outline | 1.5:1, fixed at RTL freeze | core 297.648 x 198.72 um, die 301.968 x 203.04 um | RTL freeze at f951da0 |
| Global-route overflow | 0 | 0 | layout run |
| Router markers | 0 | 2 (M4 spacing at two SRAM pins, open) | sign-off run, routing |
| Static IR drop | within 3% per rail | 2.05% (14.3 mV) | sign-off run, ir |
| DRC | no class of error beyond a stock block's | passes on two draws of the deck's sampled windows (131 of 651 each) | sign-off run, drc; `--seed 2` run |
| LVS | clean | passes | sign-off run, lvs |
| Equivalence, RTL match, crossings | pass | pass | sign-off run |
| Gate-level bench, coverage | pass, 90% | pass, 100% lines and branches | sign-off run |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 95% (19 of 20) | sign-off run, mutants |
| Power, workload | no limit | 169.8 mW, of which 124.6 mW in the SRAMs | sign-off run, power |
| Four-state simulation after reset | no unknown control output | none | own simulation of the layout run's netlist |
| Input-to-output paths | none | none | own check on the layout run |
| Scan shift through all eight chains | every bit back at `scan_out` | 2,850 bits a chain, no mismatch; chains of 1,377 to 1,378 flops | own simulation of the layout run's netlist (509 s) |

The sign-off run's verdict was `SIGNOFF FAIL dazaifu_mac (not signed off):
27 passed; failed: record; open: routing`, record failing only because the
figures had moved from the recorded ones; a run with `--record` followed
(`runs/signoff_third.rst`).

## What is open

* The router leaves 2 M4 spacing markers where lane 1's operand SRAMs'
  lowest read-data pins face lane 0's abutting macros: the kit's macro
  abstract fills the macro with M4 up to its edge, 48 nm from those pins,
  and the floorplan's rules (stacked macros abut, none flipped about X) leave
  no other access. Listed as pending.
* Clock skew misses 80 ps at SS (91.1 ps) and passes at TT and FF; the
  registers alone spread 81.8 ps at SS. Insertion delay is 372.0 ps at SS
  against 350 ps (`runs/clock_tree.rst`).
* Utilization is 52.3%, not 54%, because the smallest 1.5:1 core with the
  30 um middle band is the present one (see the specification, RTL freeze).
* DRC ran on sampled windows: two draws of 131 of the 651 windows each
  passed (`runs/signoff_third.rst`); the rest of the die has not been run
  through the deck.
* One control mutant survives the sign-off run: the term of the
  sequencer's read-after-write check that compares high columns with the
  token three cycles ahead, stuck at 0. `make proof` shows by k-induction
  that the mutated sequencer equals the original in every cycle
  (`formal/sequencer_mutant.rst`), so no bench run can catch it.
* The RTL assertions are armed by the internal reset being low, which a
  random start can hold low before the first reset. The testbench therefore
  holds them with `$assertoff` until its first main reset is released, and
  a bench of your own that starts from random values must do the same. The
  hold is not in the RTL, because the sign-off's design check accepts only
  assertions under `ifndef SYNTHESIS`, and a register that synthesis reads
  changes the synthesized netlist.
* CI takes about 26 minutes, over the 20-minute aim, mostly the flow's
  synthesis, grid and placement, with its lane ownership walk.
* `make signoff` ran end to end on the layout run's checkout with the
  layout already built; it has not yet rebuilt the layout from a clean
  checkout in one run.

## Using the repository

The test command is:

    make ci

`.ci/run` installs the Debian packages that it needs and then runs it. It runs the
checks of every landing: the locked limits, the reference model and its tests,
`signoff run --only lock,design,bench,mutants,coverage`, the four-lane
testbench, the multiplier and sequencer mutant proofs, the SRAM view check, the constraints on the
synthesized netlist, the four-state simulation of the synthesized netlist,
the scan shift simulation of a small stitched netlist and the flow through
detailed placement. `signoff run --early` reads the database of global
placement once the scan chains are stitched, because it leaves the scan
outputs unjudged on open chains. The floorplan and scan chain check and its
damaged cases read the database of detailed placement, because global
placement leaves cells inside the macro keep-outs (5,257 of them at commit
23c95c2).

The flow runs beside the other checks, and each of its databases is checked
as soon as it is written, so the flow sets the length of a run.
`scripts/ci.sh` keeps the log of each step in `build/ci/` and ends with a
table of the steps with their start and length. From a clean checkout of
commit 23c95c2, `.ci/run` took 1,493 s while a detailed routing run loaded
the machine (load average 12 to 19), with the flow through detailed
placement at 1,191 s of it.

| Target | What it does |
|---|---|
| `make model` | reference model, its tests and the cycle budget |
| `make bench` | the twelve testbench runs on the RTL, and eight from random register values (Verilator) |
| `make bench-random` | the eight random-start runs and their damaged-input test |
| `make four-lane` | the four-lane configuration's testbench runs |
| `make proof` | the multiplier proof and the sequencer mutant proof (sby, smtbmc with z3) |
| `make views` | SRAM timing views with internal latency, and their check |
| `make place` | synthesis and the flow stages through detailed placement |
| `make layout` | every flow stage to the final database, netlist, SPEF and GDS |
| `make checks` | the own checks of clock tree, hold buffers, cells and input-to-output paths |
| `make netsim` | the four-state and scan shift simulations of the final netlist |
| `make handoff` | LEF, late and early Liberty for each corner, netlists, SPEF and SDCs in `build/handoff/`, from the database in `FLOW_BUILD_DIR` (default `build/flow`) |
| `make handoff-update` | `make handoff`, then the LEF, Liberty and SDC files copied into `handoff/` |
| `make check-handoff` | the hand-off views read back as the chip would, and the damaged views that it must fail on |
| `make bumps` | the bump sources of the drop analysis, written from the final database |
| `make signoff` | the layout where its inputs changed, `signoff run`, the own checks and simulations, and the tests that show each own check failing |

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
