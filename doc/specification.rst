Zinder-VMU specification
========================

Zinder-VMU computes (a x b) mod q by Barrett reduction in LANES lanes (16 in this build, 12 to 16
accepted) at one operation per lane per cycle. It is hardened in two levels. ``vmu_tile`` is one lane,
placed LANES times. ``vmu_top`` holds the tiles, the four modulus table SRAMs and the common control,
which buffers operands and results, keeps the modulus slots of the tiles filled, stops the tile clocks
under result back-pressure and serves the table over AHB-Lite. What is visible at the ports and
registers is given in the Zinder-VMU interface. This document gives the arithmetic, the tile pipeline,
the cycle-level behaviour of the top level, and the floorplan, clock and power plans.

Arithmetic
----------

Each lane reduces a 64-bit product by Barrett's method with a per-operation modulus. For a modulus q
of bit length k the table holds q and mu = floor(2^2k / q), each in a 32-bit word. The tile computes
k again from q when it loads a slot, as the index of the highest set bit plus one, clamped to 25..30.
The clamp keeps every shift below in range for moduli outside the contract.

Every width is fixed, so that the reference model gives the same bits as the hardware for any input.

==== ======================================= ======= ===========================================
Step Value                                   Width   Note
==== ======================================= ======= ===========================================
1    x = a x b                               64      full product of the 32-bit operands
2    y = x[k+29 : k-1]                       31      the product's upper bits
3    t = y x mu                              63
3    e = t[k+31 : k+1]                       31      quotient estimate, at most two below x / q
4    r = (x - e x q) mod 2^32                32      below 3q; only the low 32 bits of e x q are formed
5    r1 = r - q if r >= q, else r            32      below 2q
6    MUL: r1 - q if r1 >= q, else r1         32      the result, below q
6    MAC: s = acc + r1, then s - 2q if       33      the accumulator stays below 4q; stored mod 2^32
     s >= 2q
6    LOAD: acc = r1                          32
6    DRAIN: d1 = acc - 2q if acc >= 2q,      33      the result, below q; the accumulator is cleared
     then d1 - q if d1 >= q
==== ======================================= ======= ===========================================

For example, with q = 33,554,467 (k = 26), a = 12,345,678 and b = 23,456,789, the product reduces to
the same value as Python's ``(a * b) % q``. The reference model (``model/vmu_model.py``) carries these
steps and its own test compares them with exact modular arithmetic over random and edge-case inputs.

Why step 4 needs only 32 bits: e is at most two below the true quotient, so x - e x q lies in
[0, 3q) and below 2^32 for q below 2^30. The subtraction can therefore be done modulo 2^32.

Tile pipeline
-------------

