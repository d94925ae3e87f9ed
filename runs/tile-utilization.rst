Tile at 58% utilization
=======================

Run R7, on commit f4013d9, 8 threads: ``make tile-views`` from synthesis, then
``signoff run signoff/vmu_tile.toml --record``.

The first routed tile (R5) met timing with room to spare but filled only 53.4% of its core, against
the specification's 58%. The size had been derived from an estimate of 2,490 um2 of cells after the
tree and repair, and the routed tile held 2,286 um2. The tile was made smaller on the same outline
relation (W = (16 H + 299) / 24, H in row pairs, W on the site and M5 track grid), from
61.776 x 73.98 um to 59.616 x 70.74 um, which moves the die from 533.208 x 199.96 um to
515.928 x 193.48 um. Nothing else in the tile flow changed.

Placement reported the expected figure::

    Design area 2264 um^2 57% utilization.

and the sign-off run ended::

    SIGNOFF PASS vmu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

======================================= ===================== =====================
Figure (sign-off)                       R5, 61.776 x 73.98 um R7, 59.616 x 70.74 um
======================================= ===================== =====================
Cells placed                            15,247                15,243
Cell area                               2,286.2 um2           2,282.7 um2
Cell area over core area                53.4%                 57.9%
Setup slack, func, SS                   +38.0 ps              +88.6 ps
Hold slack, FF (func and shift)         +6.9 / +8.8 ps        +6.2 / +6.2 ps
Clock insertion, SS, and skew           161.1 ps, 28.4 ps     168.0 ps, 22.5 ps
Static IR drop                          0.20%                 0.16%
DRC                                     0                     0
Power (workload, TT)                    4.98 mW               4.95 mW
======================================= ===================== =====================

Sign-off's own utilization figure is 58.5%, because it counts the area differently from the
cell-over-core ratio above. The better setup slack comes from shorter wires in the smaller tile.
The hold slack at FF stays thin at 6.2 ps, and flat timing through the top is expected to read it
a few picoseconds worse.

The run was recorded with ``--record``, which wrote ``runs/signoff.csv``, and the tile's pending
row was removed. The views for the top (``build/tile/views``) were written one corner a session:
the slow view's insertion is 147.1 ps (132.6 to 157.6 ps), the fast view's 87.8 ps.
