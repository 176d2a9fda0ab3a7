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

![Quarter after global placement](runs/lbm_quarter_place.png)

The design is **not signed off**. It has been built to global placement of the
quarter; clock trees, routing and GDS have not been run. See the tables below.

## Targets and results

Every figure names the run that produced it. "Bench" figures come from the
top-level testbench on the RTL (Verilator 5.046), synthesis figures from the
ORFS flow in this repository. Timing figures rest on the fakeram's
typical-only Liberty and are estimates.

| Target | Specification | Result | Run, commit | Status |
| --- | --- | --- | --- | --- |
| Function, bit-exact against the model | all runs pass | 10 of 11 bench runs pass (halo_skew fails) | bench, local Verilator run, bda0e0b | open |
| Throughput | at least 995 cells per 1000 cycles | 951.3 | `+test=workload`, bd40691 | open |
| Mass conservation of the collision | model property | at most 9 units per fluid cell and sweep | tests/model, bda0e0b | closed |
| Quarter size | about 26,000 instances (sign-off limit 52,000 x 1.5) | 85,831 cells, 14,236 flops after synthesis | flow_quarter synthesis, 4e130a1 | open |
| Quarter flops against scan chains | 12 chains of at most 700 | 14,236 flops, 1187 per chain | flow_quarter scan stitch, 4e130a1 | open |
| Quarter utilization | 52% | 52.0% at the floorplan (core 187.3 x 171.7 um) | flow_quarter floorplan, 4e130a1 | open |
| Setup at SS, hold at SS and FF, all modes | no negative slack | not run | | open |
| SLVT share | at most 25% of cells | not measured | | open |
| Hold buffers | under 10% of cell area | not run (no clock tree) | | open |
| Clock skew per clock and phase | within 100 ps | not run (no clock tree) | | open |
| Idle power | at most 15% of full-load cell power | not run | | open |
| Static IR drop | 3% (1.8% top, 0.6% quarter) | not run | | open |
| Top channels | at most 12 um | not run | | open |
| Top chains | 8 of at most 700 | not run | | open |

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
in workload, solid-geometry, disabled-side, AXI-stall, halo-stall, ring, reset
and link runs.

Open: the halo skew run, throughput (951 against 995), the quarter's size
(about three times the planned instance count, and more flops than twelve
chains of 700 can hold), and everything from clock tree synthesis on. The
pending list in `signoff/pending` gives each open sign-off item with its
figure.
