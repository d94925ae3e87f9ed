Sixth full sign-off run from a clean checkout
=============================================

Release 1.1 needs one ``make signoff`` in a fresh clone with an empty ``build/`` that gives SIGNOFF
PASS with ``--release`` for all four configurations. Three such runs were started on this machine
with ``make -j 2 signoff SIGNOFF_ARGS=--release``, with the thread counts of R33 (tile flow 8, top
flow 4, the top's trunk route 10, its detailed route and closure 12, tile sign-off ``-j 4``, the
closed top's sign-off ``-j 8`` and the recovered top's ``-j 6`` side by side).

R36: stopped in the top's tree stage
------------------------------------

R36 ran commit a8526fe from 06:10 and stopped at 07:13 in the top's tree stage: the trunk route
set the global route's layers again by sourcing the platform's ``fastroute.tcl``, which reads
``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``, and ORFS clears both before the tree stage.
Commit 4ce47f0 writes the settings out (M2 to M7 at 0.25, clock layers M4 to M7). The tree stage
alone then ran again in the same build: the trunk came out at 1,658.1 um as in R35, the early
balance swapped nothing, the tree's repair added 1,301 hold buffers, the stage's database held the
same masters as R35's, and the trunk's SPEF equalled R35's but for its date.

R38: every stage ran, the top's routing and DRC checks failed
-------------------------------------------------------------

R38 ran commit 5b5cceb in a fresh clone from 07:34:18 and ended at 11:54:33 (4 h 20 min) with
exit code 2.

============================== ========= ========= ==================================================
Part                           R38 ended R33 ended Result in R38
                               (+ h:mm)  (+ h:mm)
============================== ========= ========= ==================================================
Tile to GDS and views          0:37      0:46      stamps equal to R33's
Top synthesis to tree          1:02      1:09      synthesis, floorplan and placement stamps equal to
                                                   R33's (``24d395c5``, ``6e132384``, ``b91211ce``);
                                                   tree ``06839399``, trunk 1,658.1 um as in R35
Tile sign-off                  0:55      1:14      SIGNOFF PASS, 27 passed (release)
Top global route               1:12      1:39      0 overflow; 163 cells resized and 13 inserted by
                                                   the setup repair, 887 hold buffers (as in R35)
Tile recovery and sign-off     1:31      1:59      SIGNOFF PASS, 28 passed (release)
Top detailed route             2:38      3:20      0 violations (86 min; R33 101)
Clock balance and closure      2:54      3:40      no balance swap; hold repaired in func, shift and
                                                   func again to 3 ps; 6 nets routed again
Top recovery                   3:04      4:25      from the closure's database and the flow's
                                                   extraction, beside the closed top's sign-off
Top sign-off                   3:42      4:16      SIGNOFF FAIL: routing, drc, record
Top recovery sign-off          4:08      4:59      SIGNOFF FAIL: routing, drc, record
Project checks                 4:20      5:01      all pass
============================== ========= ========= ==================================================

Both top sign-offs failed the same three checks:

- ``routing``: 100 minimum-area shapes on trunk nets (M2 41, M3 1, M4 38, M5 14, M6 6), every one
  at a via stack of the trunk, for example ``clk_tap_1_net`` at (93.645, 96.705) um, the M1 pin of
  the tap buffer, where the trunk goes up from M1 to M3 through VIA12 and VIA23 with nothing on M2
  but the two vias' landings (28 x 18 nm, against M2's minimum area of 666 nm2).
- ``drc``: 21 markers of V1.M2.EN.2 (enclosure of V1 by M2 on one side) at the same stacks.
- ``record``: the top's cell area read 4,388.4 um2 against R31's recorded 4,500.0 um2, 2.5% under
  it, beyond the 2% that the item allows.