The tile registers every input and output at its boundary. T0 is the input register and T13 the
output register, so an operation captured at edge e has its result in the output register after edge
e + 13 (counting only edges at which the tile's clock runs). The stages as built are listed below. Each stage holds at most about 650 ps of logic at SS in LVT,
which leaves room for the later swap of cells to RVT.

======= ============================================================================
Stage   Work
======= ============================================================================
T0      Input register
T1      Booth recoding of b into 17 radix-4 digits
T2      18 partial-product rows reduced by five carry-save levels to three rows
T3      Last carry-save level and 60-bit add, giving x[59:0]
T4      Select y by the slot's shift code (k - 25), Booth recoding of y, mu from the
        slot into a register
T5      17 rows of y x mu reduced to three rows
T6      Last level and add, giving t[61:26]
T7      Select e by the shift code, Booth recoding of e, q and x[31:0] into registers
T8      Negated rows of e x q with the correction row and x, reduced to three rows
T9      Last level and 32-bit add, giving r
T10     First correction, giving r1
T11     MAC addend (r1 or 0), addend minus 2q, one-hot accumulator select
T12     Accumulator read, two parallel adds (acc + addend, acc + addend - 2q), select
        and write; DRAIN's first subtract
T13     Final conditional subtract of q into the output register
======= ============================================================================

Only bits 59:0 of x and bits 61:26 of t are formed, because k is at most 30 and no later step reads
the bits above. mu and q are copied from the slot into stage registers one stage ahead of their use,
which keeps the slot-tag multiplexer out of the multiplier paths.

The accumulate loop in T12 is the only single-cycle feedback in a lane. A MAC reads its accumulator,
adds r1, compares the 33-bit sum with 2q and writes the reduced sum in one cycle, so a MAC in the next
cycle on the same accumulator sees it.

Each operation carries a one-bit slot tag. The logic that feeds T4 to T13 reads the modulus slot named
by the tag. A slot must therefore be written no later than edge e + 3 of the first operation that uses
it, and not rewritten before edge e + 13 of the last one. The sequencer keeps both rules.

Clock gating in the tile:

===================================== ===================== =========================================
Registers                             Clock                 Gate enable
===================================== ===================== =========================================
Valid bits                            root-gated            none (synchronous reset)
Stage data registers                  root-gated            incoming valid bit
Accumulators                          root-gated            write to that accumulator, or reset
Modulus input registers (mod_*)       core_clk              mod_we (for data); mod_we has a reset
Slot registers                        core_clk              write to that slot, or reset
===================================== ===================== =========================================

The root gate at the tile's clock input is enabled by clk_en. The slot path is ahead of the root gate
because a set load can arrive while the tile is frozen by result back-pressure. Every gate's test
enable is scan_mode.

Top level
---------

Structure
~~~~~~~~~

================== ========= ==========================================================================
Module             Count     Contents
================== ========= ==========================================================================
vmu_top            1         Instances, the core reset synchronizer, scan ports
vmu_lane_slice     LANES     Operand skid buffer, issue register, result buffer, output register and the
                             clock enable register of one tile
vmu_tile           LANES     One lane of arithmetic with its two modulus slots and four accumulators
vmu_sequencer      1         Command queue and op_ready, issue decision, modulus slots, loads, prefetch,
                             bank arbitration
vmu_flow_control   1         Mirror of the tile pipeline, slot drain, result count and res_valid,
                             freeze and tile enable
vmu_table_bank     4         One ``fakeram_256x64`` with its command register and read register
vmu_ahb_slave      1         AHB-Lite slave on fab_clk, staging register, request side of the crossing
vmu_ahb_core       1         Core side of the crossing, ERROR and CONTROL
vmu_sync_cell      4         Two-stage synchronizer (core reset, request, acknowledge, core_ready)
vmu_gated_register per use   Data register behind its own clock gate
vmu_clock_gate     per use   Wrapper of the integrated clock-gating cell
================== ========= ==========================================================================

The sequencer and the flow control sit at the centre of the spine, next to the op_valid, op_ready,
op_cmd, res_valid and res_ready pins. Each lane slice sits beside its tile, bank b sits beside lanes
4b to 4b+3, and the AHB blocks sit at the west end. Every control signal that crosses the die
(issue_go and its fields, op_ready, tile_enable, the load commands and the bank grant) leaves a
register at one end and enters a register or a clock-gate enable at the other, so no decision logic
and long wire share a cycle.

op_valid and res_ready arrive 380 ps into the cycle at the centre of the die. In the slices they only
drive clock-gate enables (skid entries and pointers on the operand side, output register and pointers
on the result side). Every pointer in a slice mirrors a count that the centre keeps from the same
events, so the slices need no status from the centre beyond op_ready and the issue registers.

Operation path
~~~~~~~~~~~~~~

The timing below holds when nothing stalls. Edge n is the rising edge of core_clk at which
op_valid and op_ready are both 1.

========== =================================================================================
Edge       Register
========== =================================================================================
n          Command queue entry (centre) and operand skid entry (each slice)
n+1        Issue decision (issue_go, op, acc and slot tag, centre)
n+2        Issue register of each slice, which drives the tile's in_* pins
n+3        Tile input register T0
n+6        T3, from which the operation reads its modulus slot
n+16       T13, the tile output register (out_valid)
n+17       Result buffer entry
n+18       Output register (res_valid, res_data)
========== =================================================================================

A result therefore leaves 18 cycles after its operation was accepted, unless the operation found the
lanes idle with idle_gating at 1. Idle lanes take one cycle to wake (section Clock enable path), so
such an operation and one accepted right behind it leave after 19 cycles. The sequencer decides
about an operation in the cycle after it was accepted, and the operands leave the skid buffer one
cycle after the decision. With op_ready taken from a register, two skid entries are exactly enough for one
operation per cycle, as shown in section Sequencer.

Sequencer
---------

Command queue and op_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre keeps a two-entry queue of command fields (op, acc, set, next, prefetch), written in step
with the operand skid entries of the slices. Two counts are kept. The held count is the number of
operations whose operands are in the skid buffers, and it falls when issue_go is 1, because the slices
move the head operands into their issue registers at that edge. The pending count is the number of
commands not yet decided, and it falls in the decision cycle.

op_ready in cycle c is 1 when the held count is below 2 or issue_go is 1, so a transfer in cycle c
always finds a free entry. It is computed one cycle ahead into its register from the next held count
and the decision being made. At full rate each operation spends two cycles in the skid buffer, so the
held count is 2 and op_ready stays 1 because issue_go is 1 in every cycle.

A nonzero reserved field of an accepted command sets a one-cycle flag that ERROR.cmd_reserved
collects. The reserved bits are not stored.

Modulus slots
~~~~~~~~~~~~~

Every tile has two modulus slots, and all tiles hold the same set in the same slot. The sequencer
keeps, for each slot, the set number and a valid bit, and it keeps the current slot, which is the slot
of the last decided operation. The other slot is the only one that loads write.

Issue
~~~~~

In each cycle the sequencer looks at the oldest undecided command (the head) and decides it when the
tiles will be clocked in the next cycle (tile_enable is 1) and its set can be read in time:

========================================================= =====================================
Condition                                                 Decision
========================================================= =====================================
Set valid in the current slot                             Issue on the current slot
Set valid in the other slot                               Issue on the other slot (swap)
Word 3 of a load of the set is issued in this cycle       Issue on the other slot (swap)
Set loading, or not present                               Wait
========================================================= =====================================

A swap makes the other slot current. It costs nothing, because every operation carries its slot tag
down the pipeline and reads only its own slot.

Loads and prefetch
~~~~~~~~~~~~~~~~~~

A load reads the four words of a set from every bank and writes them into the other slot of all
tiles. The sequencer starts a load in one of two cases:

* Demand load. The head's set is in neither slot and is not being loaded. The load starts as soon as
  the other slot is drained. If a prefetch load is under way it is abandoned and the demand load
  takes its place.
* Prefetch load. A decided command with prefetch = 1 records its next field as the pending prefetch,
  replacing an older one. The pending prefetch starts when no load is under way, the other slot is
  drained and the head, if there is one, is served by the current slot. The last condition keeps a
  prefetch away from any cycle with a swap or a demand load. A pending prefetch whose set is valid
  in a slot or being loaded is dropped.

Starting a load clears the valid bit of the other slot and sets its set number. Word 0 is issued in
the starting cycle and words 1 to 3 in the following cycles, one per cycle, unless a bank cycle goes
to AHB (section Modulus table and loads). The slot becomes valid in the cycle after word 3 is issued.

Slot drain
~~~~~~~~~~

A slot may be rewritten only after every operation that reads it has entered T13. Operations stand
still while the tiles are frozen, but loads do not, so the drain test counts only tile advances that
are already certain. When the sequencer starts a load in cycle L, its first slot write happens at edge
L+6, and the tile advances at edges L+1 and L+2 are fixed by the clock enables already in flight (see
section Freeze and result buffer). The flow control keeps a mirror of the pipeline (issue decision,
issue register, T0 to T13) with valid bit, slot tag and result flag, shifted only when the tiles
advance. Slot s is drained in cycle L when every operation tagged s in the mirror will be in T13 after
the certain advances:

=============================== ===========================================================
Position of an operation on s   Drained when
=============================== ===========================================================
Issue decision to T10           never
T11                             the tiles advance at both L+1 and L+2
T12                             the tiles advance at L+1 or L+2
T13                             always
=============================== ===========================================================

Each operation on a new set is decided at the earliest in the cycle in which word 3 of its load is
issued. Its T3 edge is then at least six edges later, which is the edge on which word 3 reaches the
slot of lane 4b+3 (section Modulus table and loads). Freezes only delay operations, so both rules
hold under any back-pressure.

Minimum run for free set changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Consider runs on sets A (slot 0), B (slot 1) and C, with B already loaded and the first operation of
the B run carrying prefetch = 1 and next = C. The last A operation is decided in cycle 0.

======= =======================================================================================
Cycle   Event
======= =======================================================================================
0       Last A operation decided, slot tag 0
1       First B operation decided (swap to slot 1), prefetch C recorded
2       Prefetch C pending
3       Last A operation in T0
14      Last A operation in T11, tiles advancing at 15 and 16: slot 0 drained, load of C starts,
        word 0 issued
15, 16  Words 1 and 2 issued
17      Word 3 issued, first C operation decided (swap to slot 0)
20, 23  Word 0 and word 3 written into slot 0 of the tiles (edges)
23      First C operation in T3 (edge), reading slot 0
======= =======================================================================================

The B run fills cycles 1 to 16, so **a run of 16 operations** is the shortest that hides a
prefetched set change completely. The prefetch must be recorded by cycle 13 of the run, so any of its
first 13 operations may carry it.

In general the first operation of a run is decided at the earliest 17 cycles after the last
operation of the run before the previous one, because that run's slot must drain and be loaded
first. With runs of n operations, two consecutive runs therefore take max(2n, n + 16) cycles, and
runs shorter than 16 reach 2n / (n + 16) operations per cycle:

================ ===========================
Run length       Operations per cycle
================ ===========================
16 or more       1
15               0.968
12               0.857
8                0.667
4                0.4
1                0.118
================ ===========================

A stream also pays once for its first demand load and the pipeline start.

A set change without prefetch waits for a demand load. When the head is the first command of the new
set and the other slot is drained, the load starts in the first cycle in which the head is seen, and
the head is decided three cycles later, so the change costs three cycles. Runs of 64 without prefetch
reach 64 / 67 = 0.955 operations per cycle.

Table-write invalidation
~~~~~~~~~~~~~~~~~~~~~~~~

A TABLE_MU commit to set s is applied in the bank cycle that the sequencer grants to it. In the grant
cycle the sequencer clears the valid bit of any slot that holds s and restarts a load of s that is
under way from word 0. Words that were issued before the grant reach the SRAM before the write and
are overwritten by the restarted load, and every word issued after the grant reads the new entry.
The AHB OKAY follows the grant by several cycles, so an operation accepted after the OKAY is decided
after the grant and finds s not valid. Operations decided before the grant use the old entry.

Freeze and result buffer
------------------------

The tiles have no stall logic. When the result buffers may overflow, the flow control closes the root
clock gate of every tile and the sequencer stops deciding, so the issue path and the tile pipelines
hold still together.

Clock enable path
~~~~~~~~~~~~~~~~~

The flow control computes tile_enable from registers only and registers it once. The register goes
straight to the clk_en register of every slice, and clk_en goes to the tile's root gate. res_ready
never enters this path. The flow control keeps a copy of clk_en (the advance flag) to shift its
mirror.

===================== ====================================================================
Cycle or edge         Event
===================== ====================================================================
cycle d               tile_enable next value computed from registers
edge d+1              tile_enable register
edge d+2              clk_en register of each slice
edge d+3              tile advances (root gate open in cycle d+2) or holds
===================== ====================================================================

A decision in cycle d therefore controls the tile advance at edge d+3, while the advances at d+1 and
d+2 were fixed by the two decisions before. The sequencer decides a command in cycle d only when
tile_enable is 1 in cycle d, which makes clk_en 1 in cycle d+1, so the issue register is free when
issue_go loads it.

tile_enable is 1 throughout a core reset. Otherwise it is 1 when the result buffers have room (below)
and the lanes have work or idle gating is off. The lanes have work when an operation is in the mirror
or a command waits for its decision.

Result buffer depth
~~~~~~~~~~~~~~~~~~~

Each slice has a result buffer of D entries and an output register. A tile result is written into
the buffer at the edge at which the tile advances with out_valid = 1. The output register loads the
oldest entry when it is empty or taken in the same cycle. The centre counts the entries (B) and keeps
res_valid. All slices hold the same words in the same places.

In cycle d the flow control knows B from its register, which includes reads up to edge d, and it
knows from the mirror and the two committed advances which of edges d+1, d+2 and d+3 can write a
result (W(d), W(d+1) and W(d+2), where the last assumes the tiles advance at d+3). It lets the tiles
advance at d+3 only when

    B(d) + W(d) + W(d+1) + W(d+2) <= D

with no credit for reads, because res_ready may fall in any cycle. When the condition fails the
tiles freeze from edge d+3, and the buffer can still receive W(d) and W(d+1), which the previous
decision has already counted. Hence the buffer never overflows.

With res_ready held at 1, a result written at edge e is read into the output register at edge e+1,
so B is at most 1 in every cycle and one result arrives in each of the three edges. The condition is
then 1 + 1 + 1 + 1 <= D, so **D = 4** is the smallest depth that never freezes a full-rate stream.
Three entries cover the freeze latency and one covers the hand-over to the output register. Each lane
stores five result words in all.

Back-pressure example
~~~~~~~~~~~~~~~~~~~~~

A full-rate stream runs with res_ready at 1 until cycle 10 and res_ready falls in cycle 10.

======= ==== ====================== ===========================================================
Cycle   B    Writes at d+1 and d+2  Decision for edge d+3
======= ==== ====================== ===========================================================
10      1    2                      advance, 1 + 2 + 1 = 4
11      2    2                      freeze, 2 + 2 + 1 = 5
12      3    1                      freeze
13      4    0                      freeze
14      4    0                      freeze, buffer and output register full, nothing lost
======= ==== ====================== ===========================================================

The last write lands at edge 13 and the tiles hold from edge 14. When the receiver takes a word, B
falls to 3 at that edge, the next decision allows an advance, and the tiles run again three edges
after B fell.

Modulus table and loads
-----------------------

The table holds 1,024 entries of {mu, q} in four ``fakeram_256x64`` SRAMs, with q in bits 31:0 and
mu in bits 63:32. Entry 16 x set + lane is in bank lane / 4 at address 4 x set + (lane mod 4), so a
load reads the same four addresses in all banks and each bank serves its own four tiles. With fewer
than 16 lanes, banks that would serve no lane are left out, and AHB accesses to entries of absent
lanes get ERROR.

Bank pipeline
~~~~~~~~~~~~~

The sequencer registers one command per cycle for all banks (a load word, or the grant of an AHB
access to one bank). Each bank registers it beside the SRAM, which drives the SRAM pins from that
register. The read data is registered beside the bank and drives mod_data of the bank's four tiles
and the AHB read path. Word j of a load goes to lane 4b+j with its own mod_we.

============ ============================================================================
Edge         Word j of a load started in cycle L (no AHB grant in between)
============ ============================================================================
L+1+j        Sequencer command register
L+2+j        Bank command register (SRAM pins)
L+3+j        SRAM read
L+4+j        Bank read register, mod_we of lane 4b+j, mod_slot, mod_data
L+5+j        Tile modulus register
L+6+j        Tile slot register
============ ============================================================================

The load path runs on the ungated clock and needs no clk_en, because the tile writes its slots on
its ungated clock too. A load is never lost while the tiles are frozen.

Bank arbitration
~~~~~~~~~~~~~~~~

Only one AHB table access is outstanding at a time. It becomes pending at the sequencer two cycles
after the core side captures the request. The sequencer grants it a bank cycle when no load is under
way, or when it has already waited four cycles. In a granted cycle no load word is issued in any
bank, and the load resumes one cycle later. An AHB access therefore waits at most four cycles at the
banks, and a load loses at most one cycle per AHB access.

==================== ========================================================================
Edge                 AHB table access granted in cycle A
==================== ========================================================================
A+1                  Grant register
A+2                  Bank command register
A+3                  SRAM read or write
A+4                  Bank read register and done flag
A+5                  Core-side response register, acknowledge raised
==================== ========================================================================

AHB-Lite slave
--------------

Accesses
~~~~~~~~

The slave takes an address phase when ahb_hsel, ahb_htrans[1] and ahb_hready are 1. ahb_hreadyout,
ahb_hresp and ahb_hrdata come straight from registers.

==================================== ================================ ===========================
Access                               Response                         Served by
==================================== ================================ ===========================
TABLE_Q write                        OKAY, no wait state              Staging register
ID or STATUS read                    OKAY, no wait state              Read data registered in
                                                                      the address phase
Table read, ERROR or CONTROL read    OKAY after the crossing          Core side
TABLE_MU write, ERROR or CONTROL     OKAY after the crossing          Core side
write
TABLE_MU write not matching the      one wait state, then ERROR       Fab side
staging register while the core is
ready
Error found in the address phase     ERROR                            Fab side
(size, alignment, address, ID or
STATUS write, core not ready)
==================================== ================================ ===========================

ERROR is always the two-cycle response of AHB-Lite.

A TABLE_Q write stores the entry number in the address phase and q at the end of its data phase. A
STATUS read in the next address phase returns the staged_valid bit that this write sets. A TABLE_MU
write compares its entry with the staging register in its first data-phase cycle, because a TABLE_Q
write may complete at the same edge as the TABLE_MU address phase. A mismatch gets the ERROR response
after that one wait state.

Crossing
~~~~~~~~

The fab side holds the request (table or register, read or write, address and 64 bits of data) in
registers without reset and raises the request flip-flop. The core side synchronizes the request,
captures the held fields under the synchronized request, performs the access, holds the 32-bit
response and raises acknowledge. The fab side synchronizes acknowledge, registers the response and
completes the transfer, dropping the request. The core side drops acknowledge when it sees the
request low. This is a four-phase handshake, so a new request is raised only while the synchronized
acknowledge is 0.

core_ready is a core register that is 0 during a core reset and 1 otherwise. The fab side
synchronizes it. While it is 0, accesses that need the core get ERROR at once, and a waiting access
drops its request and ends with ERROR. The slave tests the synchronized acknowledge first, so an
access that the core served before its reset ends with OKAY, and a read returns the response from
before the reset. The reset clears acknowledge, so one raised just before the reset may be missed,
and a TABLE_MU write can then end with ERROR after committing. The request flip-flop is cleared
asynchronously by fab_rst_n and is not scanned. The other control flip-flops of the slave use
fab_rst_n as a synchronous reset, and the held request, the staging register and the read data have
no reset.

Longest wait
~~~~~~~~~~~~

The bound below counts fab_clk cycles of ahb_hreadyout = 0 before the OKAY (or before the first
ERROR cycle when a core reset cuts the access off). T_c = 0.943 ns and T_f = 2.0 ns. Every
synchronizer is taken to need a third edge for metastability, and every clock phase is taken at its
worst.

===================================================== ==========================================
Step of a table read, address phase at fab edge F0    Latest time after F0
===================================================== ==========================================
Request raised                                        0
Synchronized request seen by the core (edge C0)       3 T_c
Capture, table request pulse                          C0 + 1
Pending at the sequencer                              C0 + 2
Grant, after at most four cycles of wait              C0 + 6
Acknowledge raised                                    C0 + 11, 14 T_c = 13.2 ns
Synchronized acknowledge seen (third fab edge)        F0 + 18 ns
ahb_hreadyout raised                                  F0 + 20 ns, 10 wait states
===================================================== ==========================================

A core write (TABLE_MU, ERROR, CONTROL) needs its write data first and raises the request one
cycle later, which gives 11 wait states. When a core access follows another one directly, the
previous handshake must return to zero first. The previous transfer ended at edge X with the request
dropped, and the new address phase is at F0 = X + T_f. The core sees the request low by X + 3 T_c and
drops acknowledge by X + 4 T_c = X + 3.8 ns. The fab side sees that at its third edge after, X + 8 ns,
and raises the new request at X + 10 ns = F0 + 8 ns. The rest of the chain is as above, so **the
longest wait of any access is 14 wait states** (28 ns). ERROR and CONTROL accesses use no bank and
finish well inside this bound.

Resets
------

Core reset
~~~~~~~~~~

core_rst_n passes through a two-stage synchronizer (both edges) in ``vmu_top``. Every core module
and every lane slice registers the synchronized reset once more beside its own logic, so that no
single net has to carry the reset across the 585 um die and into about a thousand flip-flops within
one cycle. These registers are identical logic, so synthesis must keep them (a keep attribute on
the registers that drive the nets named reset and tile_rst_n), or it merges them into one. Every
control flip-flop of the core domain is reset synchronously by the local register. The functional
logic takes its reset state at the fourth or fifth core_clk edge after core_rst_n falls and runs again
from the fourth or fifth edge after it rises. The tiles receive rst_n from a register in their slice,
and clk_en is held at 1 from the first reset edge until two edges after the release, so every gated
register of the tiles sees the reset.

The core reset clears the command queue and the skid buffers, the issue registers, the tile
pipelines and accumulators, the result buffers and res_valid, the modulus slots, the sequencer state,
the bank registers, ERROR (0), CONTROL (idle_gating = 1) and the core side of the crossing. It leaves
the table, the fab domain and the staging register alone.

op_ready rises at the fourth or fifth edge after core_rst_n rises, so within five core_clk cycles.
core_ready rises at the same edge and is seen in the fab domain at the second or third fab_clk edge
after that, so STATUS.core_ready reads 1 at most five core_clk cycles plus three fab_clk cycles after
core_rst_n rises.

Minimum core reset length
~~~~~~~~~~~~~~~~~~~~~~~~~

The longest thing a core reset must clear is an AHB access that waits in the core. The fab side must
see core_ready fall and drop its request, and the core must see the request low before it leaves
reset, or it would serve the old request afterwards. core_ready falls at the first reset edge E. The
fab side sees it at its third edge, E + 3 T_f, and drops the request at E + 4 T_f = E + 8 ns. The core
sees the request low at its third edge after that, by E + 8 ns + 3 T_c = E + 10.8 ns, which is edge
E + 12 at the latest. The logic must therefore be held in reset at edges E to E + 12, which is 13
edges. The logic is in reset for at least one cycle less than core_rst_n is low, because the two
edges may resolve differently in the synchronizer, so core_rst_n needs 14 cycles at the nominal
clocks. The pipelines need only two reset edges (the tiles take clk_en one edge after their reset
arrives). **core_rst_n must be low for at least 32 core_clk cycles**, which still covers the chain
for fab_clk periods up to 6.3 ns.

Fab reset
~~~~~~~~~

fab_rst_n is HRESETn, released synchronously to fab_clk. The slave uses it directly as a synchronous
reset, so it takes an address phase in the first cycle after the release. The request flip-flop is
cleared at once. The reset clears the slave state, the response registers and STATUS.staged_valid. It
leaves the core domain alone, so an access that the core has already captured runs to its end and a
TABLE_MU commit is written whole or not at all.

Minimum fab reset length
~~~~~~~~~~~~~~~~~~~~~~~~

After the release the slave may raise a new request at once, so the core must have finished the old
request, and the fab synchronizer must no longer carry its acknowledge, or the new access could end
with the old response. A request raised just before fab_rst_n falls at time t is seen by the core by
t + 3 T_c. The access then takes at most 11 more core cycles, and acknowledge is dropped one cycle
later, by t + 15 T_c = t + 14.1 ns. The acknowledge synchronizer is clear three fab_clk edges after
that (metastability included), by t + 20.1 ns, and the slave samples it one cycle before it raises a
request, so the release must come at t + 22.1 ns or later. 12 fab_clk cycles cover the chain.
**fab_rst_n must be low for at least 16 fab_clk cycles.**

Clock gating
------------

Every clock gate is an instance of ``vmu_clock_gate`` with test_enable tied to scan_mode, so every
gate is open in test mode. Data registers without a reset are written only through a gate enabled
by the event that writes them (``vmu_gated_register``). Pointers in the slices are on gates too, with
the reset in the enable, so that op_valid and res_ready reach no flip-flop input directly. Control
registers with a reset run on the ungated clock.

================================ ========== ==================================================
Gate                             Per        Enable
================================ ========== ==================================================
Tile root gate                   tile       clk_en
Skid entry 0 and 1               slice      op_valid and op_ready and write pointer = entry
Skid write pointer               slice      op_valid and op_ready, or reset
Skid read pointer                slice      issue_go, or reset
Issue register (operands, tags)  slice      issue_go
Result entry 0 to 3              slice      tile out_valid and clk_en and write pointer = entry
Result write pointer             slice      tile out_valid and clk_en, or reset
Result read pointer              slice      read into the output register, or reset
Taken pointer                    slice      res_valid and res_ready, or reset
Output register                  slice      read into the output register
Command queue entry 0 and 1      centre     op_valid and op_ready and write pointer = entry
Issue fields                     centre     decision
Load command address and slot    centre     load word issued
Bank command address and slot    bank       command valid
Bank write data                  bank       AHB write granted to the bank
Bank read word and slot tag      bank       command valid
Bank read register               bank       read in the previous cycle
mod_slot register                bank       load word read in the previous cycle
Held request address             fab        address phase of a core access
Held request data                fab        first data-phase cycle of a core write
Read data (ahb_hrdata)           fab        zero-wait read, or completion of a core read
TABLE_Q entry number             fab        TABLE_Q address phase
Staging register                 fab        TABLE_Q data phase
Captured request                 core       synchronized request seen in IDLE
Response register                core       register access or bank response
================================ ========== ==================================================

CONTROL.idle_gating changes only the idle term of tile_enable. With it at 1, the tile clocks stop
once the mirror is empty and no command waits. With it at 0 they run whenever the result buffers have
room. The freeze and every other gate work at either setting.

Scan
~~~~

In the RTL, scan_in[c] drives the scan_in pin of tile c, the tile's scan_out is left open and
scan_out is driven with 0. Scan insertion of the top puts a share of the top's flip-flops between
scan_in[c] and tile c, and takes the tile's scan_out through a lockup latch to an AND with
scan_mode that drives scan_out[c]. The shares are stitched by location after placement and linked
again leaf by leaf once the clock tree is built, because a link between two leaves loses the clock
derate below the buffer where they part and then needs a hold buffer. The four
synchronizers and the AHB request flip-flop stay out of the chains. For LANES below 16, chains
LANES to 15 hold top flip-flops only.

Floorplan
---------

The unit is two rows of eight tiles on an east-west spine. Column j holds lane 2j in the north row
and lane 2j+1 in the south row, so both lanes take their operands from the north edge right above the
column and return their results to the south edge right below it. The south row places the tile as
drawn and the north row mirrors it about the x axis, so both turn their pin edge to the spine.

Tile size
~~~~~~~~~

The tile is sized for 58% utilization after routing. Synthesis gives 2,144 um2 of cells. The first
routed tile, 61.776 x 73.98 um, came to 2,286 um2 of cells with scan, taps, the clock tree and hold
buffers (53.4% of its core), so 58% needs a core of about 3,940 um2.

The die must be about 8:3. With a tile W x H, 5 um channels, a 48 um spine and a 2 um edge margin,
the die is (8W + 39) by (2H + 52) um, and 8:3 gives W = (16H + 299) / 24. With H a whole number of
row pairs (so that the mirrored row keeps its rails) and W on the 0.432 um site and M5 track grid,
the tile is 59.616 x 70.74 um, of which the core is the tile less 1.08 um on each side
(57.456 x 68.58 um, 3,940 um2).

A tile is about 15,400 cells (15,395 at its first synthesis) and the unit about 273,000 placed cells
at LANES = 16: sixteen tiles and the top's own logic with its clock tree and hold buffers (run record
First synthesis and lane count, sections Cell counts and Lane count). The design was neither padded
nor cut to reach a size.

