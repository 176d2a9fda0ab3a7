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

![The quarter after global routing: line macros green, flops red, other cells blue (quarter run 13, commit c109fd2, drawn by scripts/draw_layout.py)](runs/lbm_quarter_place.png)

![The tile after placement: quarters and halo macros green, flops red, other cells blue (tile run 15, commit e65148e with the flow of ff7458d, on the tree views of quarter run 13)](runs/lbm_tile_place.png)

The design is **not signed off**. The quarter has been built through its
clock tree and global routing at 1.0 GHz, and its detailed routing came down
to 4 violations without finishing; the top has been placed and has a first
clock tree. Nothing has been streamed to GDS. See the tables below.

## Targets and results

Every figure names the run that produced it. "Bench" figures come from the
top-level testbench on the RTL (Verilator 5.046), synthesis and placement
figures from the ORFS flow in this repository (records in `runs/`). Timing
figures rest on the fakeram's typical-only Liberty and are estimates.

| Target | Specification | Result | Run, commit | Status |
| --- | --- | --- | --- | --- |
| Function, bit-exact against the model | every bench run passes | 12 of 12 runs pass; `signoff run --only lock,design,bench` passes | bench on the tree of the F2 fix | closed at RTL; F2 in the design review (a sweep that ended in error with cells in the lanes hung the next sweep) is fixed and covered by `axi_error` |
| Throughput | at least 995 cells per 1000 cycles | 999.3 | `+test=workload`, bench on e65148e | met at RTL |
| Mass conservation of the collision | model property | at most 9 units per fluid cell and sweep | tests/model, bda0e0b | closed |
| Mutants | 85% of 30 and 70% of 20 caught | 27 of 30 (90%), control draw 19 of 20 (95%) | `signoff --only mutants`, CI dry run on c8d5140 | met. Each run draws its own mutants. Survivors of this draw: a constant bit in the crossbar's `source == r` compare (new crossbar), the unpack bit 14 in quarter 3 (proved equivalent in an earlier draw), the inverted reset term of the root gates' force, and `symmetric_y_q` stuck at 1 in a relaxation unit's carry logic (control). They need better tests or an equivalence proof; signoff's proofs were killed for memory in this run, while detailed routing used 35 GB. An earlier draw on the tree of f480375 caught 30 of 30 and 19 of 20, with the `long_column` run catching the receiver's block counter bit 7 |
| Reset from an unknown state | no control output unknown after reset | every control output known at both levels | `scripts/reset_x_sim.py`, CI dry run on 7243737 | met (word-level netlist, see the script) |
| Scan shift | every chain shifts | 12 quarter chains pass; 56 tile chains pass on an earlier tile build | `scripts/scan_shift_sim.py`, CI dry run on 7243737 | met for the quarter |
| Quarter size | about 26,000 instances; the limit's 52,000 may grow 1.5 times at synthesis | 90,111 cells, 16,579 flops, 16,709 um2 | quarter run 13, c109fd2 | open |
| Quarter scan chains | 12 chains of at most 700 | 12 chains of up to 1,382 | quarter run 13, c109fd2 | open, listed; see the specification's scan capacity section |
| Top size and chains | 16,000 instances (limit 32,000); 8 chains of at most 700 | 43,502 cells, 7,014 scan cells; chains of up to 877 | tile run 15, e65148e | open, listed |
| Quarter utilization | 52% | 52.0% at the floorplan; 52.9% after placement, 57.0% of the rows after the tree and global routing | quarter run 13 (runs/quarter-route.rst) | met at floorplan |
| Top channels | at most 12 um | 11.976 and 11.958 um | tile run 15, ff7458d | met |
| Setup at SS after placement | within about 5% of the period (-50 ps) | quarter WNS -18.2 ps, TNS -0.03 ns; tile WNS -355.5 ps, TNS -178 ns, read with ideal clocks, which make the quarters' outputs late by their insertion (292 ps); the worst are the quarters' in_ready to RREADY and the halo queues | quarter run 13, c109fd2; tile run 15 (runs/tile-views-and-channels.rst) | met for the quarter, open for the tile |
| SLVT share | at most 25% of cells | quarter 4.9% after global routing, tile 15.9% after synthesis | quarter run 13, tile run 15 | met so far |
| Skew, hold buffers, hold | within 100 ps; under 10% of cell area; no hold miss | quarter: register arrivals spread 74.6 ps at SS after the tree and 107.9 ps on global-route parasitics; hold cells 4.9% of cell area; setup +0.4 ps after the tree and -18.3 ps after global routing at SS; hold misses of up to 30 ps at FF on global-route parasitics, 1,488 of 1,755 on scan inputs; with one buffer ahead of each failing scan input (run 14, 1,518 cells, 111 um2) up to 20 ps on 218 endpoints. Tile: quarters' registers within 5 ps of the top's mean at SS, top registers spread 150 ps, setup -382 ps and hold repair stopped at the buffer limit (flow's own figures with estimated wires, not sign-off) | quarter runs 13 and 14 (runs/quarter-route.rst); tile run 15 (runs/tile-views-and-channels.rst) | open |
| Idle power, IR | at most 15% of full load; 0.6% quarter and 1.8% top | scripts written (`scripts/measure_*.tcl`); not run on a routed level | | open |
| Routing, DRC, LVS, full sign-off | clean, SIGNOFF PASS | quarter global routing without overflow (run 13); quarter detailed routing reached 4 violations in its eighth iteration (2 h 20 min, 36 GB) and had not finished at the end of the session; tile global routing judged on the placed top: 129,006 overflow units with M6 open in the quarter's view, 656,007 with it blocked | quarter run 13 (runs/quarter-route.rst), tile runs 14 and 15 | open |
| CI time | about 20 minutes | 15.5 minutes, all 20 steps passing, beside a detailed route on 8 threads; 23.5 minutes on c8d5140 while that route was in its long first iterations | CI dry runs on clean checkouts of b47d01d and c8d5140 | met in the last run |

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
error (including an error end with cells in the lanes, F2), halo skew and
stall, long-column, ring, reset and link runs. The
workload meets the throughput goal and the mutation check passes at RTL. The
quarter places within the setup target (-18.2 ps), meets setup after its
clock tree, and routes globally without overflow. The top's channels are
within 12 um. The project's own checks (floorplan and scan, scan shift, reset
from an unknown state, SLVT share, hold-buffer area, utilization, skew, idle
power, IR and flat timing) exist and fail on bad inputs; those that need
routed levels have not been run on a committed build.

Open: the quarter's size and flop count (the specification's scan capacity section
shows why twelve chains of 700 cannot hold this architecture's storage), the
top's flop count against its eight chains, the quarter's hold at FF on
global-route parasitics (up to 20 ps on 218 endpoints, mostly functional,
after the global-route stage buffers the failing scan inputs), and at the top: the root gates' enables and
reset force (their clock leads the top's registers by the quarter's
insertion), the quarters' in_ready and ctl_ready used in the same cycle
across the tile, the hold repair of the top's tree, and the routing of the
north quarters' buses over the south quarters. A finished detailed route, GDS,
views from a routed quarter, the full sign-off in every mode, flat timing and the
RTL freeze have not been reached. The pending list in `signoff/pending` gives
each open item that a check reports, with its figure. The suite behind
`make test` took 15.5 minutes in its last dry run (23.5 in the one
before), against the twenty aimed at.
