Zinder-VMU integration notes
============================

Zinder-VMU computes (a x b) mod q by Barrett reduction in 16 lanes, one operation per lane per
cycle, for a homomorphic-encryption accelerator. The block that a chip places is ``vmu_top``. It
holds sixteen copies of the hardened lane ``vmu_tile`` in two rows of eight, the four
``fakeram_256x64`` SRAMs of the 1,024-entry modulus table, and the shared control in a spine
between the rows. It is hardened in ASAP7 for 943 ps (1.06 GHz) at SS. These notes are for a chip
that places 32 copies of it. The Zinder-VMU interface (ports, registers, behaviour) and the
Zinder-VMU specification (floorplan, clocks, power) remain the reference.

Release 1.0 is commit e896528, signed off by run R33 (one ``make signoff`` from a fresh clone with
an empty build folder, under the release bars). Both levels, closed and recovered, gave SIGNOFF
PASS, and every project check passed. Section Open items lists what stands. Each measured figure
below names the run that made it, and the limits are the specification's. Most figures name R31,
the full run before R33, on the same flow; R33 gave every figure of the four sign-off reports and
of the project's checks again unchanged (only the RTL simulation's run time differs).

Release 1.1 figures
-------------------

Release 1.1 changes only the top's clock trunk, hold repair and recovery order; the outline, pins,
budgets, constraints and the tile are those of release 1.0, and the sections below keep release
1.0's figures. The figures in this section come from run R42, the release run of 1.1, whose
four sign-off reports equal R41's.

.. csv-table:: Worst slack at the ports, func mode, release 1.1 (ps)
   :header: "Ports", "Setup at SS", "Hold at FF", "Hold at FF, release 1.0 (R31)", "Run"

   "op_data", "+160.8", "+5.3", "+9.7", R42
   "op_cmd, op_valid", "+65.8", "+22.4", "+44.9", R42
   "res_ready", "+51.0", "+34.6", "+46.6", R42
   "AHB-Lite inputs, fab_rst_n", "+364.9", "+11.7", "+11.8", R42
   "scan_in[1] to scan_in[15]", "+124.9", "+8.5", "+15.5", R42
   "scan_in[0]", "+1,410.9", "+32.3", "+32.2", R42
   "res_data", "+224.6", "+47.7", "+43.7", R42
   "res_valid, op_ready", "+278.0", "+76.9", "+75.0", R42
   "AHB-Lite outputs", "+833.0", "+38.0", "+38.0", R42
   "core_rst_n (max delay)", "+897.4", "n/a", "n/a", R42

These are ``make top-port-slack`` on the closed top's sign-off tables. The operand inputs keep
less hold margin than in release 1.0 (+5.3 ps against +9.7 ps) with about half its operand hold
buffers (1,547 against 3,058, ``flow/top/hold_classes.tcl``), while the worst hold slack over all
paths rose from +0.1 to +3.0 ps.

.. csv-table:: core_clk insertion and skew, release 1.1 (ps)
   :header: "Measure", "Mode", "Corner", "Registers", "Min", "Mean", "Max", "Spread", "Run"

   "Flat, late and derated, every register", func, SS, "33,148", 458.7, 487.8, 512.7, 54.0, R42
   "Flat, tiles' flip-flops", func, SS, "26,320", 463.3, n/a, 512.7, 49.4, R42
   "Flat, top flip-flops", func, SS, "6,808", 458.7, 482.4, 508.3, 49.6, R42
   "Flat, SRAM clock pins", func, SS, 4, 488.6, 499.3, 512.2, 23.6, R42
   "Sign-off, mean arrival at the top's registers", "func, shift", SS, "7,021 pins", n/a, 448.6, n/a, n/a, R42
   "Sign-off, mean arrival at the top's registers", "func, shift", TT, "7,021 pins", n/a, 341.6, n/a, n/a, R42
   "Sign-off, mean arrival at the top's registers", "func, shift", FF, "7,021 pins", n/a, 281.4, n/a, n/a, R42

Against release 1.0 (R31: flat insertion 575.0 ps, skew 75.9 ps) the trunk routed on M6 and M7
brings the flat insertion down by 62 ps and the skew by 22 ps, and the sign-off mean arrival at SS
from 488.6 to 448.6 ps. A chip that balances its neighbours against the mean arrival (section
Balancing the neighbours) uses the 1.1 figures with a 1.1 layout. The port registers stay within
18.2 ps of the mean at SS (limit 47.15 ps), and the worst clock-pin slew at TT is 45.1 ps
(limit 60 ps). The recovered top's figures differ from these by at most 0.1 ps in arrival (R42).

Outline and pins
----------------

