Flat clock skew of R22
======================

The flat clock check times core_clk from the port to every register of the unit at SS, late and
derated, with both netlists and their sign-off parasitics. In R22 (closed top) it read an insertion
of 583.3 ps and a skew of 103.8 ps, against the specification's 100 ps. R18 read 534.8 and 77.3 ps.
The early end rose by 21.9 ps (457.6 to 479.5 ps), as the leaf-group pad of R24 intended, but the
late end rose by 48.5 ps. All of that comes from the H-tree's wires: 9.2 ps on the trunk, which
every register shares, and 39.3 ps on the west half.

Run R29 timed both runs again with the flat-clock recipe's commands on their sign-off netlists and SS
parasitics (OpenSTA, 4 threads). Every one of the 33,148 arrivals came out as in the two runs'
per-register lists. The stage figures below come from those sessions, and the routes from each
run's routed top (``closed/6_final.def``).

Groups
------

================ ================= ================= ==============
Group            R18, min to max   R22, min to max   Moved
================ ================= ================= ==============
tiles 0 and 1    491.9 to 521.3    541.1 to 570.6    +49.2 to +49.3
tiles 2 and 3    505.5 to 534.8    554.0 to 583.3    +48.5
tiles 4 and 5    470.0 to 499.4    499.1 to 528.6    +29.1
tiles 6 and 7    476.3 to 505.8    502.7 to 532.3    +26.5
tiles 8 to 15    478.8 to 525.0    484.2 to 530.2    +3.1 to +5.4
banks            502.7 to 527.0    508.1 to 574.8    +47.8 (bank 0)
top flip-flops   457.6 to 530.3    479.5 to 562.5    +21.0 (mean)
every register   457.6 to 534.8    479.5 to 583.3    +21.5 (mean)
================ ================= ================= ==============

All figures are in ps. The tile netlist and its parasitics are the same in both runs, and so are
the places of every H-tree buffer, so each tile moved with its column tap. The east half (tiles 8
to 15) moved by 3 to 5 ps, the trunk's 8.7 ps less what its own wires gave back. In R22 the west
half spans 499.1 to 583.3 ps and the east half 479.5 to 530.2 ps.

The late end
------------

``lanes[2].tile/tag_op[9]`` is the latest register in both runs. Its path, stage by stage (cell
delay of the driver, wire delay to the next input, load on the driver and slew at that input):

========================= ============= ============= ============= ============== =======
Driver                    Cell          Wire          Load (fF)     Slew in        Moved
                          R18 / R22     R18 / R22     R18 / R22     R18 / R22
========================= ============= ============= ============= ============== =======
core_clk (port)           6.6 / 6.6     0.0 / 0.0     2.9 / 2.9     21.0 / 21.0    0.0
clk_trunk_0               22.9 / 23.3   13.3 / 18.2   15.4 / 19.8   45.4 / 60.3    +5.3
clk_trunk_1               27.2 / 29.3   18.6 / 18.4   16.5 / 16.3   60.9 / 60.6    +1.9
clk_trunk_2               30.6 / 30.3   10.7 / 10.1   15.0 / 13.9   40.0 / 37.7    -0.9
clk_root                  29.8 / 30.0   5.9 / 8.6     15.7 / 20.3   29.3 / 38.9    +2.9
clk_half_0                24.0 / 26.2   10.7 / 28.2   11.5 / 20.7   36.9 / 88.3    +19.7
clk_quarter_0             33.0 / 40.1   30.6 / 40.7   43.6 / 41.5   102.7 / 128.3  +17.2
clk_pair_0                37.3 / 39.6   13.2 / 13.1   19.3 / 19.9   49.3 / 50.2    +2.2
clk_tap_1                 32.5 / 32.6   6.8 / 6.9     21.2 / 21.3   37.0 / 37.3    +0.2
tile (gate, region, leaf) 158.6 / 158.6 22.5 / 22.5   as before     as before      0.0
register clock pin        534.8 / 583.3                                            +48.5
========================= ============= ============= ============= ============== =======