The flow's own reports had passed all of it: the trunk route's and the detailed route's violation
reports were empty. The DEF of the tree stage's database shows no patch on any trunk net, and the
routed top's DEF shows 38,753 patches on other nets. A detailed route of the trunk alone on the
tree stage's database (scratch sessions, 10 threads) found the cause:

============================================================ ==========================================
Trunk rule in that route                                     Minimum-area patches on the trunk's wires
============================================================ ==========================================
``clk_trunk`` as committed: spacing on M6 and M7 only        0
no non-default rule                                          94
spacing on every layer, the LEF's own minimum below M6       104
============================================================ ==========================================

With a rule that names no spacing for a layer, the detailed router added no minimum-area patch on
that net and reported none missing. Commit 8ede01f names every layer's spacing in the trunk rule
(the same shapes are legal as before), and stops the tree stage when the trunk's wires carry no
patch; that check fails on R38's tree database (``FLW-0957``) and passes on the scratch route above.
The same reading showed a second gap: the routers' patches are rectangles that odb's path iterator
skips, so the held wiring that goes to a detailed route as special wiring (the trunk, and every
kept net in the closure ECO) went without them, and the router could put other wires against them.
The held wiring now reads the patches from the wire's codes and holds them too (26,489 nets and
40,244 patches on R38's routed top, 21 s).

Run R40 then took the tree stage of 8ede01f again in R38's build, from R38's placement (4 threads,
the trunk's detailed route at 10): 118 minimum-area patches on the trunk (``FLW-0958``), the trunk
wire 1,658.1 um with the same length on every layer as before, ``make top-trunk-wire`` equal to
R38's net by net (25 nets, 1,658.53 um), no early balance swap, and 1,301 hold buffers from the
tree's repair, as in R35 and R38. The rule adds the patches and moves no wire. The stage's database
kept none of them, which R39 found (below).

The record item is a consequence of the change itself: the routed top has 1,557 fewer cells than
R31's. Its cell area was recorded from R38 (``signoff run --record --only placement``, both top
configurations), which is the only figure that moved by more than 2%.

Figures of R38 (not a release, since the routing and DRC checks failed):

========================================== ============================== ==========================
Figure                                     R38                            R33
========================================== ============================== ==========================
setup at SS, sign-off                      top +50.2 ps, recovered        +44.6 and +41.9 ps
                                           +46.3 ps
hold at FF, sign-off                       top +3.0 ps, recovered +3.9 ps +0.1 and +3.9 ps
flat hold at FF, func and shift            +3.0 and +3.0 ps               +0.1 ps
flat clock at SS                           insertion 512.7 ps, skew 54.0  575.0 and 75.9 ps
                                           ps
hold buffers (``hold_classes.tcl``)        tree 1,301, global route 890:  about 3,756
                                           2,191; operand inputs 1,547    (operand inputs 3,058)
routed cells of the top                    25,215                         26,772
top leakage at SS (``make leakage``)       closed 413.48 uW, recovered    407.7 and 266.3 uW
                                           267.23 uW
idle power                                 top 13.96%; recovered top      13.74% and 13.90%
                                           14.09%
trunk wire                                 net by net equal to R35's
                                           (``make top-trunk-wire``)
========================================== ============================== ==========================

R39: stopped in the detailed route
----------------------------------

R39 ran commit 8ede01f in a fresh clone from 14:56:57. The tile's stamps and verdicts came out as
in R38 (tile sign-off PASS, 27 passed, and tile recovery sign-off PASS, 28 passed, both with
``--release``); the top's synthesis, floorplan and placement stamps equal R33's, and the tree stage
(ended 16:19) wrote the same stamp as R40 (``bfd70df8``), a trunk equal to R40's net by net, no
early balance swap and 1,301 hold buffers. The global route stage ended at 16:31 with the same
repair as R38 (163 cells resized, 887 hold buffers). The detailed route's hold hook then reported
``held wiring: 25 nets, 0 patches``: the trunk had lost its 118 patches. Read back, the tree
stage's ``4_1_cts.odb`` and ``4_cts.odb`` and the global route's ``5_1_grt.odb`` hold none.