The die is 515.928 x 193.48 um. Column j (0 to 7, west to east) starts at x = 2 + 64.616 j um and
holds lane 2j in the north row and lane 2j+1 in the south row. The spine runs from y = 72.74 to
120.74 um, and bank b sits in it under the channel between columns 2b and 2b+1. Signals route on M2
to M7 and the supply mesh takes M8 and M9, so the abstract blocks all layers over the whole die.
Ports sit on the north, south and west edges. The east edge has none.

============ ====== ============================================================================ =====
Edge         Layer  Ports, in order from west to east or from north to south                     Pins
============ ====== ============================================================================ =====
North        M7     op_data[128j] to op_data[128j+127] above column j, bit 0 at the west end,    1,050
                    and op_cmd[0] to op_cmd[11], op_valid, op_ready, op_cmd[12] to op_cmd[23]
                    at the centre of the die
South        M7     res_data[64j] to res_data[64j+63] below column j, bit 0 at the west end,     514
                    and res_valid and res_ready at the centre of the die
West         M6     ahb_hwdata[31] to [0], ahb_haddr[13] to [0], ahb_hsize[2] to [0],             126
                    ahb_hwrite, ahb_htrans[1] and [0], ahb_hready, ahb_hsel, fab_rst_n, fab_clk,
                    core_clk, core_rst_n, ahb_hresp, ahb_hreadyout, ahb_hrdata[0] to [31],
                    scan_en, scan_mode, then scan_in[c] and scan_out[c] for c = 0 to 15
Whole die    M9     VDD and VSS straps (section Power)
============ ====== ============================================================================ =====

Column j takes the operands of lanes 2j and 2j+1 from the north edge and returns their results to
the south edge, and no operand or result wire leaves its column. North and south pins are
0.032 x 0.4 um on the M7 track grid (x = 0.016 + 0.064 k um). The operand and result pins are
spread evenly over those M7 tracks above their column that keep 0.6 um from the via stacks of the
grid. Their exact x positions therefore follow the grid and can move from run to run. West pins
are 0.4 x 0.032 um on M6 at a pitch of 0.256 um, placed so that core_clk lies on the centre line of
the spine. The positions below were read on the R22 layout, and R31 placed every pin and cell as
R22 did.

.. csv-table:: Operand and result pins by column
   :header: "Column", "Lanes", "op_data bits", "x (um)", "res_data bits", "x (um)", "Run"

   0, "0, 1", "0 to 127", "3.152 to 60.432", "0 to 63", "3.280 to 60.304", R22
   1, "2, 3", "128 to 255", "67.792 to 125.072", "64 to 127", "67.920 to 124.944", R22
   2, "4, 5", "256 to 383", "132.368 to 189.712", "128 to 191", "132.496 to 189.584", R22
   3, "6, 7", "384 to 511", "197.008 to 254.288", "192 to 255", "197.136 to 254.160", R22
   4, "8, 9", "512 to 639", "261.648 to 318.928", "256 to 319", "261.776 to 318.800", R22
   5, "10, 11", "640 to 767", "326.224 to 383.504", "320 to 383", "326.352 to 383.376", R22
   6, "12, 13", "768 to 895", "390.864 to 448.144", "384 to 447", "390.992 to 448.016", R22
   7, "14, 15", "896 to 1023", "455.440 to 512.784", "448 to 511", "455.568 to 512.656", R22

.. csv-table:: Other pin positions
   :header: "Pins", "Position (um)", "Run"

   "op_cmd[0] to op_cmd[23], op_valid, op_ready (north)", "x = 256.336 to 259.536, pitch 0.128", R22
   "op_valid, op_ready", "x = 257.872 and 258.000", R22
   "res_valid, res_ready (south)", "x = 257.872 and 258.000", R22
   "West edge, ahb_hwdata[31] down to scan_out[15]", "y = 111.056 to 79.056", R22
   "fab_clk, core_clk, core_rst_n", "y = 96.976, 96.720 and 96.464", R22

Clocks
------

core_clk enters on the west edge at the centre line of the spine. A buffered trunk takes it to the
centre of the die and an H-tree to eight column taps, each of which drives the clock pins of two
tiles. The registers, latches and clock gates of the top hang on separate roots that branch off two
levels above the taps, and each SRAM clock pin sits on a balanced register leaf (Zinder-VMU
specification, section Clocks). fab_clk has a small tree at the west end and is asynchronous to
core_clk. In the shift mode both clocks run at 10 ns.

The insertion and skew limits are checked flat, from the port to all registers of the unit (tile
flip-flops, top flip-flops and latches, SRAM clock pins), on the late arrival with the 5% late
derate and the port's driving cell (BUFx4_ASAP7_75t_R, about 25 ps) included:

================================================ ========
Limit                                            Value
================================================ ========
Insertion, port to any register, derated         595 ps
Skew over all registers, derated                 100 ps
Clock-pin slew at TT, in sign-off                60 ps
================================================ ========

A chip driver weaker than that buffer, or a long wire to the pin, adds to the insertion. The flat
clock check was run in the func mode at SS only. Sign-off measures each level alone at all
three corners, but at the top it counts the registers and latches of the top alone, without the
tile flip-flops or the SRAM pins, and it takes the arrival at a register midway between early and
late. Its mean arrival is the reference of the port budgets (section Port timing).

.. csv-table:: core_clk and fab_clk arrival (ps)
   :header: "Measure", "Mode", "Corner", "Registers", "Min", "Mean", "Max", "Spread", "Run"

   "Flat, core_clk, late and derated", func, SS, "33,148", 499.1, 533.2, 575.0, 75.9, R31
   "Sign-off, core_clk, top registers", "func, shift", SS, "6,824", 467.9, 488.6, 559.5, 91.6, R31
   "Sign-off, core_clk, top registers", "func, shift", TT, "6,824", 356.7, 375.1, 436.6, 79.9, R31
   "Sign-off, core_clk, top registers", "func, shift", FF, "6,824", 292.7, 310.8, 367.6, 74.9, R31
   "Sign-off, fab_clk", "func, shift", SS, 177, 117.4, 130.0, 139.3, 21.9, R31
   "Sign-off, fab_clk", "func, shift", TT, 177, 85.2, 94.9, 102.2, 17.0, R31
   "Sign-off, fab_clk", "func, shift", FF, 177, 67.3, 75.5, 81.9, 14.6, R31
   "Tile sign-off, tile pin to tile flip-flops", "func, shift", SS, "1,645", 155.6, 168.0, 178.1, 22.5, "R22, R31"
   "Tile sign-off, tile pin to tile flip-flops", "func, shift", TT, "1,645", 113.1, 122.3, 130.1, 16.9, "R22, R31"
   "Tile sign-off, tile pin to tile flip-flops", "func, shift", FF, "1,645", 89.7, 97.6, 104.3, 14.6, "R22, R31"

The flat count is 16 tiles of 1,645 flip-flops, 6,808 top flip-flops, 16 lockup latches and the 4
SRAM clock pins. The sign-off spread of the top includes the lockup latches, which is why it
exceeds the flat one.

The H-tree is routed with the signals, so its two halves can come out of the detailed route with
different wire. The closure stage therefore balances the routed tree on flat timing at SS by
swapping top clock buffers to another Vt, which keeps every wire. In R31 it set clk_half_1 and
clk_quarter_1 to RVT and clk_pair_0 to SLVT, which took the skew from 103.8 to 75.9 ps and the
insertion from 583.3 to 575.0 ps (run record Clock balance on the routed top). The late end is
now bank 0's SRAM clock pin and the early end the registers of tiles 4 and 5 at 499.1 ps. R31 did
not measure flat insertion and skew at TT or FF, in the shift mode or for fab_clk. The recovery
keeps the clock tree's cells, so the recovered top has the closed top's tree.

.. csv-table:: Other clock figures
   :header: "Figure", "Limit", "Measured", "Run"

   "Port registers, furthest from the mean, core_clk (2,618 registers)", "47.15 ps", "35.4 ps at SS, 36.4 ps at TT, 37.0 ps at FF", R31
   "Port registers, furthest from the mean, fab_clk (162 registers)", "100 ps", "12.5 ps at SS, 9.7 ps at TT, 8.3 ps at FF", R31
   "Clock-pin slew at TT, top", "60 ps", "49.1 ps, 0 of 7,001 pins over", R31
   "Clock-pin slew at SS, top (no limit)", "none", "63.1 ps, 11 register pins over 60 ps", R31
   "Clock-pin slew at TT, tile", "60 ps", "36.8 ps", R31

Balancing the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

All port budgets count from the mean arrival of core_clk (or fab_clk) at the registers of the unit.
A neighbour whose interface registers are clocked at that arrival sees the budgets of section Port
timing as they stand. When the chip's tree is built, the core_clk pin of each copy should therefore
carry a pin insertion delay equal to the sign-off mean of the corner being balanced (table above),
and fab_clk likewise. The tree builder then balances the neighbours to the registers of the unit
instead of to its pin. The registers on port paths lie within 35.4 ps of that mean at SS (table
above), 11.8 ps inside their limit. The furthest is bit 24 of the output register of lane 1, which
is clocked late.

A neighbour clocked at an offset d from the mean moves the budgets by d:

=============================== ================================== ==================================
Neighbour registers clocked     Into the unit (neighbour launches) Out of the unit (neighbour captures)
=============================== ================================== ==================================
d later than the mean           d less for setup, d more for hold  d more for setup, d less for hold
d earlier than the mean         d more for setup, d less for hold  d less for setup, d more for hold
=============================== ================================== ==================================