Die
~~~

================================= =================================================================
Item                              Value
================================= =================================================================
Die                               515.928 x 193.48 um (8W + 39 by 2H + 52), aspect 2.667
Columns                           tiles start at x = 2 + 64.616 j um, snapped to the M5 track grid
Channels                          about 5 um, no rows, a hard placement blockage and routing
                                  obstructions on M1 to M6
Spine                             y = 72.74 to 120.74 um, centre line 96.74 um
Banks                             bank b centred under the channel between columns 2b and 2b+1,
                                  unrotated, y = 75.74 to 117.74 um, 2 um halo
Operand pins                      north edge, M7, lane order above each column; op_valid, op_ready
                                  and op_cmd over the middle channel
Result pins                       south edge, M7, lane order below each column; res_valid and
                                  res_ready over the middle channel
AHB-Lite, clocks, resets, scan    west edge, M6; core_clk on the spine's centre line
================================= =================================================================

The tiles route on M1 to M6 only, so M7 over the tiles belongs to the top. Operands run from the north
pins down over the north tile to the spine on M7, and results from the spine over the south tile to
the south pins. No wire leaves its column except the command, valid and ready signals, the AHB path
to the banks and the clock. The sequencer and flow control settle at the centre of the spine, each
lane slice beside its tile and the AHB-Lite slave at the west end without region constraints.

