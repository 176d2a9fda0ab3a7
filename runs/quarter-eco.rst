Quarter run 16: repair on the routed database
=============================================

The routed quarter of run 16 (commit c8ab886) missed setup by 61.6 ps at SS
and hold by 8.4 ps at FF on its extraction, with 102 pins over the slew
limit, because no repair had run after detailed routing. ``make
eco-quarter`` now repairs the routed database in a scripted stage of its
own, the ECO variant of the flow (``flow/scripts/route_eco.tcl`` and
``route_eco_drt.tcl``), followed by the flow's final report and GDS on that
variant. Its first round is not taken: views and sign-off stay on the base
database, as the sign-off figures below show.

Repair
------

The stage reads the base run's ``6_final.odb`` with its extraction in each
corner, and the figures it starts from equal sign-off's::

   [LBM] eco_in: slow worst setup slack -61.6 ps, worst hold slack 10.1 ps
   [LBM] eco_in: fast worst setup slack 165.8 ps, worst hold slack -8.4 ps

It removes the fillers, repairs slew with a 10% margin, then setup and hold
with 10 ps each, legalizes only the new and resized cells and unroutes every
net on a changed or moved cell::

   [INFO RSZ-0038] Inserted 49 buffers in 53 nets.
   [INFO RSZ-0051] Resized 394 instances: 39 up, 0 up match, 0 down, 355 VT
   [INFO RSZ-0032] Inserted 3197 hold buffers.
   [LBM] eco: 3605 new or resized cells, 18 cells moved
   [LBM] eco: 7228 nets rerouted

Setup was met by Vt swaps for the most part. The resizer saw the new nets
without parasitics (EST-0027), so the repair's own slack figures are not
the routed ones. Nearly all hold endpoints are scan inputs, so most of the
3,197 buffers sit ahead of SI pins.

Detailed routing
----------------

The first detailed route took 22 minutes for its first iteration (19,145
violations) and came down to 2,585 in the second. In the third it stopped::

   [ERROR DRT-1231] Pin u_pack.queue_data\[0\]\[297\]$_DFFE_PP_/D does not have access point

That flop was not changed by the repair. The stage now writes the repaired
database before routing (``6_0_eco_grt.odb``), and the routing script
unroutes the net of every pin named by DRT-1231 in an earlier log of the
stage before it routes again, up to three attempts
(``make eco-route-quarter`` starts there). The second attempt unrouted that
one net and routed in 1 h 42 min on seven threads (peak 36.8 GB), with 2,585 violations
after its second iteration and 2,058 after its third, and again the four M4
spacing violations at the line macros' topmost pins from its seventh
iteration to its last. The final report and the GDS merge took 8 minutes.

Result
------

The flow's final report on the ECO variant's extraction::

   final: slow worst setup slack -99.1 ps, worst hold slack 21.3 ps
   final: fast worst setup slack 140.5 ps, worst hold slack -1.7 ps
   final: max violations 95
   final: min violations 1
   final: core_clk slow insertion least 297.0 mean 348.9 most 407.4 ps, spread 110.4 ps over 16580 registers

=============================  ==========  ==========
Figure                         Routed      Repaired
=============================  ==========  ==========
Setup WNS at SS (ps)           -61.6       -99.1
Setup TNS at SS (ns)           -2.82       -2.28
Setup endpoints                192         95
Hold WNS at FF (ps)            -8.4        -1.7
Hold endpoints                 115         1
Router violations              4           4
=============================  ==========  ==========

Hold is nearly met and setup misses on half as many endpoints, but the
worst setup path got 37.5 ps longer::

   u_unpack.quad_index[0]/QN -> u_buffer.g_ram[4].u_line_ram.u_ram/wd_in[23]
    111   73.4   42.8  113.7  699.5 v place16313/Y (BUFx12f_ASAP7_75t_SL)
      1    0.8   22.6  177.2  876.6 v _106843_/Y (AND2x2_ASAP7_75t_R)
                             -99.1   slack (VIOLATED)

The 177 ps on an AND2 with 0.8 fF of load is the wire from the
111-load buffer ahead of it. A hold buffer on any sink of such a net makes
the whole net one of the 7,228 that were rerouted, and the router, working
around the new cells, laid it out longer. The 69 worst endpoints all start
at quad_index. The repair saw these nets only as global routes, so it could
not foresee it. A second round of setup repair on this extraction, with
the hold buffers kept, is the next step; it was not run, for lack of time
in this session.

Sign-off of the repaired database
---------------------------------

