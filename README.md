# Zinder-VMU

Zinder-VMU is a 16-lane vector unit that computes (a x b) mod q by Barrett reduction, one operation
per lane per cycle, with four accumulators per lane, for a homomorphic-encryption accelerator. Each
lane takes its own modulus from a 1,024-entry table in four SRAMs, which software fills over a
32-bit AHB-Lite slave. The unit is hardened in ASAP7 at 943 ps (1.06 GHz) at SS in two levels:
`vmu_tile`, one lane, placed 16 times, and `vmu_top`, which holds the tiles, the SRAMs and the
shared control.

![vmu_top after routing: tiles grey, SRAMs blue, cells green, clock buffers orange, trunk buffers and taps red (run R42, closed top)](runs/top_layout.png)

**Release 1.1** is commit 473c5c8, signed off by run R42 (run record Sixth full sign-off run from
a clean checkout). R42 ran one `make -j 2 signoff SIGNOFF_ARGS=--release` in a fresh clone of that
commit with an empty `build/` and gave SIGNOFF PASS under the release bars (`signoff run
--release`) for `vmu_tile`, `vmu_tile_eco`, `vmu_top` and `vmu_top_eco`, and every project check
passed. Two of the release's own targets, the top's leakage as closed and after recovery, are
missed and stand in `signoff/pending`. The commits after 473c5c8 change only the records and
documents. Release 1.0 (commit e896528, run R33) builds from its own commit.

## Release 1.1

Release 1.1 routes the top's core_clk trunk by itself once the tree's topology is final, on M6
and M7 with a free track on each side of every trunk wire, and holds it through the later
routes, so that the signal router can no longer detour it (run record Routed clock trunk of the
top). It also balances the tree once more on the trunk's extraction before the tree's hold
repair, repairs hold in both modes to 3 ps in the closure ECO, gives the post-route balance a
60 ps goal, and builds the top's leakage recovery from the flow's extraction of the closed top so
that it runs beside the closed top's sign-off. The tile, the RTL, the constraints and the
testbench are as in release 1.0, and the tile's stage stamps equal R33's.

| Item | Value |
|---|---|
| Commit | 473c5c8 |
| Run | R42: `make -j 2 signoff SIGNOFF_ARGS=--release` in a fresh clone from an empty `build/`, one invocation, 22:22 to 02:48:44 on the next day (4 h 26 min), exit code 0 |
| Verdicts | SIGNOFF PASS with `--release`: `vmu_tile` (27 passed), `vmu_tile_eco` (28), `vmu_top` (29), `vmu_top_eco` (30) |
| Project checks | scan shift through 16 chains, four-state reset check, flat timing, flat clock, utilization, channels, outline, SLVT share, idle power, RVT share of both recoveries: all pass |
| Hand-off | `make handoff` on R42's databases (four folders with their manifests) |
| Pending | `leakage-top-closed` and `leakage-top-recovered`, the project's own targets of 1.1 (below) |
| Recorded figures | `runs/signoff.csv`: the tile's rows from R31, the top's from R41, each equal to R42's reports |

Four earlier full runs of the 1.1 flow ended without a release: R36 and R39 stopped in the top's
tree stage and detailed route, R38's top sign-offs failed on the trunk's unpatched via stacks, and
R41 passed all four sign-offs but was cut off in the project checks (run record Sixth full sign-off
run from a clean checkout).

| Item | R33 (release 1.0) | Target of 1.1 | R42 (release 1.1) |
|---|---|---|---|
| Hold buffers by `flow/top/hold_classes.tcl`: tree, global route, closure ECO | 1,301, 2,453, about 2 | at most 2,500 in all | 1,301, 887 and 3: 2,191 |
| Operand-input class, all stages | 3,058 | at most 1,727 | 1,547 (675, 871 and 1) |
| Worst hold at FF, sign-off, func and shift | +0.1 ps | at least +2.0 ps | +3.0 ps in both modes (recovered top +3.9 ps); setup +51.0 ps at SS |
| Worst hold at FF, flat, func and shift | +0.1 ps | at least +2.0 ps | +3.0 ps in both (`make flat-timing`) |
| Flat skew and insertion of core_clk, routed | 75.9 ps, 575.0 ps | no worse | 54.0 ps, 512.7 ps (`make flat-clock`; the post-route balance swapped nothing) |
| Trunk wire in two runs from one placement | routed with the signals | the same | net by net the same in R41 and R42 (25 nets, 1,658.12 um by `make top-trunk-wire`; M6 1,172.4, M7 441.5 um) |
| Routed cells of the top | 26,772 | fewer | 25,215 |
| Top leakage at SS, closed and recovered (`make leakage`) | 407.7 and 266.3 uW | lower | 413.48 and 267.10 uW: missed (below) |
| RVT share of the recovered top | 69.7% | at least 35% | 67.6% |
| SLVT share of the closed top | 1.1% | at most 25% | 1.4% (at most 1.4% at every stage) |
| Idle power, closed and recovered top | 13.74%, 13.90% | at most 15% | 13.96%, 14.09% |
| `make signoff` from an empty `build/` | 5 h 04 min | within 5 h | 4 h 26 min |

