Verification
============

The top-level testbench (``tb/vmu_top_tb.sv``) drives ``vmu_top`` through its ports only and checks
every result word and every AHB-Lite response against a reference of its own. It was written from the
interface and the specification, so a check follows what those documents promise and never what the
RTL happens to do. The arithmetic comes from the reference model, which is tested on its own first.

Reference model
---------------

``model/vmu_model.py`` carries the lane arithmetic of the specification, section Arithmetic, bit for
bit for any 32-bit input: k from q with its clamp to 25..30, y, t, e, r, r1, and MUL, MAC, LOAD and
DRAIN on four accumulators per lane. ``barrett_constant`` gives mu = floor(2^2k / q) for table
contents, and ``Unit`` runs command words against a table the way the ports see it.

``model/test_model.py`` runs with ``python3 model/test_model.py`` and needs no package. It compares
the model with exact modular arithmetic for odd moduli between 2^24 and 2^30 and operands below q:

* 40,000 random products, and moduli at both ends of the range (2^24 + 1, 2^30 - 1 and their
  neighbours), at every bit length from 25 to 30.
* Operands of 0, 1, q / 2, q - 2 and q - 1, and products just below, at and above a multiple of q,
  which is where the quotient estimate is furthest off.
* Chains of 2,000 MACs per modulus, with a DRAIN at the end that must equal the exact sum mod q.

Every case also checks the bounds that the hardware relies on: r below 3q, r1 below 2q, the
accumulator below 4q after every MAC, and mu below 2^(k+1). For inputs outside the contract the test
checks that every field stays inside its stated width, and that the clamp of k holds for q = 0, small
and large moduli.

A deliberately broken copy was run to see the test fail. With the quotient estimate taken one bit too
low (t shifted by k + 2 instead of k + 1), 9 of the 17 tests fail, among them the bound r < 3q and
the worked example of the specification. With the first DRAIN compare changed from ``>=`` to ``>``,
the DRAIN range test and the vector check fail. Neither copy was kept.

The testbench carries its own SystemVerilog copy of the arithmetic (``tb/vmu_ref_pkg.sv``). Every run
first reads ``tests/cases/arith_vectors.hex`` and stops unless the copy gives the same y, e, r, r1
and MUL, MAC and DRAIN results on all of its 1,968 vectors, a third of them with q, mu, a, b and the
accumulator drawn from all 32-bit values. ``model/make_vectors.py`` writes that file from a fixed
seed, and the model's test fails when the committed file differs from what the script writes.

Testbench
---------

The bench is a class inside the top module, so that Verilator compiles each task once instead of
inlining it at every call. The class never writes a port itself, because Verilator does not
re-evaluate the logic behind a variable written from a class method. It sets its own copies of the
inputs and triggers an event, and a module process copies them to the ports. Inputs change a quarter
of a period after a rising edge, and outputs are sampled at the falling edge before the edge that
acts on them. core_clk takes its period from ``+period_ns`` and fab_clk runs at 2.0 ns, with a phase
that depends on the seed.

Operations are checked when they are accepted. At the accepting edge the bench computes every lane
from the command, the operands and the table as software last committed it, updates its accumulators
and queues the expected result word. Result words must then arrive in that order, with every lane
equal to the queue's head. A word with nothing queued, a word that differs, res_valid falling or
res_data changing while res_ready is low, and words still missing at the end all fail the run.

The interface allows an operation accepted before the OKAY of a TABLE_MU commit to use either the
old or the new entry. For a MUL on the set being rewritten, the bench therefore accepts either result
in the rewritten lane only. Operations accepted after the OKAY must use the new entry. Runs that
rewrite a set with new values do so only on sets that no MAC, LOAD or DRAIN uses, so every
accumulator keeps a single expected value.

The AHB master is pipelined and holds its address phase while HREADY is low. HREADY is the
HREADYOUT of the slave whose data phase is on the bus, so an idle cycle is an IDLE transfer to
vmu_top and must get a zero-wait OKAY. The bench can also put another slave with wait states on the
bus. Every response is checked for its value, its two-cycle ERROR shape and its wait states:

