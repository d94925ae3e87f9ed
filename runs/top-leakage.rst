Leakage of the top in release 1.1
=================================

Release 1.1 asks for the top's own leakage at SS, closed and recovered, below release 1.0's
407.7 and 266.3 uW (R33, ``make leakage``). R35, the scratch run of the 1.1 top from R33's
placement, gave 413.5 and 272.2 uW with 1,557 fewer cells. This record traces that excess and
gives the three attempts made on it. Every leakage figure below is ``flow/scripts/leakage.tcl``
at SS on the named database, as ``make leakage`` runs it.

Where the excess comes from
---------------------------

The hold buffers that 1.1 saves are RVT BUFx2 cells of about 1 nW each at SS, so they hardly count.
The excess is in SLVT cells. The closed R35 top has 346 SLVT cells against R33's 299, and 20 more
BUFx12f in SLVT alone, at about 0.25 uW each, make up most of the 5.8 uW. The tree stage's
databases of R33 and R35, compared with the placement estimate, time the same, because the early
balance swapped nothing and the tree's hold repair placed the same 1,301 buffers. The difference
starts in the global route stage, whose setup repair met 49 endpoints (R33: 25), worst -154.7 ps
(R33: -63.1 ps), nearly all on the AHB read path from ``ahb_core/request_fields`` through the
read multiplexer of bank 2 or 3 to ``ahb_core/response_register``. It swapped 50 LVT and 31 RVT
cells to SLVT. The GRT-end database leaks 413.48 uW, the same as the closed top, so the later
stages add nothing.

On that path the net of ``place4220`` carries 12.3 fF in R35 against 5.9 fF in R33, on the flow's
extraction of each closed top, so the route itself is longer. The read path runs east along the spine, where the trunk now holds
M6 with a free track each side. The spacing rule may have pushed these long nets aside; their
routes were not traced. On the closed top the path has room (+147.6 ps with the flow's
constraints and extraction), because the global route's estimate reads it about 75 ps worse than
the extraction does.

The recovery keeps every SLVT cell of that path. Its ranked pass swaps cells by their own slack,
and all cells of one path share it, so the path's slack went to its LVT gates first, and the pass
then stopped 0.7 ps above its cheap floor (5 ps under the closed top's worst setup). 305 SLVT
cells were left, 203 of them in the clock tree, which the recovery keeps as built.

Attempts
--------

======================================================= ============ ============ ===========================
Attempt (R37, scratch, 1 or 4 threads)                  Closed (uW)  Recovered    Outcome
                                                                     (uW)
======================================================= ============ ============ ===========================
R35 as built (release 1.1 flow)                         413.48       272.16       both missed
1. Recovery: SLVT cells first, to RVT, then to LVT,     413.48       267.39       recovered missed by 1.1 uW
   then the LVT pass
   The same, with the port cones' SLVT cells taken in   413.48       322.34       worse: the LVT pass stopped
                                                                                  at RVT 48.9%, when a cell
                                                                                  with 576 ps of slack moved
                                                                                  the worst path 0.18 ps
2. Recovery: the ranked pass as before, then every      413.48       267.23       recovered missed by 0.9 uW
   SLVT cell left outside the clock tree, port cones                              (kept in the flow)
   included, to RVT and then to LVT, each refusal
   passed over
3. Global route from R35's tree with SLVT cells         409.56       not built    missed; 48 LVT cells still
   dont_use in its hook                                 (GRT end)                 went to SLVT
   The same with the repair's Vt swaps off              402.33       not built    setup not met at the global
   (SKIP_VT_SWAP=1)                                     (GRT end)                 route: -83.0 ps, 40 endpoints
======================================================= ============ ============ ===========================

Attempt 2 went into the flow (commit 508fb64). On R33's closed tile it swaps the same 12,876 cells
to the same figures as before, since the tile has no SLVT cell. Attempt 3 was judged at the global
route and not taken further: with the Vt swaps off the repair ended 83 ps short in the stage's own
view, and the detailed route and closure ECO that would show whether sign-off's extraction closes
it (the stage reads this path about 75 ps pessimistic) were not run. The dont_use of SLVT cells in
the stage's hook did not stop the repair's Vt swaps into SLVT, and why was not found out.

Both leakage targets of 1.1 stay open. The best closed figure is R35's 413.48 uW, and the best
recovered figure is attempt 2's 267.23 uW on R35's closed top. Next steps, none run: route the read
path before the trunk rule is applied, or give the global route's setup repair the extraction's
view of that path.