The inputs keep as little as 9.7 ps of hold margin at FF (section Port timing). A neighbour that
launches earlier than the mean must add the difference to the delay of its path. The 100 ps skew
limit covers the inside of one copy. Skew between copies, and between a copy and its neighbours,
is left to the chip.

Port timing
-----------

Both modes use the same drivers and loads. A BUFx4_ASAP7_75t_R drives each input, the clocks
included, and each output carries 4 fF. The clocks carry 30 ps of setup and 8 ps of hold
uncertainty, with 5% early and late derates on cells and nets (10% on the SRAMs). In the func mode
core_clk runs at 943 ps and fab_clk at 2.0 ns, with scan_en and scan_mode held at 0. In the shift
mode both clocks run at 10 ns, with scan_en and scan_mode held at 1.

An input delay is the latest (max) or earliest (min) arrival at the port after the mean clock
arrival. A max output delay is the time that the outside needs before the next mean clock arrival,
and a min output delay of 0 means that the outside needs no hold time after it.

.. csv-table:: Port budgets (ps)
   :header: "Ports", "Direction", "Clock", "func, max", "func, min", "shift, max", "shift, min"

   "op_data, op_cmd, op_valid, res_ready", in, core_clk, 380, 0, "3,000", 0
   "op_ready, res_valid, res_data", out, core_clk, 420, 0, "3,000", 0
   "ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, fab_rst_n", in, fab_clk, "1,000", 0, "3,000", 0
   "ahb_hreadyout, ahb_hrdata, ahb_hresp", out, fab_clk, "1,000", 0, "3,000", 0
   "scan_in[1] to scan_in[15], scan_en, scan_mode", in, core_clk, 380, 0, "3,000", 0
   "scan_in[0]", in, fab_clk, 380, 0, "3,000", 0
   "scan_out", out, core_clk, 420, 0, "3,000", 0

core_rst_n has no input delay. Its assertion must reach the registers that it clears within 943 ps
(set_max_delay, clock latency ignored), and its release has no hold check, because the
synchronizer resolves it. The crossings between the two clocks lie inside the unit, are bounded to
one core cycle and need nothing from the chip. scan_in[0] is timed against fab_clk, because chain 0
begins with the fab_clk flip-flops. The scan ports are idle in the func mode and get the operand
budgets there only so that no path is left open.

.. csv-table:: Worst slack at the ports, func mode (ps)
   :header: "Ports", "Setup at SS", "Hold at FF", "Run"

   "op_data", "+97.8", "+9.7", R31
   "op_cmd, op_valid", "+44.6", "+44.9", R31
   "res_ready", "+45.4", "+46.6", R31
   "AHB-Lite inputs, fab_rst_n", "+326.5", "+11.8", R31
   "scan_in[1] to scan_in[15]", "+86.0", "+15.5", R31
   "scan_in[0]", "+1,411.0", "+32.2", R31
   "res_data", "+232.5", "+43.7", R31
   "res_valid, op_ready", "+289.5", "+75.0", R31
   "AHB-Lite outputs", "+833.1", "+38.0", R31
   "core_rst_n (max delay)", "+897.5", "n/a", R31

.. csv-table:: Worst slack over all paths (ps)
   :header: "Analysis", "Mode", "Setup at SS", "Setup at TT", "Setup at FF", "Hold at SS", "Hold at TT", "Hold at FF", "Run"

   "Sign-off, top", func, "+44.6", "+147.7", "+191.5", "+13.2", "+8.8", "+0.1", R31
   "Sign-off, top", shift, "+659.2", "+737.8", "+777.0", "+13.2", "+8.8", "+0.1", R31
   "Flat, both levels", func, "+36.5", "not run", "not run", "not run", "not run", "+0.1", R31
   "Flat, both levels", shift, "+659.2", "not run", "not run", "not run", "not run", "+0.1", R31
   "Sign-off, tile", func, "+88.6", "+232.1", "+293.2", "+32.6", "+16.3", "+6.2", R31

The worst setup path of the top in the func mode runs from op_valid to the clock gate of a skid
entry in lane 5. The worst hold path is a scan link inside the top, from mod_we[2]
of bank 3 to the tile_in_valid flip-flop of lane 14, and it is also the worst hold path of the flat
analysis. In the shift mode the port hold slacks are those of the func mode.

Resets
------