* TABLE_Q writes, ID and STATUS reads complete with no wait state, also during a core reset.
* Accesses that need the core get OKAY when the core has been out of reset for five core_clk plus
  three fab_clk cycles, and ERROR (with nothing changed) when it has been in reset that long. In
  between, either answer is allowed, and a commit cut off by a reset must be found whole or not at
  all when the entry is read back.
* No access waits longer than 14 fab_clk cycles, the bound of the specification, section AHB-Lite
  slave.

Core reset checks follow the interface, section Resets. Transfers in the first five edges after
core_rst_n falls are checked as usual, after which op_ready and res_valid must stay at 0 and the
expected results, accumulators, ERROR and CONTROL take their reset values. op_ready must be 1 five
cycles after core_rst_n rises. While the core is in reset the bench drives random operations, which
must not be accepted, and during fab_rst_n it drives random AHB inputs. scan_out must be 0 in every
cycle, since scan_mode is 0.

A watchdog ends every run, and every wait of the bench has its own time-out. The last line of a
passing run is ``BENCH PASS``. A failure prints ``BENCH FAIL`` with the reason, the time and the run,
and a result mismatch also prints the operation, lane, operands, modulus and both values.

Runs
----

The runs are listed in ``designs/vmu_top.json`` and named after their test.

================= ================================== ======================================== ============
Run               Stimulus                           Checks beyond the scoreboard             Covers
================= ================================== ======================================== ============
test=workload     Runs of 64 operations per set,     At least 0.98 operations per cycle;      Throughput
                  next set prefetched, op_valid and  prints the FIGUREs ops_per_cycle, lanes
                  res_ready held at 1, then an idle  (read from ID), load_start_ns,
                  window with clocks running         load_end_ns, idle_start_ns, idle_end_ns
test=mix,seed=1   Random MUL, MAC, LOAD and DRAIN    Results of moduli and operands outside   DR-2
                  mixes, random set changes and      the contract
                  prefetches, stalls of 1 to 200
                  cycles, AHB reads and rewrites
test=mix,seed=2   As seed 1 with idle_gating at 0                                             R2-3
test=backpressure res_ready low for 24 cycles from   Every result after a freeze that meets a DR-2, R2-2,
                  each of 24 cycles around a set     slot write; nothing lost or repeated     R2-3
                  load (demand and prefetch); low or
                  high one cycle in 10 or 20 from
                  each cycle around the drain of
                  the slot that a load reuses;
                  stalls of 1 to 200 cycles across
                  set changes, drains and core
                  resets; both idle_gating settings
test=core_reset   core_rst_n for 32 cycles in        Operation and AHB access in the first    DR-5, resets
                  mid-traffic, in each core_clk      cycle after the release; commit whole or
                  cycle of a commit, a table read,   not at all; op_ready and core_ready
                  a CONTROL write and a CONTROL      bounds; some table reads behind the
                  write with a table read queued     CONTROL write end in ERROR
                  behind it; a reset in
                  mid-accumulation, then MAC and
                  DRAIN
test=fab_reset    fab_rst_n for 16 cycles in         Table write in the first cycle after the DR-6, resets
                  mid-traffic and in each fab_clk    release, read back and used; staging
                  cycle of a commit, a table read    cleared; operations unaffected
                  and a CONTROL write
test=both_resets  Both resets together at their      Accesses after each release              Resets
                  minimum lengths, from random
                  traffic on both sides
test=rewrite      Rewrites of the active set, of     Old or new entry before the OKAY, new    DR-1
                  the prefetched set and of all 16   entry after it, in every lane; the new
                  lanes, a commit swept over 24      entry after a commit that restarts a
                  cycles around a demand load, and   load of its set
                  16 commits swept over a demand
                  load that cuts off a prefetch
test=short_runs   Runs of 8, 12 and 16 with          Rates 0.667, 0.857 and 1 of the          DR-4
                  prefetch, runs of 64 without       specification, section Sequencer, and
                                                     64/67 without prefetch; prints each rate
test=sparse       Single operations 1 to 40 idle     Shortest latency 18 cycles to the output DR-5
                  cycles apart, at both              register
                  idle_gating settings
test=ahb          Prefetch on every operation with   Longest wait against 14 cycles, prints   DR-7, R2-4
                  the next set changing each time,   ahb_wait_max; TABLE_Q of lanes 0 to 15
                  back-to-back table reads and       then TABLE_MU of lanes 0 to 15 gives 15
                  commits                            ERRORs and one commit
