# Zinder-VMU

Zinder-VMU is a 16-lane vector unit that computes (a x b) mod q by Barrett reduction, one operation
per lane per cycle, with four accumulators per lane, for a homomorphic-encryption accelerator. Each
lane takes its own modulus from a 1,024-entry table in four SRAMs, which software fills over a
32-bit AHB-Lite slave. The unit is hardened in ASAP7 at 943 ps (1.06 GHz) at SS in two levels:
`vmu_tile`, one lane, placed 16 times, and `vmu_top`, which holds the tiles, the SRAMs and the
shared control.

![vmu_top after routing: tiles grey, SRAMs blue, cells green, clock buffers orange, clock trunk and taps red (runs R31 and R33, closed variant; the two images are identical)](runs/top_layout.png)

**Release 1.0** is commit e896528, signed off by run R33 (run record Fifth full sign-off run
from a clean checkout). R33 ran one `make -j 2 signoff SIGNOFF_ARGS=--release` in a fresh clone of
that commit with an empty `build/` and gave SIGNOFF PASS under the release bars (`signoff run
--release`) for `vmu_tile`, `vmu_tile_eco`, `vmu_top` and `vmu_top_eco`; every project check
passed and `signoff/pending` is empty. The commits after it change the top's clock trunk, its hold
repair and the order of the recovery for release 1.1 (below). No full `make signoff` of them has
yet given SIGNOFF PASS at the top, so release 1.0 stays the signed-off state, and it builds from
its own commit.

## Release 1.0

| Item | Value |
|---|---|
| Commit | e896528 (flow and checks as at 537918a, with the order of the sign-off parts of 433110c) |
| Run | R33: `make -j 2 signoff SIGNOFF_ARGS=--release` in a fresh clone from an empty `build/`, one invocation, 14:35 to 19:39 (5 h 04 min), exit code 0 |
| Verdicts | SIGNOFF PASS with `--release`: `vmu_tile` (27 passed), `vmu_tile_eco` (28), `vmu_top` (29), `vmu_top_eco` (30) |
| Project checks | scan shift through 16 chains, four-state reset check, flat timing, flat clock, utilization, channels, outline, SLVT share, idle power, RVT share of both recoveries: all pass |
| Hand-off | `make handoff` on R33's databases (four folders of eleven files with their manifests, commit e896528) |
| Pending | none (`signoff/pending` is empty) |

R33 repeated R31, the previous full run, figure by figure: of the 113 to 126 figures in each of the
four sign-off reports, only the RTL simulation's run time differs. R31 had reached the same
verdicts in two invocations at two commits, and its top sign-off had been repeated after it read
the tile's report while a second tile run was rewriting it; commit 433110c makes the top's
sign-off wait for the tile's runs, and in R33 it passed at its first run. `runs/signoff.csv` holds
R31's figures, which equal R33's; each release run compared its figures with it and passed.

## Release 1.1 (not yet signed off)

Release 1.1 routes the top's core_clk trunk by itself once the tree's topology is final, on M6
and M7 with a free track on each side of every trunk wire, and holds it through the later
routes, so that the signal router can no longer detour it (run record Routed clock trunk of the
top). It also balances the tree once more on the trunk's extraction before the tree's hold
repair, repairs hold in both modes to 3 ps in the closure ECO, gives the post-route balance a
60 ps goal, and builds the top's leakage recovery from the flow's extraction of the closed top so
that it runs beside the closed top's sign-off. The tile, the RTL, the constraints and the
testbench are as in release 1.0.

Three full runs of `make -j 2 signoff SIGNOFF_ARGS=--release` from fresh clones have ended
without a release (run record Sixth full sign-off run from a clean checkout):