Clocks
------

core_clk enters on the west edge at the spine's centre line. The top's tree is a buffered trunk to the
spine centre and an H-tree (halves, quarters, column pairs) to the eight column taps, and each tap
drives its two tile clock pins. Each column's registers, latches and clock gates hang on a root of
their own that branches off the quarter buffer, two levels above the taps, because the register tree
below it is deeper than the tile's own tree. The registers and banks are balanced to the later of
the latest register leaf and the tiles' flip-flops, and the tile pins of a column get a delay stage
only when they are early by more than half of one. Each bank's clock pin goes on the nearest balanced
register leaf with no clock gate above it. The tile enable registers are on the balanced tree.
A leaf whose far registers see too much clock slew gets a twin of its driver for the far half, and
a leaf driver that stands far from its registers is moved onto them. Both make the leaf earlier,
so the drivers on one input net that end up early by half a stage or more get a pad ahead of them.

Once the tree's topology is final, its trunk is routed by itself, ahead of every signal: the port
net and every net from the trunk buffers down to the column taps, the tile clock pins and the
inputs of the column register roots (25 nets, about 1,660 um). It runs on M6 along the spine and
on M7 for the drops to the tile pins, the clock buffers are fixed in place, and the later routes
hold it as it is. The rule for these nets follows from the longest of them, a quarter net that runs
about 200 um along the spine to six buffer inputs (about 8 fF). At the default 32 nm width it
extracts to about 3.2 kohm and 20 fF, and on R33's placement its far loads read 49 ps of slew at
SS and the tile pins about 270 ps of insertion, inside the 60 ps that the leaves are held to and
the 345 ps budget below. The next width that M6 and M7 allow is 160 nm. It would cut the
resistance five times, but it takes four tracks, and the first trunk route with it left 29
violations after the first pass, against 7 at the default width. The rule therefore keeps the
width and asks for a free track on each side (96 nm between edges, three times the default
spacing), which keeps the signals' coupling off the trunk. The flow's router draws no shield
wires, so the free tracks stand in for them. The placement estimate, which takes every clock net
on M5, puts the quarter buffers' loads about 70 ps later than the trunk's extraction, so the tree
stage balances the clock by Vt swaps once more on the extraction, timed flat with the tiles,
before its hold repair. The repairs themselves still time the trunk on the estimate (the tree
stage) and on the global route of the trunk nets (the global route stage), because repair_timing
did not keep to the extraction when it was read over the estimate (run record Routed clock trunk
of the top).