core_rst_n is asserted asynchronously. Both of its edges pass through a two-stage synchronizer,
and one more register beside each block carries the synchronized reset to its logic. The core
therefore takes its reset state at the fourth or fifth core_clk edge after core_rst_n falls and
runs again from the fourth or fifth edge after it rises. fab_rst_n is the AHB-Lite HRESETn. It is
asserted asynchronously and must be released synchronously to fab_clk by the system, because the
slave uses it directly and takes an address phase in the first cycle after the release.

====================== ===================================================
Reset                  Minimum low time, with both clocks running
====================== ===================================================
core_rst_n             32 core_clk cycles
fab_rst_n              16 fab_clk cycles
====================== ===================================================

The interface sets no order between the two releases, because each reset acts alone. At power-up
the chip should assert both with both clocks running, hold them for the times above and release them. After
core_rst_n rises, op_ready rises within five core_clk cycles, and STATUS.core_ready reads 1 at most
five core_clk cycles plus three fab_clk cycles after the release. Until then, any AHB access that
needs the core gets ERROR. TABLE_Q writes and reads of ID and STATUS are served as soon as
fab_rst_n is released. scan_en and scan_mode must be 0 in functional operation.

Each reset alone does the following (Zinder-VMU interface, section Resets). Neither reset clears
the table, so software must write the entries that it uses after power-up.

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

Programming the modulus table
-----------------------------