The cause is the trunk's extraction at the end of the trunk route, which the early balance reads.
OpenRCX orders each net's wire again as it extracts and drops the patches: on the scratch route of
R40 the trunk's 104 patches fell to 0 across one ``extract_parasitics``. The run was stopped at
17:06 in the detailed route, since the top would have failed as R38 did. Commit 6824be2 runs
that extraction in a session of its own on a copy of the stage's database (on the scratch route:
104 patches before and after, the same 25 trunk nets in the SPEF and the same 25 RCX-0046
warnings as the stage's own extraction), and the detailed route's hold hook stops on a trunk
without patches (``FLW-0964``).

The two missed leakage targets stand in ``signoff/pending`` under keys of the project's own
(``leakage-top-closed``, ``leakage-top-recovered``). To see that such rows do not hold back a
release verdict, ``signoff run signoff/vmu_tile.toml --release`` ran once on R38's tile with those
rows in place (scratch, ``-j 4``, 17:10 to 17:44): SIGNOFF PASS, 27 passed, as without them.

R41: the release run of 6824be2
-------------------------------

R41 started at 17:06:25 in a fresh clone of commit 6824be2 with an empty ``build/``, with the same
command and thread counts. Its tile stamps equal R38's. The tree stage ended at 18:35 (1 h 29 min
in, against R38's 1 h 02 min; a scratch sign-off of the tile shared the machine from 17:10 to
17:44): 118 patches on the trunk (``FLW-0958``), still there in ``4_cts.odb``, the trunk's SPEF
equal to R40's but for its date, no early balance swap and 1,301 hold buffers. The global route
stage ended at 18:47 with the same repair as R38 (163 cells resized, 887 hold buffers), and the
detailed route took the trunk as held wiring with its 118 patches (``FLW-0998``), and its first pass
found 6,335 violations as R38's did. The routed base top ended at 20:33 with 0 violations in the
router's report and the trunk's 118 patches in ``6_final.odb`` (``clk_tap_1_net`` now has an M2
patch on its VIA12 stack). The closure ended at 20:50: the post-route balance read 54.0 ps and
512.7 ps and swapped nothing, the hold repair went to +3.02 ps in func, +6.75 ps in shift and
+3.02 ps in func again with 3 hold buffers, and 6 nets were routed again, all as in R38. In the
closed top's sign-off, which started at about 20:50, the routing check had written an empty
violation list by 21:03 (R38: 100 minimum-area shapes). The closed top's sign-off ended at 21:42
with SIGNOFF PASS under the release bars, 29 passed (record included: cell area 4,388.4 um2, setup
+51.0 ps at SS, hold +3.0 ps at FF). Its drc check passed; the 39 V1.M2.EN.2 markers left in its
windows were all in R38's windows too, and those at the trunk's via stacks were gone. The recovered top's
sign-off then gave SIGNOFF PASS under the release bars, 30 passed, at 22:09.

R41 was cut off at about 22:18, when the machine's session ended, in the middle of the project
checks. In the recovered top's part the RVT share check had passed (67.6% of 25,215 cells) and the
idle power check had not run; the part with the four-state reset check, the scan shift, flat timing,
flat clock and the targets had written no status. R41 has no exit code and is not a release run.
Its four sign-off reports are complete, and both top configurations were recorded on its databases
(``signoff run --record --only bench,constrained,exceptions,placement,power,routing,size,slack``,
``-j 4``, 22:24 to 22:55, beside R42): ``runs/signoff.csv`` now
holds R41's setup, hold, power and wire length for ``vmu_top`` and ``vmu_top_eco``, in place of
R31's. The tile's rows stay R31's, which R38 and R41 repeated.

