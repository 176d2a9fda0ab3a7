Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it. A
run named here is a run of the top-level testbench (``+test=NAME``) unless it
says otherwise. The status column gives the state at commit b331747 unless
a row names another: "passed at RTL" means the named runs pass on the RTL,
with no netlist or layout run yet.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 18 9

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - R1
     - A tile reset alone clears its halo buffers while the neighbor still
       holds credits for them. The neighbor ends with no credits and the array
       stalls.
     - blocker
     - Link-up is rx_ready and tx_ready both high. Credits restart from zero
       at every rise, and the receiver returns its full pools once, with empty
       stores.
     - ``link``, ``core_reset``
     - passed at RTL
   * - R2
     - Root gates close while AXI handshakes are pending, and a reset during
       idle reaches no quarter flop.
     - blocker
     - AXI channel registers and counters are on the ungated clock. A stall
       stops only new requests. The synchronized core reset forces every root
       gate open.
     - ``halo_stall``, four-state reset simulation
     - bench passed; the four-state reset simulation passes at both levels
       and judges the quarters' control outputs inside the tile
   * - R3
     - A core reset alone leaves reads outstanding, whose stale beats would be
       taken as new data.
     - serious
     - rst_n must be asserted with the AXI slave's reset, as AXI4 requires one
       reset for both ends. The interface document says so.
     - ``core_reset``
     - passed at RTL
   * - R4
     - A start toggle relaunches a sweep after a ring reset or a core reset.
     - serious
     - Start is a level. The core acts on a rising edge, and its
       previous-level flop follows the synchronized level during reset.
     - ``ring``, ``resets``
     - passed at RTL
   * - R5
     - One scan enable cannot be timed against four phases 1.25 ns apart.
     - serious
     - scan_en[3:0], one per phase, each reaching only its own phase.
     - capture-mode timing at both levels
     - open: the quarter's sign-off times capture at SS, TT and FF (quarter
       run 16), with setup met and hold short by 8.4 ps at FF as in the
       functional mode; the top has no routed capture timing yet
   * - R6
     - Pulls and bounce-back across the x seam between quarters arrive in the
       wrong order.
     - serious
     - The quarter offsets (0, 16, 256, 272 cells) make every pull distance
       equal to lin_i across the whole tile. Direction 1 takes its bounced
       value from the held word of line 2.
     - ``solids``, quarter unit test
     - passed at RTL
   * - R7
     - The halo store is nearly full in steady state and deadlocks when too
       small.
     - serious
     - Two credit pools per link with fixed sizes (cell flits 72 or 40, quad
       flits 24). The cz = 1 values travel in quad flits, which are held
       longer. Edge copies for bounce-back moved into the quarters' spare line
       words, so the halo macros hold only received flits (320 of 512 words).
     - ``halo_skew``, ``halo_stall``
     - passed at RTL
   * - R8
     - Planes 0 and Z-1 pull from beyond the column.
     - serious
     - Solid caps in memory. Dummy cells outside the column read as solid.
     - every case, ``disabled``
     - passed at RTL
   * - R9
     - Cell area was underestimated (8000 flops already fill the budget).
     - serious
     - Area is estimated as flops x 0.365 um2 plus other cells x 0.1 um2 and
       re-derived from the first synthesis.
     - first synthesis of both levels (run records)
     - open: the quarter has 93,830 cells and 15,972 flops after synthesis
       (commit 9de0d9e), against 26,000 and 8,400; the specification's scan
       capacity section gives the storage by purpose
   * - R10
     - 1024 and more data nets run along a 25 um strip.
     - serious
     - Quarters wider than tall, a 50 um strip, write beats merged per side.
     - global routing of the top with its congestion map
     - open: tile run 25 did not converge in global routing, with the
       overflow over the south quarters beside the vertical channel, where
       placement had put the north quarters' repeaters (record of tile run
       25). Tile run 27 buffers those nets at the edges of the south
       quarters and spreads the vertical channel's nets outward, and its
       global routing converged after about 21 extra iterations (record of
       tile runs 27 and 28). Tile run 30 routed in detail with no router
       violations, and its sign-off passes routing, DRC and LVS; setup
       misses by 2.0 ns on the band buffers' nets (record of tile run 30)
   * - R11
     - Halo and ring port budgets of 350 ps and 4 ns do not compose between
       two tiles.
     - serious
     - The locked limits set 0.5 ns and 5 ns, and the ports are registered
       next to their pins.
     - signoff sdc and slack checks of the tile
     - open: the tile's sdc check passes, and its slack check on tile run
       30 fails the halo ports by -107.3 ps (output setup at SS) and
       -88.9 ps (output hold at FF) in func (record of tile run 30)
   * - R12
     - The locked limits were looser than the requirements.
     - serious
     - Throughput goal 995, cell ceilings at twice the estimates, own IR
       script at 1.5 mW per macro.
     - ``workload`` figure, own IR script
     - throughput met at RTL (999.3); the IR script gives 0.57% on the
       routed quarter (quarter run 16) and 14.3% (VDD) and 20.9% (VSS) on
       the routed top (tile run 30), open
   * - R13
     - Write beats are 40 per slot, and the seam half beat's order was open.
     - minor
     - cfg_position gives each quarter its half-beat order.
     - ``workload`` beat count, write checks
     - passed at RTL

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 18 9

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - S1
     - A stall lowers a pending AWVALID, WVALID or RREADY, so a request is
       lost or the beat that would end the stall cannot be taken.
     - serious
     - Every asserted VALID holds with its payload until READY. RREADY stays
       high while the ungated read register has room, and a stall stops only
       new requests.
     - ``axi_stalls``, ``write_stall``, ``halo_stall``, memory model protocol
       checks
     - passed at RTL
   * - S2
     - After a reset of one tile its transmitter never gets credits back,
       because the neighbor returned them only once.
     - serious
     - Credits are returned at every rise of link-up, and link-up needs both
       ready signals, so a reset of either end restarts the exchange.
     - ``link`` (neighbor leaves reset later than the tile)
     - passed at RTL
   * - S3
     - A sweep aborted by a link drop leaves tiles further along stalled.
     - serious
     - A sweep that ends in error lowers rx_ready on all four sides for 32
       cycles, so every sweeping neighbor ends its own sweep in error.
     - ``link``
     - passed for one tile
   * - S4
     - A start written after a ring reset, while the old sweep runs, is lost,
       and the old sweep's done is taken for it.
     - serious
     - A rising edge while busy is held as a pending request, accepted when
       the sweep ends. Done is set only if no newer request is pending.
     - ``ring``
     - passed at RTL
   * - F1
     - A side that was disabled in one sweep while its link was up, and whose
       neighbor sent nothing in that sweep, is taken for a sweep behind when
       it is enabled in the next one: its receiver discards the new sweep's
       flits and the tile waits for ever. Found by a bench probe written for
       a surviving mutant.
     - serious
     - The receiver took a sweep's flits for an earlier sweep because its
       sweep count advanced only with the flits that arrived. Every side whose
       link is up at a sweep's start now sends the sweep's flits, enabled or
       not, so the count advances by one sequence per sweep at both ends
       (``lbm_halo_unit``: a transmitter is active whenever its link was up
       at the start, whatever the enable; relay values are dropped only for
       sides that do not send the sweep; a sending side's drop ends the sweep
       in error). A sweep ends only when every transmitter has sent its
       sequence (``lbm_sweep_controller``, ``transmit_idle``). The
       specification's Disabled sides section gives the rule. A neighbor that
       is up but runs no sweep still leaves the tile waiting, so tiles whose
       link is up must run the same sweeps.
     - ``disabled`` (four sweeps turning w and n off and on with every link
       up, neighbors silent or late in the disabled sweeps)
     - fixed in the RTL and passed at RTL; the earlier RTL fails the
       ``disabled`` run, since it sent no flits on a linked disabled side.
       The original hang needs a neighbor that sends nothing in a sweep with
       its link up, which the specification now rules out, so no run
       repeats it
   * - F2
     - A sweep that ends in error while the collide lanes still hold cells
       (every read returned, a late write error) closes the quarters' root
       gates on those cells. The next sweep's start cleared the quarter's
       cell count but not the lane's valid pipeline, so the held cells came
       out, the count underflowed, and that sweep stayed busy and wrote
       wrong records.
     - serious
     - A sweep's start also clears the lane's valid pipeline
       (``lbm_collide_lane``), so the cells of an aborted sweep never leave
       the lane.
     - ``axi_error`` (a third sweep with a write error 160 writes before the
       end and no read outstanding, then an exact sweep)
     - fixed in the RTL and passed at RTL; the earlier RTL fails the run
       (busy after 60,000 cycles, then wrong records) and passes it only
       with the root gates forced open. Quarter run 16 includes the fix

