# Dazaifu-MAC

Dazaifu-MAC is the wide-integer multiply-accumulate tile of a public-key and
homomorphic-encryption accelerator, built flat in ASAP7 for a 1.1 GHz clock.
Each of its three lanes computes the full product of two unsigned operands of
up to 8,192 bits from 32-bit limbs, with its own operand buffer, pipelined
32 x 32 multiplier, banked column accumulator and carry resolution. Operands
and results move on 64-bit AXI4-Stream, control on 32-bit AXI4-Lite.

![Placed tile](runs/placement.png)

## Targets and measured figures

FIGURES_TABLE

## What is open

OPEN_LIST

## Using the repository

The test command is:

    make ci

It installs nothing by itself beyond `.ci/run`'s Debian packages and runs the
checks of every landing: the locked limits, the reference model and its tests,
`signoff run --only lock,design,bench,mutants`, the four-lane testbench, the
multiplier proof, the SRAM view check, the constraints on the synthesized
netlist, the flow through global placement, `signoff run --early` on the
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
