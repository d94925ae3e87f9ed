Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete
cases through it. Every fault that they could show is listed here with its fix and with the test or
run that covers it. A second reading of the plan added the cases R2-1 to R2-4. The routed trunk of
the top's clock for release 1.1 changed the clock structure and had the same review, whose
findings are RV11-1 to RV11-5. A row whose cover is still open says so.

============ ============================================= ======== ===================================== =========================================
Finding      Failing case                                  Severity Fix                                   Covered by
============ ============================================= ======== ===================================== =========================================
DR-1         Set 5 is resident; software rewrites entry    high     A committed table write to set s      Bench run ``test=rewrite``
             (5, 3). The next MUL on set 5 issues at once           makes s non-resident in both slots
             and lane 3 keeps the old q and mu.                     and restarts a load of s.
DR-2         An 18-entry result buffer with issue on a     high     The top freezes every tile through    Bench run ``test=backpressure``
             free entry loses about 17 results when                 its root clock gate when the buffer
             res_ready is low for 100 cycles.                       has no room for what the freeze
                                                                    latency can still deliver.
DR-3         18-entry buffers need 9,216 flip-flops, and   high     The freeze of DR-2 cuts the buffers   First synthesis of each level, runs
             the top came to 20,000 to 25,000 cells.                to the freeze latency; every buffer   R1 and R2 (top 17,275 cells with
                                                                    and skid entry has its own gate.      6,912 flip-flops)
DR-4         Runs of 8 operations per set reach 0.4        medium   The specification states the          Bench run ``test=short_runs``
             operations per cycle, because a prefetched             minimum run for free set changes;
             set waits for the slot two runs back.                  throughput is judged on runs of 64.
DR-5         A valid bit behind a gate enabled by the      high     Valid bits, accumulators and slot     Bench runs ``test=sparse`` and
             incoming valid repeats its operation; an               state are on the root-gated or        ``test=core_reset``; gate simulation
             accumulator behind such a gate is never                ungated clock with their own gates    from all ones in sign-off
             reset.                                                 enabled by a write or by reset.
DR-6         With a synchronizer on fab_rst_n the first    high     fab_rst_n is HRESETn, released        Bench run ``test=fab_reset``
             NONSEQ write after the release completes               synchronously by the system and used
             OKAY but is lost.                                      directly by the slave.
DR-7         Prefetch on every operation keeps every bank  high     An AHB access that has waited four    Bench run ``test=ahb`` with a check
             busy and an AHB table access waits for ever.           core cycles takes the bank's next     of the longest wait
                                                                    cycle; redundant prefetches are
                                                                    skipped.
DR-8         Tile enable registers clocked at the tile     high     The enable registers are on the       Flat clock script (``make
             pin (370 ps) sit 200 ps from the other top             balanced register tree.               flat-clock``) and sign-off clocks
             registers, over the 100 ps skew limit.                                                       check at the top, runs R11 (86.8 ps flat), R16 (57.4 ps) and R18 (77.3 ps, closed top)
DR-9         370 + 200 ps of insertion becomes 623 ps      high     Budgets of 345 ps to the tile pins    Flat insertion script at SS
             with the 5% derate and the port's driver.              and 195 ps inside the tile.           (``make flat-clock``), runs R11 (569.1 ps), R16 (535.5 ps) and R18 (534.8 ps)
DR-10        Single feed points on a 50 um bump pitch      medium   Tile 0.5% and top 2.0%, with sources  Sign-off ir at both levels: runs R7
             drop 1.6 to 2.2% in the top alone.                     on the M9 straps under each 16 um     and R18 (tile 0.16%, closed top VDD
                                                                    pad.                                  1.78% and VSS 1.31%)
R2-1         core_rst_n falls inside the setup window of   high     core_rst_n passes through a           Sign-off crossings on the final top
             a core_clk edge while an AHB write is about            synchronizer on both edges before     netlist, run R11 (routed top); not visible in RTL
             to reach a bank. Some flip-flops see the               any functional register; the fab      simulation
             reset and some do not, so the bank writes a            request flip-flop is cleared
             wrong entry that survives the reset.                   asynchronously and held data has no
                                                                    reset.
R2-2         A tile is frozen while a load of the shadow   high     The tile's modulus input registers    Bench run ``test=backpressure``
             set writes its slot; the write pulse meets             and slots run on the clock ahead of   (freeze in every cycle of a load)
             a stopped clock and the lane keeps its old             the root gate, with their own gates.
             modulus.
R2-3         Software turns clock gating off, and the      medium   CONTROL.idle_gating only keeps idle   Bench run ``test=backpressure`` at
             freeze that provides flow control stops                lanes clocked; the freeze and the     both settings
             working; one MAC is accumulated many times.            data gates always work.
R2-4         q of lanes 0 to 15 is written, then mu of     medium   The staging register keeps its entry  Bench run ``test=ahb``
             lanes 0 to 15; a single staging register               number and a valid bit; a TABLE_MU
             commits lane 15's q everywhere.                        write that does not match gets ERROR.
RV11-1       The tree stage times clock nets on the        high     The trunk is routed once the tree's   Runs R34 (trunk route and reads of
             placement estimate's M5 model, so a routed             topology is final, and an early flat  its extraction on R33's tree) and
             upper-layer trunk is invisible to the                  balance runs on its extraction. The   R35 (the stages from the tree on,
             balance and the first hold repair                      hold repairs still time the trunk on  on R33's placement); the hold
             (clk_quarter_0_net, 240 um: about 4.6 kohm             the estimate and on the global route  repairs on the extraction are open
             estimated, 1.4 kohm routed). Routed before             of its nets, because repair_timing
             the buffering and legalization, the trunk              did not keep to the extraction read
             would change under them.                               over the estimate.
RV11-2       The operand buffers are set mostly by the     medium   The 1.1 targets rest on R18's count,  Run R35 (``make top-operand-hold``:
             locked 0 ps minimum input delay and the                and the operand guard is set from     10.8 ps lost on average, 19.5 ps at
             guard, not by the trunk's detour: R18,                 the route-to-routed hold difference   the 90th percentile; the guard stays
             without the detour, still took 1,727.                  measured on the routed trunk.         20 ps; operand inputs 1,547)
RV11-3       The worst hold path (scan link from bank 3's  high     The closure ECO repairs hold in both  Runs R34 (the repair alone on R33's
             wrapper to lane 14's slice) lies on the                modes to 3 ps on the flow's           closed top: +0.10 to +3.11 ps), R35
             east half, which the detour hardly moved,              extraction.                           (timing sign-off +3.0 ps), R38 and
             and the closure ECO repairs hold in the                                                      the release run R42 (sign-off +3.0
             functional mode only, to 0 ps.                                                               ps at FF in func and shift, flat
                                                                                                          +3.0 ps in both)
RV11-4       The recovered top reads sign-off's SPEF of    medium   The recovery reads the flow's         Release run R42 (the recovery ended
             the closed top, so the 79 minutes after the            extraction of the closed top and      11 min after the closure, beside the
             closure run one after another.                         runs beside the closed top's          closed top's sign-off; the whole run
                                                                    sign-off (8 and 6 jobs).              took 4 h 26 min against R33's
                                                                                                          5 h 04 min)
RV11-5       The post-route clock balance stops at 80 ps   medium   Its goal is 60 ps, and the flat       Runs R35 and R42 (routed top at 54.0
             and cannot fail, above the 75.9 ps that 1.1            clock check judges the result.        ps, no swap needed; flat clock check
             must hold.                                                                                   PASS); a run that needs the goal is
                                                                                                          open
============ ============================================= ======== ===================================== =========================================