With the routed tile (147 ps of insertion in its slow view) the tile pins come at about 350 ps, the
tiles' flip-flops at about 500 ps and the registers at 487 to 525 ps, before derate.

The insertion limit of 595 ps is checked with the sign-off constraints, so it includes the 5% late
derate and the port's driving cell (about 25 ps): 1.05 x (top + tile) + 25 <= 595 ps, or 543 ps of
insertion before derate.

=============================================================== =========== ==========
Budget at SS, before derate                                     Insertion   Skew
=============================================================== =========== ==========
Top, port to tile clock pins                                    345 ps      30 ps
Tile, clock pin to flip-flops, root gate included               195 ps      40 ps
Top, port to top registers and SRAMs                            540 ps      30 ps to the
                                                                            tile flip-flops
Whole unit, port to every register, derated (limit)             595 ps      100 ps
=============================================================== =========== ==========

The tile's clk_en register is clocked about 150 ps after the tile pin, and the root gate sits at the
pin, so the enable path has about 790 ps less its overhead. fab_clk has its own small tree at the west
end. In the shift mode both clocks run at 10 ns.

The tile's port budgets count from the mean clock arrival at its flip-flops. Inputs may arrive 400 ps
after it (the top needs about 200 ps from its issue and bank registers), clk_en 120 ps after it, and
outputs must leave 400 ps before the next edge (the top needs about 250 ps into the result buffer).