Stage ends in R42 against R33, from the start of `make signoff`: tile views 0:33 (0:46), tile
sign-off 0:55 (1:14), top tree 1:05 (1:09), global route 1:15 (1:39), tile recovery and its
sign-off 1:32 (1:59), detailed route 2:45 (3:20), closure 2:59 (3:40), top recovery 3:11 (4:25),
top sign-off 3:45 (4:16), recovered top's sign-off 4:13 (4:59), project checks 4:26 (5:01). The
global route stage took 11 minutes against 30 and the detailed route 90 against 101; the recovery
no longer waits for the closed top's sign-off. R42 repeated R41's four sign-off reports figure by
figure, but for the RTL simulation's run time.

Both leakage targets stay open after three attempts (run record Leakage of the top in release
1.1): the global route's setup repair swaps about 80 cells of the AHB read path to SLVT, which it
reads about 75 ps worse than the extraction does, and the recovery keeps them. The best figures
are 413.48 uW closed (R35, R38, R42) and 267.10 uW recovered (R42; R38 267.23 uW), against 407.7
and 266.3 uW. A global route with the repair's Vt swaps off reached 402.33 uW but missed setup by
83 ps in the stage's own view and was not taken further.
`signoff/pending` lists both under keys of the project's own.

## Release 1.0

| Item | Value |
|---|---|
| Commit | e896528 (flow and checks as at 537918a, with the order of the sign-off parts of 433110c) |
| Run | R33: `make -j 2 signoff SIGNOFF_ARGS=--release` in a fresh clone from an empty `build/`, one invocation, 14:35 to 19:39 (5 h 04 min), exit code 0 |
| Verdicts | SIGNOFF PASS with `--release`: `vmu_tile` (27 passed), `vmu_tile_eco` (28), `vmu_top` (29), `vmu_top_eco` (30) |
| Project checks | scan shift through 16 chains, four-state reset check, flat timing, flat clock, utilization, channels, outline, SLVT share, idle power, RVT share of both recoveries: all pass |
| Hand-off | `make handoff` on R33's databases (four folders of eleven files with their manifests, commit e896528) |
| Pending | none (`signoff/pending` was empty) |

R33 repeated R31, the previous full run, figure by figure: of the 113 to 126 figures in each of the
four sign-off reports, only the RTL simulation's run time differs.

## Targets and results

