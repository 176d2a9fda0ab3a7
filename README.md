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

![The quarter after placement: line macros green, flops red, other cells blue (quarter run 11, RTL of b76780d on the floorplan of 104d267, drawn by scripts/draw_layout.py)](runs/lbm_quarter_place.png)

![The tile after placement: quarters and halo macros green, flops red, other cells blue (tile run 11, commit 6f21fdf, on views of quarter run 11)](runs/lbm_tile_place.png)

The design is **not signed off**. Both levels have been built through
detailed placement at 1.0 GHz, and the quarter through its clock tree and
global routing; nothing has been routed in detail or streamed to GDS. See
the tables below.

## Targets and results

Every figure names the run that produced it. "Bench" figures come from the
top-level testbench on the RTL (Verilator 5.046), synthesis and placement
figures from the ORFS flow in this repository (records in `runs/`). Timing
figures rest on the fakeram's typical-only Liberty and are estimates.

| Target | Specification | Result | Run, commit | Status |
| --- | --- | --- | --- | --- |
| Function, bit-exact against the model | every bench run passes | 11 of 11 runs pass; `signoff run --only lock,design,bench` passes (tile 19 of 19 items, quarter 14 of 14) | CI dry run, 7243737 | closed at RTL |
| Throughput | at least 995 cells per 1000 cycles | 999.3 | `+test=workload`, CI dry run on 7243737 | met at RTL |
| Mass conservation of the collision | model property | at most 9 units per fluid cell and sweep | tests/model, bda0e0b | closed |
| Mutants | 85% of 30 and 70% of 20 caught | 28 of 30 (93%), control draw 18 of 20 (90%) | `signoff --only mutants`, CI dry run on 7243737 | met; the root gates' force during reset is now caught. Survivors: an unpack bit in the west-only half and a crossbar source_y bit (no behaviour change of the tile found), and two in the halo column receiver (position_block bit 7 at side reset, `running` stuck at 1 in the ready term), which still need better tests. Signoff's equivalence proof of the survivors ran out of memory, so none is proved harmless |
| Reset from an unknown state | no control output unknown after reset | every control output known at both levels | `scripts/reset_x_sim.py`, CI dry run on 7243737 | met (word-level netlist, see the script) |
| Scan shift | every chain shifts | 12 quarter chains pass; 56 tile chains pass on an earlier tile build | `scripts/scan_shift_sim.py`, CI dry run on 7243737 | met for the quarter |
| Quarter size | about 26,000 instances; the limit's 52,000 may grow 1.5 times at synthesis | 90,319 cells, 16,109 flops, 16,581 um2 | quarter run 9, b76780d | open |
| Quarter scan chains | 12 chains of at most 700 | 12 chains of up to 1,343 | quarter run 9, b76780d | open, listed; see the specification's scan capacity section |
| Top size and chains | 16,000 instances (limit 32,000); 8 chains of at most 700 | 43,618 cells, 6,990 flops after synthesis; chains of up to 873 on tile run 9 (9a75918, 6,982 flops) | synthesis of 6f21fdf; tile run 9 | open, listed |
| Quarter utilization | 52% | 52% at the floorplan (cells and macros over the core, 17,941 um2); 57.2% of the rows after the clock tree and its repairs | quarter run 11 (runs/quarter-macro-columns.rst) | met at floorplan |
| Top channels | at most 12 um | 12.024 and 12.030 um | tile run 9 | open (0.03 um over) |
| Setup at SS after placement | within about 5% of the period (-50 ps) | quarter WNS -33.7 ps, TNS -0.55 ns; tile WNS -254 ps, TNS -10.1 ns (the write merge from the quarters' out_ready to the AXI write data, the crossbar's clock-gate enable and merge, and the north link pins) | quarter run 11 (RTL of b76780d, floorplan of 104d267); tile run 11, 6f21fdf (runs/tile-placement.rst) | met for the quarter, open for the tile |
| SLVT share | at most 25% of cells | quarter 4.9% after the clock tree (run 11), tile 14.7% after synthesis (tile run 9) | quarter run 11, tile run 9 | met so far |
| Skew, hold buffers, hold | within 100 ps; under 10% of cell area; no hold miss | quarter: register arrivals spread 100.4 ps at SS, hold cells 5.1% of cell area, setup -0.7 ps at SS, hold misses of up to 10 ps at FF on 123 endpoints (flow's own figures with estimated wires, not sign-off) | quarter run 11, clock tree (runs/quarter-macro-columns.rst) | open (skew 0.4 ps over) |
| Idle power, IR | at most 15% of full load; 0.6% quarter and 1.8% top | scripts written (`scripts/measure_*.tcl`); not run on a routed level | | open |
| Routing, DRC, LVS, full sign-off | clean, SIGNOFF PASS | quarter global routing without overflow after the clock tree on the column floorplan (run 10, an earlier netlist); the macro pairs before overflowed by 2,743; nothing routed in detail | runs/quarter-macro-columns.rst | open |
| CI time | about 20 minutes | 24.5 minutes, on a machine that also ran flow runs on 15 threads | CI dry run, 7243737 | open (near) |

A side that was disabled in one sweep while its link was up used to stall
the next sweep that enabled it (F1 in the design review). Every linked side
now sends each sweep's flits, enabled or not, and linked tiles must run the
same sweeps (the specification's Disabled sides section).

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
| `scripts/` | Test suite, the floorplan and scan check, the scan shift and reset simulations, the measurement scripts and the layout drawing |

## Building and testing

The tools are those of the machine: Verilator, Yosys with `read_slang`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with
pytest, and the sign-off command `signoff`, which the project needs and does
not contain. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

Run the test suite with

    make test

It runs the model tests, the unit benches of the lane, the ring, the halo
unit and the quarter, the four-state reset simulation of both levels,
`signoff run --only lock,design,bench,mutants` for the tile and
`--only lock,design,bench` for the quarter, the quarter's flow through global
placement with the floorplan and scan check and the scan shift simulation,
the tile's synthesis, and `signoff run --early` on the placed quarter and on
the tile's netlist. The flow stages are separate targets
(`make help` lists them), and each keeps its database under `build/`.

## Status

Closed: the specification, the interface, the design review table, the
reference model with mass-conserving arithmetic, the RTL of both levels at
full size, and a testbench that checks every written record against the model
in workload, solid-geometry, disabled-side and enable-change, AXI-stall and
error, halo skew and stall, ring, reset and link runs. The workload meets the
throughput goal and the mutation check passes at RTL. The quarter places
within the setup target on its column floorplan (-33.7 ps), meets setup after
its clock tree within a picosecond, and routes globally without overflow.
The project's own checks (floorplan and scan, scan shift, reset from an
unknown state, SLVT share, hold-buffer area, utilization, skew, idle power,
IR and flat timing) exist and fail on bad inputs; those that need routed
levels have not been run on a committed build.

Open: the quarter's size and flop count (the specification's scan capacity
section shows why twelve chains of 700 cannot hold this architecture's
storage), the top's flop count against its eight chains, the top's setup
after placement, the quarter's register clock spread (0.4 ps over 100 ps)
and its fast-corner hold misses after the tree, four mutants that survive,
and everything from detailed routing on: GDS, views from a routed quarter,
the top's clock tree and routing, the full sign-off in every mode, flat
timing and the RTL freeze. The pending list in `signoff/pending` gives each
open item that a check reports, with its figure. The suite behind
`make test` took 24.5 minutes in its last dry run, against the twenty aimed
at; the tile's mutation check (15 minutes) and the quarter's synthesis and
placement run side by side, and CI places the quarter without the flow's
timing-driven net weights, which the recorded runs keep.
