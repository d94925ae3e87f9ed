Top global route over the tiles
===============================

Run R8: global routes of the top's placed and tree databases in scratch sessions, 3 threads each,
with the routing range of ``flow/top/route_hold.tcl`` (signal layers M2 to M8, M8 at no capacity),
then the change tested in the flow. They started from the state of R6, where the route stage
overflowed by 2,461 over the north tiles.

Diagnosis
---------

The overflowing routing cells lay in rows under the M8 straps over the tiles, where the grid's
M6-to-M8 via stacks leave an M7 pad every 1.28 um. The database shows them as single cuts::

    via6_7_59616_288_1_1_1280_1280 10304 ...
    via7_8_59616_288_1_1_1280_1280 10304 ...

Each pad is 0.288 um wide, far narrower than the free track space between pads, but the global
router gave every routing cell (0.57 um) that held one no vertical capacity on M7. A wire that
starts in such a column cannot step aside over a tile, because M2 to M6 are the tile's and M8 has
no capacity, so it has to detour through the edge margin or the spine. With the pads over the north
tiles deleted in a scratch session the overflow fell, and what was left were horizontal jogs of
operand wires over the north tiles:

=========================================== ============ ============ ==================
Global route of R6's tree database          M7 overflow  M6 overflow  Total overflow
=========================================== ============ ============ ==================
As built, no extra iteration                5,848        2,362        9,537
North pads deleted, no extra iteration      1,551        2,352        5,230
North pads deleted, 15 extra iterations     0            0            840
=========================================== ============ ============ ==================

The remaining jogs came from operand ports placed at an even step across the tile, about half of
them in a pad column, and from the platform's 25% reduction of every layer. Guides of the placed
database showed an operand wire leaving its own column at the top of the tile because the column
was full, although it held only two wires.

Fix
---

* ``flow/top/pdn.tcl``: the tile stacks stand every 3.84 um instead of 1.28 um, still in the same
  columns on every strap of a tile. That is 15 stacks a strap instead of 47.
* ``flow/top/pins.tcl``: the operand and result ports are placed a second time once the grid exists
  (``POST_PDN_TCL``), on M7 tracks at least 0.6 um from every pad over their tile, spread evenly
  in lane order.
* ``flow/top/route_hold.tcl``: M7 gets no reduction in the global route. It carries only the
  straight operand and result wires over the tiles, with no cell pins below it.

=========================================== ================ =================
Global route of the new placed database     No extra         20 extra
                                            iteration        iterations
=========================================== ================ =================
Platform reduction of 25% on M7             3,841            877
No reduction on M7                          3,295            1
=========================================== ================ =================

In the flow (run R9) the route stage's global route, with its 30 extra iterations, ended with no
overflow in 5 min 24 s::

    Total          5049433        718680           14.23%             0 /  0 /  0

Not tried
---------

The stacks' effect on the top's IR drop is judged by sign-off's ir check in R9, not here. Spreading
the stacks further, or placing them to the ports' gaps, was not needed.
