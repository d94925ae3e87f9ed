Fifth full sign-off run from a clean checkout
=============================================

Run R33 built both levels in one piece: a fresh clone of commit e896528 with an empty ``build/``,
and one command, ``make -j 2 signoff SIGNOFF_ARGS=--release``, started at 14:35 and ended at 19:39
(5 h 04 min) with exit code 0. Every sign-off applied the release bars. The flow and checks at
e896528 are those of 537918a with the order of the sign-off parts of 433110c; the later commits
changed only documents. Thread counts as in R22 and R31 (tile flow 8, top flow 4, the top's
detailed route and closure 12, tile sign-off -j 4, top sign-off -j 12). A CI dry run of the same
commit (``.ci/run`` with an empty HOME, 19.8 minutes, passed) ran beside it from 15:31 to 15:51.

This is the run that the release names. R31, the fourth full run, gave the same verdicts, but in
two invocations at two commits, and its top sign-off had to be repeated (run record Fourth full
sign-off run from a clean checkout).

Timeline
--------

============================== ========= ==================================================
Part                           Finished  Result
============================== ========= ==================================================
Tile to GDS and views          15:21     15,243 cells, stamps as in R31
Top synthesis to tree          15:44     stamps as in R22 and R31 (synthesis ``24d395c5``,
                                         floorplan ``6e132384``, placement ``b91211ce``,
                                         tree ``603031d0``)
Tile sign-off                  15:49     SIGNOFF PASS, 27 passed (release)
Top global route               16:14     0 overflow
Tile recovery and sign-off     16:34     SIGNOFF PASS, 28 passed (release); RVT check passes
Top detailed route             17:55     0 violations (100 min); the violation counts of every
                                         pass equal R31's
Clock balance and closure      18:15     the same 3 Vt swaps as R31 (clk_half_1 and
                                         clk_quarter_1 to RVT, clk_pair_0 to SLVT), skew 103.8
                                         to 75.9 ps (flow extraction)
Top sign-off                   18:51     SIGNOFF PASS, 29 passed (release), at the first run
Top recovery                   19:00     leakage recovery on the closed top
Top recovery sign-off          19:34     SIGNOFF PASS, 30 passed (release); RVT and idle
                                         checks pass
Project checks                 19:36     all pass (xprop, scan shift, flat timing, flat
                                         clock, utilization, channels, outline, SLVT, idle)
``make signoff`` ends          19:39     every part 0
============================== ========= ==================================================

The top's sign-off started only after the tile's two runs had ended (the order of 433110c), and
read the tile's report: the levels and record items that failed in R31's first top run passed here.

Results against R31
-------------------

Each configuration's sign-off report was compared with R31's, figure by figure (113 figures for the
tile, 118 for the recovered tile, 121 for the top, 126 for the recovered top). Every figure is equal
but one: the RTL simulation's run time (for example 22.96 s in R31 and 22.72 s in R33 for the top).
The project's checks printed the same figures as R31:

========================================== ======================================
Figure                                     R33 (equal to R31)
========================================== ======================================
verdicts, release                          PASS at vmu_tile (27), vmu_tile_eco
                                           (28), vmu_top (29), vmu_top_eco (30)
setup at SS, sign-off                      tile +88.6 ps, top +44.6 ps, recovered
                                           top +41.9 ps
hold at FF, sign-off                       tile +6.2 ps, top +0.1 ps, recovered
                                           top +3.9 ps
flat setup at SS, func                     +36.5 ps (top only); +88.6 ps inside the
                                           tiles
flat hold at FF, func                      +0.1 ps (top only); +6.2 ps inside the
                                           tiles
flat clock at SS                           insertion 575.0 ps, skew 75.9 ps over
                                           33,148 registers
scan shift                                 16 of 16 chains, 33,298 scan flip-flops
idle power                                 tile 0.84%, top 13.74%; recovered
                                           0.67% and 13.90%
RVT share after recovery                   tile 86.0%, top 69.7%
power at TT                                116.83 mW (recovered 112.4 mW)
========================================== ======================================

``runs/signoff.csv`` was not rewritten: the release runs compare each figure with it, and every one
of the four passed its record item.

Hand-off
--------

``make handoff`` ran on R33's databases after the run, at commit e896528 (19:40 to 19:50, exit
code 0): four folders of eleven files, each with its manifest. Its leakage step printed R31's
figures (standard cells at SS: tile 167.73 to 56.84 uW, top 407.70 to 266.28 uW; at TT 17.21 to
5.21 and 42.96 to 27.31 uW; at FF 9.33 to 3.41 and 23.81 to 15.47 uW). Against R31's hand-off, each
file has the same size; the GDS files differ only in their date records and the SPEF files only in
their ``*DATE`` line, and the three SPEF files of a folder (SS, TT, FF) have one checksum, as in
R31. ``make top-clock-leaves`` then gave R31's figures as well: 973 leaves, largest driver to sink
centroid 18.8 um; clock-pin slew worst 63.1 ps at SS (11 pins over 60 ps, no limit there) and
53.5 ps at TT (bank 0's SRAM pin, none over 60 ps).

What stands
-----------

The run took 5 h 04 min, so a session that starts it first lands with 56 minutes of its six hours
left, 4 minutes short of the hour asked for the full run. The top's detailed route takes 100
minutes; after the closure, the top's sign-off (36 min), its recovery (9 min, on that sign-off's
extraction) and the recovery's sign-off (34 min) follow one another, with the project's checks
beside the last two.

R33 changes none of the open items of R31: the top's hold margin of +0.1 ps at FF (scan link from
bank 3's wrapper into lane 14's slice), the operand inputs' hold buffers at the global route, and
the 63.1 ps clock-pin slew at SS where no limit is set.

The layout picture drawn from R33's closed top (``flow/top/layout_dump.tcl`` and
``flow/top/layout_image.py``) is byte for byte the committed ``runs/top_layout.png`` of R31.
