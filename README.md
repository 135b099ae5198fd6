# Dazaifu-MAC

Dazaifu-MAC is the wide-integer multiply-accumulate tile of a public-key and
homomorphic-encryption accelerator, built flat in ASAP7 for a 1.1 GHz clock.
Each of its three lanes computes the full product of two unsigned operands of
up to 8,192 bits from 32-bit limbs, with its own operand buffer, pipelined
32 x 32 multiplier, banked column accumulator and carry resolution. Operands
and results move on 64-bit AXI4-Stream, control on 32-bit AXI4-Lite.

![Placed tile](runs/placement.png)

## Targets and measured figures

Figures come from the runs named in the last column. `runs/README.rst` has
the table of flow runs and a record of each run that decided something.
Every timing figure that crosses an SRAM rests on typical-only SRAM views,
so it is an estimate. The design is not signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock | 909 ps (1.1 GHz) | every stage run at 909 ps | `constraints/flow.sdc`, b4b0897 |
| Back-to-back 2,048-bit products, worst lane | at most 4,320 cycles (4,311 for 0.95) | 4,096 cycles | `signoff` bench, run test=workload, 365672a |
| Limb products per cycle | at least 0.95 | 1.000 | same run |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 62,236 with `LANES` = 3 (82,866 with 4) | CI run of b4b0897, flow `synth` |
| Placed setup slack at SS, ideal clocks | not worse than -45 ps at this stage | +10.5 ps, TNS 0 | CI run of b4b0897, flow `detail_place` |
| Placed hold slack at SS, ideal clocks | 0 or more | +19.7 ps | same run |
| Global-route overflow after placement | 0 | 0 | CI run of b4b0897, trial global route |
| SLVT share of cells | at most 35% | 5.6% (3,451 of 61,957) | same run |
| Utilization | 54% on the routed design | 45% after placement, on the trial core of 320 x 213 um | same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 90% (18 of 20) | `signoff` mutants, 365672a |
| Clock skew, SRAM latency counted | at most 80 ps | not yet measured (no clock tree) | |
| Insertion delay | at most 350 ps, 420 ps for `clk_lite` | not yet measured (no clock tree) | |
| Hold buffers | under 10% of cell area | not yet measured (no hold repair) | |
| Static IR drop | within 3% per rail | not yet measured (no routed design) | |
| DRC and LVS | clean | not yet run (no routing or GDS) | |

## What is open

* The first full pass reached detailed routing and the GDS (see the table),
  but the complete `signoff run` on the routed design has not run yet, so
  no check that reads the layout, the extracted timing or the GDS has a
  verdict. `signoff/pending` lists what is known to miss.
* Clock skew and insertion delay miss their limits on the tree stage's
  database (`runs/clock_tree.rst`). The latest registers are the operand
  SRAMs' input registers at the north end of the operand slice.
* The outline was sized before the first routed run and has not yet been
  derived from it, so RTL freeze is not declared.
* One control mutant survives: a read-after-write hazard term that is
  redundant, so no run can distinguish it. The surviving mutant of a start
  one cycle late is now caught by the exact interval check.
* The RTL assertions are armed by the internal reset being low, so a
  simulation from a random start state that has not applied a reset yet
  can fire them. The testbench runs start from the simulator's reset state.
* CI takes about 30 minutes, over the 20-minute aim, mostly the flow's
  synthesis, grid and placement.

## Using the repository

The test command is:

    make ci

`.ci/run` installs the Debian packages that it needs and then runs it. It runs the
checks of every landing: the locked limits, the reference model and its tests,
`signoff run --only lock,design,bench,mutants,coverage`, the four-lane
testbench, the multiplier proof, the SRAM view check, the constraints on the
synthesized netlist, the flow through detailed placement, `signoff run
--early` on the placed database, the floorplan and scan chain check, the
four-state simulation of the synthesized netlist and the scan shift
simulation of a small stitched netlist.

| Target | What it does |
|---|---|
| `make model` | reference model, its tests and the cycle budget |
| `make bench` | the twelve testbench runs on the RTL (Verilator) |
| `make four-lane` | the four-lane configuration's testbench runs |
| `make proof` | the multiplier proof (sby, smtbmc with z3) |
| `make views` | SRAM timing views with internal latency, and their check |
| `make place` | synthesis and the flow stages through detailed placement |
| `make layout` | every flow stage to the final database, netlist, SPEF and GDS |
| `make checks` | the own checks of clock tree, hold buffers, cells and input-to-output paths |
| `make netsim` | the four-state and scan shift simulations of the final netlist |
| `make handoff` | LEF, Liberty for each corner, netlists, SPEF and SDCs in `build/handoff/` |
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
| `formal/` | multiplier proof |
| `constraints/` | SDC files by mode, and the constraints document |
| `flow/` | synthesis settings and the flow stages (Tcl) |
| `scripts/` | SRAM view generator, checks and CI driver |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | the project's own tests |