Power
-----

VDD and VSS are fed from above M9 through 16 um bump pads on a 50 um pitch for each rail. The tile
grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds rails and M5
and M6 straps in the spine, and an M8 (horizontal) and M9 (vertical) mesh over the whole die. Via
stacks join the M8 straps to the tiles' M6 pins through small M7 landing pads, and M7 carries no
supply strap, so the operand and result wires keep it. The stacks stand every 3.84 um along each
strap, in the same columns on every strap of a tile, and the operand and result pins sit on M7
tracks at least 0.6 um from those columns. The global router gives a routing cell (0.57 um) that
holds a pad no vertical capacity, and nothing over the tiles runs east-west below M8, so a wire that
started in such a cell could not leave it.

The static drop limit of 2.5% is shared as 0.5% inside the tile and 2.0% in the top, because the tile
is fed along the whole length of its M6 pins while the top carries the current of every tile from the
bumps. The analysis takes as sources the points on the M9 straps under each pad, and each SRAM counts
as 3 mW.

Threshold voltage
-----------------

LVT is the main flavour. SLVT is allowed on at most 25% of the cells of each level, and the flow counts
the share after every stage and fails above it. Synthesis maps in LVT alone, because given all three
flavours it chose SLVT for about 60% of the tile's cells. Repair may then use RVT and SLVT. The leakage
recovery is an ECO on the closed, routed database that swaps cells to RVT by slack until RVT is at
least 35% of each level's cells, with the same limits and a frozen placement and routing. It then
tries each SLVT cell left outside the clock tree for RVT and else LVT.