Figures come from run R42 (commit 473c5c8, release 1.1), except where the last column names R1
(first synthesis, commit 344fa03) or R33 (release 1.0). Every figure from sign-off is from a
`--release` run; R41 gave the same figures, and the tile's equal R33's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func (tile) | no negative slack at 943 ps | +88.6 ps (sign-off); recovered +84.0 ps | R42 |
| Hold at FF, func and shift (tile) | no negative slack | +6.2 ps (sign-off); recovered +6.1 ps | R42 |
| Setup at SS, func (top) | no negative slack at 943 ps | +51.0 ps (sign-off, closed, every mode and corner met); +44.0 ps flat with the tiles' netlists; recovered +46.3 ps | R42 |
| Hold, func and shift (top) | no negative slack | +3.0 ps at FF (sign-off, closed, an operand skid register into lane 4's issue register); +3.0 ps flat at FF; recovered +3.9 ps | R42 |
| Throughput | at least 0.98 operations per cycle | 1.0 (workload, runs of 64 with prefetch) | R42 |
| Lanes | 12 to 16 | 16 | R1 |
| Cells, tile | about 15,400 (cell ceiling 31,000) | 15,395 synthesized, 15,243 routed | R42 |
| Cells, unit | about 273,000 placed at LANES = 16 | 16 x 15,243 + 25,215 = 269,103 routed | R42 |
| Cells, top's own | about 16,000 (ceiling 32,000) | 17,772 synthesized, 25,215 routed (16,991 without buffers and ties) | R42 |
| Tile clock insertion and skew | 195 ps and 40 ps (plan) | 168.0 ps and 22.5 ps at SS (sign-off) | R42 |
| Unit insertion and skew, derated | 595 ps and 100 ps | 512.7 ps and 54.0 ps at SS (flat, closed; R33: 575.0 and 75.9 ps) | R42 |
| Port-register skew, core_clk | 47.15 ps | 18.2 ps at SS (sign-off) | R42 |
| Static IR drop | tile 0.5%, top 2.0% | tile 0.16%; top 1.78% on VDD and 1.31% on VSS; recovered top 1.69% and 1.24% | R42 |
| Power at TT, workload | none | unit 116.4 mW (each SRAM as 3 mW), recovered 111.9 mW | R42 |
| SLVT share | at most 25% at each level | tile 0% at every stage; top at most 1.4% (at the route and after) | R42 |
| Tile utilization | 58% | 58.50% (cells and taps over the core, `make targets`) | R42 |
| Channels | at most 10 um | 4.992 to 5.040 um | R42 |
| Outline | about 8:3; die at most 99,822 um2, tile at most 4,218 um2 | 515.928 x 193.48 um (99,821.7 um2), 2.6666; tile 59.616 x 70.74 um (4,217.2 um2) | R42 |
| Slew and capacitance (sign-off) | 320 ps and 23.04 fF | top worst 296.6 ps at SS and 10.72 fF | R42 |
| Clock-pin slew (sign-off) | 60 ps at TT | tile 36.8 ps; top 45.1 ps | R42 |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7 (sign-off routing passes at both) | R42 |
| DRC, sign-off deck | no class of error beyond a stock block's | tile none on 36 of 48 windows; top none on 208 of 1,040 windows | R42 |
| Scan | 16 chains, shift through each | 16 chains of 2,081 or 2,082 flip-flops pass the shift on the routed netlists | R42 |
| Idle standard-cell power | at most 15% of full load | tile 0.84%, top 13.96% (closed); recovered tile 0.67%, recovered top 14.09% | R42 |
| RVT share after recovery | at least 35% at each level | tile 86.0% of 15,243 cells; top 67.6% of 25,215 | R42 |
| Leakage, standard cells at SS | none | tile 167.7 to 56.8 uW, top 413.5 to 267.1 uW by the recovery (`make leakage`) | R42 |
| Coverage | 90% of lines and branches | top 100% and 100%, tile 100% and 100% | R42 |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 18 of 20; tile 28 of 30 and 19 of 20 | R42 |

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
  a session, and the tile's sign-off (SIGNOFF PASS in R7, R15, R18, R22, R31, R33, R41 and R42).
- The tile's leakage recovery as an ECO on its closed database (`make tile-eco`), with its own
  sign-off configuration and [frozen] table (SIGNOFF PASS in R15, R18, R22, R31, R33, R41 and R42).
- The top flow to GDS on the planned floorplan, grid, scan plan and clock structure. The tree's
  scan shares are relinked leaf by leaf (run record Hold buffers of the top by path class), and the
  closure ECO routes only the nets that it changed (run record Closure ECO, routing only what
  changed).
- The top's core_clk trunk, routed by itself on M6 and M7 after the tree's topology and held
  through the later routes with its minimum-area patches (run record Routed clock trunk of the
  top). In R42 the flat skew is 54.0 ps and the insertion 512.7 ps (R33: 75.9 and 575.0 ps), and
  the trunk's wire came out the same in R41 and R42.
- Hold buffers of the closed top: 2,191 in all and 1,547 on the operand inputs (R42; R33: about
  3,756 and 3,058), and the worst hold slack +3.0 ps at FF in both modes, at sign-off and flat.
- The closed top meets setup and hold in both modes at every corner, in its own sign-off and in
  flat timing with the tiles, and passes every check of its sign-off (R31, R33, R41, R42).
- The top's leakage recovery from the closure's database, beside the closed top's sign-off, and
  signed off under the same limits (R33, R41, R42), with its RVT share and idle power checked by
  the project's scripts.
- The project's checks on R42's closed top: scan shift through every chain, flat timing and flat
  clock in sta, utilization, channels, outline, SLVT share, idle power and the four-state reset
  check. Each was seen to fail on a bad input.
- `make signoff` from an empty `build/` in 4 h 26 min (R42; R33 5 h 04 min).
- Hand-off views of both variants at both levels (`make handoff`, below and in the integration
  notes).

Open:

- Both leakage targets of 1.1 are missed after three attempts: 413.48 and 267.10 uW against
  R33's 407.7 and 266.3 uW (run record Leakage of the top in release 1.1; listed in
  `signoff/pending`). Sign-off sets no leakage limit, so the release verdicts stand.
