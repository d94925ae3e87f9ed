Routed clock trunk of the top
=============================

In R33 the trunk nets of core_clk (the port net, ``clk_trunk_*``, ``clk_root_net``, ``clk_half_*``,
``clk_quarter_*``, ``clk_pair_*`` and the taps) were routed with the signals. The west half was
detoured onto M4 between signal wires and came about 49 ps late, and the global route's hold repair
buffered against that tree before the post-route balance corrected it. Release 1.1 routes the
trunk by itself once the tree's topology is final, holds it through every later route, and times
the early balance and the first hold repairs on its extraction. Run R34 tried the steps on R33's
tree in scratch sessions, and run R35 took the committed stages from R33's placement.

R34: trunk route and its parasitics on R33's tree
--------------------------------------------------

Every session read R33's ``4_cts.odb`` (8 threads), so these nets carry R33's hold buffers.

=============================================== ===============================================
Trial                                           Result
=============================================== ===============================================
Spacing rule on M2 to M7                        ``[ERROR DRT-0255] Maze Route cannot find path
                                                of net clk_root_net`` at the buffers' pins; the
                                                rule now covers M6 and M7 only
Global route of the 21 trunk nets alone, no     2 s, 1,707 um, every long segment on M6 or M7
capacity below M6, every other net special
Detailed route of those nets, 32 nm wide,       7 violations after the first pass, 0 after the
one free track each side                        second; 632 s; 1,631 um (M6 1,170, M7 422, M5 25)
The same at 160 nm on M6 and M7                 29 violations after the first pass, stopped
=============================================== ===============================================

The reads of parasitics decided where the trunk's extraction has to go in.

==================================================== ============== ==============
Parasitics (func, SS)                                Quarter loads  Slew there
==================================================== ============== ==============
Placement estimate (clock nets on M5)                274.4 ps       84.4 ps
OpenRCX extraction of the routed trunk, read as SPEF 201.3 ps       49.1 ps
Placement estimate again after that read             274.4 ps       84.4 ps
After ``repair_timing -setup``, ``-hold`` and        201.3 ps       n/a
``repair_design`` on the read SPEF
Global route estimate after a full global route      111.8 ps       14.4 ps
==================================================== ============== ==============

An estimate replaces every net that the SPEF annotated, while the repairs leave a dont-touch net
as read. The global route kept the trunk's wires and guides, and its estimate gave the routed nets
no wire capacitance at all (``Wire capacitance: 0.00`` for ``clk_quarter_0_net``). The stages
therefore read the trunk's SPEF after every estimate, and the global route stage's repair runs in
its post-route hook, with the flow's own repair of that stage skipped.

The closure ECO's new hold repair was tried alone on R33's closed top and its flow extraction
(``repair_timing -hold -hold_margin 3`` with the functional, shift and functional constraints read
in turn, then ``repair_timing -setup -setup_margin 0``): the functional mode went from +0.10 to
+3.11 ps with 9 hold buffers, the shift mode read +6.33 ps and took none, and setup stayed at
+46.87 ps. Reading one mode's constraints over the other's raised no error.

The operand guard of R17 rests on the hold that an operand input loses between the global route
and the routed top. ``flow/top/operand_hold.tcl`` reads it port by port. On R33's databases, from a
fresh read of the functional constraints, the 1,050 operand inputs had a worst hold of +12.3 ps on
the global route and +9.8 ps on the routed base top, and the difference per port ran from -28.9
to +27.7 ps (``op_data[885]``) with a mean of +0.6 ps.

R35: the top from R33's placement
---------------------------------

``make top-route`` ran in a copy of R33's ``build/`` at the working state of this change, so the
placement stamps matched and the flow started at the clock tree (4 threads, the trunk's detailed
route at 10). It took three starts.

======= ================================================ =================================================
Start   What happened                                    Change that followed
======= ================================================ =================================================
1       Trunk routed (25 nets, 1,658.1 um), then the     The balance reads the estimate's file of the slow
        early balance stopped: ``FLAT_TOP_SPEF ...       corner (``vmu_top_slow.spef``)
        vmu_top.spef is missing or empty``, because the
        estimate writes one file a corner
2       Trunk routed again to the same wire; early       The repairs go back to the estimate; the trunk's
        balance 50.9 ps, no swap. The SDC was read again extraction serves the early balance alone, and
        and every repair read the trunk's SPEF after     the global route gets the trunk nets without
        each estimate. The hold repair's three passes    their wires (below)
        each ended at +5.0 ps in its own view and each
        fresh read gave -76.7 ps. A fresh session on
        the stage's database found no cell whose master
        the repair had changed, against 327 resizes in
        its table