Findings of the storage budget review
-------------------------------------

The storage budget (the specification's storage budget section) and the
schedules that its first step changes were reviewed from the requirements and
the specification alone, before the RTL changes landed: the access schedule
with the re-read pulled words, the input unpacked straight into the arrival
quad, the pack into the forming beat, the stream unit with one read beat and
no write skid register, and the halo transmitters and receivers with less
storage. The review worked the cases with a cycle model of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 18 9

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - B1
     - Every s or n edge beat stays at the head of the read path for at
       least two cycles, and the frames that collect quads 1 and 2 have no
       slack for it. In slot 16p quarter 0 reads row 0 and quarter 3 row 31,
       four of the eight beats of cycles 5 to 12 are edge beats, and quarter
       3's quad 1 is full three cycles late. The cycle model gives 992 cells
       per 1000 cycles with an unlimited row queue and 988 with two cells.
     - throughput
     - The transmitters already judge the beat after the head. The relay
       queue now offers a value in the cycle it writes it. A fifth row cell
       or earlier credits would recover the rest, and the stream unit keeps
       its second read beat.
     - ``workload``: 995.0 with the four-cell row queue, 985.6 with that and
       one read beat in the stream unit, 995.7 on main with the relay offered
       a cycle earlier (1eb0ba1); its second sweep, with neighbors that send
       as soon as credits allow, read 994.2 until the column receivers freed
       cell flits and returned their credits earlier
     - passed at RTL: the stream unit keeps its second read beat, and both
       sweeps of the workload read 1000.0
   * - B2
     - The stream unit's text lets a column transmitter's beat leave in the
       second cycle after its cell went out, the halo text in the cycle in
       which the cell flit is on the pins. Read the second way with one read
       beat, a west edge beat that waits for its quarter's room leaves one
       cycle before its cell reaches the pins, which then carry the next
       beat's data.
     - function
     - A column transmitter decides in cycle t and drives its flit from the
       head beat in t+1, so the beat leaves at the end of t+1 at the
       earliest. Both sections say so.
     - ``halo_full``, halo unit bench (a beat released in its decision cycle
       fails at the first w flit)
     - text fixed (1eb0ba1)
   * - B3
     - The stream unit's text says a row transmitter queues up to five edge
       cells, the halo text one beat's cells.
     - editorial
     - The halo text's count, as the RTL has it.
     - none
     - text fixed (1eb0ba1)
   * - B4
     - The top's budget rows are lower than the registers that the halo
       tables list: transmitters need 864 bits before their counters, relay
       values at least 384, and one frame can need 49 edge values (784 bits)
       in the halo fetch against 448.
     - target
     - Budget recounted from the synthesized netlist, and the top's chain
       length stays listed with that figure.
     - quarter run 18's synthesis (quarter), the flop count tool and the
       top's synthesis
     - budget recounted; the chain lengths stay listed
   * - B5
     - The text gives one relay queue per side, but two receivers feed each
       side (relay low and relay high), which the transmitter takes in the
       order RL0, RL1, RH0, RL2. One queue a side would be out of order and
       overflow, and one relay input register would be overwritten when two
       receivers take relay flits in one cycle.
     - function
     - The text describes one queue for each side and end with its depth, and
       one relay input for each receiver.
     - halo unit bench
     - RTL had eight queues; text fixed (1eb0ba1)
   * - B6
     - The text does not say when the relay queues, cell queues and quad values
       are emptied, or whether a disabled side's receiver pushes relay values.
       A disabled s side with its link up could fill the w side's relay-low
       queue by plane 3, and an aborted sweep's relay values could be sent in
       the next sweep.
     - function
     - A disabled receiver passes on no relay value, a relay queue is
       emptied while its source link is down and at a sweep start that finds
       its target link down or its source side disabled, and an error end
       drops every link.
     - halo unit runs ``halo_south_off`` and ``halo_south_back``, and the
       ``restarted`` sweep; each fails with its clear removed
     - RTL correct, text fixed (1eb0ba1)
   * - B7
     - The specification says that the halo stores have a root gate that
       follows the sweep flag. A gated store would lose the flits that a
       neighbor sends for the next sweep between sweeps.
     - function (text)
     - The RTL gates only the quarters and the crossbar, and the halo unit
       runs on the ungated core clock. The clock gating section now says so.
     - the tile's RTL (``lbm_clock_reset``)
     - text fixed
   * - B8
     - With whole-word store writes, twelve values wait after the third cell
       flit of a group, and the row receiver holds eight.
     - function
     - The element 3 word is one cell back and the element 2 word one cell
       forward, so 4, 8, 8 and 4 values wait after the four cell flits of a
       group.
     - the ``eager`` and ``frame_wait`` halo runs; a register-sharing mutant
       fails them at the first frames
     - RTL correct, text fixed (1eb0ba1)
   * - B9
     - At a plane's end the quad flit and relay high both go right after the
       last cell flit, and their order is not stated.
     - ambiguity
     - The order that the RTL sends, stated.
     - the halo unit's neighbor models, which check every flit in order
     - text fixed (1eb0ba1)
   * - B10
     - Only the west column's two cells of one stream time are ordered, the
       east column's are not.
     - ambiguity
     - Quarter order on both columns, as the RTL sends.
     - the halo unit's neighbor models, which check every flit in order
     - text fixed (1eb0ba1)
   * - B11
     - Taking every re-read word at the frame's last edge would load lines
       14, 12, 2 and 10 into lines 1, 7, 9 and 11, whose macros are read
       again in cycle 14.
     - ambiguity
     - Each re-read is taken in the cycle after its read, and pull and
       re-read use the same pointer, which advances at the frame start.
     - every bench run (bit for bit)
     - text fixed
   * - B12
     - The write queue's room rule assumes that the quad fed to the lane in
       the previous frame has formed all its beats when the next frame is
       decided, which holds only for a lane latency of about 18 cycles or
       less. No latency was given.
     - ambiguity
     - The lane's latency (15 cycles from a cell's feed to its record) is
       stated beside the rule.
     - every bench run (queue assertion)
     - text fixed
   * - B13
     - With the head register empty, the beat that the departure and the
       transmitters' ready registers judge is not defined. Judged as ready, an
       arriving row edge beat could leave into a full cell queue.
     - ambiguity
     - Only with one read beat; that change has not landed.
     - none
     - not applicable: the one-beat read path did not land
   * - B14
     - The sweep controller decides in a frame's last cycle, 15, not 14; the
       bounce-back section announces three ways and lists four; "beat 9 of
       every row" means segment beat 9.
     - editorial
     - Text corrected.
     - none
     - partly fixed: bounce-back count corrected

Finding of the first step's implementation
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 18 9

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - B15
     - The sweep controller decides the next frame on the room of cycle 13.
       In that cycle the half beat that ends a west segment is written but
       counted only in cycle 14, when its quad has left the reserve, so one
       beat is unreserved. Under heavy write back-pressure the queue reached
       eight beats and lost one (quarter unit bench, ``quarter_sw`` with
       ``out_stall=95``, seed 3). The fault predates the storage budget.
     - function
     - The room of a cycle also counts a half beat being written in it.
     - quarter unit runs at 90% and 95% write stall, west and east (four of
       them fail on the earlier RTL)
     - fixed in the RTL (49c2a8b)


Differences from the plan
-------------------------

The plan's alternating sweep direction for alternate tile rows is not
implemented. Every tile sweeps y upward, and a link that has no data for the
next frame makes the tile wait between frames. The skew that an array of tiles
settles into, and whether the pool sizes hold it without throttling, have not
been analyzed for a full array. The testbench covers one tile with neighbor
models that lead, lag and stall.
