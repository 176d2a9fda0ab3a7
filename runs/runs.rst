Runs
====

One row per run that decided something. Timing is the flow's own report at
the slow corner with estimated parasitics (ps), not sign-off. Area is the
standard-cell area with buffers. Hold and overflow figures need a clock tree
and global routing, and DRC figures detailed routing. The DRC count is the
detailed router's own (quarter run 13: in its eighth iteration; quarter run
16: at its end), not sign-off's. The routed row of quarter run 16 is the
flow's final report on extracted parasitics, as is the ECO row; the
sign-off rows of quarter run 17 and tile run 30 are sign-off's own timing
(setup at SS, hold at FF; the tile's DRC is sign-off's deck). The hold figure of tile run 35 is at SS. Tile run 30's final-report
row is the flow's final report on extracted parasitics (hold at FF). From quarter run 19's routed row on, the hold figure is the worse of
the two corners.

=======================  ===========  =========  ===========  ======  =========  ======  ==========  ==================================
Run                      Stage        WNS (ps)   TNS (ns)     Hold    Overflow   DRC     Area (um2)  Record
=======================  ===========  =========  ===========  ======  =========  ======  ==========  ==================================
quarter stand-in 1       placement    -583       -246         n/a     n/a        n/a     6,012       flow_bringup.rst
quarter stand-in 2       placement    -612       -254         n/a     n/a        n/a     5,678       flow_bringup.rst
tile 1, stand-in views   placement    -575       -153         n/a     n/a        n/a     5,609       flow_bringup.rst
tile 2, stand-in views   placement    -617       -158         n/a     n/a        n/a     5,546       flow_bringup.rst
quarter 4, real RTL      placement    -618.5     -1,576       n/a     n/a        n/a     12,008      flow_bringup.rst
quarter 5, go register   placement    -285.4     -93.5        n/a     n/a        n/a     n/a         quarter-go-register.rst
quarter 6, frame flags   placement    -65.3      -5.0         n/a     n/a        n/a     16,707      quarter-frame-flags.rst
quarter 7, out_ready     placement    -70.8      -7.9         n/a     n/a        n/a     16,563      quarter-frame-flags.rst
quarter 8, lane selects  placement    -97.6      -1.6         n/a     n/a        n/a     16,518      quarter-frame-flags.rst
quarter 9, cycle count   placement    -104.2     -2.0         n/a     n/a        n/a     16,581      quarter-frame-flags.rst
quarter 5, clock tree    CTS          -85.1      -23.2        -57.2   yes        n/a     15,680      quarter-clock-tree.rst
quarter 10, columns      GRT          -235.9     -230.6       -41.6   none       n/a     15,242      quarter-macro-columns.rst
quarter 11, columns      placement    -33.7      -0.55        n/a     n/a        n/a     n/a         quarter-macro-columns.rst
quarter 11, clock tree   CTS          -0.7       -0.001       -10.0   n/a        n/a     15,418      quarter-macro-columns.rst
quarter 11, routing      GRT          n/a        n/a          n/a     none       n/a     n/a         quarter-macro-columns.rst
quarter 13, lane split   placement    -18.2      -0.03        n/a     n/a        n/a     14,104      quarter-route.rst
quarter 13, clock tree   CTS          0.4        0.0          -12.1   n/a        n/a     15,515      quarter-route.rst
quarter 13, routing      GRT          -18.3      -0.09        -30.1   none       n/a     15,526      quarter-route.rst
quarter 13, routing      DRT, partly  n/a        n/a          n/a     none       4       n/a         quarter-route.rst
quarter 14, scan hold    GRT          -18.3      -0.09        -20.1   none       n/a     15,636      quarter-route.rst
quarter 16, F2 fix       placement    -52.6      -0.10        n/a     n/a        n/a     n/a         quarter-route.rst
quarter 16, clock tree   CTS          2.1        0.0          -1.5    n/a        n/a     15,652      quarter-route.rst
quarter 16, routing      GRT          0.8        0.0          -8.1    none       n/a     15,710      quarter-route.rst
quarter 16, routed       DRT, final   -61.6      -2.82        -8.4    none       4       n/a         quarter-route.rst
quarter 16, ECO round 1  ECO, final   -99.1      -2.28        -1.7    none       4       n/a         quarter-eco.rst
quarter 16, ECO round 2  ECO, final   -67.8      -0.40        7.9     none       4       n/a         quarter-eco.rst
quarter 17, rebuild      placement    -52.6      -0.10        n/a     n/a        n/a     n/a         rebuild.rst
quarter 17, clock tree   CTS          2.1        0.0          -1.5    n/a        n/a     15,652      rebuild.rst
quarter 17, routing      GRT          0.8        0.0          -8.1    none       n/a     15,710      rebuild.rst
quarter 17, route again  DRT, final   -61.6      -2.82        -8.4    none       4       n/a         rebuild.rst
quarter 17, sign-off     sign-off     -61.6      -2.67        -8.4    none       4       n/a         rebuild.rst
tile 8, quarter run 6    placement    -261       -28.8        n/a     n/a        n/a     n/a         tile-placement.rst
tile 9, north stage      placement    -218.1     -26.3        n/a     n/a        n/a     6,826       tile-placement.rst
tile 10, stage fence     placement    -946.6     -926         n/a     n/a        n/a     6,826       tile-placement.rst
tile 11, room ahead      placement    -254.5     -10.1        n/a     n/a        n/a     n/a         tile-placement.rst
tile 12, clock tree      CTS          -1,546     -486         -304    yes        n/a     n/a         tile-clock-tree.rst
tile 14, placed views    GRT judged   -613.5     -408.6       n/a     656,007    n/a     n/a         tile-views-and-channels.rst
tile 15, M6 open         GRT judged   -355.5     -177.9       n/a     129,006    n/a     n/a         tile-views-and-channels.rst
tile 15, clock tree      CTS          -381.6     n/a          -159.5  n/a        n/a     n/a         tile-views-and-channels.rst
tile 16, old RTL         placement    -371.2     n/a          n/a     n/a        n/a     n/a         tile-handshakes.rst
tile 18, handshakes      placement    -266.7     -19.1        n/a     n/a        n/a     n/a         tile-handshakes.rst
tile 19, stage moved     placement    -599.7     -68.4        n/a     n/a        n/a     n/a         tile-handshakes.rst
tile 21, stage buffers   placement    -608.6     -10.7        n/a     n/a        n/a     n/a         tile-handshakes.rst
tile 22, stage again     placement    -242.5     -9.5         n/a     n/a        n/a     n/a         tile-handshakes.rst
tile 23, solid flags     placement    -209.1     -1.2         n/a     n/a        n/a     n/a         tile-handshakes.rst
tile 24, ready moved     placement    -386.7     -235.4       n/a     n/a        n/a     n/a         tile-handshakes.rst
tile 25, routed views    placement    -70.1      -3.7         n/a     n/a        n/a     n/a         tile-route.rst
tile 25, clock tree      CTS          -208.6     -5.0         -67.9   n/a        n/a     9,707       tile-route.rst
tile 25, routing         GRT, halted  n/a        n/a          n/a     58,583     n/a     n/a         tile-route.rst
tile 26, hard channel    DPL, failed  n/a        n/a          n/a     n/a        n/a     n/a         tile-route.rst
tile 27, band buffers    placement    -5.0       -0.007       n/a     n/a        n/a     n/a         tile-band.rst
tile 27, clock tree      CTS          -174.6     -4.1         -119.2  n/a        n/a     9,352       tile-band.rst
tile 27, routing         GRT, failed  n/a        n/a          n/a     0 at 21    n/a     n/a         tile-band.rst
tile 28, pin register    placement    -88.6      n/a          n/a     n/a        n/a     n/a         tile-band.rst
tile 28, halo registers  placement    -29.4      -1.19        n/a     n/a        n/a     n/a         tile-band.rst
tile 28, clock tree      CTS          -113.4     -5.4         -96.8   n/a        n/a     9,278       tile-band.rst
tile 29, grt views       GPL failed   n/a        n/a          n/a     n/a        n/a     n/a         rebuild.rst
tile 29, no routability  placement    -334.8     -40.9        n/a     n/a        n/a     n/a         rebuild.rst
tile 29, target 1.45     placement    -375.8     -3.1         n/a     n/a        n/a     n/a         rebuild.rst
tile 30, clock tree      CTS          -143.3     -4.35        -66.9   n/a        n/a     9,525       tile-first-pass.rst
tile 30, routing         GRT          -1,961.3   -348.9       -93.2   none       n/a     n/a         tile-first-pass.rst
tile 31, gate groups     CTS          -43.4      -0.44        -43.3   n/a        n/a     9,831       tile-first-pass.rst
tile 32, nested groups   CTS          -96.4      -1.28        -42.7   n/a        n/a     9,576       tile-first-pass.rst
tile 33, resistance      GRT, halted  n/a        n/a          n/a     yes        n/a     n/a         tile-first-pass.rst
tile 34, routed views    placement    -305.7     -4.42        n/a     n/a        n/a     n/a         tile-first-pass.rst
tile 34, clock tree      CTS          -125.4     -4.99        -64.3   n/a        n/a     9,958       tile-first-pass.rst
tile 30, detailed route  DRT          n/a        n/a          n/a     none       0       n/a         tile-first-pass.rst
tile 30, final report    routed       -1,998.4   -465.3       -104.2  none       0       n/a         tile-first-pass.rst
tile 30, sign-off        routed       -1,998.4   -481.3       -104.2  none       0       9,359       tile-first-pass.rst
tile 35, pinned          GRT          -1,260.7   -1,325.6     -824.9  none       n/a     9,864       tile-first-pass.rst
tile 36, committed flow  GRT          -1,694.7   -447.7       -169.9  none       n/a     9,958       tile-first-pass.rst
tile 37, test_mode       CTS          -131.5     -3.98        -46.4   n/a        n/a     9,883       tile-first-pass.rst
quarter 18, budget       placement    -215.6     -497.2       n/a     n/a        n/a     17,798      storage-budget-step1.rst
tile 30 db, new grid     IR (own)     n/a        n/a          n/a     n/a        n/a     n/a         tile-grid.rst
quarter synth names      synthesis    n/a        n/a          n/a     n/a        n/a     16,826      quarter-synthesis-names.rst
tile 38, planned         placement    -221.3     -2.71        n/a     n/a        n/a     n/a         tile-crossing-nets.rst
tile 38, clock tree      CTS          -123.6     -3.22        -48.5   n/a        n/a     10,311      tile-crossing-nets.rst
bench, first build       RTL sim      n/a        n/a          n/a     n/a        n/a     n/a         bench-first-integration.rst
workload throughput      RTL sim      n/a        n/a          n/a     n/a        n/a     n/a         workload-throughput.rst
halo transmit queue      RTL sim      n/a        n/a          n/a     n/a        n/a     n/a         workload-halo-queue.rst
credit rate              RTL sim      n/a        n/a          n/a     n/a        n/a     n/a         credit-rate.rst
mutation check           RTL sim      n/a        n/a          n/a     n/a        n/a     n/a         mutants-first.rst
idle power, both levels  power (own)  n/a        n/a          n/a     n/a        n/a     n/a         idle-power.rst
quarter 19, budgets      placement    -225.5     -345.0       n/a     n/a        n/a     n/a         rebuild-port-budgets.rst
quarter 19, tree         CTS          -180.4     -489.6       0.0     n/a        n/a     15,316      rebuild-port-budgets.rst
quarter 19, routes       GRT          -186.6     -532.8       -2.6    none       n/a     n/a         rebuild-port-budgets.rst
quarter 19, detailed     DRT (open)   n/a        n/a          n/a     none       21      n/a         rebuild-port-budgets.rst
tile 39, split budgets   placement    -360.5     -123.7       n/a     n/a        n/a     n/a         rebuild-port-budgets.rst
tile 40, port faults     placement    -144.3     -48.7        n/a     n/a        n/a     n/a         rebuild-port-budgets.rst
tile 40, tree (failed)   CTS          -889.1     -239.0       -649.5  n/a        n/a     n/a         rebuild-port-budgets.rst
quarter 19, routed       DRT, final   -212.4     -463.0       -10.8   none       4       n/a         rebuild-port-budgets.rst
quarter 19, sign-off     sign-off     -213.2     n/a          -7.5    none       4       n/a         rebuild-port-budgets.rst
tile 41, new tree        CTS          -91.7      n/a          -30.6   n/a        n/a     n/a         rebuild-port-budgets.rst
tile 41, routing         GRT, killed  n/a        n/a          n/a     yes        n/a     n/a         rebuild-port-budgets.rst
tile 42, mended RTL      CTS          -59.8      n/a          -96.7   n/a        n/a     n/a         rebuild-port-budgets.rst
tile 42, routing         GRT, halted  n/a        n/a          n/a     yes        n/a     n/a         rebuild-port-budgets.rst
quarter 20, unpack       placement    -92.3      -134.3       n/a     n/a        n/a     n/a         quarter-late-inputs.rst
quarter 20, tree         CTS          -28.6      -7.33        -12.2   n/a        n/a     15,230      quarter-late-inputs.rst
quarter 21, pack         placement    -47.7      -0.76        n/a     n/a        n/a     n/a         quarter-late-inputs.rst
quarter 21, tree         CTS          -2.6       -0.004       7.8     n/a        n/a     15,106      quarter-late-inputs.rst
quarter 21, routing      GRT          -0.7       -0.002       -11.6   none       n/a     15,150      quarter-late-inputs.rst
quarter 22, OR picks     placement    -65.2      -0.20        n/a     n/a        n/a     n/a         quarter-late-inputs.rst
quarter 22, tree         CTS          -17.5      -0.073       7.6     n/a        n/a     14,534      quarter-late-inputs.rst
quarter 22, routing      GRT          -2.8       -0.011       -30.3   none       n/a     14,568      quarter-late-inputs.rst
quarter 22, detailed     DRT, halted  n/a        n/a          n/a     none       13,110  n/a         quarter-late-inputs.rst
tile 43, refused start   placement    -211.9     -28.8        n/a     n/a        n/a     n/a         rebuild-port-budgets.rst
quarter 23, rebuild      placement    -65.2      -0.20        n/a     n/a        n/a     n/a         rebuild-mended.rst
quarter 23, tree         CTS          -17.5      -0.073       7.6     n/a        n/a     14,534      rebuild-mended.rst
quarter 23, routing      GRT          -2.8       -0.011       -30.3   none       n/a     14,568      rebuild-mended.rst
quarter 23, detailed     DRT, halted  n/a        n/a          n/a     none       4       n/a         rebuild-mended.rst
tile 44, rebuild         placement    -240.6     -24.5        n/a     n/a        n/a     n/a         rebuild-mended.rst
tile 44, tree            CTS          -73.5      -3.86        -51.1   n/a        n/a     9,623       rebuild-mended.rst
tile 44, routing         GRT, halted  n/a        n/a          n/a     yes        n/a     n/a         rebuild-mended.rst
tile 45, hold margin 8   CTS          -72.9      -0.80        -51.1   n/a        n/a     9,250       rebuild-mended.rst
quarter 24, stack gap    placement    -99.6      -0.269       n/a     n/a        n/a     n/a         rebuild-routing.rst
quarter 24, tree         CTS          -11.8      -0.064       7.6     n/a        n/a     14,635      rebuild-routing.rst
quarter 24, routing      GRT          -28.0      -0.054       -30.0   none       n/a     14,677      rebuild-routing.rst
quarter 24, detailed     DRT, halted  n/a        n/a          n/a     none       43      n/a         rebuild-routing.rst
quarter 25, rebuild      GRT          -28.0      -0.054       -30.0   none       n/a     14,677      rebuild-routing.rst
quarter 25, detailed     DRT          n/a        n/a          n/a     none       0       n/a         rebuild-routing.rst
tile 49, rebuild         CTS          -68.2      -0.46        -49.7   n/a        n/a     9,272       rebuild-routing.rst
tile 50, pinned all      GRT          -806.2     -316.4       -138.4  none       n/a     n/a         rebuild-routing.rst
tile 46, run 45 routed   GRT, halted  n/a        n/a          n/a     yes        n/a     n/a         rebuild-routing.rst
tile 47, M4 and M6 open  GRT          -1,081.7   -280.3       -140.2  none       n/a     9,250       rebuild-routing.rst
tile 48, e875fe3         placement    -197.6     -18.7        n/a     n/a        n/a     n/a         rebuild-routing.rst
tile 48, tree            CTS          -90.7      -1.00        -71.3   n/a        n/a     9,306       rebuild-routing.rst
=======================  ===========  =========  ===========  ======  =========  ======  ==========  ==================================