The trunk read 1,658.12 um in R41's tree database against 1,658.53 um in R35 to R40, with up to
0.09 um less on single nets (``clk_quarter_0_net`` 209.75 against 209.84 um). One
``extract_parasitics`` on a copy of R41's ``4_cts.odb``, written back, makes ``make top-trunk-wire``
read R39's figures net by net. The earlier runs read a database written after the in-session
extraction, which encodes the wires anew, so the 0.41 um lies in that encoding and not in the route.


R42: the release run of 1.1
---------------------------

R42 ran commit 473c5c8 (6824be2 with records and documents only) in a fresh clone with an empty
``build/``, with the same command and thread counts, from 22:22:51 to 02:48:44 on the next day
(4 h 26 min), with exit code 0. For the first 31 minutes the top's ``--record`` of R41 above
shared the machine.

============================== ========= ========= ==================================================
Part                           R42 ended R33 ended Result in R42
                               (+ h:mm)  (+ h:mm)
============================== ========= ========= ==================================================
Tile to GDS and views          0:33      0:46      stamps equal to R33's
Tile sign-off                  0:55      1:14      SIGNOFF PASS, 27 passed (release)
Top synthesis to tree          1:05      1:09      stamps equal to R41's; 118 trunk patches
Top global route               1:15      1:39      163 cells resized, 887 hold buffers
Tile recovery and sign-off     1:32      1:59      SIGNOFF PASS, 28 passed (release)
Top detailed route             2:45      3:20      0 violations (90 min)
Clock balance and closure      2:59      3:40      no balance swap; 3 hold buffers
Top recovery                   3:11      4:25      beside the closed top's sign-off
Top sign-off                   3:45      4:16      SIGNOFF PASS, 29 passed (release)
Top recovery sign-off          4:13      4:59      SIGNOFF PASS, 30 passed (release)
Project checks                 4:26      5:01      all pass
============================== ========= ========= ==================================================

Every stage stamp of the tile and the top flow equals R41's. The two recoveries' stamps differ,
since each hashes a SPEF, which carries a date, and the top's stamp follows the tile's. The four sign-off reports equal R41's figure by figure
and item by item, but for the RTL simulation's run time, and the 94 rows of ``runs/signoff.csv``
equal R42's reports. ``make top-trunk-wire`` reads R41's trunk net by net (25 nets, 1,658.12 um),
which meets the target of the same trunk in two runs from one placement. ``make handoff`` then ran
on R42's databases in 8 minutes, with ``make leakage``.

========================================== ============================== ==========================
Figure                                     R42 (release 1.1)              R33 (release 1.0)
========================================== ============================== ==========================
setup at SS, sign-off                      top +51.0 ps, recovered        +44.6 and +41.9 ps
                                           +46.3 ps
hold at FF, sign-off, func and shift       top +3.0 ps, recovered +3.9 ps +0.1 and +3.9 ps
flat hold at FF, func and shift            +3.0 and +3.0 ps               +0.1 ps
flat setup at SS                           +44.0 ps                       +36.5 ps
flat clock at SS                           insertion 512.7 ps, skew 54.0  575.0 and 75.9 ps
                                           ps
hold buffers (``hold_classes.tcl``)        tree 1,301, global route 887,  about 3,756
                                           closure 3: 2,191; operand      (operand inputs 3,058)
                                           inputs 1,547
routed cells of the top                    25,215                         26,772
top leakage at SS (``make leakage``)       closed 413.48 uW, recovered    407.7 and 266.3 uW
                                           267.10 uW
idle power                                 top 13.96%; recovered top      13.74% and 13.90%
                                           14.09%
RVT share of the recovered top             67.6%                          69.7%
SLVT share of the top, every stage         at most 1.4%                   at most 1.1%
========================================== ============================== ==========================

Both leakage figures stay over release 1.0's and stand in ``signoff/pending``; no sign-off limit
covers them, and the release verdicts are SIGNOFF PASS at all four configurations.