- The detailed router's own report passed the trunk's unpatched via stacks in R38: only sign-off's
  routing and DRC checks saw them. The tree stage and the detailed route now stop on a trunk
  without patches, but no project check counts minimum-area shapes on the other nets.
- The tree stage's and the global route's hold repairs do not time the trunk on its extraction.
  Read as SPEF over the placement estimate, the extraction put repair_timing's own view out of step
  with a fresh read of the same state (R35: +5.0 ps against -76.7 ps, with no cell changed in the
  database), and the global route's estimate gives a detailed-routed net no wire at all. The tree
  stage's repair therefore uses the estimate, and the global route stage routes the trunk nets with
  their wires set aside and times that route. Only the early balance uses the extraction.
- The post-route balance's 60 ps goal has not yet been needed: R38, R41 and R42 read 54.0 ps and
  swapped nothing.
- The operand inputs keep +5.3 ps of hold at FF against +9.7 ps in release 1.0, with about half
  the buffers, and the recovered top's idle power is 14.09% against the 15% limit.
- Clock-pin slew at SS was last measured on R33 (`make top-clock-leaves`: up to 63.1 ps on 11
  clock pins of lane 1's result buffer, where no limit is set); R42 was not measured so.
  Sign-off's 60 ps limit is at TT, where R42's worst is 45.1 ps.
- T12, the accumulate loop, carries about 744 ps of logic against the plan's 650 ps (R3); the
  tile still meets setup with 88.6 ps to spare.
- `signoff/` also holds the locked limits of a 1.15 GHz speed grade (`vmu_tile_1150.limits.toml`,
  `vmu_top_1150.limits.toml`, core_clk 869 ps). No configuration, constraint or build of that grade
  has landed, and nothing in this repository uses the two files yet.

## Using the repository

The project needs the machine's `signoff` command (version 1.6d), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog, KLayout's Python module and
Python 3. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make -j3 ci` | The test command, run by `.ci/run` (13.7 minutes from a clean clone of commit c544248 with an empty HOME on this machine, beside run R38's tile stages; 19.8 minutes on e896528 beside run R33): the model's test, the four-state reset check, bench and mutants at both levels, the tile through placement with its placement, supply and floorplan checks, the top through synthesis on the placed tile's views, and `signoff run --early` on both levels |
| `make signoff` | Both levels to GDS, `signoff run` on `signoff/vmu_tile.toml` and `signoff/vmu_top.toml`, the project's checks below, and both leakage recoveries with their own sign-off (`signoff/vmu_tile_eco.toml`, `signoff/vmu_top_eco.toml`). The tile's part runs while the top is built, and the top's recovery beside the closed top's sign-off. A miss of a check that stands in `signoff/pending` under its key lets the run go on. `SIGNOFF_ARGS=--release` holds every sign-off to the release bars |
| `make tile-views` | The tile through routing, GDS and its LEF and Liberty views, one corner a session |
| `make top-final` | The top through routing, GDS, the clock balance and the closure ECO, on the tile's views |
| `make tile-eco`, `make top-eco` | Each level's leakage recovery on its closed database, and its GDS; `tile-eco-vt` and `top-eco-vt` hold RVT to at least 35% |
| `make handoff` | GDS, LEF, Liberty (one view a corner), netlist, sign-off's SPEF at SS, TT and FF, and SDC of both levels, as closed and after leakage recovery, each variant with its own views, in `build/handoff`, with a manifest in each folder; run it after `make signoff` |
| `make leakage` | Leakage of each level's own standard cells, closed and recovered, at SS, TT and FF |
| `make top-trunk-wire` | Wire of each core_clk trunk net by layer, from the tree stage's database |
| `make top-port-slack` | Worst setup at SS and hold at FF of each port group of the closed top in the func mode, read from the tables of the top's last sign-off run |
| `make top-operand-hold` | Worst hold at FF of every operand input on the global route and on the routed base top, and the difference port by port, for the operand guard |
| `make top-clock-leaves` | Clock leaves of the closed top on sign-off's extraction: driver to sink centroid and clock-pin slew at SS and TT |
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
