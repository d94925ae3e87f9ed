First full sign-off run from a clean checkout
==============================================

Run R15 is ``make signoff`` in a fresh clone with an empty ``build/``. It started on commit
c37da08 and was restarted once, after the tile's views, on commit aaeaf9d in the same clone. The
two commits differ only in the Makefile's sign-off target and in the closure ECO's hold margin,
neither of which the tile's stages read, so the tile kept its stages (each stage's stamp is named
by the content of its inputs). R16 is a sign-off of R15's top before the closure ECO, run beside
it. R17 tried two flow fixes on R15's placement, through the global route. Thread counts: tile
flow 8, top flow 4 and detailed route 12, tile sign-off ``-j 4``, R16 ``-j 4``.

Tile (R15)
----------

The tile's part ran beside the top's build and passed:

==================================== ================== ==================
Figure (sign-off)                    vmu_tile           vmu_tile_eco
==================================== ================== ==================
Verdict                              SIGNOFF PASS       SIGNOFF PASS
Setup, worst of modes and corners    +88.6 ps           +84.0 ps
Hold, worst of modes and corners     +6.2 ps (FF)       +6.1 ps (FF)
Leakage at TT                        19.2 uW            5.56 uW
Static IR drop                       0.16%              0.16%
RVT share                            1.6%               86.0%
DRC                                  0                  0
Wall time                            29 min             22 min ECO, 32 min
                                                        sign-off
==================================== ================== ==================

Every figure equals R7's and R12's: the tile's flow and its recovery repeat exactly at the same
thread count. The recovery swapped 12,876 cells in 263 rounds, as in R12. The same recovery with
the script made common to both levels (commit a37bad4) gave the same 13,115 RVT cells and the
same slacks on R15's tile.

Top base flow (R15)
-------------------

============================ =============== =============================================
Stage                        Elapsed         Result
============================ =============== =============================================
Synthesis and floorplan      about 4 min     17,772 cells, RVT 29.1%
Placement                    11 min          20,071 cells
Clock tree and repair        5 min 36 s      26,111 cells, 3,139 hold buffers
Global route and repair      8 min 36 s      0 overflow, 496 hold buffers
Detailed route               1 h 40 min      5,926, 516, 284, 15, 0 violations
Fill, report, GDS            4 min           26,611 cells, LVT 65.7%, RVT 33.2%, SLVT 1.1%
============================ =============== =============================================

The new grid's fixed vias (commit 21d800e) routed without a router violation, and the spine
needed one pass fewer than R11.

Closure ECO (R15)
-----------------

A fresh read of the sign-off constraints on the routed top, with the flow's extraction, gave::

    worst slack max 58.90
    worst slack min -16.27
    [INFO FLW-0991] 1 port buffers
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0046] Found 280 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 151 hold buffers.
    worst slack min 0.12
    [INFO FLW-0992] 306 nets to route again

The global route had repaired hold to +5 ps against a fresh read of the same constraints, so
the operand inputs lost about 21 ps between the global route's estimate and the extraction.
Their hold counts from the register nearest the registers' mean arrival, which the SDC picks as
it is read; in R16 that register (in lane 14) was clocked 40 ps ahead of the skid registers of
lane 9 at FF, and a bare input buffer (20 ps) stood between the port and the skid register.

The 306 nets sent the detailed router over the whole die again, on top of the old wires. Its
first two passes took 41 and 42 minutes and left 1,664 and 786 violations (the base route: 5,926
and 516). Nine tenths into the third pass, with 779 violations, it stopped::

    [ERROR DRT-1231] Pin lanes\[4\].slice/skid\[0\].operands.data_out\[52\]$_DFF_P_/D does not have access point
    Error: closure_eco.tcl, 153 DRT-1231
    make: *** [Makefile:110: signoff] Error 2

So ``make signoff`` ended with exit status 2 after 4 h 32 min, with the tile's part complete and
the top's closed variant, its sign-off and the project's checks not reached. The closure ECO now
takes off every signal wire once any net must be routed, and the router works from the global
route's guides as in the base flow, whose route converged (commit a0f2201). This costs a
full detailed route, about 1 h 40 min, which the fixes below aim to make unnecessary.

Sign-off of the base variant (R16)
----------------------------------

``signoff run -j 4`` on a configuration that names R15's base database (not committed; it
includes ``signoff/vmu_top.common.toml`` as the committed ones do):

