Runs
====

One row for each run that decided something. Slack is at SS in the func mode (setup) and at FF
(hold), from the flow's own reports unless the row says sign-off. The commit is the state of the
repository that the run used.

.. csv-table::
   :header: Run, Level, Stage reached, Commit, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Area, Record

   R1, tile, synthesis, 344fa03, +289 (logic only), 0, n/a, n/a, n/a, "2,144 um2 of cells", First synthesis and lane count
   R2, top, synthesis, 344fa03, n/a, n/a, n/a, n/a, n/a, "17,275 cells", First synthesis and lane count
   R3, tile, placement, c32ac97, +146, 0, +13.5, n/a, n/a, "53.0% of 4,282 um2", Tile placement
   R4, top, placement, a1361f9, +2.8 (ideal clocks), 0, n/a, n/a, n/a, "533.2 x 200.0 um die", Top placement
   R5, tile, GDS and sign-off, 1d70e07, +38.0 (sign-off SS), 0, +6.9 (sign-off FF), 0, 0, "15,247 cells, 53.9%", Tile first pass to GDS
   R6, top, clock tree; global route stopped, 63988e4, -5.0 (placement parasitics), n/a, +5.0 (flow), "2,461", n/a, "27,401 cells", Top first pass from placement
   R7, tile, GDS and sign-off, f4013d9, +88.6 (sign-off SS), 0, +6.2 (sign-off FF), 0, 0, "15,243 cells, 58.5%", Tile at 58% utilization
   R8, top, global route (scratch sessions), c09b7c4, n/a, n/a, n/a, "9,537 to 1", n/a, n/a, Top global route over the tiles
   R9, top, detailed route stopped in its second pass, 205031a, "+3.3 (global route, top alone); -15.6 (flat, tree, estimated)", n/a, "+5.0 (flow); +4.4 (flat, tree, estimated)", 0, "7,255 after the first pass", "29,323 cells", Top route on the routed tile
   R10, top, global route (scratch), 4403311, "+0.1 (global route, flow's read); -15.4 (fresh read)", n/a, +5.0 (flow), 0, n/a, "27,756 cells after the route stage", Top spine spread out and port delays read anew
   R11, top, GDS and first sign-off (base variant); closure ECO started, 4403311 (route); 034a8f6 (ECO), +41.2 (sign-off SS), 0, "-21.0 (sign-off SS), -13.3 (sign-off FF)", 0, "0 (router); 3 rule classes (sign-off)", "27,756 cells", "Top routed, first sign-off and closure ECO"
   R12, tile, leakage recovery ECO and sign-off, 8503c92, +84.0 (sign-off SS), 0, +6.1 (sign-off FF), 0, 0, "15,243 cells, RVT 86.0%", Tile leakage recovery
   R13, top, global route failed (scratch), c418c83, n/a, n/a, n/a, "1 (M6, op_data[124] at the west margin)", n/a, "3,422 hold buffers after the tree", "Top routed, first sign-off and closure ECO"
   R14, top, global route (scratch), 21d800e, "+21.7 (global route, flow); +21.1 (fresh read)", 0, "+5.0 (flow); +2.3 (fresh read, FF)", 0, n/a, "496 hold buffers at global route", "Top routed, first sign-off and closure ECO"
   R15, both, "tile and tile recovery signed off; top routed; closure ECO failed in its detailed route (DRT-1231)", aaeaf9d (make signoff from a clean clone), "tile +88.6 (sign-off SS); top +58.9 (fresh read, flow extraction)", 0, "tile +6.2 (sign-off FF); top -16.3 (fresh read, flow extraction)", 0, "0 (router, base); 779 when the ECO's route stopped", "top 26,611 cells, RVT 33.2%", First full sign-off run from a clean checkout
   R16, top, sign-off and project checks of R15's base variant, a37bad4 (configuration), +58.4 (sign-off SS), 0, -16.8 (sign-off FF), 0, see record, "26,611 cells", First full sign-off run from a clean checkout
   R17, top, global route (scratch) from R15's placement, 1b38f12, n/a, n/a, +5.0 (flow; +25 on operand inputs), 0, n/a, "24 leaf twins, 1,239 hold buffers at global route", First full sign-off run from a clean checkout
   R18, both, "make signoff from a clean checkout: both levels to GDS and signed off, project checks; top recovery stopped", 7d9121d (make signoff from a clean clone), "tile +88.6, top +29.6 (sign-off SS)", 0, "tile +6.2, top +1.6 (sign-off FF)", 0, "0 (router, both variants; sign-off deck 0)", "top 27,330 cells, RVT 34.9%", Second full sign-off run from a clean checkout
   R19, top, global route (scratch) from R18's tree, "72ddbe6, with a 12 ps hold margin that was then dropped", n/a, n/a, "+12.0 (flow, at a 12 ps margin)", 0, n/a, "4,434 hold buffers at a 12 ps margin (R18: 1,239)", Second full sign-off run from a clean checkout
   R20, top, leakage recovery (scratch) of R18's closed top, 9ed9818, "+29.5 (sign-off extraction)", 0, "+1.8 (sign-off extraction, FF)", n/a, n/a, "RVT 34.9% to 37.6%, 747 swaps", Second full sign-off run from a clean checkout
   R21, top, clock tree (scratch) from R18's placement, 1573a0a, n/a, n/a, +4.7 (flow), n/a, n/a, "12 leaf drivers moved, 3,085 hold buffers", Second full sign-off run from a clean checkout
   R23, top, clock tree (scratch) from R18's placement, "39c3c08, as committed and with the scan order of ce627bb", n/a, n/a, "+4.66 and +5.05 (flow)", n/a, n/a, "hold buffers 3,085 and 1,306", Hold buffers of the top by path class
   R24, top, clock tree (scratch) from R18's placement, "39c3c08 with the leaf-group pads of ce627bb, without its scan order", n/a, n/a, +4.66 (flow), n/a, n/a, "1 leaf group padded, leaves 496.5 to 531.2 ps", Flat clock skew from R16 to R18
   R25, top, clock tree (scratch) from R18's placement, "ce627bb (tree repair)", n/a, n/a, +5.05 (flow), n/a, n/a, "1,301 hold buffers, 1 leaf group padded", Hold buffers of the top by path class
   R26, top, closure ECO (scratch) on R18's routed top, "1cfcccf (closure scripts)", n/a, n/a, "+1.43 (ECO's estimate)", n/a, "0 (router)", "10 nets routed in 5 min, 28,593 held", "Closure ECO, routing only what changed"
   R22, both, "make signoff from a clean clone: both levels to GDS, both sign-offs, project checks; top recovery stopped", "39c3c08, restarted at 29042c0 (make signoff from a clean clone)", "tile +88.6, top +51.8 (sign-off SS)", 0, "tile +6.2, top +0.2 (sign-off FF)", 0, "0 (router, both levels; sign-off deck 0)", "top 26,772 cells, 3,754 hold buffers", Third full sign-off run from a clean checkout
   R27, top, "sign-off of R22's closed top with --record, after the pending rows of R18's misses were removed", 5c76d12, "+51.8 (sign-off SS)", 0, "+0.2 (sign-off FF)", 0, "0 (sign-off deck)", "SIGNOFF PASS, 26,772 cells", Third full sign-off run from a clean checkout
   R28, top, "leakage recovery rebuilt on R22's closed top, its sign-off with --record and project checks", eccb859, "+49.2 (sign-off SS)", 0, "+3.9 (sign-off FF)", 0, "0 (sign-off deck)", "SIGNOFF PASS, RVT 69.7%, idle 13.90%", Third full sign-off run from a clean checkout
   R29, top, "flat clock trace and cell-swap what-ifs in OpenSTA on R22's and R18's sign-off data (scratch)", 559e48a, n/a, n/a, n/a, n/a, n/a, "west path to SLVT: skew 103.8 to 79.9 ps (STA only)", Flat clock skew of R22
   R30, top, "global route (scratch) from R22's tree with the HB cells freed in the stage's hook", "559e48a with that hook change (not kept)", n/a, n/a, "+5.0 (flow)", 0, n/a, "2,453 BUFx2 hold buffers, as in R22", Third full sign-off run from a clean checkout
   R32, top, "clock balance, closure ECO and sign-off timing (scratch) on R22's routed top", 04e72c4 (closure scripts), "+44.6 (sign-off SS)", 0, "+0.1 (sign-off FF)", n/a, "0 (router)", "3 Vt swaps, flat skew 103.8 to 75.9 ps", Clock balance on the routed top
   R31, both, "make signoff in two halves from a fresh clone (top-route, then make signoff with --release); the top's sign-off again after a race with the tile's; hand-off", "e386d52, then 537918a (make signoff, release 1.0)", "tile +88.6, top +44.6 (sign-off SS)", 0, "tile +6.2, top +0.1 (sign-off FF)", 0, "0 (router, both levels; sign-off deck 0)", "SIGNOFF PASS at all four, flat skew 75.9 ps", Fourth full sign-off run from a clean checkout
   R33, both, "make signoff in one piece from a fresh clone with an empty build (make -j 2 signoff SIGNOFF_ARGS=--release), then make handoff", "e896528 (release 1.0)", "tile +88.6, top +44.6 (sign-off SS)", 0, "tile +6.2, top +0.1 (sign-off FF)", 0, "0 (router, both levels; sign-off deck 0)", "SIGNOFF PASS at all four, every figure equal to R31's", Fifth full sign-off run from a clean checkout
   R34, top, "trunk-only global and detailed routes and reads of the trunk's extraction on R33's tree (scratch sessions)", 5a0bdc9 with trial scripts, n/a, n/a, n/a, 0 (trunk alone), "0 after the second pass at 32 nm; 29 after the first at 160 nm", "25 trunk nets, 1,631 um", Routed clock trunk of the top
   R35, top, "tree and global route from R33's placement in four starts, detailed route, closure ECO, timing sign-off (--only timing) and leakage recovery (scratch)", "985c370 in its working state (trunk_route.tcl before the layer-setting fix, applied to the database by hand)", "+50.2 (sign-off SS)", 0, "+3.0 (sign-off FF)", 0, "0 (router)", "25,215 cells, 2,191 hold buffers (R33: 26,772 and 3,756), leakage 413.5 uW (R33: 407.7)", Routed clock trunk of the top
   R36, both, "make signoff from a fresh clone with an empty build (make -j 2 signoff SIGNOFF_ARGS=--release); stopped in the top's tree stage, then that stage alone again in the same build after the fix", "a8526fe, then 4ce47f0 for the tree stage", n/a, n/a, n/a, n/a, "0 (trunk alone)", "tile stages equal to R33's; tree stage error: the platform's fastroute.tcl read MIN_ROUTING_LAYER, which ORFS clears before the tree stage; after the fix the trunk was 1,658.1 um as in R35", Sixth full sign-off run from a clean checkout
   R37, top, "leakage probes (scratch): recovery variants on R35's closed top, global route variants from R35's tree", "508fb64 and trial scripts", "-83.0 to +16.5 (global route variants, flow)", n/a, "+5.0 (flow)", n/a, n/a, "best closed 402.3 uW at the global route (setup not met), best recovered 267.2 uW (R33: 407.7 and 266.3)", Leakage of the top in release 1.1
   R38, both, "make signoff from a fresh clone with an empty build (make -j 2 signoff SIGNOFF_ARGS=--release): every stage ran; both top sign-offs failed routing, drc and record", 5b5cceb, "tile +88.6, top +50.2 (sign-off SS)", 0, "tile +6.2, top +3.0 (sign-off FF)", 0, "0 (router); sign-off: 100 minimum-area shapes and 21 V1.M2.EN.2 markers on trunk nets", "25,215 cells, 2,191 hold buffers, 4 h 20 min", Sixth full sign-off run from a clean checkout
   R40, top, "trunk-alone detailed routes with three trunk rules on R38's tree (scratch sessions), then the tree stage of 8ede01f again from R38's placement in R38's build", "5b5cceb with trial scripts, then 8ede01f", n/a, n/a, n/a, n/a, "0 (trunk alone); minimum-area patches 0, 94 and 104 by rule", "118 patches, trunk net by net equal to R38's, 1,301 hold buffers", Sixth full sign-off run from a clean checkout
   R39, both, "make signoff from a fresh clone with an empty build (release bars); both tile sign-offs passed; stopped in the top's detailed route, whose hook found the trunk without patches", 8ede01f, "tile +88.6 (sign-off SS)", 0, "tile +6.2 (sign-off FF)", 0, n/a, "tree stage equal to R40's; 887 hold buffers at the global route; trunk patches 118 after its route, 0 in the stage's database", Sixth full sign-off run from a clean checkout
   R41, both, "make signoff from a fresh clone with an empty build (release bars): all four sign-offs passed; cut off in the project checks when the machine's session ended; then --record of both top configurations on its databases", 6824be2, "tile +88.6, top +51.0 (sign-off SS)", 0, "tile +6.2, top +3.0 (sign-off FF)", 0, "0 (router, both levels; sign-off deck 0)", "SIGNOFF PASS at all four, 25,215 cells, 2,191 hold buffers, trunk 118 patches", Sixth full sign-off run from a clean checkout
   R42, both, "make signoff in one piece from a fresh clone with an empty build (make -j 2 signoff SIGNOFF_ARGS=--release), then make handoff", "473c5c8 (release 1.1)", "tile +88.6, top +51.0 (sign-off SS)", 0, "tile +6.2, top +3.0 (sign-off FF)", 0, "0 (router, both levels; sign-off deck 0)", "SIGNOFF PASS at all four, 25,215 cells, 2,191 hold buffers, 4 h 26 min", Sixth full sign-off run from a clean checkout