Two stages carry 36.9 ps of the 48.5. The wire from ``clk_half_0`` to ``clk_quarter_0`` went from
10.7 to 28.2 ps, and its slew of 88.3 ps then slows ``clk_quarter_0`` itself by 7.1 ps. The wire
from ``clk_quarter_0`` to ``clk_pair_0`` gained 10.1 ps with slightly less cap, because its branch
moved to lower metal (below). Bank 0's SRAM clock hangs on the same far end of
``clk_quarter_0_net`` (``clk_registers_0``), so it moved by 47.8 ps as well. No cell changed size
along the path, and the tiles' own trees are unchanged.

The growth is wire, not load. The pin loads are those of R18, and the extra cap is either coupling
to signal wires on the next track or a longer route on a more resistive layer:

================= ============================ ============================ =========== ===========
Net               R18 route                    R22 route                    Cap (fF)    R (ohm)
                                                                            R18 / R22   R18 / R22
================= ============================ ============================ =========== ===========
clk_trunk_0_net   102.8 um, M6 at y 105.5      107.5 um, M6 at y 107.9      13.2 / 17.6 1498 / 1588
clk_root_net      101.0 um, M4 at y 96.3       the same                     11.2 / 15.8 1991 / 1991
clk_half_0_net    87.9 um, M6 at y 93.5        122.5 um, M4 at y 75.2 and   9.2 / 18.4  1914 / 2414
                                               two 21 um drops on M5
clk_quarter_0_net 240.3 um, 125.1 um on M6     252.5 um, 70.8 um on M6 and  35.3 / 33.1 4199 / 5177
                                               127.7 um on M4
================= ============================ ============================ =========== ===========

The coupling part of the cap tells where the extra wire sits. ``clk_root_net`` has exactly R18's
route, yet its coupling went from 0.3 to 7.0 fF, of which 6.8 fF is ``net4085``, a placement
repeater net of the ``command_write_data[6]`` input of banks 2 and 3. That net now runs 64 um on the
next M4 track (y 96.252 against 96.300), where in R18 it ran on M2. ``clk_trunk_0_net`` moved 2.4 um
north on M6 and now shares 40 um with ``net4169``, a repeater net toward bank 1's
``command_write_data`` register, which adds 4.8 fF. ``clk_half_0_net`` lost its M6 track along y
93.5, where ``net4080`` now runs from x 179.4 to 189.3 um and ``clk_pair_1_net`` runs alongside at y
94.0. It dropped 21 um south on M5 at both ends and ran 79.5 um on M4, on the very track that bank
1's ``mod_data[98]`` used in R18, between ``mod_data[98]`` and ``mod_data[96]``. Those two add 7.3
fF of coupling, and the detour adds 0.5 kohm. The repeaters of both ``command_write_data`` nets
stand in or next to the H-tree's buffer row (``place4085`` and ``place4086`` at y 96.7,
``place4169`` and ``place4170`` at y 104.0), and the flow routes the tree with the signals (layers
M4 to M7, no rule of its own), so its wire changes from run to run. The figures are the same in the
flow's extraction and in the sign-off SS extraction.

The early end
-------------

The earliest register in R22 is ``lanes[15].slice/issue_register.data_out[67]`` on the east half
(R18 489.5 ps, R22 479.5 ps). It shares the trunk with the late path up to ``clk_root``, which is
8.7 ps later in R22, and then gains back 18.7 ps:

================================= ============= ============= ============= =======
Driver                            Cell          Wire          Load (fF)     Moved
                                  R18 / R22     R18 / R22     R18 / R22
================================= ============= ============= ============= =======
port to clk_root (5 stages)       117.1 / 119.5 48.0 / 54.3   as above      +8.7
clk_half_1                        24.5 / 27.2   18.2 / 13.8   19.5 / 18.4   -1.7
clk_quarter_1                     36.8 / 34.9   18.4 / 19.1   38.1 / 37.1   -1.2
clk_registers_7 to its leaf       107.9 / 107.8 10.3 / 8.8    as before     -1.6
issue_register.gate (ICGx1)       32.3 / 31.3   0.6 / 0.6     2.9 / 2.7     -1.0
clkbuf_0_clk_gated_226            28.7 / 30.2   12.8 / 3.7    22.2 / 23.1   -7.6
clkbuf_3_2_0_clk_gated_226        29.3 / 26.7   4.5 / 1.6     10.7 / 10.7   -5.5
register clock pin                489.5 / 479.5                             -10.0
================================= ============= ============= ============= =======