================ ========= ==================================================================
Check            R11       R16
================ ========= ==================================================================
parasitics       fail      pass (the cells' names survive the SPEF)
power, ir        error     pass, static drop VDD 1.78%, VSS 1.31% (limit 2.0%)
structure        fail      pass (HTRANS[0] listed)
equiv, rtl       fail      pass (the tiles' scan_in held at 0)
electrical       fail      fail, 6 pins over 320 ps of slew at SS, worst
                           ``banks[1].table_bank/_249_/Y`` 361.5 ps; the scan ports pass
clocks           fail      fail, 32 of 7,001 clock pins over 60 ps at TT, worst
                           ``scan_lockup_4/CLK`` 84.5 ps (R11: 109.9 ps at the banks)
slack            fail      setup +58.4 ps (func, SS); hold -16.8 ps at FF from ``op_data[635]``
                           to ``lanes[9].slice/skid[1].operands.data_out[59]``, 293 endpoints
                           at FF, 45 at SS
drc              fail      pass on 208 windows (below)
================ ========= ==================================================================

Bench, coverage, mutants, gatesim, crossings, routing, lvs, grid, macros, placement, size, goals,
corners, sdc, constrained and exceptions passed as in R11.

Clock-pin slew
--------------

Read at SS with the flow's extraction, 82 clock pins of R15's top were over 60 ps. The worst
sat on ten leaves of 8 to 13 sinks spread over 60 to 80 um: the lockup latches beside the
tiles' scan_out pins, the banks' control registers and, on the leaves that also drive a bank's
clock pin, the registers far from it. Upsizing could not help the worst of them, which were
already driven by BUFx12f. ``flow/top/tree_repair.tcl`` now gives such a leaf a twin of its
driver on the same input net, which takes the half of the sinks farther from the driver (commit
3d91a2a). On R15's placement (R17) three rounds made 24 twins:

======================================== ========= =========
Clock tree of R15's placement            R15       R17
======================================== ========= =========
Pins over 60 ps at SS (placement est.)   74        0
Worst pin                                92.8 ps   58.0 ps
Hold buffers after the tree              3,139     3,085
======================================== ========= =========

The twin adds no stage, so the leaves stay balanced, and a twin of a gated leaf stays behind its
gate. Its effect on skew and on the extracted slews has not been measured past the tree.

Operand hold
------------

``flow/top/route_hold.tcl`` now (commit 1b38f12) sets the operand inputs' minimum input delay
20 ps below the SDC's for the global route's repair only, so that the margin covers the shift
seen above. On R17's tree the global route then found 1,209 hold misses and inserted 1,239
buffers (R15: 733 and 496), with no overflow, and took 16 minutes (R15: 8.5). Whether hold then
holds after the detailed route is not yet known: R17 was not routed in detail.

DRC
---

With the grid's stacks built from the technology's fixed vias (commit 21d800e), R16's DRC
passed on the 208 windows that it drew of the die's 1,040 (R11: three classes that stock blocks
do not break, M6.W.2, V7.M7.EN.1 and M7.W.5)::

    PASS  drc          3 of 3 items passed, 6012 s
            note: the deck ran on 208 of the die's 1040 windows; --seed draws others
            note: 65578 markers lie in 17 rules that stock blocks break too, and are not judged

The DRC took 100 minutes of R16's 103 at ``-j 4``. R16's verdict::

    SIGNOFF FAIL vmu_top_base (not signed off): 25 passed; failed: slack, clocks, electrical, record

Record failed because the preview's configuration has no row in ``runs/signoff.csv``, which is
kept for the committed configurations. Power at full load is 116.09 mW.

Project checks on the base layout (R16)
---------------------------------------

With R15 stopped, the project's checks were run on its base layout in the same scratch clone,
with the variables that name the top's netlist, database and parasitics pointed at the base
variant and R16's extraction:

============================== ============================================= =========
Check                          R16 (R15's base layout)                       R11
============================== ============================================= =========
Scan shift                     16 chains of 2,081 or 2,082, SCAN PASS        pass
Flat setup, func SS            +46.2 ps                                      +27.9 ps
Flat setup, shift SS           +648.7 ps                                     +617.0 ps
Flat hold, func FF             -12.2 ps, op_data[635] to lane 9's skid       -6.1 ps
                               register (TNS -486.3 ps)
Flat clock, func SS            insertion 535.5 ps, skew 57.4 ps              569.1, 86.8
Idle power                     top 13.70%, tile 0.84% (limit 15%)            13.16%
Channels, outline, SLVT        4.992 to 5.040 um; 2.6666; SLVT 1.1%          pass
============================== ============================================= =========

Flat hold fails on the same operand paths as sign-off's slack check, 4.6 ps less deep. The flat
reading times the tiles' netlists where sign-off reads their views; the difference was not
traced further.

Not run
-------

The closed variant's sign-off and its project checks, the top's leakage recovery and the hand-off
views. The top's RVT share after routing is 33.2%, under the 35% floor, so the top's recovery
(``make top-eco``, written in this session) is needed; it has not run on a top within its limits.