test=registers    Every register of the map,         ID value, STATUS bits,                   Register map
                  staging, unmapped, non-word and    ERROR.cmd_reserved set by every reserved
                  misaligned transfers, IDLE, BUSY,  bit and cleared, CONTROL, ERROR
                  SEQ, another slave's wait states,  responses with nothing changed, accesses
                  a core reset                       during a core reset
================= ================================== ======================================== ============

Every run also starts from both resets applied together from time 0 with random inputs, so the
minimum-length release and the first accesses are exercised in every run.

Running
-------

``signoff run signoff/vmu_top.toml --only lock,design,bench`` builds the bench with Verilator and runs
all twelve. One run can be repeated with the command file beside its log. The model's test is
``python3 model/test_model.py``, and ``python3 model/make_vectors.py`` rewrites the vector file.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over the twelve runs, with each module's
instances counted as one. Every line and every branch of the top level is reached, so the coverage
settings hold no exclusion.

========== ==================== ====================
Figure     Before the additions After the additions
========== ==================== ====================
Lines      404 of 409 (98.8 %)  409 of 409 (100 %)
Branches   143 of 145 (98.6 %)  145 of 145 (100 %)
========== ==================== ====================

Two branches were reached only after test=core_reset and test=rewrite were extended, because each
needs a timing that no other run produces:

* A core access whose address phase is taken while the handshake of the access before it is still
  returning to zero ends with ERROR when core_ready falls in that time. test=core_reset now queues a
  table read behind a CONTROL write and sweeps the reset over both, and requires at least one of
  these reads to end in ERROR. Note that a copy of the slave without this branch gives the same
  ERROR one fab_clk cycle later from its next state, which the bench does not tell apart.
* A TABLE_MU commit restarts a load of its own set only when it takes the bank in the middle of that
  load. An AHB access waits at most four cycles for a bank, so this needs loads back to back, as when
  a demand load cuts off a prefetch. test=rewrite now sweeps the demand over the prefetch and the
  commit over both, and the operations accepted after each OKAY must use the new entry. A copy of
  the sequencer that skips the restart fails this run with a result mismatch in the rewritten lane.

What is not checked
-------------------

op_ready must not depend on op_valid in the same cycle, which a bench cannot tell from outside. The
exact cycle of a freeze and of each load is internal, so the bench checks their effects (rates,
latency, no loss) instead. Gate-level runs, coverage and mutants use these same runs through
sign-off.

The twelve runs take about 17 s of simulation on the RTL. Sign-off's mutant check, run on the RTL
with these runs, caught 29 of 30 mutants over all modules and 18 of 20 in control logic. The three
survivors change nothing that the ports show in these runs: the reset term of a slot's clock gate
(slots are always loaded before use after a reset), the busy term of the idle clock gate (power
only), and the T12 term of the slot drain test, which no run has turned into a wrong result even
with res_ready high in only one cycle of 10 or 20 across the drain.

The tile is tested where it stands, inside the top's bench, with the same twelve runs. Sign-off's
mutant check at the tile level caught enough of its draw to pass both bars, and left three
survivors, none of which any run has turned into a wrong result:

* a majority bit of a carry-save level in the estimator multiplier stuck at 1
  (``estimate.levels[3].adders[0].majority[7]``). It lies in the sign-extension columns of the Booth
  rows, where it is expected to be constant, but no proof of that has been run;
* the reset term of a slot's clock gate, as at the top level;
* the enable of the modulus input register's gate stuck at 1, which only clocks that register in
  every cycle (power only).

Four-state reset check
----------------------

Verilator gives unknown bits a value, so a missing reset can pass every run above. ``make xprop``
therefore runs an Icarus simulation from an all-unknown start (``tests/xprop``): both resets at
their minimum lengths, then one table set over AHB, a MUL, a MAC and a DRAIN. op_ready, res_valid
and scan_out are checked at every core_clk edge, HREADYOUT and HRESP at every fab_clk edge, and
res_data whenever res_valid is 1. It passes on the RTL. With the reset of the sequencer's held count
removed from a copy of the RTL it fails, with op_ready unknown. The SRAM and the clock gate have
small four-state models of their own in that folder.

