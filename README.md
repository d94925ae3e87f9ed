# Zinder-VMU

Zinder-VMU is a 16-lane vector unit that computes (a x b) mod q by Barrett reduction, one operation
per lane per cycle, with four accumulators per lane, for a homomorphic-encryption accelerator. Each
lane takes its own modulus from a 1,024-entry table in four SRAMs, which software fills over a
32-bit AHB-Lite slave. The unit is hardened in ASAP7 at 943 ps (1.06 GHz) at SS in two levels:
`vmu_tile`, one lane, placed 16 times, and `vmu_top`, which holds the tiles, the SRAMs and the
shared control.

![vmu_top at global route: tiles grey, SRAMs blue, cells green, clock buffers orange, clock trunk and taps red (run R9)](runs/top_layout.png)

**The design is not signed off.** The tile passes its sign-off (SIGNOFF PASS, run R7). The top
is placed on the planned floorplan, has its clock tree and a global route without overflow, but its
detailed route was stopped in its second pass with about 4,300 violations left (run R9). So the top
has no routed database, GDS or sign-off run, and `make signoff` has not yet run end to end. Top
figures below come from the top's tree or global-route database and are marked as such.

## Targets and results

Figures come from the runs in `runs/index.rst`: R1 on commit 344fa03, R7 (tile) on commit f4013d9
and R9 (top) on commit 205031a. Bench, coverage and mutant figures are from the sign-off run of R7,
whose bench runs at the top, and from the coverage run on commit 967ea97.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func (tile) | no negative slack at 943 ps | +88.6 ps (sign-off, routed) | R7 |
| Hold at FF, func and shift (tile) | no negative slack | +6.2 ps (sign-off, routed) | R7 |
| Setup at SS, func (top) | no negative slack at 943 ps | +3.3 ps at global route, top alone (flow); -15.6 ps flat on the tree database with estimated parasitics; not routed | R9 |
| Hold at FF, func and shift (top) | no negative slack | +4.4 ps flat on the tree database, estimated; not routed | R9 |
| Throughput | at least 0.98 operations per cycle | 1.0 (workload, runs of 64 with prefetch) | R7 |
| Lanes | 12 to 16 | 16 | R1 |
| Cells, tile | about 27,000 | 15,395 synthesized, 15,243 routed | R7 |
| Cells, top's own | about 16,000 | 17,772 synthesized, 29,323 at global route (5,062 hold buffers) | R9 |
| Tile clock insertion and skew | 195 ps and 40 ps (plan) | 168.0 ps and 22.5 ps at SS (sign-off) | R7 |
| Unit insertion and skew, derated | 595 ps and 100 ps | 559.4 ps and 74.2 ps (flat, tree database, estimated) | R9 |
| Static IR drop | tile 0.5%, top 2.0% | tile 0.16%; top not measured | R7 |
| SLVT share | at most 25% at each level | tile 0% at every stage; top 0% to 0.7% from synthesis to global route | R7, R9 |
| Tile utilization | 58% | 58.50% (cells and taps over the core, `make targets`) | R7 |
| Channels | at most 10 um | 4.992 to 5.040 um | R9 |
| Outline | about 8:3 | 515.928 x 193.48 um, 2.6666 | R9 |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6 (sign-off routing passes); top not routed | R7 |
| Scan | 16 chains, shift through each | 16 chains of 2,081 or 2,082 flip-flops pass the shift on the tree netlist | R9 |
| Idle standard-cell power | at most 15% of full load | tile 0.84% (routed); top 14.06% (tree database, estimated parasitics) | R7, R9 |
| RVT share after recovery | at least 35% at each level | recovery not started | - |
| Coverage | 90% of lines and branches | top 100% and 100%, tile 100% and 100% | R7 |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 18 of 20; tile passes both bars | R7 |

## RTL freeze

The RTL is frozen at commit 8918a89: `rtl/` has not changed since, and the runs of the first full
pass so far (R7 to R9) called for no RTL change. From here an RTL change needs a reason from a report, a review or a
failing test. The floorplan derives from 58% tile utilization: a tile of 59.616 x 70.74 um and a die
of 515.928 x 193.48 um (99,822 um2, aspect 2.667), which the top's sign-off holds as a goal on die
area.

## Closed and open

Closed:

- Specification, interface, design review table, reference model and its test.
- RTL of both levels at full size, frozen (above), and a self-checking bench of 12 runs that
  passes at both levels with 100% line and branch coverage at the top. The three top-level and
  three tile-level mutant survivors are listed in the verification plan.
- Constraints by level and mode, the tile flow to GDS with its own clock tree, its views one corner
  a session, and the tile's sign-off (SIGNOFF PASS, recorded in `runs/signoff.csv`).
- The top flow through global route on the planned floorplan, grid, scan plan and clock structure,
  with its [[crossing]] entries (sign-off crossings passes on the placed top of R8).
- The project's checks: scan shift through every chain, flat timing and flat clock in sta,
  utilization, channels, outline, SLVT share and idle power, and the four-state reset check. Each
  was seen to fail on a bad input.

Open:

- The top's detailed route does not converge in a session: 7,255 violations after the first pass,
  on M2 to M4 among the spine's cells, which sit in bands along the spine's edges (R9). No top GDS,
  no top sign-off, and so no top figure from extraction.
- `make signoff` has not run end to end, and not from a clean checkout.
- Flat func setup on the tree database is -15.6 ps on op_valid and res_ready to the slices'
  clock-gate enables at both ends of the die (`signoff/pending`, key flat_timing).
- The leakage recovery ECO (RVT at least 35%) and the hand-off views of the top are not started.
- CI builds the tile to its views, because the top's synthesis reads them, so it takes 37 minutes
  instead of about 20.
- T12, the accumulate loop, carries about 744 ps of logic against the plan's 650 ps (R3); the
  tile still meets setup with 88.6 ps to spare.

## Using the repository

The project needs the machine's `signoff` command (version 1.6d), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog, KLayout's Python module and
Python 3. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make -j3 ci` | The test command, run by `.ci/run` (37 minutes from a clean clone with an empty HOME on this machine): the model's test, the four-state reset check, bench and mutants at both levels, the tile through placement with its placement, supply and floorplan checks, the top through synthesis (which needs the tile's views, so the tile is routed too), and `signoff run --early` on both levels |
| `make signoff` | Both levels to GDS, `signoff run` on `signoff/vmu_tile.toml` and `signoff/vmu_top.toml`, then the project's checks below. A miss of a check that stands in `signoff/pending` under its key lets the run go on |
| `make tile-views` | The tile through routing, GDS and its LEF and Liberty views, one corner a session |
| `make top-final` | The top through routing and GDS, on the tile's views |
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
