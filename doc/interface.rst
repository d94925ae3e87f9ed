Zinder-VMU interface
====================

Zinder-VMU computes (a x b) mod q in LANES lanes (16 in this build) at one operation per lane per
cycle, with four accumulators per lane. Operands enter on a valid/ready interface, results leave on
another, and software fills the modulus table over a 32-bit AHB-Lite slave. This document gives
everything that is visible at the ports and registers. The arithmetic itself is defined in the
specification, section Arithmetic, and by the reference model, which it matches bit for bit for any
input.

Ports
-----

============== ===== ============ ======== =================================================
Port           Dir   Width        Clock    Description
============== ===== ============ ======== =================================================
core_clk       in    1                     Operand, result and datapath clock, 943 ps
core_rst_n     in    1            async    Core reset, active low
fab_clk        in    1                     AHB-Lite clock, 2.0 ns, asynchronous to core_clk
fab_rst_n      in    1            fab_clk  AHB-Lite HRESETn, active low
op_valid       in    1            core_clk An operation is offered
op_ready       out   1            core_clk The unit takes the operation at this edge
op_cmd         in    24           core_clk Command word, applies to every lane
op_data        in    64 x LANES   core_clk Lane l: a in bits 64l+31:64l, b in bits 64l+63:64l+32
res_valid      out   1            core_clk A result word is offered
res_ready      in    1            core_clk The receiver takes it at this edge
res_data       out   32 x LANES   core_clk Lane l result in bits 32l+31:32l
ahb_hsel       in    1            fab_clk  Slave select
ahb_haddr      in    14           fab_clk  Byte address
ahb_htrans     in    2            fab_clk  Transfer type
ahb_hwrite     in    1            fab_clk  Write
ahb_hsize      in    3            fab_clk  Transfer size, only 3'b010 (word) is accepted
ahb_hwdata     in    32           fab_clk  Write data
ahb_hready     in    1            fab_clk  Previous transfer done (HREADY)
ahb_hreadyout  out   1            fab_clk  This slave is done (HREADYOUT)
ahb_hrdata     out   32           fab_clk  Read data
ahb_hresp      out   1            fab_clk  0 OKAY, 1 ERROR
scan_en        in    1                     Scan shift enable
scan_mode      in    1                     Test mode: opens every clock gate and enables scan_out
scan_in        in    16                    Scan chain inputs, chain c passes through lane c
scan_out       out   16                    Scan chain outputs, 0 while scan_mode is 0
============== ===== ============ ======== =================================================

All outputs come from flip-flops. scan_en and scan_mode must be 0 in functional operation.

Operations
----------

An operation is transferred at a rising edge of core_clk where op_valid and op_ready are both 1.
op_ready comes from a register and does not depend on op_valid in the same cycle. The unit executes
operations in the order it accepts them, in every lane at once.

The command word:

====== ========= ==================================================================================
Bits   Field     Meaning
====== ========= ==================================================================================
1:0    op        0 MUL, 1 MAC, 2 DRAIN, 3 LOAD
3:2    acc       Accumulator of MAC, DRAIN and LOAD
9:4    set       Modulus set (0 to 63); lane l uses table entry 16 x set + l
15:10  next      Modulus set to load behind this operation, when prefetch is 1
16     prefetch  Load next into the unused modulus slot ahead of its first use
23:17  reserved  Must be 0. A nonzero value sets ERROR.cmd_reserved and the operation runs as if
                 they were 0
====== ========= ==================================================================================

============= =================================================== =========================
Operation     Effect in each lane                                  Result word
============= =================================================== =========================
MUL           (a x b) mod q                                        yes
MAC           accumulator += (a x b) mod q, kept below 4q          no
DRAIN         accumulator reduced to [0, q), then cleared to 0     yes
LOAD          accumulator = (a x b) mod q, below 2q                no
============= =================================================== =========================

DRAIN ignores op_data. For operands in [0, q) and an odd q with 2^24 < q < 2^30, a MUL result is
exactly (a x b) mod q, and a DRAIN returns exactly the sum mod q of the products accumulated since the
last DRAIN, LOAD or reset of that accumulator. For any other input the result is the one that the
reference model gives.