| Run | Commit | Outcome |
|---|---|---|
| R36 | a8526fe | stopped in the top's tree stage (the platform's global route settings read variables that ORFS clears there); fixed in 4ce47f0 |
| R38 | 5b5cceb | every stage ran in 4 h 20 min; tile and recovered tile SIGNOFF PASS; both top sign-offs FAIL on `routing` (100 minimum-area shapes on trunk nets), `drc` (21 V1.M2.EN.2 markers at the same via stacks) and `record` (cell area 2.5% under R31's); every project check passed |
| R39 | 8ede01f | tile and recovered tile SIGNOFF PASS; stopped in the top's detailed route, because the trunk reached it without the patches that 8ede01f gives it |

The detailed router adds no minimum-area patch on a net whose non-default rule names no spacing
for the layer, and reports none missing; the trunk rule now names every layer's spacing (8ede01f).
The held wiring now carries the routers' patches, which odb's path iterator hides (8ede01f), and
the trunk's extraction runs in a session of its own, because OpenRCX drops the patches of the
wires it extracts (6824be2). The release run of commit 6824be2, R41, started at 17:06 in a fresh
clone. With `--release`, its tile (27 passed), recovered tile (28) and closed top (29 passed,
21:42, setup +51.0 ps at SS, hold +3.0 ps at FF, cell area 4,388.4 um2) gave SIGNOFF PASS; the
trunk kept its 118 patches to the closed top. The recovered top's sign-off then gave SIGNOFF PASS
with `--release` too (30 passed). The project checks had not ended when this README was written,
so R41 is not yet a complete release run and no target of 1.1 is closed by one. The figures below are R38's, from the run that reached the end.

| Item | R33 (release 1.0) | Target of 1.1 | R38 (full run, top not signed off) |
|---|---|---|---|
| Hold buffers by `flow/top/hold_classes.tcl`: tree, global route, closure ECO | 1,301, 2,453, about 2 | at most 2,500 in all | 1,301 and 890 (closure ECO not counted apart): 2,191 |
| Operand-input class, all stages | 3,058 | at most 1,727 | 1,547 |
| Worst hold at FF, sign-off, func and shift | +0.1 ps | at least +2.0 ps | +3.0 ps (recovered top +3.9 ps); setup +50.2 ps at SS |
| Worst hold at FF, flat, func and shift | +0.1 ps | at least +2.0 ps | +3.0 ps in both (`make flat-timing`) |
| Flat skew and insertion of core_clk, routed | 75.9 ps, 575.0 ps | no worse | 54.0 ps, 512.7 ps (`make flat-clock`; the post-route balance swapped nothing) |
| Trunk wire in runs from one placement | routed with the signals | the same in two runs | net by net the same in R35, R38, R40 and R39 (25 nets, 1,658.53 um by `make top-trunk-wire`; M6 1,172.4, M7 441.5 um) |
| Routed cells of the top | 26,772 | fewer | 25,215 |
| Top leakage at SS, closed and recovered (`make leakage`) | 407.7 and 266.3 uW | lower | 413.48 and 267.23 uW: missed (below) |
| RVT share of the recovered top | 69.7% | at least 35% | 67.6% |
| SLVT share of the closed top | 1.1% | at most 25% | 1.4% |
| Idle power, closed and recovered top | 13.74%, 13.90% | at most 15% | 13.96%, 14.09% |
| `make signoff` from an empty `build/` | 5 h 04 min | within 5 h | 4 h 20 min |

Stage ends in R38 against R33, from the start of `make signoff`: tile views 0:37 (0:46), top tree
1:02 (1:09), global route 1:12 (1:39), detailed route 2:38 (3:20), closure 2:54 (3:40), top
recovery 3:04 (4:25), top sign-off 3:42 (4:16), recovered top's sign-off 4:08 (4:59), project
checks 4:20 (5:01). The global route stage took 10 minutes against 30 and the detailed route 86
against 101; the recovery no longer waits for the closed top's sign-off.

Both leakage targets stay open after three attempts (run record Leakage of the top in release
1.1): the global route's setup repair swaps about 80 cells of the AHB read path to SLVT, which it
reads about 75 ps worse than the extraction does, and the recovery keeps them. The best figures
are 413.48 uW closed (R35 and R38) and 267.23 uW recovered (the recovery's SLVT pass of 508fb64),
against 407.7 and 266.3 uW. A global route with the repair's Vt swaps off reached 402.33 uW but
missed setup by 83 ps in the stage's own view and was not taken further. `signoff/pending` lists
both under keys of the project's own.

## Targets and results

Figures come from run R33 (commit e896528), except where the last column names R1 (first
synthesis, commit 344fa03). Every figure from sign-off is from a `--release` run of R33; R31 gave
the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func (tile) | no negative slack at 943 ps | +88.6 ps (sign-off); recovered +84.0 ps | R33 |
| Hold at FF, func and shift (tile) | no negative slack | +6.2 ps (sign-off); recovered +6.1 ps | R33 |
| Setup at SS, func (top) | no negative slack at 943 ps | +44.6 ps (sign-off, closed, every mode and corner met); +36.5 ps flat with the tiles' netlists; recovered +41.9 ps | R33 |
| Hold, func and shift (top) | no negative slack | +0.1 ps at FF (sign-off, closed, a scan link into lane 14's slice); +0.1 ps flat at FF; recovered +3.9 ps | R33 |
| Throughput | at least 0.98 operations per cycle | 1.0 (workload, runs of 64 with prefetch) | R33 |
| Lanes | 12 to 16 | 16 | R1 |
| Cells, tile | about 15,400 (cell ceiling 31,000) | 15,395 synthesized, 15,243 routed | R33 |
| Cells, unit | about 273,000 placed at LANES = 16 | 16 x 15,243 + 26,772 = 270,660 routed | R33 |
| Cells, top's own | about 16,000 (ceiling 32,000) | 17,772 synthesized, 26,772 routed (16,991 without buffers and ties) | R33 |
| Tile clock insertion and skew | 195 ps and 40 ps (plan) | 168.0 ps and 22.5 ps at SS (sign-off) | R33 |
| Unit insertion and skew, derated | 595 ps and 100 ps | 575.0 ps and 75.9 ps at SS (flat, closed; 583.3 and 103.8 ps before the clock balance) | R33 |
| Port-register skew, core_clk | 47.15 ps | 35.4 ps at SS (sign-off) | R33 |
| Static IR drop | tile 0.5%, top 2.0% | tile 0.16%; top 1.78% on VDD and 1.31% on VSS; recovered top 1.69% and 1.24% | R33 |
| Power at TT, workload | none | unit 116.8 mW (each SRAM as 3 mW), recovered 112.4 mW | R33 |
| SLVT share | at most 25% at each level | tile 0% at every stage; top at most 1.1% (299 of 26,772 cells) | R33 |
| Tile utilization | 58% | 58.50% (cells and taps over the core, `make targets`) | R33 |
| Channels | at most 10 um | 4.992 to 5.040 um | R33 |
| Outline | about 8:3; die at most 99,822 um2, tile at most 4,218 um2 | 515.928 x 193.48 um (99,821.7 um2), 2.6666; tile 59.616 x 70.74 um (4,217.2 um2) | R33 |
| Slew and capacitance (sign-off) | 320 ps and 23.04 fF | top worst 291.9 ps at SS and 11.06 fF | R33 |
| Clock-pin slew (sign-off) | 60 ps at TT | tile 36.8 ps; top 49.1 ps (63.1 ps at SS, where no limit is set) | R33 |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7 (sign-off routing passes at both) | R33 |
| DRC, sign-off deck | no class of error beyond a stock block's | tile none on 36 of 48 windows; top none on 208 of 1,040 windows | R33 |
| Scan | 16 chains, shift through each | 16 chains of 2,081 or 2,082 flip-flops pass the shift on the routed netlists | R33 |
| Idle standard-cell power | at most 15% of full load | tile 0.84%, top 13.74% (closed); recovered tile 0.67%, recovered top 13.90% | R33 |
| RVT share after recovery | at least 35% at each level | tile 86.0% (13,115 of 15,243); top 69.7% (18,663 of 26,772) | R33 |
| Leakage, standard cells at SS | none | tile 167.7 to 56.8 uW, top 407.7 to 266.3 uW by the recovery (`make leakage`) | R33 |
| Coverage | 90% of lines and branches | top 100% and 100%, tile 100% and 100% | R33 |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 18 of 20; tile 28 of 30 and 19 of 20 | R33 |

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
  a session, and the tile's sign-off (SIGNOFF PASS in R7, R15, R18, R22, R31 and R33).
- The tile's leakage recovery as an ECO on its closed database (`make tile-eco`), with its own
  sign-off configuration and [frozen] table (SIGNOFF PASS in R15, R18, R22, R31 and R33).
- The top flow to GDS on the planned floorplan, grid, scan plan and clock structure. The tree's
  scan shares are relinked leaf by leaf (run record Hold buffers of the top by path class), and the
  closure ECO routes only the nets that it changed (run record Closure ECO, routing only what
  changed).
- The flat clock skew. The closure stage first balances the top's clock tree on flat timing by Vt
  swaps of top buffers, which keep every wire (run record Clock balance on the routed top). In
  R31 and R33 it swapped three H-tree buffers and took the skew from 103.8 to 75.9 ps and the insertion
  from 583.3 to 575.0 ps.
- The closed top meets setup and hold in both modes at every corner, in its own sign-off and in
  flat timing with the tiles, and passes every check of its sign-off (R31, R33).
- The top's leakage recovery on the closed top, signed off under the same limits (R31, R33), with its
  RVT share and idle power checked by the project's scripts.
- The project's checks on R33's closed top: scan shift through every chain, flat timing and flat
  clock in sta, utilization, channels, outline, SLVT share, idle power and the four-state reset
  check. Each was seen to fail on a bad input.
- Hand-off views of both variants at both levels (`make handoff`, below and in the integration
  notes).

Open:

- In release 1.0 the top's worst hold slack is +0.1 ps at FF, a scan link from bank 3's wrapper into
  lane 14's slice, and flat timing reads the same. It passes, but with no margin.
- Release 1.1 is not signed off. Full run R38 met its targets for hold buffers (2,191, operand
  inputs 1,547), hold (+3.0 ps at sign-off and flat), clock (54.0 ps, 512.7 ps), cells (25,215)
  and run time (4 h 20 min), but its top sign-offs failed on the trunk's unpatched via stacks
  (routing and drc) and on the recorded cell area; R39 stopped in the top's detailed route on the
  same cause; the release run R41 of 6824be2 had not ended when this was written.
- Both leakage targets of 1.1 are missed after three attempts: 413.48 and 267.23 uW against
  R33's 407.7 and 266.3 uW (run record Leakage of the top in release 1.1; listed in
  `signoff/pending`).
- The detailed router's own report passed the trunk's unpatched via stacks in R38: only sign-off's
  routing and DRC checks saw them. The tree stage and the detailed route now stop on a trunk
  without patches, but no project check counts minimum-area shapes on the other nets.
- The tree stage's and the global route's hold repairs do not time the trunk on its extraction.
  Read as SPEF over the placement estimate, the extraction put repair_timing's own view out of step
  with a fresh read of the same state (R35: +5.0 ps against -76.7 ps, with no cell changed in the
  database), and the global route's estimate gives a detailed-routed net no wire at all. The tree
  stage's repair therefore uses the estimate, and the global route stage routes the trunk nets with
  their wires set aside and times that route. Only the early balance uses the extraction.
- At SS, 11 clock pins of lane 1's result buffer see up to 63.1 ps of slew. Sign-off's 60 ps limit
  is at TT, where the worst is 49.1 ps, and no limit is set at SS.
- Run time: R33's `make signoff` took 5 h 04 min from an empty `build/` (and `make handoff` 10 min
  more), 4 minutes over the five hours asked. R38, on the 1.1 flow, took 4 h 20 min; a release run
  has not yet timed it. A CI dry run ran beside R33 for 20 minutes.
- T12, the accumulate loop, carries about 744 ps of logic against the plan's 650 ps (R3); the
  tile still meets setup with 88.6 ps to spare.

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
