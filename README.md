# Zinder-VMU

Zinder-VMU is a 16-lane vector unit that computes (a x b) mod q by Barrett reduction, one operation
per lane per cycle, with four accumulators per lane, for a homomorphic-encryption accelerator. Each
lane takes its own modulus from a 1,024-entry table in four SRAMs, which software fills over a
32-bit AHB-Lite slave. The unit is hardened in ASAP7 at 943 ps (1.06 GHz) at SS in two levels:
`vmu_tile`, one lane, placed 16 times, and `vmu_top`, which holds the tiles, the SRAMs and the
shared control.

![vmu_top after routing: tiles grey, SRAMs blue, cells green, clock buffers orange, clock trunk and taps red (run R15, before the closure ECO)](runs/top_layout.png)

**The design is not signed off.** The tile and its leakage recovery pass their sign-off
(SIGNOFF PASS, run R15 from a clean checkout, equal to R7 and R12). The top is routed to GDS
without a router violation (R15), and a sign-off of that base layout (R16) passes every check,
DRC included, but three: hold at the operand inputs (-16.8 ps at FF), slew at six bank-wrapper
pins, and clock-pin slew at 32 pins (lockup latches and bank control registers, 84.5 ps at TT
against 60), besides record, which keeps no row for that scratch configuration. The
closure ECO that repairs the hold needed a second detailed route, which stopped with DRT-1231 in
its third pass, so `make signoff` ran from a clean checkout through the tile's part and the top's
base layout and then failed. The flow now repairs operand hold and splits slow clock leaves before
routing (R17, through the global route only), and the ECO routes from the global route's guides.

## Targets and results

Figures come from the runs in `runs/index.rst`: R1 on commit 344fa03, R7 (tile) on commit f4013d9,
R11 (top) with the settings of commit 4403311, R12 (tile leakage recovery) on commit 8503c92, R15
(`make signoff` from a clean clone of commit aaeaf9d), R16 (sign-off of R15's top before the closure
ECO) and R17 (scratch run from R15's placement through the global route, commit 1b38f12). Bench,
coverage and mutant figures are from the sign-off runs of R7, R11 and R16, whose benches run at the
top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func (tile) | no negative slack at 943 ps | +88.6 ps (sign-off) | R7, R15 |
| Hold at FF, func and shift (tile) | no negative slack | +6.2 ps (sign-off) | R7, R15 |
| Setup at SS, func (top) | no negative slack at 943 ps | +58.4 ps (sign-off of the base variant, every mode and corner met); +46.2 ps flat with the tiles' netlists | R16 |
| Hold, func and shift (top) | no negative slack | -16.8 ps at FF, -14.9 ps at SS on operand inputs (sign-off of the base variant, 293 endpoints at FF); the closure ECO repaired them to +0.12 ps at the flow's extraction but its route failed; -12.2 ps flat at FF | R16, R15 |
| Throughput | at least 0.98 operations per cycle | 1.0 (workload, runs of 64 with prefetch) | R7, R11 |
| Lanes | 12 to 16 | 16 | R1 |
| Cells, tile | about 27,000 | 15,395 synthesized, 15,243 routed | R7 |
| Cells, top's own | about 16,000 | 17,772 synthesized, 26,611 routed | R15 |
| Tile clock insertion and skew | 195 ps and 40 ps (plan) | 168.0 ps and 22.5 ps at SS (sign-off) | R7 |
| Unit insertion and skew, derated | 595 ps and 100 ps | 535.5 ps and 57.4 ps at SS (flat, routed top, base variant) | R16 |
| Static IR drop | tile 0.5%, top 2.0% | tile 0.16%; top 1.78% on VDD and 1.31% on VSS (base variant) | R15, R16 |
| SLVT share | at most 25% at each level | tile 0% at every stage; top at most 1.1% | R15 |
| Tile utilization | 58% | 58.50% (cells and taps over the core, `make targets`) | R7 |
| Channels | at most 10 um | 4.992 to 5.040 um | R11, R16 |
| Outline | about 8:3 | 515.928 x 193.48 um, 2.6666 | R11, R16 |
| Clock-pin slew (sign-off) | 60 ps at TT | tile 36.8 ps; top 84.5 ps at 32 of 7,001 pins (lockup latches and bank control registers, base variant) | R15, R16 |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7 (sign-off routing passes at both) | R7, R11 |
| DRC, sign-off deck | no class of error beyond a stock block's | tile none; top none on 208 of 1,040 windows (base variant; R11 had three classes at the old grid's via stacks) | R15, R16 |
| Scan | 16 chains, shift through each | 16 chains of 2,081 or 2,082 flip-flops pass the shift on the routed netlists (base variant) | R16 |
| Idle standard-cell power | at most 15% of full load | tile 0.84%, top 13.70% (routed, extracted, base variant) | R16 |
| RVT share after recovery | at least 35% at each level | tile 86.0% (RVT), setup +84.0 ps, hold +6.1 ps (SIGNOFF PASS); top 33.2% as routed, its recovery (`make top-eco`) written and not yet run | R15 |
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
  a session, and the tile's sign-off (SIGNOFF PASS, R7 and again from a clean checkout in R15).
