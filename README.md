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

![The routed quarter after its repair: line macros green, flops red, other cells blue (quarter run 16, commit c8ab886, repaired by the flow of cb740c3, drawn by scripts/draw_layout.py)](runs/lbm_quarter_route.png)

![The routed tile: quarters and halo macros green, flops red, other cells blue; the top's logic sits in the strip below the south quarters and in the channels (tile run 30: detailed routing, fill and GDS with the flow of 3cde93e on the tree and global routing recorded in runs/tile-first-pass.rst, on the views of quarter run 17; drawn by scripts/draw_layout.py)](runs/lbm_tile_route.png)

![Quarter run 19 routed, the quarter rebuilt for the split frame handshake: line macros green, flops red, other cells blue (commit 27e021a, quarter RTL of e9b21c3, drawn by scripts/draw_layout.py from its 6_final.odb)](runs/lbm_quarter_run19_route.png)

![Quarter run 21 at global routing, the late inputs taken off the wide registers: line macros green, flops red, other cells blue (quarter RTL of df982bc, flow of 0c8f0c3, drawn by scripts/draw_layout.py from its 5_1_grt.odb)](runs/lbm_quarter_run21_grt.png)

The design is **not signed off**. Simulation at the tile's ports found five
faults in the RTL, each now mended with a bench scenario that fails before
the mend (runs/port-faults.rst): the halo receivers walked an earlier sweep's
flits with the next sweep's plane count, the row receivers' spill queues lost
a flit when several sides received at full rate (now four flits a side, with
a derivation and an exhaustive search of the port schedule), the register
ring framed a data word as a header at a ring reset, a sweep's error end was
hidden by a held request, and STATUS could mix two core cycles. A sweep's
error end was also lost when the host queued the next sweep by clearing and
setting start around it, or withdrew a held sweep and set start again: every
error end now withdraws a pending request and refuses the next start rise,
which shows done and error, whatever the order (bench tests queued_error and
withdrawn_error, each failing on the RTL before its mend). Under
neighbors that send as soon as credits allow the workload reads 1000.0 cells
per 1000 cycles (994.2 before earlier credits in the column receivers,
runs/credit-rate.rst), and idle power is now taken against the workload's
full load over both levels (1.9% by estimate, runs/idle-power.rst). The
quarter's budgets for the frame handshake now leave the top 500 ps: the top
meets that path at placement on views of the rebuilt quarter (tile runs 39
and 40), while the quarter's own end of ctl_go missed by 60.7 ps at global
routing of quarter run 19 (runs/rebuild-port-budgets.rst). The quarter now
takes 200 ps for ctl_ready and 300 ps for ctl_go, and quarter run 21 meets
both ends at global routing, with about 10 ps to spare on an estimate of
the project's own (runs/quarter-late-inputs.rst). The storage has come down by a
first step (the specification's storage budget section,
runs/storage-budget-step1.rst): a quarter holds 14,289 flops and the top
7,523, still over the 8,400 and 5,600 that their scan chains hold, and the
budget finds no design at N = 5 under them (floors of about 9,200 and
7,000). The rebuilt quarter (quarter run 19) is routed, with the four
router violations at the edge line macros that earlier runs kept, and its
sign-off misses setup by 213.2 ps at SS on the input unpack, as quarter run
18 did at placement, hold by 7.5 ps at FF and the slew limit on 29 pins
(runs/rebuild-port-budgets.rst). Three late inputs drove wide registers
through long paths: in_valid the unpack's enables, out_ready the write
queue's selects, and in_data a chain of eight muxes into the arrival quad.
With each taken off those paths and the frame handshake split 200/300 ps,
quarter run 21 misses setup by 2.6 ps after its tree and by 0.7 ps at
global routing, without overflow, and meets hold at both corners after its
tree (runs/quarter-late-inputs.rst). Quarter run 22, which also ORs the
arrival quad's field picks, has 4% less cell area and misses setup by
2.8 ps at global routing. Neither is yet routed in detail or signed off,
and their registers spread 118.2 and 108.5 ps at SS on global-route
parasitics, over the 100 ps target. Quarter run 23 rebuilt the quarter
from an empty build folder with every mend (RTL of 92ce964) and repeated
run 22 in every figure through global routing and in the router's first
three passes (55,035, 14,418 and 13,110 violations, about an hour a pass on
twelve threads); its fourth pass left 1,071 and its ninth the four M4
spacings that every quarter since run 13 has kept, which lie where a line
macro stands on another. It was stopped in its tenth pass to land, before
the router wrote a database, so no quarter with the mends is routed to GDS
or signed off yet (runs/rebuild-mended.rst). Tile
run 44 placed the mended top on that quarter's tree views at -240.6 ps and
after its tree misses setup by 73.5 ps and hold by 51.1 ps at SS; its
global routing had 227 units of overflow after its 10th extra iteration,
212 after its 15th and 409 after its 20th, nearly all horizontal, around
the foot of the vertical channel and in the strip below it, and was
stopped in its 24th to land. Most of its 15,911 hold cells sat on scan
inputs: with the top's hold margin at 8 ps, as in the quarter, the same
tree took 10,793 (8.5% of the top's cell area) with the same worst misses
(tile run 45), which come from scan neighbors on branches of the tree
that are balanced only coarsely against each other.
The top's tree is mended: the tree builder had put the quarters' clock muxes
behind a branch meant for other sinks, so the quarters saw the clock up to
1,355 ps late and the whole tree was delayed to match. With the muxes kept
off the port's tree, tile run 42 (the mended RTL placed on the routed
quarter's views) built its tree with the top's registers spread over
125.9 ps, and after repair misses setup by 59.8 ps and hold by 96.7 ps at
SS; its global routing was stopped in its eighth extra iteration to free memory, and tile run
41's on the earlier views was stopped by the machine's memory in its 24th
extra iteration, not yet converged. The top's supply grid is
reworked and reads 1% drop at peak on the routed top's database, not yet
routed. A plan for the nets across the south quarters is off by default
(tile run 38, runs/tile-crossing-nets.rst).

The figures below that name quarter runs 16 and 17 or tile run 30 are from
before the storage budget's first step. The quarter has been routed and streamed
to GDS at 1.0 GHz twice, the second time from the committed files (quarter
run 17, which equals run 16 in every figure), and its full sign-off has
run on both: it misses setup by 61.6 ps and hold by 8.4 ps on extracted
parasitics, and the items listed in `signoff/pending` (SIGNOFF OPEN: size,
rtl, routing, slack, clocks, electrical). A scripted repair of the routed
quarter met hold but lost setup or slew in two rounds and is not taken
(runs/quarter-eco.rst). The top's views of the quarter now come from the
routed quarter. The top has been placed and given its clock tree, and its
global routing converges once the north quarters' buses are buffered at
the edges of the south quarters and the buffers of the vertical channel's
nets are spread outward; but the router puts some of those band buffers'
nets, which repair may not touch, on M2 and M3, and setup then reads
-1.96 ns on global-route parasitics (tile run 30). The router's
resistance-aware mode did not finish its 22nd extra iteration in over 50
minutes (tile run 33) and is not used. The top's placement with the
committed settings diverges after its routability rounds and ends on the
placer's snapshot (tile run 34), and misses setup by about 300 ps on the
frame handshake across the tile. A second buffer that pins each moved crossing to its column, with repair of
the lengthened nets, slowed the convergence of global routing (tile run
35); it is off by default. Its clock arrivals moved by about 900 ps because
the clock trunk's nets ahead of the root gate had the signal type and one
of them was routed through the congestion on M2 and M3; the trunk's nets
now get the clock type, and the committed flow's global routing with that
change kept the tree's arrivals (tile run 36) but still misses setup by
1.69 ns on the band buffers' nets. The top is now routed: detailed routing of tile run 30 (its older tree) ended with no violations after 21 iterations (5 h 10 min on fourteen threads), and its final report and GDS were written; on extracted parasitics it misses setup by 1,998.4 ps and hold by 104.2 ps at FF in the flow's own report. Its whole sign-off has run (SIGNOFF OPEN once every miss is listed): 22 checks pass, among them equivalence, the bench on the final netlist, coverage, mutants, LVS, DRC, routing, power and sdc, and slack, electrical, clocks, IR, rtl and crossings are open with their figures and causes in `signoff/pending`; the own checks and flat timing across both levels have run on it too (runs/tile-first-pass.rst). See the tables below.

## Targets and results

Every figure names the run that produced it. "Bench" figures come from the
top-level testbench on the RTL (Verilator 5.046), synthesis and placement
figures from the ORFS flow in this repository (records in `runs/`). Timing
figures rest on the fakeram's typical-only Liberty and are estimates.

| Target | Specification | Result | Run, commit | Status |
| --- | --- | --- | --- | --- |
| Function, bit-exact against the model | every bench run passes | 12 of 12 runs pass (20 items of `signoff run --only bench` at 5ebd8f5 and ebf9559), with queued_error for the error end that a queued start hid and a third write_stall sweep that stops WREADY in quarter 3's fluid planes; earlier, six scenarios for the faults found at the tile's ports and the write queues' stall scenario run after existing tests (`+then`), each of the six failing on the RTL of e9b21c3 (runs/port-faults.rst); the quarter unit bench passes its 13 runs, eight of them at 90% and 95% write stall, the halo unit bench its 5 runs, and the halo spill search passes at four flits a side and fails at three; the bench also passes on the routed quarter's netlist (gatesim, 22 of 22, quarter run 19's sign-off, and quarter runs 16 and 17 before the storage budget's first step) | bench at 359d7dc and fbb0b8b; quarter run 19's sign-off with the configuration of a952221; CI dry run at 74ace72; quarter sign-off of runs 16 and 17 | closed at RTL |
| Throughput | at least 995 cells per 1000 cycles | 1000.0 over the workload's steady window, and 1000.0 over planes 2 to 14 of its second sweep, whose neighbors send as soon as credits allow (18 planes, reads after 200 cycles); before the column receivers freed cell flits and returned credits earlier, 995.7 and 994.2. Against a neighbor that counts credits two cycles later, as a neighbor tile of this design does, a local copy of the bench read 995.1, and four cycles later 995.2, so the margin there is about 0.1 (runs/credit-rate.rst) | `+test=workload`, both sweeps, at fbb0b8b (runs/credit-rate.rst; runs/storage-budget-step1.rst for the earlier steps) | met at RTL against the bench neighbor; thin against a neighbor tile of this design |
| RTL freeze | 90% of lines and branches, mutants passing | frozen at ffc01dc; lines and branches 100% at the freeze (1,936 and 898); changes since, each with its reason in the specification's RTL freeze section: the link-up status taken from a register, the core and ring clock muxes kept apart, the storage budget's first step (the scan chains), the room rule's fix for a beat lost under write back-pressure, the column receivers' earlier credits (the rate with eager neighbors), and the late inputs taken off the quarter's wide registers (runs/quarter-late-inputs.rst), and the five mends of the faults found at the tile's ports (plane counts of the halo walks, spill queues of four flits, ring framing at a ring reset, the error end of a held request, STATUS as one word), and the refused first start after an error end (5ebd8f5); coverage passes on the changed RTL (3 of 3) | `signoff --only coverage` on the tile at fbb0b8b and in the CI dry run at 74ace72 | closed; CI measures coverage from the freeze on |
| Mass conservation of the collision | model property | at most 9 units per fluid cell and sweep | tests/model, bda0e0b | closed |
| Mutants | 85% of 30 and 70% of 20 caught | Tile: 28 of 30 and 20 of 20 in the CI dry run at c30e82d (with a second write_stall sweep in the bench); its survivors are 7, an entry compare of the rewritten write queue selects in quarter 3, and the crossbar's `source == r` constant bit. Survivor 7's state was reached by the runs, but only where the byte written equalled the one in place; a third write_stall sweep (ebf9559) catches it, on an RTL copy with the same change in quarter 3 (6 of 4,096 records differ) and on the check's own netlist: the CI dry run at 860cf43 caught 29 of 30 (one more marked equivalent) and 20 of 20, and its one survivor is the root gates' force term (29), which the four-state reset simulation catches; at d05d336 28 of 30 (one more proved equivalent) and 19 of 20, with 109, the same selects in quarter 2, now caught by write_stall; 27 of 30 and 19 of 20 at 0c8f0c3. Quarter: 29 of 30 and 18 of 20 at fb45a9e, after the runs wide and write_stall were added to its bench (26 and 17 at 0c8f0c3); its survivors 14, 96 and 99 are argued unreachable in doc/verification.rst. Earlier: 27 of 30 and 18 of 20 in the CI dry run at 74ace72 (survivors 7, 8 and 29 in the 30, 100 and 109 in the 20, all listed in doc/verification.rst); sign-off's search of survivors for differences that no output uses was stopped by the machine's memory in that run (its Yosys was killed beside a detailed routing); in the CI dry run at 5e15a82 one survivor in the 30 and two in the 20; at the freeze 26 of 30 (87%), control draw 19 of 20 (95%) | `signoff --only mutants` in the CI dry runs at 860cf43, c30e82d, 74ace72 and 5e15a82; the routed top's whole sign-off drew 28 of 30 (93.3%, 2 more proved equivalent) and 20 of 20 (tile run 30, configuration of 3fd0381) | met. Of the three survivors after the storage budget's first step, pack:215 is now caught by the bench scenario write_stall (after axi_stalls), and pack:80 and unpack:134 are west-half terms of east quarters that no run can reach, with the argument in doc/verification.rst; no mutation run has drawn on the bench with write_stall yet; the crossbar's `source == r` constant bit cannot change a defined output, and the root gates' force term is caught by the four-state reset simulation |
| Reset from an unknown state | no control output unknown after reset | every control output known at both levels, and at the tile also the quarters' control outputs inside it | `scripts/reset_x_sim.py`, CI dry run on ffc01dc | met (word-level netlist, see the script) |
| Scan shift | every chain shifts | 12 chains of the routed quarter's final netlist pass; all 56 chains of the routed top's final netlist pass, the quarters' chains through the top's scan ports included (tile run 30, `scripts/scan_shift_sim.py` at 6ee0557); the chain and phase map of all 56 chains is in `handoff/lbm_tile_scan_map.csv` (`make scan-map`, tile run 25 on quarter run 16) | `scripts/scan_shift_sim.py` on quarter runs 16 and 17 (`make checks-quarter`) and on tile run 30 | met at both levels |
| Quarter size | about 26,000 instances; the limit's 52,000 may grow 1.5 times at synthesis | 92,094 cells, 16,580 um2 at synthesis (quarter run 21) and 88,259 cells, 14,290 flops, 16,143 um2 (quarter run 22), not yet counted by sign-off; 95,746 cells, 14,289 flops, 16,799 um2 at synthesis (quarter run 19), of which sign-off counts 86,312 against 78,000 on the routed quarter, buffers and ties aside; at quarter run 18 93,677 cells (79,254 neither buffers, inverters nor ties), 14,241 flops, 16,673 um2; die 195.48 x 179.28 um (35,045 um2, goal 35,700) at 52%; before the storage budget's first step 92,139 cells and 16,580 flops, and sign-off counted 85,491 cells against 78,000 | quarter run 19, RTL of e9b21c3 (runs/rebuild-port-budgets.rst); quarter run 18, 0603d47 (runs/storage-budget-step1.rst); quarter run 16, c8ab886 | open, listed |
| Quarter scan chains | 12 chains of at most 700 | 12 chains of up to 1,191 (14,289 scan cells); 1,187 at quarter run 18; 1,382 before the storage budget's first step | quarter run 19 at placement, RTL of e9b21c3; quarter run 18, 0603d47; quarter run 16, c8ab886 | open, listed; the specification's storage budget section finds no design at N = 5 under 8,400 (floor about 9,200) |
| Top size and chains | 16,000 instances (limit 32,000); 8 chains of at most 700 | 7,523 flops in 8 chains of up to 941 and 47,063 cells at synthesis; 7,115 at 49c2a8b, before the spill queues of four flits a side and the status word's handshake; 8,205 scan cells and chains of up to 1,026 before the storage budget's first step (48,820 cells) | tile run 40, fbb0b8b; top synthesis at 49c2a8b; tile runs 23 and 25, ffc01dc | open, listed; floor about 7,000 |
| Quarter utilization | 52% | 52.0% at the floorplan; 56.8% and 56.5% at global routing in quarter runs 21 and 22 (runs/quarter-late-inputs.rst); 57.1% of the rows after the tree and global routing | quarter run 16 (runs/quarter-route.rst) | met at floorplan |
| Top channels | at most 12 um | 11.976 and 11.958 um; 11.976 and 11.964 um on the routed top's placement | tile run 15, ff7458d; tile run 30 (`scripts/check_floorplan.py` at 6ee0557) | met |
| Setup at SS after placement | within about 5% of the period (-50 ps) | quarter run 24 (macros 0.24 um apart, M2 and M3 kept back in global routing): -99.6 ps (TNS -0.27 ns) at placement, -11.8 ps after its tree and -28.0 ps (TNS -54.4 ps) at global routing; tile run 48 (the RTL of e875fe3 on quarter run 24's tree views): -197.6 ps (TNS -18.7 ns) at placement; tile run 47 (tile run 45's tree, routed globally with M4 and M6 opened): -1,081.7 ps (TNS -280.3 ns) at SS on global-route parasitics, on the band's cross nets (runs/rebuild-routing.rst); tile run 44 (the mended top on quarter run 23's tree views): -240.6 ps (TNS -24.5 ns) at placement and -73.5 ps after its tree, -72.9 ps (TNS -0.80 ns) with the hold margin at 8 ps (tile run 45, runs/rebuild-mended.rst); quarter run 23 equals quarter run 22; quarter run 21 (the late inputs off the quarter's wide registers): -47.7 ps (TNS -0.76 ns) at placement, -2.6 ps (TNS -4.2 ps) after its tree and -0.7 ps (TNS -1.7 ps) at global routing; quarter run 22 (with the arrival quad's picks ORed): -65.2 ps at placement, -17.5 ps (TNS -73.1 ps) after its tree and -2.8 ps (TNS -10.6 ps) at global routing; quarter run 20 (in_valid alone): -92.3 ps at placement and -28.6 ps after its tree (runs/quarter-late-inputs.rst); quarter run 19 routed: -212.4 ps (TNS -463.0 ns) in the flow's final report and -213.2 ps on 5,278 endpoints in sign-off, from in_valid through the input unpack into the arrival quad; tile run 42 (the mended RTL placed on the routed quarter's views, the quarters' clock muxes off the port's tree): -206.8 ps after the tree and -59.8 ps after its repair, and tile run 41 on tile run 40's placement -246.3 and -91.7 ps (runs/rebuild-port-budgets.rst); quarter run 19, on the frame handshake split: WNS -225.5 ps, TNS -345.0 ns at placement, -180.4 ps after the tree and -186.6 ps at global routing, on the same unpack paths as quarter run 18, and ctl_go's end misses by 60.7 ps at global routing; the top meets the handshake at placement on that quarter's tree views (worst +47.7 and +121.5 ps) and places at -360.5 ps on the write data copy (tile run 39) and -144.3 ps on the in_data bus (tile run 40, with the mends), whose tree stage then stopped when detailed placement could not legalize 51 of 7,694 hold buffers, after the tree left the top's registers spread over 1,024 ps (setup -889.1 ps and hold -649.5 ps at SS before repair) (runs/rebuild-port-budgets.rst); quarter run 18, after the storage budget's first step: WNS -215.6 ps, TNS -497.2 ns, from the in_valid port through the unpack into the arrival quad (runs/storage-budget-step1.rst); before it, quarter WNS -52.6 ps, TNS -0.10 ns (run 16; run 13 before the F2 fix: -18.2 ps); tile WNS -5.0 ps on 2 endpoints on the routed quarter's views, with the nets across the south quarters buffered at the band's edges (tile run 25 before that: -70.1 ps on 78); with the halo macros' row-read registers, since taken back, -29.4 ps on 71 (tile run 28); on views from the quarter's global-routing database global placement diverged, and with its routability rounds ended at a congestion metric of 1.45 it placed at -375.8 ps on the frame handshake (tile run 29, runs/rebuild.rst); with the committed settings on the routed quarter's views it diverged too, ended on the placer's snapshot at overflow 0.195, and placed at -305.7 ps on the same handshake (tile run 34, runs/tile-first-pass.rst) | quarter run 24 with the flow of a9ba6fe; tile run 47 with the flow of 8c6196e; tile run 48 at 8c6196e on the RTL of e875fe3; tile runs 44 and 45 and quarter run 23 on the RTL of 92ce964; quarter runs 20, 21 and 22 with the RTL of 0c8f0c3, df982bc and d05d336 and the flow of 0c8f0c3; quarter run 19 at 27e021a, its sign-off with the configuration of a952221; tile runs 41 and 42 with the flow of 2f279de on the RTL of fbb0b8b; tile runs 39 (029a994) and 40 (fbb0b8b); quarter run 16, c8ab886 (runs/quarter-route.rst); tile run 27, RTL of ffc01dc at b23e04a (runs/tile-band.rst); tile run 34, flow of 1a612f8 | met for quarter run 21 at placement and nearly after its tree and at global routing; open for quarter runs 18 and 19 and for tile runs 39 and 40; met for quarter run 16 after its tree (+2.1 ps) and for the tile at placement |
| SLVT share | at most 25% of cells | quarter runs 21 and 22 13.5% and 6.4% at global routing (runs/quarter-late-inputs.rst); quarter 5.7% routed, tile 6.0% routed (4,335 of 72,659 cells) | quarter run 16, tile run 30 (`scripts/measure_slvt.tcl`) | met |
| Skew, hold buffers, hold | within 100 ps; under 10% of cell area; no hold miss | Quarter run 24: registers spread 103.8 ps at SS after its tree and 98.5 ps at global routing (56.6 and 71.5 ps at FF), 10,236 hold cells (746.2 um2), hold met after its tree and -30.0 ps at FF at global routing, where the flow leaves hold to the routed block (runs/rebuild-routing.rst). Tile runs 44 and 45 (the mended top on quarter run 23's tree views): the top's registers spread 136.9 ps at SS and 78.2 ps at FF after the tree; after repair hold -51.1 ps at SS and -38.6 ps at FF; 15,911 hold cells (1,159.9 um2, 12.1% of the top's cell area) at a hold margin of 20 ps, most on scan inputs, and 10,793 (786.8 um2, 8.5%) at 8 ps, now committed (runs/rebuild-mended.rst). Quarter run 23 equals quarter run 22. Quarter run 21: registers spread 103.0 ps at SS after its tree and 118.2 ps at global routing (59.9 and 71.3 ps at FF); 11,017 hold cells, 803.1 um2 (5.3% of cell area); hold met at both corners after its tree, -11.6 ps at FF at global routing, where the flow leaves hold to the routed block. Quarter run 22: spread 81.6 ps at SS after its tree and 108.5 ps at global routing (94.4 ps at FF), 9,979 hold cells (727.5 um2, 5.0%), hold met after its tree and -30.3 ps at FF at global routing (runs/quarter-late-inputs.rst). Tile runs 41 and 42, with the quarters' clock muxes kept off the port's tree: the top's registers spread 117.4 and 125.9 ps at SS (64.5 and 77.5 ps at FF), the quarters' registers within 5 ps of the top's mean before repair; after repair hold -27.5 and -96.7 ps at SS, -30.6 and -59.1 ps at FF; hold cells 1,106 and 1,160 um2 (11.5% and 11.9% of the top's cell area); tile run 40's tree had spread them over 1,024 ps (runs/rebuild-port-budgets.rst). Quarter run 19 routed: registers spread 93.8 ps at SS in the flow's final report; sign-off: port skew passes, hold -7.5 ps at FF on 39 endpoints, one clock pin's slew 66.5 ps at TT against 60. Earlier runs: quarter: register arrivals spread 80.4 ps at SS after the tree and 109.5 ps in the final report; hold cells 790 um2 after the tree (5.0% of cell area) and 706 scan-input buffers at global routing; sign-off: hold -8.4 ps at FF on 117 endpoints, port skew 54.9 ps against 50 ps. Tile after its tree, with the clock-gate groups balanced: register arrivals spread 242.4 ps at SS and 149.2 ps at FF (269.0 and 189.3 ps without the balancing, tile run 30); after repair setup -96.4 ps (TNS -1.28 ns), hold -15.2 ps at SS and -42.7 ps at FF on 932 endpoints, hold cells 1,182 um2 (12.3% of cell area); the quarters' registers within 13 ps of the top's mean at SS before repair; on the committed placement over the routed quarter's views the spread is 267.0 ps at SS, setup after repair -125.4 ps, FF hold -64.3 ps and hold cells 14.3% (tile run 34) | quarter run 24 (flow of a9ba6fe); tile runs 44 (flow of 92ce964) and 45 (its placement, with the hold margin that 13b85f2 commits) on the RTL of 92ce964; quarter runs 21 and 22 (RTL of df982bc and d05d336, flow of 0c8f0c3); tile runs 41 and 42 with the flow of 2f279de; quarter run 19 (final report, and sign-off with the configuration of a952221); quarter run 16 (runs/quarter-route.rst, sign-off); tile run 32 on the RTL of ffc01dc with the flow of 9c82cb2 (its overshoot log added after the run), on views from quarter run 17's global routing (runs/tile-first-pass.rst); tile run 34 with the flow of 1a612f8 on quarter run 17's routed views; on the routed top's extracted parasitics the top's registers spread 448.8 ps at SS and 345.1 ps at FF, hold -104.2 ps at FF, in the flow's final report (tile run 30, runs/tile-first-pass.rst). Routed top, sign-off: hold -104.2 ps at FF (1,013 endpoints) in func and -639.4 ps at SS in shift, port skew 306.6 ps against 50 ps; hold cells 13.2% of the top's cell area; flat timing across both levels (OpenSTA, both final netlists and every copy's extraction): the registers of both levels spread 448.8 ps at SS and 345.1 ps at FF in func; scan_clk0 spreads 897.4 ps at SS over quarter 0, the top and the ring, and scan_clk1 to 3 109.5 ps at SS (75.3 ps at FF, within 100); setup misses by 1,998.4 ps (func), 651.8 ps (shift) and 2,572.3 ps (capture) at SS, hold by 132.4 ps at FF in func and by 638.1 to 704.1 ps at SS in shift and capture (tile run 30, `make flat-timing` at 6ee0557) | open |
| Idle power, IR | at most 15% of full load; 0.6% quarter and 1.8% top | sign-off's power and IR checks pass on the routed quarter; the project's own IR script gives 0.57% (VDD) and 0.58% (VSS) at 1.25 times peak and 0.09% in shift, against 0.6%. Routed top: sign-off's IR check fails (5.1% VDD, 7.5% VSS, each quarter at the 50.85 mW of its own run); peak is now one figure, sign-off's workload power, for sign-off and the own script, which on the routed top reads 4.76% (VDD) and 6.93% (VSS) at peak and 2.2% and 3.2% in shift; the reworked grid (M8 and M9 at the deck's widest, 72 bumps a rail, M7 pairs over the quarters' middles), built again on that database, reads 0.97% and 1.01% at peak and 0.37% and 0.31% in shift (runs/tile-grid.rst), and no routed top has it yet; idle power, now against the workload's full load and over both levels, is estimated at 1.9% for the RTL of e9b21c3 (before the mends of the port faults, whose status handshake toggles a few flops of the top while idle and whose spill queues add 388 flops): each quarter 0.198 mW at idle (its leakage behind the shut root gate) and 31.3 mW at full load (its database with the tree, wires from placement, gate-level workload activity), the top's cells 1.66 and 6.91 mW (synthesized netlist without tree or wires); with tile run 30's routed top instead (7.195 mW at idle, sign-off's 34.8 mW at full load, 20.7% alone) both levels come to 5.0% (runs/idle-power.rst) | quarter run 16; tile run 30 (own scripts at 6ee0557 and the grid's at adfaeb6, sign-off at 3fd0381); idle power: the quarter's flow at RTL e9b21c3 and the top's synthesis at 27e021a, own scripts at d6911eb | quarter IR met; top IR open until a routed top has the new grid; idle power met by estimate over both levels, not yet measured on routed levels |
| Routing, DRC, LVS, full sign-off | clean, SIGNOFF PASS | Quarter run 24 (macros 0.24 um apart, M2 and M3 kept back in global routing): global routing converged with no overflow; its detailed routing left 42,452, 9,281, 7,160, 392 and 74 violations after its first five passes (against 55,035, 14,418, 13,110, 1,071 and 152 in run 23), and 43 after its sixth, none of them at a macro's foot, in the logic beside the supply rails; it was still routing when the work was landed, so it has no routed database; tile run 47 (M4 and M6 opened at the top): global routing converged with no overflow after 16 extra iterations, where tile runs 44 and 46 did not (runs/rebuild-routing.rst). Quarter run 23 (every mend; equal to quarter run 22 through global routing): its detailed routing left 55,035, 14,418 and 13,110 violations after its first three passes, as run 22's did, then 1,071, 152, 14, 8, 8 and after its ninth pass the 4 M4 spacings where a line macro stands on another, and was stopped in its tenth pass to land, before any database was written; tile run 44's global routing had 212 units of overflow after its 15th extra iteration and 409 after its 20th, and was stopped in its 24th to land (runs/rebuild-mended.rst). Quarter run 19 (the split frame handshake, after the storage budget's first step): routed on twelve threads with the same 4 router violations (888,033 um of wire, 1,332,563 vias, no antenna violations) and streamed to GDS; its full sign-off (configuration of a952221) ends SIGNOFF FAIL with 22 checks passing (among them equiv, LVS, DRC, bench 14 of 14, gatesim 22 of 22, coverage, crossings, mutants, power, IR, sdc and exceptions), size (86,312 cells), rtl (1,011 registers), routing (the 4 M4 spacings) and electrical (29 slew pins) open on the pending list, and slack (setup -213.2 ps at SS and -49.4 ps at TT, hold -7.5 ps at FF and -3.5 ps at TT), clocks (one pin's slew at TT) and record (runs/signoff.csv still held quarter run 16's figures) failing, because the pending list did not yet name those items; the list now does (runs/rebuild-port-budgets.rst). A later record run of the size, bench and slack checks on quarter run 19 renewed the quarter's bench, slack and synthesis figures in runs/signoff.csv; its area, power and wire-length figures are still quarter run 16's, because the record run of the remaining checks did not finish before the machine was replaced. Quarter runs 16 and 17: routed with 4 router violations (M4 spacing where a line macro stands on another, which the DRC deck does not see) and streamed to GDS, twice (run 17 from the committed files equals run 16: 905,520 um of wire, 1,307,310 vias); its full sign-off ends SIGNOFF OPEN with 22 checks passing (among them equiv, gatesim 22 of 22, coverage, LVS, DRC, power, IR, structure, crossings, macros, grid, sdc, mutants) and size, rtl, routing, slack (setup -61.6 ps, hold -8.4 ps), clocks (port skew 54.9 ps) and electrical (slew) open, each on the pending list. Two scripted repair rounds on the routed quarter (`make eco-quarter`) met hold but lost setup or slew and are not taken. Top: global routing of tile run 30 converged without overflow after 20 extra iterations but read setup -1,961 ps on its parasitics, from band-buffer nets that repair may not touch routed on M2 and M3; the committed flow's global routing (tile run 36, the clock trunk on the clock layers) converged in its 26th extra iteration and reads setup -1,694.7 ps on the same kind of net; the resistance-aware mode did not finish its 22nd extra iteration (tile run 33) and is not used; pinning each moved crossing with a second buffer slowed convergence (tile run 35, off by default). detailed routing of tile run 30 ended with no router violations and 0 antenna violations (2,097,633 um of wire, 1,043,024 vias), and its GDS holds the routed quarter in all four places; the flow's final report reads setup -1,998.4 ps at SS and hold -104.2 ps at FF. Its whole sign-off: 22 checks pass (lock, size, design, structure, placement, bench, grid, coverage, equiv, gatesim 24 of 24, parasitics, power, corners, mutants 28 of 30, exceptions, constrained, sdc, macros, LVS, routing, DRC, goals); slack (setup -1,998.4 ps at SS), electrical (test_mode's 7.4 ns slew), clocks (port skew), IR, rtl (960 registers) and crossings (the links' link_up) are open on the pending list | quarter run 24 (flow of a9ba6fe); tile runs 46 and 47 (flow of 8c6196e); quarter run 23 and tile run 44 at 92ce964; quarter runs 16 (c8ab886) and 17 (7c3196e, sign-off and own checks at 271c448) (runs/quarter-route.rst, runs/quarter-eco.rst, runs/rebuild.rst); tile runs 30, 33, 35 and 36 (runs/tile-first-pass.rst); tile run 30's sign-off with the configuration of 3fd0381, crossings at fc5856f | open |
| Hand-off views | GDS, abstract, netlists, SPEF, constraints by mode, Liberty at SS, TT and FF, each model checked against its routed block | `make handoff` writes them (doc/integration.rst); the quarter's, from quarter run 16's routed database and a sign-off extraction of it, are built: its models (the views the top was built on) agree with the routed quarter within 5 ps on 21 of 22 bus arcs at each corner, while ctl_go's setup reads 21.0 to 29.1 ps pessimistic, over the check's 10 ps; the top's views were not built, since its sign-off extraction was not at hand | `make handoff-quarter` at 2e428af on quarter run 16 | open: the ctl_go arc, the top's views, the manifest |
| CI time | about 20 minutes | a CI dry run on a clean checkout of 860cf43 passed all 15 steps in 34.1 minutes (`.ci/run`, eight jobs on ten cores, beside a tile tree stage on the other five), and the tile bench's runs now take 43 to 45 s together, over the 40 that sign-off advises; the landing CI of stop 27 passed in 2,035 s and that of stop 26 in 1,349 s; CI dry runs on clean checkouts of 0c8f0c3, d05d336 and c30e82d passed all 15 steps in 46.1, 46.7 and 41.2 minutes with four jobs on seven or eight cores beside quarter flow runs, and the tile bench's runs now take 42 s together (78 s at d05d336), against the 40 that sign-off advises; earlier, 29.6 minutes for all 15 steps on a clean checkout of 74ace72 with four jobs instead of eight, beside a tile placement and a quarter's detailed routing that the machine's memory stopped during the run (the halo spill search is the 15th step, and the bench's runs now take 61 seconds together, against the 40 that sign-off advises); 36 minutes for all 14 steps on a clean checkout of 5e15a82, beside other runs on the same cores (the storage budget's first step added a quarter synthesis of about 10 minutes and eight quarter unit runs; the quarter's early sign-off now runs beside its scan shift); before that 13.7 minutes alone, all 14 steps passing, before coverage joined the suite (7c3196e); with coverage, 42.8 minutes on seven cores beside the quarter's tree and global routing on the other eight (a7c3279), against 30.8 minutes without it beside the quarter's synthesis and placement (a428b57); coverage took 4.3 minutes of the former | CI dry run on a clean checkout of 860cf43; CI dry runs on clean checkouts of 0c8f0c3, d05d336 and c30e82d; CI of stop 26 (b04b0d5); CI dry runs on clean checkouts of 74ace72, 5e15a82, 7c3196e, a428b57 and a7c3279; e9e3114 passed all 14 steps in 54.5 minutes beside the quarter's detailed routing; CI's runs on clean checkouts of eda1979, 271c448, b7ac83a and 3fd0381 passed in 29.9, 30.6, 30.4 and 28.3 minutes (1,791, 1,834, 1,826 and 1,695 s); dry runs on clean checkouts of 55ad06e and fac1d0b passed all 14 steps in about 34 and 23 minutes, beside other runs | over the 20 aimed at; not timed alone; not met |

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
unit and the quarter, the exhaustive search of the halo spill queues'
port schedule, the four-state reset simulation of both levels,
`signoff run --only lock,design,bench,mutants,coverage` for the tile and
`--only lock,design,bench` for the quarter, the quarter's flow through global
placement with the floorplan and scan check and the scan shift simulation,
the tile's synthesis, and `signoff run --early` on the placed quarter and on
the tile's netlist. The flow stages are separate targets
(`make help` lists them), and each keeps its database under `build/`.

The repair rounds on a routed database (`make eco-quarter` and `make eco-tile`,
`flow/scripts/route_eco.tcl` and `route_eco_drt.tcl`) are outside CI and
outside the rebuilt runs, and no run after quarter run 16 has used them. They
last ran on quarter run 16 at cb740c3 (first round) and a5f8769 (second
round), runs/quarter-eco.rst.

## Status

No layout of the RTL with every mend is signed off yet. Quarter run 25
(the committed flow at 93e96b3, which repeats quarter run 24 figure for
figure) lays out the quarter's mended RTL with its line macros 0.24 um
apart and ends detailed routing with no violations; its final report, GDS
and sign-off have not run (runs/rebuild-routing.rst). At the top, global routing now converges with M4
and M6 opened (tile run 47), but reads setup -1.08 ns on the band's cross
nets, and tile run 48, the top with the latest RTL (e875fe3) on quarter run
24's tree views, has reached its tree (runs/rebuild-routing.rst). The routed
layouts named below (quarter runs 16, 17 and 19, tile run 30) predate the
mends.

Closed: the specification, the interface, the design review table, the
reference model with mass-conserving arithmetic, the RTL of both levels at
full size, and a testbench that checks every written record against the model
in workload, solid-geometry, disabled-side and enable-change, AXI-stall and
error, halo skew and stall, long-column, ring, reset and link runs. The
workload meets the throughput goal and the mutation check passes at RTL. The
quarter is routed and streamed to GDS, and its full sign-off has run
(quarter run 16, and run 17 from the committed files with the same
figures). Its equivalence, bench on the final netlist, coverage, LVS,
DRC, power, IR, macro, grid, constraint and corner checks pass. The top's
channels are within 12 um, the quarters' in_ready, the AXI ready inputs and
the north halo pins no longer cross the tile in one cycle, the north pin
stage is placed at its pins, the top placed at a WNS of -5.0 ps on the
routed quarter's views in tile run 27, its global routing converges, and
its detailed routing ends without router or antenna violations and is
streamed to GDS with the routed quarter in its four places (tile run 30). The tile's scan chain and phase map is
delivered in `handoff/`. The RTL is frozen at ffc01dc with 100% line and
branch coverage and the mutation check passing, and the suite measures
coverage.

Open: the quarter's setup (-61.6 ps), hold (-8.4 ps), slew and port skew on
extracted parasitics (the scripted repairs on the routed database met hold
but lost setup or slew); sign-off's RTL comparison of the quarter, where
synthesis names the folded pull array's bits differently from the RTL; the
quarter's size and flop count (the specification's storage budget section
gives each storage group and the floor against twelve chains of 700)
and the top's flop count against its eight chains. At the top: the tree's
register spread (242 to 267 ps at SS) with the hold cells it costs (12.3%
to 14.3% of the cell area), setup after the tree (-96.4 to -125.4 ps), the
frame handshake across the tile, the band buffers' nets in global routing
(setup -1.96 and -1.69 ns on global-route parasitics, tile runs 30 and 36),
a top placement that converges with the committed settings (it ends on
the placer's snapshot), and the routed top's sign-off misses (tile run 30):
setup -1,998.4 ps at SS on the band buffers' nets, hold -104.2 ps at FF,
the test_mode net's 7.4 ns slew (the flow fix is committed and buffers
it through the tree stage in tile run 37, which is not routed), port skew, the drop in the strip (5.1% and 7.5% in sign-off, 14.3%
and 20.9% at 1.25 times peak in the own script, against 1.8%), hold cells
at 13.2% of the top's cell area, the RTL comparison of 960 registers, and
the halo links' link_up, an AND of two registers ahead of the ring's status
synchronizer (now taken from a register in the RTL, which the routed top
predates). The RTL is frozen at ffc01dc, with two changes since that the top's sign-off called for (the specification's RTL freeze section). The pending
list in `signoff/pending` gives each open item that a check reports, with
its figure. `make signoff` rebuilds both levels and runs sign-off, the own
checks and flat timing; it takes several hours and runs outside CI. The
suite behind `make test` took 28.3 minutes in CI's run on
3fd0381 (1,695 s), with coverage, against the twenty aimed at (13.7 minutes alone
before coverage joined it).
