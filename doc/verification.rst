Verification
============

The top-level testbench ``lbm_tile_tb`` checks the tile at its ports only. It
drives every clock and reset, answers the AXI4 master port from a memory model,
plays the four neighbor tiles on the halo links and the host on the register
ring. Every written record is compared with the reference model's expected
lattice, and the AXI, halo and ring rules are checked in every cycle of every
run. The bench does not look inside the tile.

Running the bench
-----------------

Build from the project root with Verilator::

  verilator --binary --timing --top-module lbm_tile_tb -o lbm_tile_tb \
    tb/lbm_tile_tb.sv tb/lbm_axi_memory.sv tb/lbm_halo_neighbor.sv \
    tb/lbm_ring_host.sv rtl/lbm_pkg.sv $(ls rtl/*.sv | grep -v lbm_pkg) \
    tests/models/icg_model.sv tests/unit/fakeram_256x64.sv

The package must come before the modules that import it, and only once. The
build takes about two minutes. The kit's own
``fakeram_256x64.v`` carries a specify block that Verilator reports as a
warning, and the plain build stops on warnings, so the bench uses the
project's simulation model of the macro.

Run the simulator from the project root, because the case files are read from
``tests/cases``. A run is one entry of plusargs, ``+test=NAME``, followed by
``+period_ns=1``. The core clock runs at ``period_ns``, the ring clock at 10 ns
with a 3.3 ns offset, and the scan clocks stay low with ``test_mode`` low,
except in the ``resets`` run, which raises ``test_mode`` twice and runs
``scan_clk0`` at 5 ns meanwhile. A
run passes when its last line is ``BENCH PASS``. Every failed check prints a
line starting with ``BENCH FAIL`` and the name of the model that found it, and
the run stops after 40 failures. Each run has a watchdog (100 000 core cycles,
150 000 for ``ring`` and ``resets``), and a missing or short case file fails
the run before the first clock. The twelve runs take about 42 seconds of simulation together (sign-off's bench check in the CI dry run at c30e82d, after the ring host's wait was sped up), against the 40 seconds that sign-off advises.

While a run goes, the memory model prints each plane of the destination that
is complete, each neighbor prints when it has sent and received a whole sweep,
and the bench prints its steps with their time in ns. The ``workload`` run also
prints ``FIGURE cells_per_kcycle``, ``FIGURE steady_start_ns`` and
``FIGURE steady_end_ns``. The figure counts the bytes written between the first
write of the last quarter to start writing and the last write of the first
quarter to finish, each moved in by 256 cycles, and divides by 38 bytes per
cell. Its second sweep prints ``FIGURE credit_cells_per_kcycle``, 1024 cells
per plane over the core cycles from the last write of plane 2 to the last
write of plane 14, and fails below 995.

Models
------

``lbm_axi_memory`` holds the source lattice at its base and up to two
destination windows, all in memory byte order. It answers reads in order after
a set latency (or a random one between two bounds), can stall ARREADY, RVALID,
AWREADY, WREADY and BVALID at random, and can answer one read or one write with
SLVERR. It resets with the tile's ``rst_n``. It checks that:

* a started ARVALID, AWVALID or WVALID holds with the same payload until READY;
* every address is 64-byte aligned;
* the reads of a sweep come exactly in the stream unit's slot order, and only
  from the source lattice;
* writes land only in a destination window, non-seam beats with all strobes and
  seam beats with one half, each byte once;
* each quarter's writes follow its rows in order, ten beats a segment;
* AW and W handshakes never differ by more than one;
* at most 128 reads and 128 writes are outstanding.

``lbm_halo_neighbor`` plays one neighbor tile. It sends the flits of its own
edge, built from the ring cells of the case, in the order of the specification,
at most one every two cycles and only against the credits the tile returns. It
can lag or lead the tile's stream by a number of cycles, send with a set
probability or in bursts between gaps, pause once for a long time, and start
either with the tile's first read or at once. Under the send-ahead policy it
begins each sweep's flits as soon as the sweep before is sent, at most one
sweep ahead of the tile's first reads, as a neighbor that runs ahead would.
The bench can queue a sweep of another plane count or other enables, which
the neighbor takes up for the flits it sends at its next sequence and for
those it expects once the tile's sequence in progress is complete. It takes
the tile's flits, compares each with the value built from the source lattice
(and, for relays, from the ring cells of the adjoining side, or the solid code
where that side is disabled), and returns credits after a set or random delay,
with random stalls. It checks that the tile never sends
without a credit, while the link is down or in two consecutive cycles, never
returns more credits than a pool holds, returns the full pools within 300
cycles of every link-up rise, and holds no flit after a sweep ends. Clearing
``present`` holds the neighbor in reset with its inputs to the tile low, and
clearing ``ready_request`` drops its rx_ready. A neighbor whose link is up
expects the tile's whole flit sequence in every sweep, also on a disabled
side. The bench can hold a neighbor silent through a sweep and let it send
that sweep's flits later, at once or from the tile's next first read, ahead of
the next sweep's.

The neighbor treats its link as down, and judges nothing the tile sends on it,
while ``test_mode`` is high and from the assertion of the core reset until 16
core cycles of it have passed in the functional mode (from time 0 for the
power-up reset). The tile's link outputs are undefined in the test modes, and
a reset acts only within its minimum length of 16 core cycles, so a flit or
credit from flops that the reset has not reached yet is no fault. After that
window a flit fails also while the reset holds, since the reset lowers every
VALID. The link can rise again only when the tile raises rx_ready after the
reset, with its credits counted from zero.

``lbm_ring_host`` sends register packets on the ring clock, one at a time from
a queue, and checks each echo: the header with the hop count decremented, the
data word unchanged for writes and for packets to other tiles, and the register
value for reads, exactly two ring cycles after the tile took each word. It
reports any other word on ``ring_out``. After a ring reset it sends nothing for
four ring cycles and ignores the words of packets that the reset cut. For raw
traffic the bench drives words cycle by cycle through the host, which then
logs every returned word with its ring cycle instead of checking it. Reads in
back-to-back packets sample a register in every other ring cycle.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 8 55 25

   * - Run
     - Case
     - What it checks
     - Review case
   * - ``workload``
     - workload, rate
     - One sweep of eight planes with the memory at full bandwidth and a read
       latency of 150 cycles, neighbors sending as soon as credits allow from
       the tile's first read. The whole output lattice, all flits both ways,
       and the throughput figure. Then the ``rate`` case, 18 planes of
       near-equilibrium flow with 5% solid cells, with a read latency of 200
       cycles and write responses after 60. Every neighbor starts its
       sequence 300 cycles before the tile's start, sends whenever it holds
       a credit and returns each credit in the cycle after the tile's flit.
       The rate between planes 2 and 14 must be at least 995 cells per 1000
       cycles, and the sweep is checked in full.
     - R12, R13, R8
   * - ``solids``
     - solids
     - Solid planes, solid cells on the quarter seams x = 15, 16 and
       y = 15, 16, at quarter corners and at tile edges and corners: every
       bounce-back path, inside a quarter, across seams and over the links.
     - R6, R8
   * - ``disabled``
     - disabled, enables, small, held_off, held
     - Disabled sides held in reset with their inputs low: they read as solid,
       the tile sends nothing on them, and relays taken from them carry the
       solid code. Then four sweeps with every link up that change the
       enables of w and n: off, on, off, on (cases ``enables`` and
       ``small``, one lattice). In sweep 1 the w and n neighbors send
       nothing; the west sends that sweep's flits while the tile is idle and
       the north from the first read of sweep 2, each followed by those of
       sweep 2. In sweep 3 the west is silent again and sends its flits from
       the first read of sweep 4, and the north sends the flits of sweep 3
       before the tile starts it. Every sweep is checked bit for bit, the
       tile must send one whole flit sequence per sweep on each side,
       enabled or not, and after each sweep every flit that a neighbor sent
       must be freed. Then ``planes_late`` (cases ``held_off`` and
       ``held``): a four-plane sweep with e and n disabled and linked, whose
       neighbors stop after 30 flits, and a held three-plane sweep with
       every side enabled. The two neighbors go on from its first read in a
       random 5% of the cycles, so that most of the first sweep's flits
       arrive while the second runs and must be discarded.
     - R8, F1
   * - ``axi_stalls``
     - small
     - Random stalls on all five AXI channels and read latencies of 20 to 200
       cycles. Every request holds until its handshake and the result is
       exact. The sweep's last write response comes 1500 cycles late, and
       done must wait for it. Then ``write_stall``, three sweeps. In the
       first two (seeds 3 and 9), WREADY is low in a random 90% of the
       cycles of six windows of 300 cycles, 100 cycles apart, the first from
       quarter 2's first write. In the third (seed 21), WREADY is held low
       through 32 windows of 40 to 90 cycles, 30 to 90 cycles apart, from
       quarter 3's first write of plane 1, so that the stops fall in that
       quarter's fluid planes. The frames wait for room, the quarters' write
       queues fill to their last entry while the next beat forms, and every
       sweep must be exact.
     - S1
   * - ``halo_skew``
     - small, held
     - The west neighbor starts sending before the tile has taken its start
       (the run fails if no flit went out before the tile's first read), the
       east one lags 300 cycles with random gaps and credit stalls, the north
       one lags 150 cycles with credits returned after up to 300 cycles, the
       south one runs level with slow credits. A second sweep's north
       neighbor holds back cell credits after its 102nd (the end of plane 2)
       until 2000 cycles after the tile's 102nd flit, so the tile waits at a
       relay with no credit. Then ``halo_eager`` (case ``held``): three
       three-plane sweeps by the host procedure, with every neighbor sending
       ahead, the next sweep's flits while the tile runs the current one,
       and the south only in a random 30% of the cycles. Several receivers
       then take a flit every two cycles in the same frames. Every sweep is
       checked bit for bit.
     - R7
   * - ``halo_stall``
     - small
     - The east neighbor stops sending for 6000 cycles while reads are in
       flight. The tile must wait (reads stop for at least 2000 cycles), lose
       no beat and finish exactly. Then the ``rows`` case (s and n enabled,
       the west disabled but linked and sending all but its last flit, the
       north pausing 5500 cycles before its flit 80: the last write must
       follow its resume) and the ``columns`` case (w and e enabled, the west
       receiver a sweep behind, the west resuming 4000 cycles after the
       first read), both checked bit for bit. A disabled side whose link is
       up has its flits discarded and its credits freed.
     - R2, R7, S1
   * - ``ring``
     - small, held
     - Register defaults, read-only and unused indices, packets for other
       tiles, back-to-back packets. Three sweeps: a start set again while
       sweep A runs is held and starts sweep B with the new destination, done
       staying low; a ring reset during sweep B with a new start; a start set
       and withdrawn during sweep C, then a ring reset; done after C and no
       further sweep. Then ``planes_held`` (case ``held``): a four-plane
       sweep with the neighbors sending as their credits allow, and after
       its 100th read start set again with PLANES = 3, so that the held
       sweep starts while the receivers still hold flits of the first. Both
       sweeps are checked bit for bit, and every side must send and receive
       two sequences and hold no flit.
     - R4, S4
   * - ``core_reset``
     - small
     - A core reset of minimum length during a sweep with reads outstanding,
       with the memory reset: outputs fall, no request follows while start
       stays set, links restart. A second reset with a STATUS read across it
       and start written in the first ring cycle after it; that sweep is
       checked in full.
     - R1, R3, R4
   * - ``link``
     - small
     - The east neighbor leaves reset after the tile. The north neighbor drops
       its rx_ready during a sweep: the sweep ends with error, all four
       rx_ready stay low for at least 32 cycles, no request follows, and
       the next start runs nothing and shows done and error. A core
       reset with the south neighbor released 500 cycles later, then a full
       sweep. Credits are checked at every link-up rise.
     - R1, S2, S3
   * - ``resets``
     - small
     - Starts from random flop values (``+verilator+rand+reset+2``) in the
       test mode with only ``scan_clk0`` running for six cycles, so that the
       top and quarter 0 take the power-up core reset, and returns to the
       functional mode with every clock low and the reset held: only the
       root gates that the reset forces open can then reset quarters 1 to 3.
       The ring is configured while that reset holds, the reset ends half a
       ring cycle after the start word, and that sweep is checked in full.
       Both resets together at their minimum lengths, the core reset alone
       and both together with start held, the ring reset alone after a
       sweep. A ring reset at each ring cycle from one before to five after
       a start header: no sweep if it cut the packet, a sweep if start stood
       for two ring cycles. A write two ring edges after a ring reset ends
       must be dropped and one at the third taken. Last, a sweep is stopped
       after 700 writes by raising ``test_mode`` and the core reset while
       every clock is low; six ``scan_clk0`` cycles reset the top and
       quarter 0 while quarters 1 to 3 keep the sweep's records and beats,
       and the reset then holds 32 core cycles in the functional mode:
       outputs low, no request for 2000 cycles with start held, no done,
       and the next sweep checked in full. No sweep ever starts by itself,
       and two more sweeps are checked in full.
     - R2, R4
   * - ``axi_error``
     - small
     - SLVERR on read 700 and, in a second sweep, on write 300: the sweep ends
       with error after every outstanding transaction, rx_ready drops on all
       sides for at least 32 cycles, no request follows. After each error
       the host clears start and sets it again: that start must run nothing
       and show done and error. A third sweep gets
       SLVERR 160 writes before its end, with no read outstanding, so that
       it ends with cells still in the lanes. A fourth sweep is exact and
       clears the error bit.
     - S3, F2
   * - ``ring_release``
     - small
     - Raw words around the release of a six-cycle ring reset. A read of
       CONTROL with its header at the second ring edge after the release,
       then packets back to back from edge 0 and from edge -3: packets that
       start before edge 3 are dropped whole, with no word passed on and no
       register written, and the later ones are taken and passed on in their
       cycles. No sweep starts. Runs after ``ring``.
     - R4
   * - ``held_error``
     - small
     - Links down and every side disabled. Sweep B is held while sweep A runs,
       then A gets SLVERR on a read and, in a second round, on a write. A
       must end with STATUS done and error, B must never run, no request
       follows while start stays set, and error stays set after start falls.
       The next start is refused and sets done again. A sweep with the case's
       links then clears error. Runs after ``axi_error``.
     - none
   * - ``queued_error``
     - small
     - Links down and every side disabled. Four rounds: the host clears
       start during sweep A, writes sweep B's configuration and sets start
       again, while A gets SLVERR on a read, with the error response after
       the clearing (round 1) or 40, 160 and 640 cycles before the clearing
       is written (rounds 2 to 4). A STATUS read 30 cycles after the
       clearing tells whether A ended before the core saw start fall, and
       the run fails unless both orders occur. After start is set STATUS must
       show done and error, B must not run, and error stays set after start
       falls. Then, with the case's links, a sweep into B's window runs in
       full and clears error. Runs after ``held_error``.
     - none
   * - ``withdrawn_error``
     - small
     - Links down and every side disabled, sweep A of three planes. Eight
       trials: sweep B is held during A, A ends in error and withdraws B,
       and the host clears start, writes B's configuration again and sets
       start before any STATUS read. In trials 0 to 5, A's last write gets
       SLVERR one cycle later in each trial, so the clearing reaches the core
       from 3 cycles after the end to 2 cycles before it, once in the end's
       own cycle. Trials 6 and 7 answer reads after 276 cycles and put the
       error on a write and then on a read in mid-sweep. After start is set
       STATUS must read done and error (0x6), B must not run, and clearing
       start must leave error alone (0x4). A sweep with the case's links
       then runs in full and clears error. Runs after ``link``.
     - none
   * - ``status_word``
     - small
     - STATUS read in back-to-back packets across the ends of two good sweeps
       and of 20 error sweeps with the links down, whose memory latency and
       error index move the end by one or two core cycles at a time. Every
       word must be idle, busy or the end state, in that order. The start
       after each error runs nothing. Runs after ``ring``.
     - none
   * - ``long_column``
     - small
     - A sweep of 300 planes with every side linked and disabled and every
       AXI read held, so that no frame runs. Each neighbor sends its whole
       300-plane flit sequence (12,600 flits) at full rate, with planes past
       the case's count repeating its planes. Every credit must come back in
       its own pool, STATUS stays busy without error, and a core reset then
       aborts the sweep with no new sweep and STATUS clear. The block
       counters of the receivers pass 128.
     - R7

The entries of plusargs are the run names above, with
``+verilator+rand+reset+2`` added for ``resets``. Sign-off allows twelve runs,
so ``+then=NAME,NAME`` runs further tests after the named one in the same
simulation: ``ring_release``, ``status_word`` and ``planes_held`` after
``ring``, ``held_error`` and ``queued_error`` after ``axi_error``,
``withdrawn_error`` after ``link``,
``planes_late`` after
``disabled``, ``halo_eager`` after ``halo_skew`` and ``write_stall`` after
``axi_stalls``. Each of them also runs
alone as ``+test=NAME``, and ``+test=credit_rate`` runs the second sweep of
``workload`` alone. The three that draw at random set the seed at their start,
so that they run the same way alone as within their runs.

Readings of the specification
-----------------------------

Where the documents leave a choice, the bench takes these readings. A change to
any of them changes the bench.

* The last quad flit of a plane goes before that plane's relay high flit.
* On the east side, as on the west, the two cells of one stream time go in
  quarter order (quarter 1 before quarter 3).
* A relay taken from a disabled side carries the solid code.
* A receiver keeps flits that arrive while its link is up, also before its own
  sweep starts.
* A disabled side's flits are freed, and their credits returned, by the time
  done is set, like an enabled side's; so are flits of an earlier sweep that
  arrive late, once the sweep in which they arrive is done.
* Every flit of a sweep is freed, and its credit returned, by the time done
  is set.
* The ring passes each word on exactly two ring cycles after taking it.
* After a withdrawn start, and after a ring reset when start has not risen
  again, done is shown at the end of the sweep.
* The halo link outputs are judged neither in the test modes nor in the first
  16 core cycles of a core reset. Those of the AXI port are not judged while
  the core reset holds, since the AXI slave is reset with the tile.

Halo spill queue search
-----------------------

The depth of the halo receivers' spill queues rests on a search rather than on
a run, because no bench run can try every timing of four neighbors.
``scripts/halo_spill_search.cpp`` models the two halo macros' ports as the
Receiver section of the specification describes them: the row reads, the
write needs of each row flit by its place in the flit order, the grant to the
fullest queues and the frame start that waits for empty queues. It visits
every state that four neighbors reach at one flit every two cycles or less,
from every place in the flit order, with every frame timing and every choice
of row reads, and prints the most flits that wait on each side. Build and run
it with the depth to check::

  g++ -O2 -o halo_spill_search scripts/halo_spill_search.cpp
  ./halo_spill_search 4

It visits about 38 million states in about two minutes and needs about
1.6 GB. With depth 4 it ends with ``halo spill search: PASS``, and with depth 3
it reports ``FAIL``, since four flits can wait on every side. The project test
suite runs it with the depth that the halo unit's RTL sets. Flits that a
receiver discards need no write and are not modelled.

Four-state reset simulation
---------------------------

Verilator has no unknown value, so the bench never starts from an unknown
state. ``scripts/reset_x_sim.py`` does. It resets the tile
and the quarter in Icarus with every flop and every data input at X, and
checks that no control output is unknown after the reset. Run it from the
project root::

  python3 scripts/reset_x_sim.py --level both

Icarus cannot read the RTL, so the script maps it with yosys to a flat
word-level netlist and simulates that with the kit's models of the SRAM macro
and the clock gate. The netlist is reused while the sources stay the same. A
tile run that maps the tile takes about a minute and a half, most of it in
yosys. ``--work`` sets the build folder (``build/reset_x`` by default), and
``--level`` takes ``tile``, ``quarter`` or ``both``. The benches are
``tests/unit/lbm_reset_x_tb.sv`` and ``tests/unit/lbm_quarter_reset_x_tb.sv``.
Each holds the core reset for 16 core cycles (the tile also holds the ring
reset for 4 ring cycles), watches 300 core cycles after the resets, and records
the outputs at every falling core edge. The script judges each output by its
class.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Rule
   * - control
     - Never X or Z from the end of the core reset on.
   * - lowered
     - 0 at the end of the core reset.
   * - zero
     - 0 throughout the functional mode.
   * - data
     - Known whenever its valid is 1. Not judged when the valid never rises.

At the tile, the script also judges the outputs of the four quarter instances
``u_quarter0`` to ``u_quarter3`` inside the tile. Their ``in_ready``,
``out_valid``, ``xb_out_valid``, ``ctl_ready`` and ``ctl_idle`` are control
outputs, and ``out_valid`` and ``xb_out_valid`` are also lowered, as at the
quarter level. The tile's ports cannot show a quarter that the core reset
missed, because the top ignores the quarters' outputs until a sweep starts.
The flat netlist keeps each of these outputs as an escaped identifier such as
``\u_quarter0.ctl_idle``. The script keeps them through synthesis, also the
``xb_out_valid`` that the tile never reads, looks them up in the netlist and
writes their names to ``lbm_reset_x_probes.svh`` in the work folder, which the
tile bench includes. If the netlist lacks one of them, the run fails.

A run passes when its last line is ``reset x: PASS: every control output is
known after reset``. Each judged output prints one line, and a failed one
says ``FAIL`` with the first unknown sample. To see the check fail, run it with
``--drop-reset FILE:SIGNAL``, which simulates a copy of the RTL without the
first assignment to SIGNAL in FILE.

The four-state reset simulation is a project test. It is not part of the
sign-off mutation draw, whose runs are those of the bench only.

Idle power share
----------------

``scripts/measure_idle_power.tcl`` judges idle power against the 15% of
peak that the specification's Floorplan and power section allows. Each
level's run gives its own standard cells at idle and at full load, and the
tile's run adds four quarters to the top's cells before it takes the share.
``make checks-quarter`` and ``make checks-tile`` run it after each level's
sign-off, and the tile's target first runs the quarter's script and passes
its two figures on as ``MEASURE_QUARTER_IDLE_MW`` and
``MEASURE_QUARTER_FULL_MW``.

At idle the clocks run, no input or register output toggles, and at the tile
the root gates of the quarters and the crossbar are shut. Synthesis' own
fine-grained gates are held open, which overstates idle. A quarter sits
behind its shut root gate, so its idle figure is its cells' leakage.

Full load comes from one of two sources:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Source
     - Use
   * - Sign-off's power table
     - The default. ``power/instances.tsv`` of the level's sign-off run
       gives each instance's power on the workload run, on the final
       netlist with extracted parasitics at the typical corner. The standard
       cells' sum is the full load. ``MEASURE_POWER_FILE`` names another
       table. The design's cells must draw 95% of the table's standard-cell
       power, else the table is taken to be of another netlist.
   * - Workload activity table
     - An estimate before sign-off, set with ``MEASURE_ACTIVITY_FILE``.
       OpenSTA takes the table's activity at the input ports, the nets,
       the register outputs and the macro outputs and carries it through
       the rest of the logic. ``MEASURE_ACTIVITY_SCOPE`` is the design's
       instance in the table: ``u_quarter0`` for the quarter in an RTL
       table, as in sign-off's quarter configuration, and the design itself
       otherwise.

``scripts/workload_activity.py`` writes the activity table. It builds the
top-level bench with SAIF tracing, runs the workload as sign-off's power
check does, reads the steady window from the run's ``FIGURE`` lines, and
counts each signal's transitions and time high over that window.
Verilator's SAIF writer counts from time 0, so the script runs the workload
twice more, stopping at each end of the window, and takes the difference.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Table
     - Contents
   * - RTL (default)
     - Every RTL bit under ``dut``. A register takes the bit of its name, or
       the mean of its array where synthesis names the flop by its place in
       the flattened array, and at least 95% of the registers must be found
       either way. OpenSTA's propagation from the registers overstates the
       combinational activity several times over, so full load is too high
       and the share too low. Use it only to try the script.
   * - Gates (``--level`` and ``--netlist``)
     - Every net of the level's netlist, simulated in the RTL's place with
       the cell models of the scan shift simulation (at the quarter, in
       ``u_quarter0`` only). At least 85% of the table's nets must be in
       the design, so that a table of the synthesized netlist serves its
       placed database too. The floorplan removes synthesis' buffers, and
       OpenSTA carries the activity through the buffers and the tree that
       the flow adds later.

For example, for the quarter with its clock tree::

  python3 scripts/workload_activity.py --level quarter \
    --netlist build/flow_quarter/results/asap7/lbm_quarter/base/1_2_yosys.v \
    --work build/activity_quarter
  MEASURE_LEVEL=quarter MEASURE_DB=build/flow_quarter/results/asap7/lbm_quarter/base/4_cts.odb \
    MEASURE_ACTIVITY_FILE=build/activity_quarter/activity.tsv \
    openroad -exit -no_init scripts/measure_idle_power.tcl

On two CPUs the RTL build takes about 13 minutes, the gate-level build 15
minutes for the top and 27 for the quarter, and the three runs less than a
minute. ``MEASURE_NETLIST`` reads a netlist in OpenSTA (``sta`` instead
of ``openroad``) before a database exists, and cells without Liberty, such
as the quarters before their views, become black boxes. Without a clock
tree the clocks are taken as ideal.

The check prints ``FIGURE idle_power_pct`` with its limit and verdict, and
names what makes the figure an estimate: the activity table, wires
estimated from placement or missing, or no clock tree. It exits with 1 when
the share is over the limit and with 2 when the figure cannot be measured,
for example without a power or activity table, with a line of a table that
cannot be read, with a table of another netlist, or at the tile without
the quarters' figures.

Mutants that no run can catch
-----------------------------

The sign-off mutation draws on the tile and on the quarter leave the
mutants below alive. They can never change an output that AXI or the halo
protocol defines, so you need no new test for them when a later draw shows
them again. One more survivor is caught by a project test outside the draw,
as the paragraph after the table explains.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run catches it
   * - ``lbm_crossbar.sv:159``, the constant 3 of ``source == r`` changed
       to 2 for quarter 3, element 3 of each pair's odd direction
     - Element 3 can only step east, and east of quarter 3 is the tile
       edge. The only quarter that element 3 of quarter 3 takes a value
       from is therefore quarter 1, and neither ``source == 3`` nor
       ``source == 2`` ever holds there.
   * - ``lbm_record_unpack.sv:84``, bit 14 of the field of direction 4,
       element 2 set after the west half's pick for quad 1, in quarter 3
     - Quarter 3 registers its tied east position at every clock edge. With
       east high, one of the four east-half picks that come later always
       writes the whole field, whatever ``quad_index`` holds. Only at the
       quarter's first edge after power-up can east still be low, and what
       the quarter takes in then is power-up data.
   * - ``lbm_write_merge.sv:143``, bit 0 of a grant copy's clear value set,
       so that each 64-bit slice selects quarter 0 while no sweep runs
     - The copies select only what the AXI data register loads while its
       channel is free. No write is requested while no sweep runs, so the
       data goes out only under a low WVALID, where AXI gives it no meaning.
       The first grant of a sweep loads every copy afresh.
   * - ``lbm_relax_unit.sv:154``, ``a_high_carry_q`` loaded in every cycle,
       in unit 2 of quarter 0's lane
     - The register is read only when ``plus_q`` and ``minus_q`` load, one
       cycle after ``symmetric_y_q`` was high. The design loads the register
       at the end of that ``symmetric_y_q`` cycle too, so both hold the same
       value whenever it is read.
   * - ``lbm_record_pack.sv:80``, bit 4 of ``record_bytes`` set as the term
       that places record 14 of a west segment reads it, in quarter 3
     - The mutated term reaches ``record_bytes`` only while bit 28 of
       ``record_select`` is high, and that bit is registered from
       ``next_count == 14`` and a low ``east``. Quarter 3 registers its tied
       east position high at every clock edge, so the bit is low from the
       quarter's second edge after power-up on, long before the first
       record leaves the lane.
   * - ``lbm_record_unpack.sv:134``, bit 0 of the beat number inverted in
       the west-half term of direction 10, element 2, quad 0 (byte 32 of
       beat 1), so that it compares with beat 0, in quarter 1
     - The term writes ``arrival_word`` only with east low, whatever beat it
       compares with. Quarter 1 registers its tied east position high at
       every clock edge, so only its first edge after power-up could take a
       value through the term, and that value is power-up data.
   * - ``lbm_relax_unit.sv:118``, bit 9 of ``b_low_q`` cleared on the
       hold path, the register's own value taken while ``symmetric_y_q`` is
       high, in unit 2 of the lane (quarter draw, survivor 14)
     - The register loads in every cycle with ``symmetric_y_q`` low and is
       read only in cycles with it high, when ``plus_low_q``,
       ``minus_low_q`` and the carry registers load. A cell raises
       ``symmetric_y_q`` in two cycles with a low one between them, and
       cells enter the lane at least four cycles apart, since a frame
       places them at its cycles 0, 4, 8 and 12 and the next go comes at
       its cycle 15 at the earliest. A start or a core reset empties the
       lane, and the root gate closes only between frames. The high cycles
       are therefore never adjacent, and the cleared bit is reloaded before
       it is read.
   * - ``lbm_record_pack.sv:208``, ``record_valid`` taken as 1 in
       ``tail_lanes`` for byte lane 38 (quarter draw, survivor 96)
     - With no record and no spill the lane writes 0 into the entry at
       ``write_index`` when the selected record covers lane 38 or starts a
       segment. That entry is free, or it is the forming beat, whose lane 38
       the selected record fills before the beat can be counted, or it is
       a west quarter's seam half beat in the cycle that ``form_second``
       counts it. The half beat leaves with the strobes of lanes 32 to 63
       low, so the zero reaches no defined byte.
   * - ``lbm_record_pack.sv:187``, ``record_valid`` taken as 1 in the
       spill's second branch for byte lane 43 (quarter draw, survivor 99)
     - In a cycle with no record the lane then takes a byte of the
       selected record, and only if that record covers lane 43. The spill
       passes that byte on only if it stays valid into the next cycle,
       which happens only while a held beat waits in it. Records fill a
       beat in order and the selected record is always the next one, so it
       writes lane 43 of the same beat itself, into the spill or into the
       entry, before the beat is counted. A west segment's next first
       record does not cover lane 43, and an east one follows record 15,
       which leaves no spill.

That survivor is ``lbm_clock_reset.sv:61``, with ``core_rst_n`` no
longer inverted in ``gate_force_open``. The root gates of the quarters and
the crossbar then follow their enables during the core reset, so a quarter
whose gate is closed is not reset. The bench cannot see that from the ports,
because the next sweep's ``ctl_start`` clears every quarter register that
decides an output. The four-state reset simulation catches it at the tile.
There the enables are still unknown at the first core edge, and Icarus takes
the unknown gated edge as a rising one, so each quarter takes one reset edge
instead of one at every core edge of the reset. That is not enough, and ``ctl_ready`` of ``u_quarter0``
is unknown from 19 ns on, at the first edge after the gates open. The catch
rests on that single reset edge and on Icarus counting an edge from X as a
rising one, so a change to the reset sequence could hide it. A stronger form
would hold the enables at a known 0 before the functional reset. The
sign-off draw will still list this mutant as surviving, since its runs are
the bench's only.

The storage budget's first step changed the draw. A run of design, bench,
coverage and mutants on the tile at 4454620, stopped while it tried the
survivors for equivalence, caught 28 of 30 and 18 of 20. Two of its three
survivors, ``lbm_record_pack.sv:80`` in quarter 3 and
``lbm_record_unpack.sv:134`` in quarter 1, are west-half terms of east
quarters and stand in the table above. The third is now caught:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Caught by
   * - ``lbm_record_pack.sv:215``, ``tail_lanes[lane] && write_index ==
       4'(entry)`` stuck at 1 for byte lane 17 of queue entry 6, so that
       the lane takes ``tail_data`` in every cycle, in quarter 2
     - ``write_stall``, run after ``axi_stalls``. The lane goes wrong only
       when entry 6 holds a beat through a cycle with no pop, which needs
       the queue filled to its last entry. With the mutant made in
       quarter 2, two records of plane 0 come out wrong (``cell (3, 23, 0)
       d_15 is 0000, expected 8000``). ``axi_stalls`` alone fills the
       queues of quarters 0, 1 and 3 far enough to catch the same mutant
       there, but not that of quarter 2. The catch rests on the random
       stall pattern of seed 3: over seeds 1 to 16 every run failed with
       the mutant and passed without it, but three windows 200 cycles
       apart missed it with 2 of 8 seeds, and the bench cannot see from
       the ports how full a queue became, so a change of the RTL's timing
       could lose the catch unnoticed.

The test suite's run at 74ace72, after the mends of the faults found at the
tile's ports, caught 27 of 30 and 18 of 20. Its survivors are the crossbar's
``source == r`` constant bit and the root gates' force term, both explained
above, and the three survivors of the 4454620 draw, since ``write_stall``
was not yet in the bench. Sign-off's search of the
survivors for differences that no output uses did not finish in that run,
because its Yosys was stopped by the machine's memory beside a detailed
routing.

The quarter's mutants check at 0c8f0c3 caught 26 of 30 and 17 of 20 and left
seven survivors. Its bench reads the mutated netlist as the module
``lbm_quarter``, so each mutant acts in all four quarter instances of the
tile bench, and a run fails when the records of any quarter go wrong. Two
runs were then added to the quarter's plusargs, ``wide`` and ``write_stall``
after ``axi_stalls``. The quarter's mutants check at fb45a9e drew the same
mutants and caught 29 of 30 and 18 of 20. Its survivors are survivors 14,
96 and 99 of the table above. ``write_stall`` gained a second sweep at
1756352, after that check, so the table gives replays of the check's run
commands on a bench built from 1756352 with the check's mutated netlist.
Without a mutant, both runs pass on that bench.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Mutant
     - Caught by
     - Replay of the run
   * - ``lbm_relax_unit.sv:197``, bit 14 of ``first_sum`` set in its
       ``second_carry`` term with ``b_carry``, plus side of unit 2
       (survivor 1)
     - ``wide``
     - 108 of 5120 records differ, for example ``cell (3, 0, 1) d_15 is
       8001, expected 822c``
   * - ``lbm_relax_unit.sv:147``, bit 7 of ``a_low_sum & a_low_carry`` set
       in ``plus_majority`` of unit 3 (survivor 25)
     - ``wide``
     - 24 of 5120 records differ, for example ``cell (14, 9, 1) d_17 is
       fae3, expected fae4``
   * - ``lbm_record_pack.sv:188``, bit 3 of byte lane 18 cleared where a
       record is written into a held beat (survivor 22)
     - ``write_stall``, both sweeps
     - 1 record differs in the first sweep, ``cell (27, 6, 1) d_8 is fde4,
       expected fdec``, and 2 in the second
   * - ``lbm_record_pack.sv:188``, the condition of the spill's second
       branch stuck at 1 for byte lane 8 (survivor 98)
     - ``write_stall``, both sweeps
     - 2 records differ in the first sweep, for example ``cell (27, 6, 1)
       d_3 is ff00, expected ff2f``, and 3 in the second
   * - ``lbm_relax_unit.sv:118`` (survivor 14)
     - not caught
     - Every run passes. No run can catch it, as the table above explains.
   * - ``lbm_record_pack.sv:208`` (survivor 96)
     - not caught
     - Every run passes. No run can catch it, as the table above explains.
   * - ``lbm_record_pack.sv:187`` (survivor 99)
     - not caught
     - Every run passes. No run can catch it, as the table above explains.

Every case except ``wide`` uses a rate pair whose sum is a multiple of 2^15
(1.6 and 0.4, 1.2 and 0.8, or 0xFFFF and 0x8001). The low 15 bits of
``wp np + wm nm`` then equal those of ``wm (nm - np)``, and near equilibrium
``nm - np`` is small, so those bits stay far from the rounding step. The
offset of 2^8 that survivor 25 adds to the sum then never changes a result.
Survivor 1 changes a carry into bit 34 of the sum, and the carry-save rows
reach it only with both rates above about 2 and values near the fluid
limit. A scratch build of the lane unit bench with either mutant written
into the relaxation unit changed no record over the fluid cells of every
case, and with both rates below 2, survivor 1 changed none of 3000 random
cells either.

The ``wide`` case has five planes with solid caps, every side enabled and
the rates 2.8 and 3.04 (0xB333 and 0xC28F). Its fluid values are drawn at
random with seed 1008, within 32767 of zero in the columns with x mod 16
below 8, ring included, and within 8000 elsewhere. 2106 of its 3072 fluid
cells have a saturated new value. The case generator builds it with the
other cases, and the model tests rebuild it and compare it with the model.
The run ``+test=wide`` loads the case and checks one sweep in full.

Survivors 22 and 98 change a record only while all seven queue entries hold
counted beats and the forming beat waits in the spill. Survivor 98 then
overwrites lane 8 of the waiting beat, and survivor 22 needs a record that
arrives in that state and covers lane 18 with bit 3 set. ``axi_stalls``
alone never changed a record through them, and the wrong records of the
first ``write_stall`` sweep (seed 3) lie in quarter 1 (x 16 to 31, y 0 to
15). A scratch build whose quarters 1 to 3 are the unmutated RTL of the
check, with the mutant in quarter 0 alone, showed that this sweep misses
both there. Quarter 0's queue waited only after record 11, whose eight
spilled bytes stop short of lane 8, and no record arrived before the next
frame. The second sweep (seed 9) holds quarter 0's beat after records 6 and
7, and on that build it changes one record for each mutant, ``cell (7, 8,
1) d_4 is 00d7, expected 00df`` for survivor 22 and ``cell (6, 8, 1) d_18
is 0200, expected 02f6`` for survivor 98. In quarter 0, survivor 22 rests
on a single record, since only one of the two records that arrived at a
waiting beat had bit 3 set. Like the catch of ``lbm_record_pack.sv:215``
above, these catches rest on the stall patterns of their seeds, and a
change of the RTL's timing could lose them unnoticed, since the bench cannot
see from the ports how full a queue became.

The quarter's bench check read 51 s of simulation at 0c8f0c3, 28.6 s at
fb45a9e with the two added runs, and 27.8 s at 1756352 with the second
``write_stall`` sweep, against the 40 s that sign-off advises. These
figures move by a second or two with the machine's load. The gain comes
from the ring host, which now waits on changes of its request count. A wait
on the comparison itself became a trigger of its own at every inlined call
site, 768 of the bench's 785, and Verilator evaluated every one of them in
every time step. Every run kept its core cycle count, apart from the longer
``axi_stalls`` run. The tile's bench check on the same bench passed all
twelve of its runs, with the same counts and the same exception, and read
40.3 s.

The tile's mutants check in a CI dry run at d05d336 left two survivors in
the pack queue's write, which df982bc and d05d336 had rewritten to form its
selects for a pop and for none. That bench had neither ``wide`` nor the
second ``write_stall`` sweep. The RTL has not changed since, so the check's
mutated netlist still fits it. The netlist names the byte lane of each
mutant, which the check's description leaves out.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Mutant
     - Caught by
     - When it changes a beat
   * - ``lbm_record_pack.sv:236``, bit 2 of the constant inverted in
       ``write_after[0] == 4'(entry)`` for queue entry 6, byte lane 49, so
       that it compares with 2, in quarter 3 (all draw, survivor 7)
     - ``write_stall`` after ``axi_stalls``, third sweep, on a stand-in
       for the mutated netlist and on the check's netlist at 860cf43 (see
       below)
     - With no pop, lane 49 of the beat forming in entry 6 is never
       written. The write it takes instead, at write entry 2, lands past
       the queued beats, and every beat starts with a write of all its
       lanes, so that write is harmless. A beat goes wrong only when the
       record that fills its lane 49 (east records 0, 2, 3, 5, 7, 8, 10,
       12, 13 and 15) is written in a cycle with no pop while quarter 3
       holds six counted beats, or five with one being counted, and only
       if that byte differs from the one that lane 49 of entry 6 still
       holds. A spill alone is not enough. Its zero in lane 49 is
       overwritten by the record that fills the lane, and a beat held in
       the spill reaches its entry only in a cycle with a pop.
   * - ``lbm_record_pack.sv:231``, ``write_after[1] == 4'(entry)`` stuck
       at 1 for queue entry 3, byte lane 61, in quarter 2 (control draw,
       survivor 109)
     - ``write_stall`` after ``axi_stalls``
     - In every cycle with a pop in which the tail writes lane 61, entry 3
       takes the tail byte instead of lane 61 of entry 4. That changes a
       queued beat only when the write entry after the pop is above 3, so
       quarter 2 must hold five beats, or four with one being counted,
       while a pop meets a write of lane 61 (west records 1, 3, 4, 6, 8,
       10, 11, 13 and 15, a spill or a segment's first record). A spill
       writes 0 into the lane, so the byte of entry 4 must differ from it.

The tile's mutants check in the CI dry run at c30e82d, whose bench has
both random ``write_stall`` sweeps, drew both mutants again.
Survivor 109 was caught by ``write_stall`` after ``axi_stalls``, and
survivor 7 survived. A replay bench of the check's mutated netlist was still
compiling its 58 MB model after an hour and was stopped. The same dry run
caught the root gates' force term (survivor 29 of the earlier draws) as a
hang in ``resets``, and its only other survivor is the crossbar's
``source == r`` constant bit of the first table.

Survivor 7 was then tried on a stand-in for the mutated netlist, a copy
of the RTL at 40f4029 with the one constant changed in quarter 3 alone.
The copy gives ``lbm_record_pack`` and ``lbm_quarter`` a parameter that
``lbm_tile`` sets on ``u_quarter3`` only, and sign-off's bench check built
it from a copy of the tree. It makes the same change as the check's
mutant, but it is not the check's netlist. A scratch copy of the bench with
a monitor on quarter 3's pack queue showed that the bench before the third
sweep does reach the state of the table. ``axi_stalls`` writes lane 49 at
write entry 6 with no pop once, and the first ``write_stall`` sweep twice.
All three fall in quarter 3's plane 0, whose cells are solid, and each
record wrote 80 into a lane that already held 80, so no beat changed. The
earlier reading that no run reaches the state was therefore wrong, and the
byte condition of the table is what the runs missed.

The third ``write_stall`` sweep holds WREADY low outright for windows of
drawn lengths in quarter 3's fluid planes 1 and 2. A stop that starts where
quarter 3 launches its last frame with two beats queued brings its queue to
six counted beats while the last beat of the two reserved quads forms. A
last frame launched with one beat queued, whose reserved quads are the last
of one segment and the first of the next, does the same for record 3 of the
next segment. The run ``+test=axi_stalls +then=write_stall`` at 40f4029
gave these results:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - Unmutated
     - ``write stall sweep 3: all 4096 records match``, and every sweep
       before it matches, ``axi_stalls: 39157 core cycles, 0 failed
       checks``
   * - Stand-in for survivor 7
     - The ``axi_stalls`` sweep and the first two ``write_stall`` sweeps
       match. In the third, ``window 0: 6 of 4096 records differ``, all
       in quarter 3, for example ``cell (26, 27, 1) d_10 is fc07, expected
       0207`` and ``cell (23, 21, 2) d_3 is fc88, expected 0388``. The
       other eleven runs pass.

The catch rests on the stop lengths that seed 21 draws. With the monitor's
bench on the stand-in, the third sweep alone with seeds 1 to 24 changed 3 to
11 records each, and 2 of the 24 seeds changed 3. A change of the RTL's
timing acts like another draw, so it is likely to keep the catch, but the
bench cannot see from the ports how full a queue became.

The tile's mutants check in the CI dry run at 860cf43, on this bench, drew
the same thirty and twenty and caught 29 of 30 and 20 of 20. Survivor 7 was
caught on the check's own mutated netlist by ``write_stall`` after
``axi_stalls``, so the stand-in's catch holds for the netlist too. The
crossbar's ``source == r`` constant bit was marked equivalent, and the one
survivor is the root gates' force term (survivor 29), which the four-state
reset simulation catches, as above. The two control-draw mutants in the
sweep controller's new error hold (its flop inverted, and the start rise
inverted in its update) were caught by ``solids`` and ``link``. The check's
search of survivors for differences that no output uses was again stopped
by the machine's memory (Yosys exited with -9).

The tile's bench check passed all twelve runs at 40f4029 and at ebf9559,
whose runs read 43 and 45 s together, over the 40 s that sign-off advises
(46 s for the same check at 537760f, which shared the machine with a bench
build). The third sweep adds 9990 core cycles to ``axi_stalls``
(29167 to 39157) and took 0.76 s more processor time in that run (3.76 s
against 3.00 s).