Each lane's accumulators start at 0 after a core reset. Accumulator operations take effect in the
order of acceptance, so a DRAIN right behind a MAC of the same accumulator returns a sum that includes
that MAC, and a MAC right behind a DRAIN adds to 0.

Results
-------

Every MUL and DRAIN produces one result word with all lanes, and result words leave in the order of
their operations. A word is transferred at a rising edge of core_clk where res_valid and res_ready
are both 1. While res_valid is 1 and res_ready is 0, res_valid stays 1 and res_data does not change.
res_data is undefined while res_valid is 0.

The receiver may hold res_ready low for any time. No result is lost or repeated. Once the unit's
result storage is full, MAC and LOAD operations are still taken, because they return no result word.
The next MUL or DRAIN stops the lanes before its result, and op_ready then falls until results are
taken.

Modulus sets and throughput
---------------------------

Each lane holds two modulus slots. The unit loads a set into a slot from the modulus table before the
first operation that names it, and swaps between the two slots at no cost. A set is resident until
the slot it occupies is needed for another set, a core reset, or a table write to that set.

An operation whose set is resident issues at once. Otherwise it waits while the set is loaded. A
prefetch (bit 16) loads next into the other slot behind the running operations, so that a later
change to that set costs nothing. A prefetch of a set that is already resident or being loaded is
ignored. The minimum run of operations on one set that hides a prefetched change completely, and the
stall of shorter runs, are given in the specification, section Sequencer.

With op_valid and res_ready held at 1, prefetched set changes and runs of 64 operations per set, the
unit accepts at least 0.98 operations per cycle.

AHB-Lite slave
--------------

