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

* The flow ends at detailed placement. Scan chains are swapped but not
  stitched, and the clock tree, routing, fill, GDS and the complete sign-off
  run are not built yet, so every layout, clock and power figure above is
  still open.
* The outline is the first estimate (core 320 x 213 um), sized for four
  lanes. It is derived again for three lanes at RTL freeze.
* Coverage is not yet run in CI.
* Two control mutants survive: a start delayed by one cycle at a product
  boundary (4,097 cycles in place of 4,096, still within the limit) and a
  read-after-write hazard term whose removal no run distinguishes. Both
  are listed for a better test.
* The RTL assertions are armed by the internal reset being low, so a
  simulation from a random start state that has not applied a reset yet
  can fire them. The testbench runs start from the simulator's reset state.

## Using the repository

The test command is:

    make ci

`.ci/run` installs the Debian packages that it needs and then runs it. It runs the
checks of every landing: the locked limits, the reference model and its tests,
`signoff run --only lock,design,bench,mutants`, the four-lane testbench, the
multiplier proof, the SRAM view check, the constraints on the synthesized
netlist, the flow through detailed placement, `signoff run --early` on the
placed database and the floorplan check.

| Target | What it does |
|---|---|
| `make model` | reference model, its tests and the cycle budget |
| `make bench` | the twelve testbench runs on the RTL (Verilator) |
| `make four-lane` | the four-lane configuration's testbench runs |
| `make proof` | the multiplier proof (sby, smtbmc with z3) |
| `make views` | SRAM timing views with internal latency, and their check |
| `make place` | synthesis and the flow stages through detailed placement |
| `make signoff` | every stage from a clean checkout, then the whole sign-off |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off,
configured in `signoff/`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`,
with its ASAP7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
SymbiYosys with z3, Python 3 and Tcl. Only SIGNOFF PASS from `signoff` counts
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