3       Trunk and balance as in start 2; the repairs on  The trunk route sets the floorplan's global
        the estimate (1,793 endpoints, 1,301 hold        route settings again (``source
        buffers, +4.98 ps, as in R33). The global route  $FASTROUTE_TCL``)
        stage then had no capacity on M2 to M5: the
        trunk's own global route had set M2 to M5 to
        1.0, and the router keeps its settings in the
        database. Stopped in the overflow iterations
4       Start 3's tree database with the floorplan's     n/a
        settings written back by hand (the same fix as
        in the script) and its stamp renamed to the
        fixed script's hash, so the tree stage did not
        run a fourth time; global route, then the
        detailed route
======= ================================================ =================================================

The trunk's wire came out the same in all three starts from the same placement, in total and on
every layer: 1,658.1 um, M2 1.4, M3 8.2, M4 6.7, M5 27.9, M6 1,172.4 and M7 441.5 um (the stage's
``FLW-0956`` line). ``make top-trunk-wire`` gives it net by net from a stage's database; the three
starts wrote no database that is still kept, so the net-by-net comparison waits for the next run
from the same placement.

A full global route with the trunk's detailed wires in place kept the trunk's guides and gave its
nets no wire capacitance, also with the nets' wire type set to FIXED
(``clk_quarter_1_net``'s loads at 113.8 ps, against 201.8 ps on the extraction). The global route
stage therefore takes the trunk's wires off their nets in its pre-route hook, routes the trunk nets
with the rest, times them on that route, and puts the wires back in its post-route hook.

Start 4 through the detailed route
----------------------------------

The detailed route held the trunk as special wiring (``[INFO FLW-0966] core_clk trunk: 25 nets
held as special wiring (2018 wire entries)``), reached 0 violations after the fourth pass, as R33
did, and gave the trunk back (``FLW-0967``); the antenna check found 0 net and 0 pin violations.
``make top-trunk-wire`` on the routed database gives every trunk net the same length on every
layer as after the tree stage:

.. code-block:: text

   trunk_wire: core_clk                 6.45 um  M3 0.03, M4 0.03, M5 0.25, M6 5.72, M7 0.42
   trunk_wire: clk_trunk_0_net        107.71 um  M2 0.07, M3 0.05, M4 0.07, M5 0.82, M6 85.28, M7 21.41
   trunk_wire: clk_trunk_1_net         92.42 um  M3 0.07, M4 0.14, M5 0.62, M6 87.56, M7 4.03
   trunk_wire: clk_trunk_2_net         78.99 um  M3 0.07, M4 0.10, M5 1.51, M6 77.31
   trunk_wire: clk_root_net           107.13 um  M3 0.85, M4 0.18, M5 1.09, M6 100.29, M7 4.70
   trunk_wire: clk_half_1_net          83.08 um  M2 0.04, M3 0.48, M4 0.06, M5 0.58, M6 78.91, M7 3.01
   trunk_wire: clk_half_0_net          84.11 um  M2 0.04, M3 0.75, M4 0.07, M5 0.58, M6 79.66, M7 3.01
   trunk_wire: clk_quarter_1_net      193.36 um  M2 0.11, M3 0.54, M4 0.49, M5 2.02, M6 180.92, M7 9.28
   trunk_wire: clk_quarter_0_net      209.84 um  M2 0.34, M3 1.31, M4 0.33, M5 4.22, M6 199.35, M7 4.29
   trunk_wire: clk_delay_5_14692        0.25 um  M2 0.14, M3 0.11
   trunk_wire: clk_pair_3_net          69.93 um  M2 0.04, M3 1.12, M4 0.11, M5 0.88, M6 64.78, M7 3.01
   trunk_wire: clk_pair_2_net          69.97 um  M2 0.07, M3 0.09, M4 0.91, M5 1.06, M6 63.94, M7 3.90
   trunk_wire: clk_delay_3_14691        0.27 um  M2 0.16, M3 0.11
   trunk_wire: clk_delay_2_14690        0.25 um  M2 0.14, M3 0.11
   trunk_wire: clk_delay_1_14689        0.29 um  M2 0.18, M3 0.11
   trunk_wire: clk_pair_1_net          72.05 um  M3 0.08, M4 2.62, M5 3.36, M6 62.69, M7 3.30
   trunk_wire: clk_pair_0_net          69.98 um  M2 0.04, M3 1.12, M4 0.45, M5 0.88, M6 64.49, M7 3.01
   trunk_wire: clk_tap_7_net           51.22 um  M3 0.03, M4 0.25, M5 1.01, M6 2.48, M7 47.46
   trunk_wire: clk_tap_6_net           50.20 um  M3 0.03, M4 0.03, M5 0.96, M6 1.75, M7 47.42
   trunk_wire: clk_tap_5_net           50.87 um  M3 0.03, M4 0.16, M5 1.14, M6 2.09, M7 47.46
   trunk_wire: clk_tap_4_net           50.11 um  M3 0.03, M4 0.04, M5 0.84, M6 1.46, M7 47.74
   trunk_wire: clk_tap_3_net           51.00 um  M3 0.38, M4 0.15, M5 1.12, M6 1.90, M7 47.46
   trunk_wire: clk_tap_2_net           51.19 um  M3 0.38, M4 0.03, M5 1.64, M6 2.29, M7 46.85
   trunk_wire: clk_tap_1_net           56.24 um  M3 0.33, M4 0.44, M5 1.69, M6 6.77, M7 47.01
   trunk_wire: clk_tap_0_net           51.61 um  M3 0.03, M4 0.03, M5 1.60, M6 2.98, M7 46.98
   trunk_wire: 25 nets, 1658.53 um


=========================== =============== ===============
Detailed route              R33             R35
=========================== =============== ===============
Violations after pass 0     4,669           4,709
Pass 0                      40 min 40 s     29 min 56 s
Violations after pass 1     419             425
Pass 1                      42 min 39 s     32 min 30 s
Stage                       1 h 40 min 7 s  1 h 19 min 36 s
=========================== =============== ===============

The first ``make top-final`` after the route began the tree stage again, because commit 985c370
had since changed the trunk scripts (a shared proc for the wire lengths and the layer-setting fix).
It was stopped in the trunk's detailed route. Start 4's tree database was copied back from its
saved copy, and the tree and route stamps were renamed to the committed scripts' hashes, so that
the closure stage ran on start 4's routed database.

Closure, timing sign-off and recovery of start 4
------------------------------------------------

The post-route balance read the routed base top flat on the flow's extraction at 54.0 ps of skew
and 512.7 ps of insertion (``clock_balance: 0 cells swapped, skew 54.0 ps, insertion 512.7 ps``,
R33: 103.8 ps before its three swaps). The closure ECO then found hold at -4.05 ps in the
functional mode and repaired both modes:

.. code-block:: text

   [INFO FLW-0990] hold repair in func to 3 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack min 3.02
   [INFO FLW-0990] hold repair in shift to 3 ps
   worst slack min 6.75
   [INFO FLW-0992] 6 nets to route again

``signoff run -j 8 signoff/vmu_top.toml --only timing`` on the closed top (SIGNOFF PARTIAL, 8
passed, the other checks not run) gave ``setup_slack_ns=0.05024 hold_slack_ns=0.003011``. The
recovery (``make top-eco``) read the flow's extraction of the closed top and ended at ``setup SS
46.45 ps ... hold FF 3.94 ps``. On that sign-off's netlist and extraction, with R33's tile,
``make flat-clock`` read 512.7 ps of insertion and 54.0 ps of skew (PASS), and ``make
flat-timing`` read a hold WNS of +3.0 ps at FF in the functional and in the shift mode and a
setup WNS of +44.0 ps at SS in the functional mode (PASS, the shift mode's setup not run). No other
sign-off check ran on R35.

==================================== ============== ==============
Closed and recovered top             R33            R35
==================================== ============== ==============
Cells, closed                        26,772         25,215
Hold buffers, tree, route, ECO       1,301, 2,453   1,301, 887, 3
Operand-input class                  3,058          1,547
Sign-off setup at SS, hold at FF     +44.6, +0.1 ps +50.2, +3.0 ps
Cell mix, closed (LVT, RVT, SLVT)    65.4, 33.5,    69.4, 29.3,
                                     1.1%           1.4%
Leakage at SS, closed                407.70 uW      413.48 uW
Leakage at SS, recovered             266.28 uW      272.16 uW
RVT, recovered                       69.7%          67.5%
==================================== ============== ==============

The closed top's leakage rose although 1,557 cells fewer: the global route's setup repair found 49
endpoints (R33: 25) and swapped the Vt of 103 cells (R33: 46), and the SLVT share went from 1.0%
after the tree to 1.4% after the route (R33: 1.1%). The recovery starts from that mix and ends
5.9 uW over R33's. Both leakage targets of 1.1 are missed on this run, and the cause of the extra
setup endpoints was not traced.

The operand inputs lost hold between the global route and the routed base top by 10.8 ps on
average, 19.5 ps at the 90th percentile and 35.2 ps at most (``op_data[374]``), and the routed
base top's worst input read +1.85 ps (``make top-operand-hold``). On R33's databases the same
difference had a mean of +0.6 ps and ran from -28.9 to +27.7 ps. The guard of 20 ps stays: it
covers nine inputs in ten, and the inputs past it still had room, so that the closure ECO added
one operand-input buffer.
