# Zinder-VMU

Zinder-VMU is a 16-lane vector unit that computes (a x b) mod q by Barrett reduction, one operation
per lane per cycle, with four accumulators per lane, for a homomorphic-encryption accelerator. Each
lane takes its own modulus from a 1,024-entry table in four SRAMs, which software fills over a
32-bit AHB-Lite slave. The unit is hardened in ASAP7 at 943 ps (1.06 GHz) at SS in two levels:
`vmu_tile`, one lane, placed 16 times, and `vmu_top`, which holds the tiles, the SRAMs and the
shared control.

![vmu_top after routing: tiles grey, SRAMs blue, cells green, clock buffers orange, clock trunk and taps red (run R11)](runs/top_layout.png)

**The design is not signed off.** The tile passes its sign-off (SIGNOFF PASS, run R7), and its
leakage recovery passed every check but the recording of its figures (R12). The top is routed to
GDS without a router violation (R11), but its first sign-off failed: hold at the operand inputs
(-21.0 ps), cell names that the SPEF loses, buffers at the scan ports, clock slew at the table
banks, and three DRC rule classes at the supply via stacks of the top's grid. The flow now fixes
the names, buffers and bank clock where they arise, ends with a closure ECO for hold, and builds
its supply stacks from fixed vias, but that flow has run only through the global route (R14). So
the top has no passing sign-off, and `make signoff` has not run end to end from a clean checkout.

## Targets and results

Figures come from the runs in `runs/index.rst`: R1 on commit 344fa03, R7 (tile) on commit f4013d9,
R11 (top, base variant before the closure ECO) with the settings of commit 4403311, R12 (tile
leakage recovery) on commit 8503c92, and the scratch runs R13 and R14 (top through the global
route) on commits c418c83 and 21d800e. Bench, coverage and mutant figures are from the sign-off runs
of R7 and R11, whose benches run at the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func (tile) | no negative slack at 943 ps | +88.6 ps (sign-off) | R7 |
| Hold at FF, func and shift (tile) | no negative slack | +6.2 ps (sign-off) | R7 |
| Setup at SS, func (top) | no negative slack at 943 ps | +41.2 ps (sign-off, every mode and corner met); +27.9 ps flat with the tiles' netlists | R11 |
| Hold, func and shift (top) | no negative slack | -21.0 ps at SS, -13.3 ps at FF on operand inputs (sign-off, 69 endpoints at FF); -6.1 ps flat at FF; the closure ECO repairs them | R11 |
| Throughput | at least 0.98 operations per cycle | 1.0 (workload, runs of 64 with prefetch) | R7, R11 |
| Lanes | 12 to 16 | 16 | R1 |
| Cells, tile | about 27,000 | 15,395 synthesized, 15,243 routed | R7 |
| Cells, top's own | about 16,000 | 17,772 synthesized, 27,756 routed | R11 |
| Tile clock insertion and skew | 195 ps and 40 ps (plan) | 168.0 ps and 22.5 ps at SS (sign-off) | R7 |
| Unit insertion and skew, derated | 595 ps and 100 ps | 569.1 ps and 86.8 ps (flat, routed top) | R11 |
| Static IR drop | tile 0.5%, top 2.0% | tile 0.16%; top not measured (sign-off's power run stopped on the SPEF names) | R7, R11 |
| SLVT share | at most 25% at each level | tile 0% at every stage; top at most 0.8% | R7, R11 |
| Tile utilization | 58% | 58.50% (cells and taps over the core, `make targets`) | R7 |
| Channels | at most 10 um | 4.992 to 5.040 um | R11 |
| Outline | about 8:3 | 515.928 x 193.48 um, 2.6666 | R11 |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7 (sign-off routing passes at both) | R7, R11 |
| DRC, sign-off deck | no class of error beyond a stock block's | tile none; top three classes at the supply via stacks (M6.W.2, V7.M7.EN.1, M7.W.5) | R7, R11 |
| Scan | 16 chains, shift through each | 16 chains of 2,081 or 2,082 flip-flops pass the shift on the routed netlists | R11 |
| Idle standard-cell power | at most 15% of full load | tile 0.84%, top 13.16% (routed, extracted) | R11 |
| RVT share after recovery | at least 35% at each level | tile 86.0% (RVT), setup +84.0 ps, hold +6.1 ps; top not started | R12 |
| Coverage | 90% of lines and branches | top 100% and 100%, tile 100% and 100% | R7, R11 |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 18 of 20; tile passes both bars | R7 |

## RTL freeze

The RTL is frozen at commit 8918a89: `rtl/` has not changed since, and the runs of the first full
pass (R7 to R14) called for no RTL change. From here an RTL change needs a reason from a report, a
review or a failing test. The floorplan derives from 58% tile utilization: a tile of 59.616 x 70.74
um and a die of 515.928 x 193.48 um (99,822 um2, aspect 2.667), which the top's sign-off holds as a
goal on die area.

## Closed and open

Closed:

- Specification, interface, design review table, reference model and its test.
- RTL of both levels at full size, frozen (above), and a self-checking bench of 12 runs that
  passes at both levels with 100% line and branch coverage. The three top-level and three
  tile-level mutant survivors are listed in the verification plan.
- Constraints by level and mode, the tile flow to GDS with its own clock tree, its views one corner
  a session, and the tile's sign-off (SIGNOFF PASS, recorded in `runs/signoff.csv`).
- The tile's leakage recovery as an ECO on its closed database (`make tile-eco`), with its own
  sign-off configuration and [frozen] table.
- The top flow to GDS on the planned floorplan, grid, scan plan and clock structure. Its detailed
  route converges (R11) since the spine's cells are spread over its full height (R10).
- The project's checks: scan shift through every chain, flat timing and flat clock in sta,
  utilization, channels, outline, SLVT share, idle power and the tile's RVT share, and the
  four-state reset check. Each was seen to fail on a bad input.

Open:

- The top's sign-off misses of R11 stand in `signoff/pending`. The scan scripts and the tree step
  now avoid the name, port-buffer and bank-slew faults (R13 and R14, through the global route
  only), and the closure ECO (`flow/top/closure_eco.tcl`, run by `make top-final`) repairs hold.
  No run has routed either change. The ECO's first attempt, on R11's database, was stopped in its
  detailed route, whose passes sweep the whole die (about 45 minutes each).
- DRC at the top: the spine's M5-to-M8 supply stacks left M6 pads over 640 nm tall and V7
  short of M7 enclosure, and the tiles' M6-to-M8 stacks left M7 pads 32 nm tall (R11).
  `flow/top/pdn.tcl` now builds them from the technology's fixed vias, with at most six rows in
  the spine. A scratch run of the changed flow reached the end of the global route without
  overflow, with setup +21.1 ps and hold +2.3 ps on a fresh read of the SDC (R14); it was not
  routed in detail, so the grid's DRC is still to be seen.
- `make signoff` has not run end to end, and not from a clean checkout. One such run needs about
  five hours on this machine, two of them in the top's detailed route.
- The top's leakage recovery (RVT at least 35% of the top's cells) is not written.
- The tile's recovery has no clean SIGNOFF PASS yet: its run with --record passed all 27 checks
  but record, which failed only because the pending row for the missing figures was still listed.
  The figures are now in `runs/signoff.csv` and the row is gone, but the run was not repeated.
