Top route on the routed tile
============================

Run R9: ``make top-route`` on commit 205031a (the flow of c09b7c4 with the
bank clock fix), 4 threads for every stage but the detailed route, which had 12 (df19520). The top
was built from synthesis on the rebuilt tile's views (R7), with the global-route fix of R8.

Placement and clock tree
------------------------

Synthesis gave 17,772 cells, placement 20,089 (LVT 74.2%, RVT 25.8%, no SLVT). The post-tree step
first found the register tree deeper than the tile's::

    [INFO FLW-0974] tile insertion 146.7 ps, tile flip-flops at 487.9 ps, latest register leaf at 538.5 ps

With the register roots on the pair buffers the latest leaf came at 538.5 ps, one stage of tile-pin
delay followed and the derated insertion reached about 600 ps. The roots were moved up to the
quarter buffers, which left the tile pins undelayed::

    [INFO FLW-0974] tile insertion 146.7 ps, tile flip-flops at 501.7 ps, latest register leaf at 498.9 ps
    [INFO FLW-0979] register target 501.7 ps
    [INFO FLW-0976] 662 leaf buffers, leaves from 486.8 to 524.8 ps

A first pass of this tree put every table bank on a gated leaf (bank 0 behind lane 0's result-entry
gate), which the gate-level workload of the idle-power check caught as a result mismatch. The bank
step now takes only leaves with no clock gate above them::

    [INFO FLW-0972] banks\[0\].table_bank/ram clock on clknet_1_1__leaf_clk_registers_0_net_regs, driver 33.5 um away

The flat clock script on the tree database (placement parasitics for the top, the routed tile's
extraction inside) read:

============================ ========= ========= =========
Registers, SS, derated       Min (ps)  Max (ps)  Count
============================ ========= ========= =========
Tile flip-flops              492.7     543.4     26,320
Top flip-flops               485.3     546.3     6,808
Table bank clock pins        533.2     559.4     4
Every register               485.3     559.4     33,148
============================ ========= ========= =========

That is 559.4 ps of insertion against 595 ps and 74.2 ps of skew against 100 ps. Repair after the
tree added 4,292 hold buffers (most on scan links) and left setup at +0.03 ps with the scan controls
held at 0, for 26,973 cells (SLVT 0.7%).

Route
-----

The global route ended without overflow in 6 min 43 s, and its repair left setup at +3.3 ps and
added 770 hold buffers::

    Total          5049433        719020           14.24%             0 /  0 /  0

Detailed routing (12 threads) ended its first pass after 36 minutes with 7,255 violations, nearly
all of them on M2 to M4 among the spine's cells, not over the tiles::

    [INFO DRT-0199]   Number of violations = 7255.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       21    159      0    391      0    182      0     77      0     85      0      3
    Recheck              7   1226      0    873      0    213      0    122      0     71      0     28
    Short                0    891     34    191      3    143     16    142      9    135      1      0
    eolKeepOut           0   1128      0    189      0    198      0     19      0     18      0      0

The second pass took about 50 minutes for each 100% and had brought the count to 4,328 at its
half-way point when the run was stopped, because it could not end in this session. An earlier
start of the same stage at 4 threads had done 10% of the first pass in 11 minutes.

Checks on the tree database
---------------------------

With no routed top, the project's checks ran on the tree database, with the top's parasitics
estimated from placement and the routed tile's own extraction. None of these is a sign-off figure.

=================================== =========================================================
Check                               Result
=================================== =========================================================
Scan shift, 16 chains               2,081 flip-flops each (2,082 in chains 3 and 11), SCAN PASS
Flat setup, func, SS                -15.6 ps, op_valid and res_ready to the clock-gate enables
                                    of lanes 0, 1, 14 and 15 (the route stage's own repair
                                    reached +3.3 ps at global route, top alone)
Flat hold, FF, func and shift       +4.4 ps in both (inside a tile +6.2 ps, tile to top +4.6 ps)
Flat setup, shift, SS               +498.2 ps
Flat insertion and skew, SS         559.4 ps and 74.2 ps
Channels, outline                   4.992 to 5.040 um; 515.928 x 193.48 um, 2.6666
SLVT share, synthesis to route      0% to 0.7%
Idle power against full load        tile 0.84% (routed tile), top 14.06% (2.99 mW of 21.29 mW)
=================================== =========================================================

Diagnosis and next step
-----------------------

The violations sit where the spine is densest. ``runs/top_layout.png`` (drawn from the global
route's database by ``flow/top/layout_dump.tcl`` and ``flow/top/layout_image.py``: tiles grey,
banks blue, cells green, clock buffers orange, trunk and taps red) shows the spine's cells crowded
in bands along its north and south edges, beside the tile pins, while the middle of the spine is
nearly empty. The spine holds the top's 29,323 cells after the
global route's repair, 5,062 of them hold buffers (4,292 after the tree and 770 at global route),
most of them on scan links, where a bare wire joins two flip-flops. The next run should take
density out of the spine before detailed routing: fewer scan-link hold buffers (chains ordered
so that each link's two flip-flops share a leaf), and cells spread over the whole spine height,
for example with a lower placement density or with the slices' registers kept off the edge bands.
Judging it needs the global route's congestion map of the spine's M2 and M3, which was not drawn.

Not run
-------

Detailed routing did not end, so there is no routed top, no GDS, no top sign-off and no extracted
figure for the top. The flat checks, the scan shift and the idle-power check ran on the tree
database only.