A full sign-off run on the ECO variant (``--record``; its figures were not
kept in runs/signoff.csv, which holds those of the base database) gave::

   OPEN  slack        50 of 54 items passed
         fail setup/func/SS: -0.099121 ns, u_unpack.quad_index[0]$_SDFFE_PP0P_/QN to
              u_buffer.g_ram[4].u_line_ram.u_ram/wd_in[23]; 94 of 33649 endpoints miss, by 2.253 ns in all
         fail hold/func/FF: -0.001652 ns, u_lane.pulled_q[61]$_DFFE_PP_/QN to
              u_buffer.pull_word[0][1206]$_DFFE_PP_/SI; 1 of 33647 endpoints miss
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 110 pins over; worst _126462_/A 0.7638 ns (at most 0.32)

Slew got worse on the same pins that led the base run's list (0.391 ns
there), although the repair fixed the 53 slew misses that it saw on its
estimates. Why those nets ended slower was not traced. Since the round lost
setup and slew for hold, the base database stays the one that views and
sign-off take, and the pending list keeps its figures. The next round
should repair on the routed extraction again after rerouting, keep the
high-fanout nets off the reroute list where only a sink changed, and check
slew on the new extraction before the result is taken.

Second round
------------

The second round (``make eco-quarter LBM_ECO_FROM=eco LBM_ECO_VARIANT=eco2``,
commit a5f8769) starts from the first round's routed database and its
extraction. A cell whose master changed only in its threshold-voltage
flavor keeps its place and wires, because the flavors share every pin
shape, so only new, resized and moved cells send their nets to the
router::

   [LBM] eco_in: slow setup WNS -99.1 ps TNS -2275.6 ps, hold WNS 0.0 ps TNS 0.0 ps
   [LBM] eco_in: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -1.7 ps TNS -1.7 ps
   [INFO RSZ-0038] Inserted 20 buffers in 40 nets.
   [INFO RSZ-0051] Resized 375 instances: 13 up, 0 up match, 0 down, 362 VT
   [INFO RSZ-0032] Inserted 180 hold buffers.
   [LBM] eco: 351 threshold-voltage swaps kept in place with their wires
   [LBM] eco: 217 new or resized cells, 8 cells moved
   [LBM] eco: 429 nets rerouted
   [LBM] eco_grt: slow worst setup slack 1.5 ps, worst hold slack 4.5 ps
   [LBM] eco_grt: fast worst setup slack 163.5 ps, worst hold slack -8.1 ps

The round reroutes 429 nets, against 7,228 in the first. Its global-route
estimate, which replaces the extraction for every net, meets setup and
misses hold at FF by 8.1 ps on 7 endpoints. The detailed router's first
attempt was ended by the machine's memory limit while two tile runs shared
it (exit 137), and the second stopped on a pin without access, as in the
first round::

   [ERROR DRT-1231] Pin u_pack.history\[3\]\[160\]$_DFFE_PP_/SE does not have access point

The third attempt ran with that net unrouted and finished with 4 router
violations, as in the base run. The final report of the second round::

   final: slow worst setup slack -67.8 ps, 30 endpoints, total -0.40 ns
   final: fast worst hold slack 7.9 ps

A sign-off run of the slack and electrical checks on this database (a
configuration copy that pointed at the ECO variant, not committed) gave
setup at SS -67.8 ps on 24 endpoints (0.388 ns in all), every hold item
passing, and 47 pins over the slew limit at SS, worst 0.564 ns (the base
database has 102 pins over, worst 0.391 ns). Its clock and routing checks
had not finished when the machine that held the run was replaced, and
their results were lost with the build folder.

=============================  ==========  ==========  ==========
Figure                         Routed      Round 1     Round 2
=============================  ==========  ==========  ==========
Setup WNS at SS (ps)           -61.6       -99.1       -67.8
Setup TNS at SS (ns)           -2.82       -2.28       -0.40
Setup endpoints                192         95          30
Hold WNS at FF (ps)            -8.4        -1.7        +7.9
Router violations              4           4           4
Slew pins over at SS           102         110         47
Worst slew at SS (ns)          0.391       0.764       0.564
=============================  ==========  ==========  ==========

The second round meets hold and cuts the setup and slew misses to a
quarter to a half of the base run's, but its worst slew is longer than
the base run's, and it has not had the full sign-off. The base database
therefore still provides the views and sign-off, and the pending list keeps
the base figures. A third round should start from the second round's
extraction and take the two worst slew pins first (``place17460/A`` and
``_127824_/B2``), whose drivers the second round did not resize.
