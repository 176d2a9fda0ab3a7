# Ammanford-LBM

Ammanford-LBM is the collide-stream tile of a lattice-Boltzmann CFD
accelerator. It advances a 32 x 32 x Z column of a D3Q19 lattice by one
timestep per sweep: it reads post-collision distributions from one lattice of
a ping-pong pair over a 512-bit AXI4 master, pulls each distribution from its
neighbor cell, applies the incompressible two-rate (TRT) collision with
halfway bounce-back, and writes the result to the other lattice. Four halo
links exchange boundary values with the neighbor tiles, and a register ring
carries configuration and status. The design is in ASAP7 at 1.0 GHz, built as
two levels: the quarter partition `lbm_quarter` (plane buffer in six
fakeram_256x64 macros and a collide lane), placed four times, and the top
`lbm_tile` with the stream unit, halo unit (two macros), bank crossbar,
register ring and sweep controller.

![The quarter after placement: line macros green, flops red, other cells blue (make test run on e20174d, drawn by scripts/draw_layout.py)](runs/lbm_quarter_place.png)

The design is **not signed off**. Both levels have been built through
detailed placement; clock trees, routing and GDS have not been run. See the
tables below.

## Targets and results

Every figure names the run that produced it. "Bench" figures come from the
top-level testbench on the RTL (Verilator 5.046), synthesis figures from the
ORFS flow in this repository. Timing figures rest on the fakeram's
typical-only Liberty and are estimates.

| Target | Specification | Result | Run, commit | Status |
| --- | --- | --- | --- | --- |
| Function, bit-exact against the model | every bench run passes | 11 of 11 runs pass; `signoff run --only lock,design,bench` passes 19 of 19 items | bench, 7585433 (signoff on 25d5c23) | closed at RTL |
| Throughput | at least 995 cells per 1000 cycles | 998.1 | `+test=workload`, c2cd79b | met at RTL |
| Mass conservation of the collision | model property | at most 9 units per fluid cell and sweep | tests/model, bda0e0b | closed |
| Mutants | 85% of 30 and 70% of 20 caught | 23 of 30 (76.7%); control-logic draw passed | `signoff --only mutants`, 0b3ec48 | open, listed |
| Quarter size | about 26,000 instances (limit 52,000, synthesis may hold 1.5 times) | 91,838 cells, 15,979 flops | flow_quarter, make test run on e20174d | open |
| Quarter scan chains | 12 chains of at most 700 | 12 chains of up to 1,332 | flow_quarter, e20174d | open, listed |
| Top size and chains | 16,000 instances (limit 32,000); 8 chains of at most 700 | 42,690 cells, 7,701 flops, chains of up to 963 | flow_tile run 2 | open |
| Quarter utilization | 52% | 52.3% at the floorplan, 53% after placement (die 194.6 x 178.7 um) | flow_quarter, e20174d | met at floorplan |
| Top channels | at most 12 um | 12.024 and 12.030 um | flow_tile run 2 | open (0.03 um over) |
| Setup at SS after placement | within about 5% of the period (-50 ps) | quarter WNS -285 ps, TNS -93 ns (-618 ps before the go register); tile -491 ps on views without the go register | flow_quarter e20174d; flow_tile run 3 | open |
| SLVT share | at most 25% of cells | quarter 3.5%, tile 13.3% after placement | flow runs | met so far |
| Hold, hold buffers, skew, idle power, IR, DRC, LVS | specification targets | not run: no clock tree, routing or GDS yet | | open |

The run records in `runs/` give the tool output behind each figure, the
diagnosis and what changed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, design review, model, verification plan, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | Self-checking top-level testbench with AXI memory, halo neighbor and ring host models |
| `model/` | Bit-exact Python reference model and the case writer |
| `tests/` | Model tests, unit benches, generated cases (`tests/cases`) and local simulation models |
| `flow/` | ORFS configuration per level, constraints by mode, floorplan, power grid, pin and scan scripts |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `runs/` | Run records and layout pictures |
| `scripts/` | Test suite and the floorplan and scan check |

## Building and testing

The tools are those of the machine: Verilator, Yosys with `read_slang`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with
pytest, and the sign-off command `signoff`, which the project needs and does
not contain. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

Run the test suite with

    make test

It runs the model tests, the unit benches of the lane, the ring and the halo
unit, `signoff run --only lock,design,bench,mutants` for the tile and
`--only lock,design,bench` for the quarter, the quarter's flow through global
placement with the floorplan and scan check, and `signoff run --early` on the
placed quarter and on the tile's netlist. The flow stages are separate targets
(`make help` lists them), and each keeps its database under `build/`.

## Status

Closed: the specification, the interface, the design review table, the
reference model with mass-conserving arithmetic, the RTL of both levels at
full size, and a testbench that checks every written record against the model
in workload, solid-geometry, disabled-side, AXI-stall and error, halo skew and
stall, ring, reset and link runs. The workload meets the throughput goal at
RTL.

Open: the quarter's size (about three times the planned instance count, and
more flops than twelve chains of 700 can hold), the top's flop count against
its eight chains, timing after placement, and everything from clock tree
synthesis on. The pending list in `signoff/pending` gives each open item that
a check reports, with its figure. The suite behind `make test` takes well over
the twenty minutes aimed at, mostly in the quarter's synthesis and placement
and in the mutation check.