The slave follows AHB-Lite on fab_clk. It takes an address phase when ahb_hsel, ahb_htrans[1] and
ahb_hready are 1. IDLE and BUSY transfers get a zero-wait OKAY. While the slave has no data phase of
its own, and from the first fab_clk edge of a fab reset, ahb_hreadyout is 1 and ahb_hresp is 0. Only
word transfers (ahb_hsize = 3'b010, ahb_haddr[1:0] = 0) are accepted. Every other transfer, and every
transfer named as an error below, gets the two-cycle ERROR response and changes nothing. SEQ and
NONSEQ transfers are handled alike.

Address map
~~~~~~~~~~~

================= ======== ============= ==========================================================
Address           Name     Access        Contents
================= ======== ============= ==========================================================
0x0000 + 8n       TABLE_Q  R/W           Entry n = 16 x set + lane (0 to 1023): q
0x0004 + 8n       TABLE_MU R/W           Entry n: mu; a write commits the entry
0x2000            ID       R             Bits 7:0 LANES, bits 15:8 number of sets (64), others 0
0x2004            STATUS   R             Bit 0 core_ready, bit 1 staged_valid, others 0
0x2008            ERROR    R/W1C         Bit 0 cmd_reserved (sticky), others 0
0x200C            CONTROL  R/W           Bit 0 idle_gating (reset value 1), others 0
0x2010 to 0x3FFC           none          ERROR
================= ======== ============= ==========================================================

Writes to ID and STATUS get ERROR.

Table writes
~~~~~~~~~~~~

The table stores each entry as one 64-bit word {mu, q}, so an entry is written in two steps:

1. A write to TABLE_Q of entry n stores q and n in the staging register and sets STATUS.staged_valid.
   It completes with no wait state and does not need the core. A later TABLE_Q write replaces the
   staged value.
2. A write to TABLE_MU of entry n commits {mu, staged q} to the table when the staging register is
   valid and holds entry n, and then clears STATUS.staged_valid, so a STATUS read in the next address
   phase reads 0. Otherwise it gets ERROR and neither the table nor the staging register changes.

Software therefore writes q and then mu of each entry in turn. Writing q of lanes 0 to 15 and then mu
of lanes 0 to 15 gets ERROR on the first 15 mu writes.

A commit to an entry of set s also makes set s non-resident in both slots, and restarts a load of set
s that is under way. Every operation accepted after the OKAY of the commit uses the new entry.
Operations accepted before it may use the old or the new entry.

Table reads
~~~~~~~~~~~

A read of TABLE_Q or TABLE_MU returns the committed word, never the staged one.

Wait states
~~~~~~~~~~~

TABLE_MU writes, table reads and accesses to ERROR and CONTROL cross to the core clock domain and
insert wait states. Table loads have priority at a bank, but an AHB access that has waited four
core_clk cycles takes the bank's next cycle. The longest wait of any access is given in the
specification, section AHB-Lite slave. TABLE_Q writes and accesses to ID and STATUS never wait.

Core access during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS.core_ready is 1 when the core domain is out of reset as seen from the fab_clk domain. While it
is 0, every access that needs the core (TABLE_MU writes, table reads, ERROR and CONTROL) gets ERROR
and changes nothing. An access that is waiting when the core enters reset ends with ERROR, unless
the core had already served it and the slave has seen its acknowledge. It then ends with OKAY, and a
read returns the value from before the reset (a CONTROL read can return 0 although the reset has set
idle_gating to 1). A TABLE_MU write that ends with ERROR is either committed whole or not at all, and
it leaves the staging register and STATUS.staged_valid as they were, so software can repeat the
TABLE_MU write alone. TABLE_Q writes, ID and STATUS are served as usual.

Registers
---------

ERROR.cmd_reserved is set when an operation is accepted with a nonzero reserved field. Writing 1 to
bit 0 clears it. A core reset clears it.

CONTROL.idle_gating enables the closing of each lane's clock while no operation is in flight. With it
at 0 the lane clocks run while the lanes are idle too. With it at 1, idle lanes take one cycle to
wake. An operation that finds them idle, and one accepted right behind it, leave 19 cycles after they
were accepted instead of 18, and op_ready is 0 in the cycle after the second is taken. Results and
the rate of a running stream are the same at both settings, and so are the clock stop that holds
the lanes under result back-pressure and the gates of every stored value. A core reset sets it to 1.

Resets
------

core_rst_n is asserted asynchronously. Both of its edges pass through a two-stage synchronizer before
they reach any other register, and one more register beside each block carries the synchronized
reset to its logic. The core logic therefore takes its reset state at the fourth or fifth core_clk
edge after core_rst_n falls and runs again from the fourth or fifth edge after it rises. core_rst_n
must stay low for at least 32 core_clk cycles with both clocks running.

fab_rst_n is asserted asynchronously and released synchronously to fab_clk by the system. The slave
uses it directly. It must stay low for at least 16 fab_clk cycles with both clocks running.

Each reset alone does the following. The table keeps its contents across both.

=================================== ====================================== ===============================
Item                                core_rst_n alone                       fab_rst_n alone
=================================== ====================================== ===============================
Operations accepted and in flight   discarded, no result                   continue
Results not yet taken               discarded, res_valid 0                 kept
Accumulators                        0                                      kept
Resident modulus sets               none                                   kept
ERROR, CONTROL                      reset values                           kept
Staging register                    kept                                   cleared
AHB access in progress              ERROR if it needs the core, OKAY if    abandoned, no response
                                    its acknowledge was seen first
TABLE_MU commit in progress         whole or not at all                    whole or not at all
op_ready                            0 until the core leaves reset          unchanged
=================================== ====================================== ===============================

After core_rst_n rises, op_ready rises within five core_clk cycles, and the first operation offered
then is accepted and executed as usual. STATUS.core_ready rises at most five core_clk cycles plus
three fab_clk cycles after core_rst_n rises. After fab_rst_n rises, the slave takes an address phase
in the first fab_clk cycle and serves it as usual.

Requests that meet
------------------

==================================================== =================================================
Case                                                 Outcome
==================================================== =================================================
TABLE_MU commit to set s while set s is resident     s is made non-resident; the next operation on s
                                                     waits for a fresh load
TABLE_MU commit to set s while s is being loaded     the load restarts after the commit and loads the
                                                     new entry
TABLE_MU commit or table read while a load uses the  the load goes first; the AHB access takes the
same bank                                            bank after at most four core_clk cycles of wait
MAC then DRAIN of one accumulator, back to back      DRAIN includes the MAC
DRAIN then MAC of one accumulator, back to back      MAC adds to 0
Two TABLE_Q writes before a TABLE_MU write           the second replaces the first
TABLE_MU write that does not match the staged entry  ERROR, nothing changes
Access that needs the core while core_ready is 0     ERROR, nothing changes
Operation offered during a core reset                not accepted (op_ready 0)
Prefetch of a set already resident or being loaded   ignored
==================================================== =================================================
