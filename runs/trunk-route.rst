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