- Hand-off views: `make handoff` and `make top-views` are written and have not run on a closed top.
- The flow's port delays count from a register picked when the SDC was last read; the flow now
  reads it again before the global route and repairs setup to 20 ps (commit 074013f). R14 used it
  through the global route only.
- T12, the accumulate loop, carries about 744 ps of logic against the plan's 650 ps (R3); the
  tile still meets setup with 88.6 ps to spare.

## Using the repository

The project needs the machine's `signoff` command (version 1.6d), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog, KLayout's Python module and
Python 3. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make -j3 ci` | The test command, run by `.ci/run` (13.9 minutes from a clean clone of commit 83e01fb with an empty HOME on this machine): the model's test, the four-state reset check, bench and mutants at both levels, the tile through placement with its placement, supply and floorplan checks, the top through synthesis on the placed tile's views, and `signoff run --early` on both levels |
| `make signoff` | Both levels to GDS, `signoff run` on `signoff/vmu_tile.toml` and `signoff/vmu_top.toml`, the project's checks below, and both leakage recoveries with their own sign-off (`signoff/vmu_tile_eco.toml`, `signoff/vmu_top_eco.toml`). The tile's part runs while the top is built. A miss of a check that stands in `signoff/pending` under its key lets the run go on |
| `make tile-views` | The tile through routing, GDS and its LEF and Liberty views, one corner a session |
| `make top-final` | The top through routing, GDS and the closure ECO, on the tile's views |
| `make tile-eco`, `make top-eco` | Each level's leakage recovery on its closed database, and its GDS; `tile-eco-vt` and `top-eco-vt` hold RVT to at least 35% |
| `make handoff` | GDS, LEF, Liberty (one view a corner), netlist, SPEF and SDC of both levels, as closed and after leakage recovery, in `build/handoff` |
| `make scan-shift` | Shift through all 16 chains of the final netlists (`scan-shift-selftest` shows it failing) |
| `make flat-timing`, `make flat-clock` | Both levels timed together in sta; insertion and skew from the port to every register |
| `make targets` | Tile utilization, channels, outline, SLVT share at every stage, idle power |
| `make xprop` | Four-state simulation: no control output unknown after reset |

Each flow stage reruns only when the content of its inputs changes. `build/` holds every result and
is never committed.

## Documents

- Zinder-VMU specification (`doc/specification.rst`): arithmetic, tile pipeline, sequencer, freeze,
  table, AHB-Lite slave, resets, floorplan, clocks, power and threshold voltage.
- Zinder-VMU interface (`doc/interface.rst`): ports, operations, registers, resets and colliding
  requests.
- Design review (`doc/design_review.rst`), verification plan (`doc/verification.rst`) and the run
  records in `runs/`.
