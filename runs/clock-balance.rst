Clock balance on the routed top (R32)
=====================================

R22's closed top missed the flat skew limit, 103.8 ps against the specification's 100 ps, because
the detailed route gave the west half of the H-tree about 39 ps more wire than the east half (run
record Flat clock skew of R22). Upsizing a buffer on that path made it later. A swap to another Vt
keeps the footprint and the pins, so the wires stay exactly as routed.

The closure stage now starts with ``flow/top/clock_balance.tcl``. It times the routed top flat in
OpenSTA with the tile's netlist, the flow's extraction of both levels and the sign-off constraints
at SS, takes the same sinks as the flat clock check (33,148 register, latch and bank clock pins),
and then swaps one top buffer a step. Each step tries the LVT buffer nearest the root on the path
to the latest sink that the earliest sink does not share (to SLVT) and the one on the path to the
earliest sink that the latest does not share (to RVT), and keeps whichever lowers the skew more.
It stops at 80 ps or after ten steps. The closure ECO applies the swaps before its hold repair,
so the hold repair sees the balanced tree, and the swapped cells keep their wires and are not
routed again.

Run R32 ran the new stage on R22's routed top in scratch (commit 04e72c4's scripts, the stage's
inputs copied from R22), then the closure ECO, its release session and the final report, then
``signoff run --only timing`` and the project's flat checks on sign-off's extraction.

Steps
-----

The balance took 30 s after an 8-minute load::

    clock_balance: 33148 sinks, skew 103.8 ps (479.5 to 583.3 ps), earliest lanes[15].slice/issue_register.data_out[67]$_DFF_P_/CLK, latest lanes[2].tile/tag_op[9]$_DFF_P_/CLK, goal 80.0 ps
    clock_balance:   try clk_half_0 to SL: 98.1 ps
    clock_balance:   try clk_half_1 to R: 94.0 ps
    clock_balance:   try clk_half_0 to SL: 88.3 ps
    clock_balance:   try clk_quarter_1 to R: 84.2 ps
    clock_balance:   try clk_pair_0 to SL: 75.9 ps
    clock_balance:   try clk_pair_1 to R: 82.1 ps
    clock_balance: 3 cells swapped, skew 75.9 ps, insertion 575.0 ps

``clk_half_1`` and ``clk_quarter_1`` went to RVT, which delays the east half, and ``clk_pair_0``
to SLVT, which brings columns 0 and 1 in. After the second step the earliest sinks are tile 4 and
5's registers, and after the third the latest is bank 0's SRAM clock. The two tries of the first
step give R29's what-if figures (98.1 and 94.0 ps).

Results
-------

========================================= ================== ==================
Figure                                    R22 (R27 sign-off) R32
========================================= ================== ==================
flat skew at SS                           103.8 ps           75.9 ps
flat insertion at SS                      583.3 ps           575.0 ps
earliest sink                             479.5 ps           499.1 ps
tiles 0 and 1, min to max                 541.1 to 570.6     530.8 to 560.3
tiles 2 and 3                             554.0 to 583.3     544.0 to 573.4
tiles 8 to 15                             484.2 to 530.2     508.3 to 554.1
top flip-flops                            479.5 to 562.5     501.3 to 562.7
sign-off setup, SS                        +51.8 ps           +44.6 ps
sign-off hold, FF                         +0.2 ps            +0.1 ps
core_clk port-register skew, SS (47.15)   46.1 ps            35.4 ps
clock-pin slew, TT (60)                   49.1 ps            49.1 ps
flat hold, FF                             +0.2 ps            +0.1 ps
closure ECO                               2 buffers, 4 nets  2 buffers, 4 nets
========================================= ================== ==================

The flat figures come from the flat clock and flat timing checks on sign-off's netlist and
extraction. They equal the balance's own figures to 0.1 ps, so the flow's extraction serves the
balance. The worst hold path is the same scan link as in R22 (``banks[3].table_bank/mod_we[2]``
to ``lanes[14].slice/tile_in_valid``), now at +0.1 ps. The closure's hold repair, which works to
0 ps, found nothing new to repair.

Not checked
-----------

R32 timed and checked the top only. The layout checks, the recovery and the rest of sign-off ran
on the closed top in the full run R31. The balance does not look at the fast corner: the swaps
were chosen at SS, and the FF figures above are what the swaps gave.