The gated tree below the issue register's clock gate was rebuilt with R22's clock tree, and its
wires are shorter. R18's earliest register (bank 1's ``read_valid``) now reads 516.2 ps against
457.6 ps.

Fix
---

Upsizing does not help on the routed database. With the routed parasitics kept, each swap below
was timed in R29's session on R22 with ``replace_cell``, and every upsize made the late end later. The
likely cause is the larger cells' own delay and input cap, because these stages are limited by the
wire's resistance, which a stronger driver does not change. A swap to SLVT keeps the footprint and
pins, and it does bring the west half in:

=============================================== =========== =========== ========= ======== ======
Change on R22's routed top                      Tiles 0, 1  Tiles 2, 3  Latest    Earliest Skew
=============================================== =========== =========== ========= ======== ======
as routed                                       570.6       583.3       583.3     479.5    103.8
clk_half_0 to BUFx16f                           572.9       585.6       585.6     479.5    106.1
clk_half_0 to BUFx24                            577.1       589.8       589.8     479.5    110.4
clk_quarter_0 to BUFx24                         576.1       588.8       588.8     479.5    109.3
clk_root to BUFx24                              575.7       588.4       588.4     484.5    103.9
clk_half_0 to SLVT                              564.9       577.6       577.6     479.5    98.1
clk_half_0 and clk_quarter_0 to SLVT            555.0       567.7       567.7     479.5    88.2
west path to SLVT (5 buffers)                   538.9       551.0       559.4     479.5    79.9
clk_half_1 to RVT                               570.6       583.3       583.3     489.2    94.0
west path to SLVT and clk_half_1 to RVT         538.9       551.0       559.4     483.6    75.8
=============================================== =========== =========== ========= ======== ======

The west path is ``clk_half_0``, ``clk_quarter_0``, ``clk_pair_0``, ``clk_tap_0`` and ``clk_tap_1``.
Swapped to SLVT, it brings the tile pins of columns 0 and 1, and every register behind them, in by
31.7 and 32.3 ps. Bank 0's SRAM clock (559.4 ps) then becomes the latest pin, so ``clk_registers_0``
would be the next buffer to swap. Swapping ``clk_half_1`` to RVT as well delays the east half by 9.7
ps, but it takes only 4.1 ps more off the skew, because tile 4's registers (15.5 ps earlier after
the swap) then set the early end. Five cells do not move the SLVT share. This is an ECO of the kind
the leakage recovery already runs on the closed database, but it treats the symptom and shifts the
west half about 32 ps against the east, so setup and hold between the halves must be timed again.

The flow fix is to route the H-tree before the signals. Its nets (``clk_trunk_*``, ``clk_root``,
``clk_half_*``, ``clk_quarter_*``, ``clk_pair_*`` and ``clk_tap_*``) would get a non-default rule
with double spacing on M6 and M7 (``create_ndr``, ``assign_ndr -net``), be routed first and then
be held fixed, so that no signal can take their tracks or run on the next one. If the tree came
out as in R18, the stage figures above put the late end near 535 ps and the early end near 471 ps,
a skew of about 64 ps, and it would no longer change from run to run.

Not checked
-----------

No fix was written, placed or routed, and the figures in the last table come from swaps in one
STA session on R22's parasitics. Setup and hold at FF after the Vt swap were not timed, and R22's
top holds at only +0.2 ps at FF. Whether M6 has room for ``clk_half_0_net`` along y 93.5 with a
spacing rule was not checked, and neither was the router's behaviour on fixed, pre-routed nets.
The estimate of about 64 ps for the flow fix assumes R18's wires and ignores any other register
that might then set an extreme. Why the router moved ``clk_half_0_net`` was not traced beyond the
tracks listed above.
