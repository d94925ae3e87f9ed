Second full sign-off run from a clean checkout
===============================================

Run R18 is ``make signoff`` in a fresh clone of commit 7d9121d with an empty ``build/``, started
once and not restarted. It ran every part to its end in 5 h 10 min (19:23 to 00:33) and exited
with status 2, because the top's sign-off failed and the top's leakage recovery stopped on its
misses::

    signoff part tile: 0
    signoff part top: 1
    signoff part checks: 0
    signoff part top_eco: 1
    make: *** [Makefile:120: signoff] Error 1 R19 and R20 are scratch runs on R18's databases that tried the fixes which followed. Thread
counts: tile flow 8, top flow 4 and detailed route 12, tile sign-off ``-j 4``, top sign-off
``-j 12``.

Timeline and parts
------------------

============================== ========= ==================================================
Part                           Finished  Result
============================== ========= ==================================================
Tile to GDS and views          20:10     15,243 cells, same stages as R7
Tile sign-off and recovery     21:17     both SIGNOFF PASS, every figure equal to R15
Top synthesis to placement     20:26     17,772 and 20,071 cells
Top clock tree                 20:31     24 leaf twins, 3,085 hold buffers
Top global route               20:48     0 overflow, 1,209 hold misses, 1,239 buffers
Top detailed route             22:11     5,939, 495, 295, 15, 0 violations (82 min)
Top closure ECO                23:35     6 cells, full detailed route (80 min)
Top sign-off                   00:21     SIGNOFF FAIL, two misses listed, two fails of
                                         bookkeeping (below)
Top recovery and its sign-off  00:29     recovery stopped before any swap (below)
Project checks                 00:33     all pass
============================== ========= ==================================================

Top sign-off (R18, closed variant)
----------------------------------

=================== ======================= =============================================
Check               R16 (R15's base)        R18 (closed variant)
=================== ======================= =============================================
slack               hold -16.8 ps at FF     setup +29.6 ps (func, SS), hold +1.6 ps (FF)
electrical          6 pins, 361.5 ps        2 pins over 320 ps at SS, 343.7 ps worst
clocks              32 pins, 84.5 ps at TT  7 of 7,001 pins over 60 ps at TT, 73.3 ps
power, ir           116.09 mW, 1.78%        116.45 mW, 1.78% VDD
drc                 0 on 208 windows        0 on 208 windows (65,467 stock markers)
record              no row                  hold and power figures moved (renewed below)
pending             n/a                     the row for slack failed, as slack passed
=================== ======================= =============================================

Every other check passed: bench, coverage, mutants, gatesim, size, equivalence, rtl, structure,
crossings, placement, macros, grid, routing, parasitics, lvs, corners, sdc, constrained,
exceptions and goals. The operand guard of the global route (R17) held: no operand input is in
the closure ECO's hold list, and the top meets hold in every mode and corner. The figures of the
slack and power checks were written to ``runs/signoff.csv`` by ``signoff run --only
slack,power --record`` on R18's databases, whose other figures are unchanged.

Closure ECO
-----------

A fresh read of the sign-off constraints with the flow's extraction::

    worst slack max 46.11
    worst slack min -3.20
    [INFO FLW-0991] 1 port buffers
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0992] 12 nets to route again

The four hold misses were register-to-register paths (sequencer to lane 8's issue register,
-3.2 ps; a lane 9 skid register, -1.5 ps), which the global route had repaired to +5 ps. The port
buffer went on ``ahb_htrans[0]``, which nothing reads, so it drove nothing. Six new cells cost a
full detailed route from the guides (80 minutes), which converged to 0 violations.

The two slew misses at sign-off are inverters in banks 1 and 3 that drive four tiles' mod_data
pins over about 35 fF of wire::

    banks[3].table_bank/_244_/Y           320.00  343.68  -23.68 (VIOLATED)
    banks[1].table_bank/_245_/Y           320.00  326.08   -6.08 (VIOLATED)

The ECO's repair_design found them but timed its edits with wire-load estimates (EST-0027), and
both pins still read the same after it.