The table is served by a 32-bit AHB-Lite slave on fab_clk with a 16 KB window (ahb_haddr is 14
bits), and each copy needs a select of its own. The slave takes only aligned word transfers
(ahb_hsize = 3'b010) and answers anything else with the two-cycle ERROR. It reads ahb_htrans[1]
alone, so IDLE and BUSY get a zero-wait OKAY and SEQ and NONSEQ are handled alike.

================= ======== ======= ==================================================================
Address           Name     Access  Contents
================= ======== ======= ==================================================================
0x0000 + 8n       TABLE_Q  R/W     q of entry n = 16 x set + lane (0 to 1023)
0x0004 + 8n       TABLE_MU R/W     mu of entry n, and a write commits the entry
0x2000            ID       R       Bits 7:0 LANES, bits 15:8 number of sets (64)
0x2004            STATUS   R       Bit 0 core_ready, bit 1 staged_valid
0x2008            ERROR    R/W1C   Bit 0 cmd_reserved (sticky)
0x200C            CONTROL  R/W     Bit 0 idle_gating (reset value 1)
0x2010 to 0x3FFC  none             ERROR response
================= ======== ======= ==================================================================

Each entry is one 64-bit word {mu, q} and is written as two words, the low word (q) first. The
write of the high word (mu) commits the entry, and it does so only when the staged q belongs to the
same entry. For a modulus q of bit length k, mu = floor(2^2k / q). The sequence is:

1. Read STATUS (0x2004) until bit 0, core_ready, is 1.
2. Read ID (0x2000). A 16-lane unit with 64 sets returns 0x0000_4010.
3. For each entry n = 16 x set + lane, write q to 0x0000 + 8n and then mu to 0x0004 + 8n. The q
   write completes with no wait state and sets STATUS.staged_valid. The mu write crosses to the
   core clock, commits {mu, q} and clears staged_valid.
4. Leave CONTROL at its reset value (idle_gating = 1) unless the lanes should be clocked while
   idle. ERROR.cmd_reserved is cleared by writing 1 to bit 0.

For example, set 5 of lane 3 is entry 83. With q = 33,554,467 (0x0200_0023, k = 26), software
writes 0x0200_0023 to 0x0298 and then mu = 134,217,588 (0x07FF_FF74) to 0x029C.

Entries must be written in pairs. Writing q of lanes 0 to 15 and then mu of lanes 0 to 15 gets
ERROR on the first 15 mu writes and commits lane 15 alone. A table read returns the committed word,
not the staged one. An entry may be rewritten while the unit runs. The commit makes its set
non-resident, and operations accepted after the OKAY of the commit use the new entry, while those
accepted before it may use either.

============================================== ================== ==================== ====
Wait states before OKAY                        Limit              Measured             Run
============================================== ================== ==================== ====
TABLE_Q write, ID or STATUS read               0                  not measured alone
TABLE_MU write, table read, ERROR, CONTROL     14 (28 ns)         11 (bench maximum)   R31
============================================== ================== ==================== ====

Power
-----

The unit has one supply pair, VDD and VSS, at the library's nominal 0.7 V. Its supply pins
are the M9 straps, which run the full height of the die, 1.6 um wide at a pitch of 10.8 um for
each net (VSS centred at x = 2.54 + 10.8 k um, VDD at x = 7.94 + 10.8 k um). Below them, M8 straps
1.6 um wide run the full width. Over the tile rows they lie on the M6 supply pins of the tiles,
VDD and VSS in turn, and in the spine they lie between the M6 strap pairs. Via stacks join the M8
straps to the M6 pins of the tiles through small M7 landing pads, and M7 carries no supply strap.
The tiles have M1 and M2 rails and M5 and M6 straps, and the spine adds rails and M5 and M6 straps
of its own.

Supply enters from above M9 through 16 um bump pads on a 50 um pitch for each rail. The VDD pad grid
is centred on the die, and the VSS pads sit half a pitch off in both directions,
which gives a checkerboard. Only pads wholly on the die count. The static drop analysis takes as
sources four points, 4 um apart, on each M9 strap of the net under each pad. The chip's bump map
must put a pad of each rail at these positions over each copy, or the drop must be analysed again
with that map.

=========== ======== ============================================== ============================= ============
Rail        Pads     Pad centres, x (um)                            Pad centres, y (um)           Feed points
=========== ======== ============================================== ============================= ============
VDD         27       57.964 to 457.964, every 50                    46.74, 96.74, 146.74          168
VSS         40       32.964 to 482.964, every 50                    21.74, 71.74, 121.74, 171.74  240
=========== ======== ============================================== ============================= ============

The static drop limit of 2.5% is shared as 0.5% inside the tile and 2.0% in the top, because the
tile is fed along the whole length of its M6 pins while the top carries the current of all tiles
from the bumps. The drop in the chip's grid above the pads is outside both shares.

.. csv-table:: Static drop and power
   :header: "Level and variant", "Drop on VDD", "Drop on VSS", "Power at TT (workload)", "Run"

   "Tile, closed", "0.16% (1.15 mV)", "0.16% (1.12 mV)", "4.952 mW", R31
   "Tile, recovered", "0.16% (1.13 mV)", "0.16% (1.11 mV)", "4.689 mW", R31
   "Top, closed", "1.78% (12.5 mV, at lane 15)", "1.31% (9.14 mV, at lane 13)", "116.8 mW", R31
   "Top, recovered", "1.69% (11.9 mV, at lane 15)", "1.24% (8.68 mV, at lane 13)", "112.4 mW", R31
   "32 copies of the closed top", "", "", "3.74 W (32 x 116.8 mW)", R31

The top's power counts each tile at the figure of the tile run and each SRAM at 3 mW on top of
its Liberty figure. The activity comes from a simulation without cell delays, which leaves glitch
power out.

Scan
----

The unit has 16 scan chains. Chain c runs from scan_in[c] through an equal share of the scan
flip-flops of the top, then through tile c and a lockup latch on the tile clock, and an AND with
scan_mode drives scan_out[c]. Chain 0 starts with the fab_clk flip-flops and passes to core_clk
through a second lockup latch. The 17 lockup latches (DLLx1) are scan_lockup_0 to scan_lockup_15
at the tile exits and scan_lockup_fab in chain 0. Six flip-flops stay out of the chains: both
stages of the core reset synchronizer, the first stages of the three other synchronizers, and the
AHB request flip-flop, which has an asynchronous reset. The scan flip-flop (SDFH) has only an
inverted output (QN), so each link inverts and the polarity of a chain depends on its length.

=================== =========================================================================
scan_mode, scan_en  Use
=================== =========================================================================
0, 0                Functional operation, with scan_out held at 0
1, 1                Shift, with the clock gates open and the scan flip-flops taking scan_in
1, 0                Capture, with the clock gates open
=================== =========================================================================

Shift is timed at 10 ns on both clocks, and the tester gets 3.0 ns of the cycle at each side.

.. csv-table:: Chains
   :header: "Chains", "Top flip-flops", "Tile flip-flops", "Length", "Polarity", "Run"

   "0", "173 on fab_clk, then 263 on core_clk", "1,645", "2,081", inverting, R31
   "1, 2, 4 to 10, 12 to 15", 436, "1,645", "2,081", inverting, R31
   "3, 11", 437, "1,645", "2,082", non-inverting, R31

The shift test on the routed netlists of R31 passed on all 16 chains, with each register started
from a random value. Capture (scan_mode 1, scan_en 0) has no timing mode in sign-off or in flat
timing.

Hand-off views
--------------

``make handoff`` first builds the views of both variants of both levels (``tile-views``,
``top-views``, ``tile-eco-views``, ``top-eco-views``) and the leakage figures (``leakage``). It
then deletes ``build/handoff`` and writes one folder for each variant and level,
``build/handoff/<variant>/<level>/``, with ``closed`` or ``recovered`` as the variant and
``vmu_tile`` or ``vmu_top`` as the level. Each folder holds eleven files and a ``manifest.csv``
that gives each file's size and SHA-256, the database it was taken from and the commit that built
it. The closed variant is a level as routed and closed. The recovered variant is the same level
after its leakage recovery, which swaps cells to RVT in place and keeps the clock tree, the cells
between the data ports and the first or last registers, the placement and the wiring. From release
1.1 it then tries every SLVT cell left outside the clock tree, the port cones' included, for RVT
and then LVT, so the recovered top's port paths can differ from the closed top's by those swaps
(the tile has no SLVT cell). The trees of
scan_en and scan_mode are swapped too, so the recovered tile's views differ from the closed ones
on those pins (scan_en setup at SS 176.1 ps closed, 256.8 ps recovered, R31). The
recovered top holds the recovered tile in all sixteen slots and is timed with its views.

.. csv-table:: Files in each folder
   :header: "File", "Closed variant, from", "Recovered variant, from"

   "<level>.gds", "the final GDS of the closed level", "the final GDS of the recovered level"
   "<level>.v", "the final netlist of the closed level", "the final netlist of the recovered level"
   "<level>_SS.spef, <level>_TT.spef, <level>_FF.spef", "sign-off's extraction of the closed level, one a corner", "sign-off's extraction of the recovered level"
   "<level>.lef", "the abstract of the closed level", "the abstract of the recovered level"
   "<level>_slow.lib, <level>_typical.lib, <level>_fast.lib", "the timing views of the closed level, one corner a session", "the timing views of the recovered level, one corner a session"
   "<level>_func.sdc, <level>_shift.sdc", "the committed constraints", "the committed constraints"

The GDS of the top includes the layout of its tiles (closed tiles in the closed top, recovered
tiles in the recovered top) but no SRAM layout, because ``fakeram_256x64`` comes as an abstract
alone. The netlist of the top is hierarchical, and flat timing needs the netlists and SPEF files
of both levels. The SPEF files are sign-off's extraction at each corner, so ``make handoff`` must
follow ``make signoff`` on the same databases. In R31 and R33 the three SPEF files of each folder
have the same checksum: sign-off's extraction wrote the same resistance and capacitance at SS, TT
and FF, so the corners differ in the cells' Liberty alone. Between R31 and R33, the GDS files
differ only in their date records and the SPEF files only in their ``*DATE`` line (compared
record by record and line by line). The constraints take the mean clock arrival from a Tcl procedure that ships with the
sign-off tool (``at_mean_arrival``). A chip that reads them needs that procedure, or it replaces
the reference with the mean arrivals of section Clocks.

A parent level uses the LEF and Liberty of the top as follows:

* The abstract is written on the routed top by ``write_abstract_lef -bloat_occupied_layers``. It
  holds the pins of section Outline and pins and the M9 supply straps, and it blocks each layer
  that the unit uses over the whole die.
* Each timing view is written by ``write_timing_model`` in a session of its own corner (slow,
  typical, fast), from the func constraints with propagated clocks and without the driving cells
  of the ports. With them, the model would count a driving cell into each arc (about 25 ps on the
  clock). The clock-tree arcs carry the whole insertion of the unit, to the tiles' flip-flops.
  ``write_timing_model`` wrote only the delay to the latest tile's clock pin there (at FF the
  maximum came out 38 ps below the minimum on R18's top), so the script writes these arcs again
  from the clock latency report. The drivers of the chip take the
  place of the BUFx4_ASAP7_75t_R of section Port timing. The tiles enter through their timing
  views and the SRAMs through their typical view.
* The views hold the func mode alone. Shift timing at the chip needs the netlists and SPEF files.

``make handoff`` ran on R33's databases, after its sign-off, at commit e896528, and wrote all four
folders with eleven files each (it had run on R31's databases at commit 537918a before). The
recovered top's views differ from the closed top's by at
most 0.44 ps in any arc (R31), and its abstract is the
same. The LEF is 515.928 x 193.48 um with 1,050 pins on the north edge and 514 on the south edge
on M7 and 126 on the west edge on M6.

Threshold voltage and idle power
--------------------------------

LVT is the main flavour. SLVT is allowed on at most 25% of the cells of each level, and the leakage
recovery must bring RVT to at least 35% of the cells of each level. Idle power is the standard-cell
power while the lanes wait with idle gating on, taken against full load, and must stay under 15%.
At the top it counts the cells of the top alone, not the tiles or the SRAMs.

.. csv-table:: Cell flavours at the end of each flow
   :header: "Level and variant", "Cells", "LVT", "RVT", "SLVT", "Run"

   "Tile, closed", "15,243", "15,004 (98.4%)", "239 (1.6%)", "0 (0.0%)", R31
   "Tile, recovered", "15,243", "2,128 (14.0%)", "13,115 (86.0%)", "0 (0.0%)", R31
   "Top, closed", "26,772", "17,502 (65.4%)", "8,971 (33.5%)", "299 (1.1%)", R31
   "Top, recovered", "26,772", "7,836 (29.3%)", "18,663 (69.7%)", "273 (1.0%)", R31

.. csv-table:: Idle power against full load, standard cells, workload at TT
   :header: "Level and variant", "Full load", "Idle", "Share", "Run"

   "Tile, closed", "10.040 mW", "0.084 mW", 0.84%, R31
   "Tile, recovered", "9.533 mW", "0.064 mW", 0.67%, R31
   "Top, closed (cells of the top)", "22.306 mW", "3.065 mW", 13.74%, R31
   "Top, recovered (cells of the top)", "21.875 mW", "3.040 mW", 13.90%, R31

Full load is the workload's load window (2,810.9 to 5,772.2 ns) and idle its idle window
(5,819.4 to 6,197.0 ns), with clocks running and no valid operands. The recovered tile's figures
come from the recovered top's check, which times the recovered tile inside it.

.. csv-table:: Leakage of each level's own standard cells (``make leakage``)
   :header: "Level", "Corner", "Closed", "Recovered", "Saved", "Run"

   Tile, SS, "167.73 uW", "56.84 uW", 66%, R31
   Tile, TT, "17.21 uW", "5.21 uW", 70%, R31
   Tile, FF, "9.33 uW", "3.41 uW", 63%, R31
   Top, SS, "407.70 uW", "266.28 uW", 35%, R31
   Top, TT, "42.96 uW", "27.31 uW", 36%, R31
   Top, FF, "23.81 uW", "15.47 uW", 35%, R31
   "Unit (16 tiles and the top), SS", "", "3,091.4 uW", "1,175.7 uW", 62%, R31

The figures are the Liberty leakage of each cell in its default state, one corner a session, on
the routed databases. The SRAM model's 128.9 uW a bank (the same at every corner) and the tiles
inside the top are left out. The FF corner of the library leaks less than TT. The recovery's own
log counts the SRAMs in: 927.8 to 782.4 uW at SS for the top, which earlier versions of these
notes gave as the top's own cells.

Figures that rest on the SRAM model
-----------------------------------

``fakeram_256x64`` has one Liberty view, typical, and an abstract with no layout. Sign-off times
the SRAM arcs with that view at SS and at FF, with 10% early and late derates in place of the 5%
used elsewhere. The figures below are therefore estimates.

.. csv-table:: Estimates
   :header: "Figure", "Value", "Run"

   "Setup into the SRAM pins at SS (from the bank command register)", "+436.9 ps", R31
   "Setup from the SRAM read data at SS (into the bank read register)", "+542.6 ps", R31
   "Hold into the SRAM pins at FF", "+3.9 ps", R31
   "Hold from the SRAM read data at FF", "+160.7 ps", R31
   "SRAM minimum clock period, slack at all corners", "+786 ps", R31
   "Power of the unit at TT, each SRAM counted as 3 mW", "116.8 mW", R31
   "Static drop of the top, from the same power", "1.78% on VDD, 1.31% on VSS", R31

The timing views of the top will carry the same typical SRAM arcs at all three corners. DRC and LVS
of the top took each SRAM as its LEF pins, and the scan shift and four-state checks simulated a
behavioural model of it.

Open items
----------

The items below stand at release 1.0 (R31; R33 found each of them again unchanged). None of them
is a miss of a limit.

.. csv-table::
   :header: "Item", "State", "Run"

   "Hold margin of the top", "+0.1 ps at FF on a scan link from bank 3's wrapper into lane 14's slice, in sign-off and in flat timing. It passes, with no margin left", R31
   "Clock-pin slew at SS", "63.1 ps at 11 register clock pins of lane 1's result buffer. Sign-off's limit of 60 ps is at TT (worst 49.1 ps), and no limit is set at SS", R31
   "Flat clock at TT and FF, in the shift mode and for fab_clk", "Not measured", R31
   "Capture mode (scan_mode 1, scan_en 0)", "No timing mode", R31
   "DRC of the top", "The sign-off deck ran on 208 of the 1,040 windows of the die and found no error there", R31
   "LVS", "ASAP7 has no LVS deck. The metal and vias of the GDS were traced to the cell pins, no device was extracted, and the SRAMs were taken as their LEF pins", R31
   "Antenna", "Not checked, because the kit has no antenna rules", R31
   "Equivalence", "Compared with scan_en, scan_mode and the scan_in of the tiles held at 0. scan_out was not compared", R31
   "Clock-domain crossings", "Checked by structure in the func mode. The shift mode was not searched", R31
   "SRAM timing, power and drop", "Estimates from the typical-only model (section Figures that rest on the SRAM model)", R31
   "Accumulate loop of the tile (stage T12)", "About 744 ps of logic against the plan's 650 ps (R3). The tile meets setup with +88.6 ps", "R3, R31"
