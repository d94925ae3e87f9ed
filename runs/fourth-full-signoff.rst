Fourth full sign-off run from a clean checkout
==============================================

Run R31 built both levels from a fresh clone with an empty ``build/``. It ran ``make signoff`` in
two halves, so that the clock balance of R32 could join the closure stage while the top was being
routed. At 08:06 the first half ran ``make -j 2 signoff-tile top-route`` on commit e386d52: the tile
to GDS, its views, its sign-off and recovery, and the top to its detailed route. At 11:21, with the
route done, the clone was brought to commit 537918a and ``make signoff SIGNOFF_ARGS=--release``
ran, so every sign-off of this half applied the release bars. Every stage is stamped with a hash of
its inputs' content. The top's stamps up to the route carry the same hashes in R22 and in both
commits (synthesis ``24d395c5``, floorplan ``6e132384``, placement ``b91211ce``, tree ``603031d0``),
so the second half kept them and ran the closure stage, the sign-offs, the recoveries and the
project's checks. Thread counts as in R22.

The route came out as R22's. The detailed route's violation counts were the same in every pass
(6,478 after the first), the closure ECO added the same 2 slew buffers and routed the same 4 nets,
and the layout picture is the same image. R31's closed top is R22's with three Vt swaps.

Timeline and parts
------------------

============================== ========= ==================================================
Part                           Finished  Result
============================== ========= ==================================================
Tile to GDS and views          08:48     15,243 cells, as in R22
Top synthesis to tree          09:09     stamps as in R22
Top global route               09:36     0 overflow
Tile sign-off and recovery     10:05     both SIGNOFF PASS (first half, without the
                                         release bars)
Top detailed route             11:21     0 violations (105 min, with CI and scratch runs
                                         beside it)
Clock balance and closure      11:43     3 Vt swaps, skew 103.8 to 75.9 ps (flow
                                         extraction), 2 slew buffers, 4 nets routed
Tile sign-off, release         11:57     SIGNOFF PASS, 27 passed
Tile recovery sign-off         12:37     SIGNOFF PASS, 28 passed
Top sign-off, release          12:31     SIGNOFF FAIL on levels and record (below)
Project checks                 12:45     all pass
Top sign-off, release, again   13:35     SIGNOFF PASS, 29 passed (-j 8, beside the
                                         recovery's sign-off)
Hand-off                       13:43     ``make handoff``: four folders of 11 files
Top recovery and sign-off      13:49     9,692 swaps, RVT 69.7%, SIGNOFF PASS, 30 passed
                                         (release)
============================== ========= ==================================================

The failed top sign-off
-----------------------

In the second half the tile's sign-off ran again, beside the top's, because the top was already
built. The top's run read the tile's report before the tile's run had written it::

    FAIL  levels       0 of 1 items passed, 0 s
            fail vmu_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       25 of 26 items passed, 0 s
            fail power_mw: 37.593, recorded as 116.83 (within 2.34)

37.6 mW is the unit's power without the sixteen tiles (16 x 4.95 mW). Every other check passed,
among them timing, electrical, clocks, DRC and LVS. In a run from an empty ``build/`` the tile's
runs end long before the top is routed, so this was a fault of the split run, but ``make
signoff`` did not say that the top's sign-off depends on the tile's. Commit 433110c makes the top's
sign-off wait for the tile's runs and the project's checks for the top's sign-off. The top's
sign-off was then run again on the same databases with ``--release``, in an output folder of its
own (``build/signoff/vmu_top_release``), once the tile's report stood.

Results
-------

================================= ==================== ==================== ====================
Figure                            R22 (R27, R28)       R31 closed           R31 recovered
================================= ==================== ==================== ====================
verdict                           PASS (R27, R28)      PASS, --release      PASS, --release
setup at SS (sign-off)            +51.8 ps             +44.6 ps             +41.9 ps
hold at FF (sign-off)             +0.2 ps              +0.1 ps              +3.9 ps
flat skew, insertion at SS        103.8, 583.3 ps      75.9, 575.0 ps       (same tree)
flat setup, hold                  +39.5, +0.2 ps       +36.5, +0.1 ps       not run
core_clk port-register skew, SS   46.1 ps              35.4 ps              35.5 ps
power at TT                       116.83 mW            116.83 mW            112.4 mW
IR drop, VDD                      1.78%                1.78%                1.69%
worst slew, SS                    291.9 ps             291.9 ps             292.4 ps
cells, RVT                        26,772, 33.5%        26,772, 33.5%        26,772, 69.7%
idle power                        13.74%               13.74%               13.90%
================================= ==================== ==================== ====================

The tile and its recovery gave R22's figures exactly (setup +88.6 and +84.0 ps, hold +6.2 and
+6.1 ps, RVT 86.0%, idle 0.84% and 0.67%). The record check passed in all four release
runs against the rows of ``runs/signoff.csv`` that R22, R27 and R28 wrote: the top's setup slack
moved by 7.2 ps, inside the record's 18.9 ps.

After the release runs, ``signoff run --only slack --record`` on both top configurations wrote
R31's slack figures into ``runs/signoff.csv`` (the top's setup and hold, the recovered top's setup).
Every row of the file then equals R31's figures to within 0.1%.

Every project check passed: the four-state reset check, the scan shift through 16 chains, flat
timing in both modes (setup +36.5 ps at SS, hold +0.1 ps at FF), the flat clock (75.9 ps, 575.0
ps), utilization 58.50%, channels 4.992 to 5.040 um, outline 2.6666, the SLVT share at every
stage, idle power, and the RVT share and idle power of both recoveries.

Clock leaves of the closed top (``make top-clock-leaves``, sign-off's extraction): 973 leaves, the
farthest driver 18.8 um from its sinks' centroid (``clknet_3_2_0_clk_gated_221``, 6 sinks). The
worst clock-pin slew is 53.5 ps at TT (bank 0's SRAM clock pin; 49.1 ps at the registers, which
sign-off judges against 60 ps) and 63.1 ps at SS, where 11 register clock pins of lane 1's result
buffer exceed 60 ps. Sign-off's limit is at TT, and neither the specification nor the constraints
set one at SS.

Not checked
-----------

The recovered top's setup slack (+41.9 ps) and worst slew (292.4 ps) are slightly worse than the
closed top's (+44.6 ps, 291.9 ps), as RVT cells are slower; both stay inside the same limits, which
the recovery holds as floors. The first half's tile sign-offs ran without the release bars. The release verdicts of the tile and
its recovery come from the second half. The flat checks ran at SS and FF only, as before.