- The tile's leakage recovery as an ECO on its closed database (`make tile-eco`), with its own
  sign-off configuration and [frozen] table (SIGNOFF PASS in R15).
- The top flow to GDS on the planned floorplan, grid, scan plan and clock structure. Its detailed
  route converges (R11, R15). With the grid's stacks built from fixed vias, its DRC passes on the
  208 windows that sign-off draws (R16).
- The top's sign-off of R15's base layout passes parasitics, power, IR drop (1.78%), structure,
  equivalence, DRC, LVS and the rest but slack, clocks and electrical (R16).
- The project's checks: scan shift through every chain, flat timing and flat clock in sta,
  utilization, channels, outline, SLVT share, idle power, both levels' RVT share after recovery,
  and the four-state reset check. Each was seen to fail on a bad input.

Open:

- `make signoff` from a clean checkout (R15) completed the tile's part but failed in the top's
  closure ECO: the ECO's 151 hold buffers sent the router over the whole die again, and its third
  pass stopped with DRT-1231. The top's closed variant, its sign-off and the project's checks on
  it were not reached, so no top figure of this layout comes from the closed variant. One full
  run needs about six hours on this machine.
- The top's misses in R16 stand in `signoff/pending`: hold at the operand inputs (-16.8 ps at FF),
  slew at six bank-wrapper pins (361.5 ps against 320) and clock-pin slew at 32 pins (84.5 ps at
  TT against 60). The flow now repairs operand hold 20 ps beyond the SDC at the global route,
  splits clock leaves whose pins read over 55 ps at SS (R17, through the global route only), and
  routes the closure ECO from the global route's guides. None of the three has been routed.
- The project's checks ran on R15's base layout (R16): scan shift, idle power, channels, outline and
  SLVT share pass, flat clock passes (535.5 ps, 57.4 ps), flat setup passes and flat hold misses
  on the operand inputs (-12.2 ps).
- The top's leakage recovery (`make top-eco`, `signoff/vmu_top_eco.toml`) is written but has not
  run on a top within its limits; the top is at 33.2% RVT as routed, under the 35% floor.
- Hand-off views: `make handoff` (both levels, as closed and after recovery) and `make top-views`
  have not run on a closed top.
- T12, the accumulate loop, carries about 744 ps of logic against the plan's 650 ps (R3); the
  tile still meets setup with 88.6 ps to spare.

## Using the repository

The project needs the machine's `signoff` command (version 1.6d), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog, KLayout's Python module and
Python 3. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make -j3 ci` | The test command, run by `.ci/run` (14.1 minutes from a clean clone of commit c69b139 with an empty HOME on this machine): the model's test, the four-state reset check, bench and mutants at both levels, the tile through placement with its placement, supply and floorplan checks, the top through synthesis on the placed tile's views, and `signoff run --early` on both levels |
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