The seven clock pins over 60 ps all hang on one leaf behind bank 0's write-data clock gate. Its
BUFx12f driver sits at (74.7, 82.1) um beside the tree builder's dummy load, about 50 um from its
seven registers at x = 51.5 um. After the tree, the placement estimate read 41.9 ps at SS at
those pins, and the tree repair splits a leaf only above 55 ps, so it was left whole; the
extraction read 73.3 ps at TT.

Leakage recovery of the top
---------------------------

``make top-eco`` read the closed top with sign-off's extraction and stopped::

    eco: start setup SS 29.46 ps, FF 166.02 ps, hold SS 8.01 ps, FF 1.79 ps
    eco: start leakage SS 926.21 uW, FF 539.387 uW, slew violations 2, capacitance violations 0
    Error: leakage_recovery.tcl, 93 leakage_recovery: the start database is already outside the limits

Hold at FF (+1.8 ps) lies under the recovery's 5 ps floor, and the two slew misses count too. The
recovered variant was therefore not built, its sign-off failed on the missing database, and
``top-eco-vt`` and ``top-eco-idle-power`` failed for the same reason. The recovery now lowers its
floors to the start's figures and takes the start's misses as a ceiling (commit 9ed9818). On
R18's closed top (R20, scratch, the same script and inputs) it then swapped 747 cells in 23
rounds, from 34.9% to 37.6% RVT, with setup, hold, slew and capacitance unchanged. It stops at
the first cell refused alone past the 35% target, here a flip-flop whose RVT twin takes hold
below the floor. The tile's recovery takes the same path as before, since its start meets the
floors.

Project checks (R18)
--------------------

================================ ============================================================
Check                            Result
================================ ============================================================
Flat timing, func                setup +19.2 ps at SS, hold +1.8 ps at FF: pass
Flat timing, shift               setup +637.8 ps at SS, hold +1.8 ps at FF: pass
Flat clock, derated              insertion 534.8 ps, skew 77.3 ps at SS: pass (R16: 57.4 ps)
Scan shift                       16 chains of 2,081 or 2,082 flip-flops: pass
Utilization, channels, outline   58.50%, 4.992 to 5.040 um, 2.6666: pass
SLVT share                       tile 0%, top 1.1% at every stage: pass
================================ ============================================================

The skew through the hierarchy rose by 20 ps over R16, within the 100 ps limit. The leaf twins
are the likely cause, but the change was not traced.

Fixes tried after the run
-------------------------

R19 ran the global route again from R18's tree, with two changes to ``flow/top/route_hold.tcl``:

======================================== =========== ===========================
R18's tree at the global route           R18         R19
======================================== =========== ===========================
Hold margin                              5 ps        12 ps
Slew margin                              none        20%
Slew repair                              none        34 resized, 13 buffers
Hold misses and buffers                  1,209       4,184 and 4,434
Hold repair time (3 threads in R19)      14 min      51 min
======================================== =========== ===========================

The 12 ps hold margin cost 3,200 more buffers and 37 more minutes of repair, more than the
closure ECO's full detailed route costs, and was dropped. The slew margin stays: it upsized both
bank inverters to INVx3 in R19. Also after R18, the closure ECO leaves an input that nothing
reads unbuffered (commit 72ddbe6). Neither change has been routed.

R21 ran the clock tree again from R18's placement with a new step in ``flow/top/tree_repair.tcl``:
a leaf driver more than 25 um from the centroid of its registers is moved onto it, before the
twin rule. Of R18's 1,059 leaves, 13 had their driver over 20 um from that centroid, the worst
being bank 0's write-data leaf at 51.1 um::

    [INFO FLW-0984] 12 leaf drivers moved onto their registers
    [INFO FLW-0983] 24 leaf twins
    [INFO RSZ-0032] Inserted 3085 hold buffers.

After legalization the farthest driver stands 21.7 um from its registers' centroid, and the
tree's hold buffers (3,085) and the flow's hold slack (+4.7 ps) are as in R18. Whether the seven
pins then meet 60 ps at TT needs a routed and extracted top; R21 went no further than the tree.
