Sepik-SMG specification
=======================

Sepik-SMG builds the system matrix for joint detection in one eight-antenna
TD-SCDMA cell. For every carrier-slot it convolves each active code with its
window of the channel estimate, whitens the combined responses across antennas
with the interference covariance factor, and accumulates the lag-0 and lag-1
blocks of the band Gram matrix. It is one flat block, ``sepik_smg``, in IHP
SG13G2, clocked at 153.6 MHz (6.51 ns), with 24 SRAM macros. The ports and
registers are in :doc:`interface`.

Data flow
---------

A carrier-slot passes three phases that overlap, one carrier-slot in each:

1. **Load.** The 265 beats of the estimate bus go to the factor register bank
   and to the estimate buffers.
2. **Front end.** Each lane takes its codes one at a time. The convolver forms
   the 31-chip combined response of the code on every antenna, and the whitening
   solver whitens it across antennas, chip by chip. The whitened responses are
   written to the write half of the response store.
3. **Gram.** Each lane takes its codes from a fixed table and accumulates the
   lag-0 and lag-1 Gram entries from the read half of the store. The response
   reader streams the same half out on the response bus.

The estimate buffers, the factor registers and the response store are double
buffered, so the three phases run side by side. When all three have finished,
the sequencer swaps the halves and starts the next round. The slot period is
therefore the longest phase plus a small overhead.

Lanes
^^^^^

``LANES`` (2 to 5, default 4) sets the number of lanes. Lane i runs the front end
for codes k with k mod LANES = i, in rising order. Its Gram list is the table
below, taken in order; a code that is not present (k >= K) is skipped.

====== ============================================================
LANES  Gram lists (lane 0 first)
====== ============================================================
2      {0,15,1,14,2,13,3,12} {4,11,5,10,6,9,7,8}
3      {14,15,12,10} {13,11,8,9,2} {0,1,3,4,5,6,7}
4      {0,15,1,14} {2,13,3,12} {4,11,5,10} {6,9,7,8}
5      {14,10,0} {15,8,2} {12,13,1} {11,9,6} {3,4,5,7}
====== ============================================================

Arithmetic
----------

Definitions used below, for an integer x and k > 0:

- rnd(x, k) = floor((x + 2^(k-1)) / 2^k), rounding half up;
- sat_N(x) clamps x to the N-bit two's-complement range;
- a complex operation acts on the real and imaginary parts with exact integer
  arithmetic.

Convolver
^^^^^^^^^

Code k has chips c[m], m = 0 to 15, with c = j^v for the chip value v (0: +1,
1: +j, 2: -1, 3: -j), and window offset w. For antenna a and chip n = 0 to 30:

    b_a[n] = sum over j of c[n-j] h_a[(w + j) mod 128], for max(0, n-15) <= j <= min(15, n)

Multiplying by +j maps (re, im) to (-im, re), and by -j to (im, -re). The sum
is exact (21 bits). The solver takes

    bs_a[n] = sat_16(rnd(b_a[n], 4)).

Whitening solver
^^^^^^^^^^^^^^^^

For each chip n, with the factor elements L_ij (14-bit complex) and r_i
(14-bit unsigned), for i = 0 to 7 in order:

    acc_i = bs_i * 2^8 - sum over j < i of L_ij y_j          (exact, 30 bits)
    s_i   = sat_18(rnd(acc_i, 8))
    y_i   = sat_12(rnd(r_i * s_i, 17))

r_i = 8192 is a gain of 1/16, which maps the 16-bit input scale onto the 12-bit
output. The y_j in the sum are the rounded 12-bit values, the same that go to
the store. A solved y_j must reach the multiplier inputs again at most eight
cycles after it leaves the multiplier inputs as a factor of its own last term,
so the solver interleaves several chips.

Gram accumulator
^^^^^^^^^^^^^^^^

For codes k and l, antenna a and chips n:

    p      = conj(y_k,a[n]) y_l,a[n']              (exact, 25 bits)
    p'     = floor(p / 16)                         (each part)
    acc    = sum of p' over the terms of the entry  (28 bits)
    entry  = rnd(acc, 8)                           (20 bits)

T0[k,l] sums over all a and n = 0 to 30 with n' = n, for l <= k. T1[k,l] sums
over all a and n = 16 to 30 with n' = n - 16, for every l present. An entry has
at most 248 terms of at most 2^19, so acc stays within 28 bits and the rounded
entry within 507,904, inside 20 bits: no saturation is needed.

Memories
--------

============================== ======================= ===== ======================================
memory                         macro                   count organization
============================== ======================= ===== ======================================
estimate buffer, antenna a     RM_IHPSG13_2P_256x32    8     word {h, tap} holds tap (I 15:0, Q
                               _c2_bm_bist                   31:16) of the carrier-slot in half h
response store, antenna a,     RM_IHPSG13_1P_256x48    16    word {p[2:0], n[4:0]} holds codes 2p
half h                         _c2_bm_bist                   (bits 23:0) and 2p+1 (47:24) at chip n
============================== ======================= ===== ======================================

Access schedule
^^^^^^^^^^^^^^^

Access to the estimate buffers and the response store is divided in time, not
arbitrated. A free-running count ``phase`` (0 to 7, cleared by reset) steps
every cycle. In a cycle with count t, lane i owns antenna (t + i) mod 8: port A
and port B of that estimate buffer, and that antenna's macro in each store half.
The response reader owns antenna (t + LANES) mod 8 of the read half. The
estimate write queue of antenna a may write port A only in cycles where no lane
owns it, that is (a - t) mod 8 >= LANES. So no macro port ever gets two
requests, and the phases take the same time whatever the traffic.

A requester presents its request in the cycle it owns the antenna. The memory
unit registers it at the end of that cycle, the macro is clocked at the end of
the next, the capture register beside the macro takes the read data one cycle
later, and the requester gets that register's value, through the rotation
multiplexer, in the third cycle after its request (``READ_LATENCY`` = 3).

Units
-----

One module per file in rtl/. ``clk`` is the core clock; every unit below runs on
it unless noted. Signals named ``*_flat`` are arrays packed element 0 lowest.

======================= =================================================================
module                  content
======================= =================================================================
sepik_smg               the block: units, clock gates, reset synchronizers, scan ports
smg_pkg                 sizes, formats, Gram tables
smg_est_in              estimate pin registers and skid buffer, beat count, factor
                        capture, eight estimate write queues
smg_est_buffer          eight estimate macros with their port and capture registers,
                        rotation multiplexers, BIST comparators
smg_sram_2p             wrapper of one RM_IHPSG13_2P_256x32_c2_bm_bist
smg_factor_bank         two factor register banks
smg_code_bank           two code banks, timeslot parity and bank binding, busy rules
smg_seq                 phase records, swap, starts and dones, in-flight state
smg_lane                one lane: front end and Gram unit with their clock gates
smg_front_end           code loop of the front end, store write buffer
smg_convolver           combined response of one code, two taps a cycle
smg_whitener            forward substitution with one complex multiply-accumulate and one
                        complex-by-real scaler
smg_gram                Gram unit: two complex MACs, 32 entries, block drain
smg_store               sixteen store macros with port and capture registers, rotation
                        multiplexers, BIST comparators
smg_sram_1p             wrapper of one RM_IHPSG13_1P_256x48_c2_bm_bist
smg_resp_reader         reads the read half in groups of eight words, packs three beats
smg_gram_out            takes blocks from the lanes, Gram pin registers and skid buffer
smg_resp_out            response pin registers and skid buffer
smg_reg_port            register port front end on reg_clk, four-phase handshake
smg_reg_file            register decode in the clk domain, CONTROL, STATUS, FLAGS
smg_bist                March C- engine
smg_sync2               two-flop synchronizer
smg_reset_sync          reset synchronizer with test-mode bypass
smg_clock_gate          kit clock gate with test enable
======================= =================================================================

Unit boundaries
^^^^^^^^^^^^^^^

The boundaries below are fixed; the inside of each unit is free.

**phase.** ``phase[2:0]`` comes from ``smg_seq`` to every requester and to both
memory units.

**Estimate buffer reads (per lane i).** Lane i drives ``est_rd_en``,
``est_rd_addr_a[7:0]`` and ``est_rd_addr_b[7:0]`` in a cycle with count t for
antenna (t + i) mod 8, and receives ``est_rd_data_a[31:0]`` and
``est_rd_data_b[31:0]`` three cycles later. Port B is read only with port A.
The address is {half, tap}.

**Estimate buffer writes.** ``smg_est_in`` drives, per antenna a,
``est_wr_en[a]``, ``est_wr_addr[a][7:0]``, ``est_wr_data[a][31:0]``, only in
cycles where no lane owns a.

**Store writes (per lane i).** ``st_wr_en``, ``st_wr_addr[7:0]``,
``st_wr_upper`` (1 for code 2p+1), ``st_wr_data[23:0]`` (Q 23:12, I 11:0), for
antenna (t + i) mod 8 of the write half. ``smg_store`` takes ``write_half`` from
the sequencer; the read half is the other one.

**Store reads.** Lane i: ``st_rd_en``, ``st_rd_addr[7:0]``, data
``st_rd_data[47:0]`` three cycles later, antenna (t + i) mod 8 of the read half.
Reader: the same with antenna (t + LANES) mod 8.

**Front end control (per lane).** ``fe_start`` (one-cycle pulse), ``fe_count``
(K, 5 bits), ``code_chips_flat[16*32-1:0]``, ``code_window_flat[16*7-1:0]``,
``factor_l_flat[28*28-1:0]`` (element e: real 13:0, imaginary 27:14),
``factor_r_flat[8*14-1:0]``, ``est_half``; out ``fe_done`` (level, high from
the last store write of the lane's last code until the next ``fe_start``; high
after reset and ``clear``).

**Gram control (per lane).** ``gram_start`` (pulse), ``gram_count`` (K); out
``gram_done`` (level, as ``fe_done``). Block stream to ``smg_gram_out``:
``blk_valid``, ``blk_data[127:0]`` (a whole Gram beat with its tags),
``blk_end`` (last beat of the block), in ``blk_ready``. A lane keeps
``blk_valid`` until taken and sends the beats of one block back to back.

**Reader control.** ``resp_start``, ``resp_count``; out ``resp_done``. Beats go
to ``smg_resp_out`` as ``rd_valid``, ``rd_data[127:0]``, ``rd_last``, in
``rd_ready``.

**Gram output.** ``smg_gram_out`` takes ``gram_count`` at ``gram_start``, sets
``gram_last`` on the last beat of the K-th block, and raises ``out_done`` once
that beat has left the block.

**Loads.** ``smg_est_in`` raises ``load_begin`` with ``load_tag`` when it takes
beat 0, and ``load_done`` when all 265 beats are written. It takes
``load_half`` (estimate half) and ``load_factor_bank`` from the sequencer, and
``load_allow`` (a load may start) and ``hold`` (BIST).

**Factor bank.** Write port ``fb_wr_en``, ``fb_wr_bank``, ``fb_wr_beat[3:0]``
(0 to 8), ``fb_wr_data[127:0]`` from ``smg_est_in``; read select ``fb_rd_bank``
from the sequencer; out the selected bank as ``factor_l_flat`` and
``factor_r_flat``.

**Code bank.** Register writes and reads from ``smg_reg_file`` (``cb_wr_en``,
``cb_addr[7:0]``, ``cb_wdata[31:0]``, out ``cb_rdata[31:0]``, ``cb_refused``,
``cb_count_error``, ``cb_commit``, ``cb_commit_refused``); ``slot_strobe``;
``load_begin`` and ``load_tag`` from the estimate input, out ``load_bank``; the
in-flight use of each bank, ``bank_in_use[1:0]``, from the sequencer; selects
``fe_bank`` and ``gram_bank`` from the sequencer, out the front end's chips,
windows and count and the Gram count; out STATUS bits PARITY, CURRENT, PENDING,
BUSY0, BUSY1 and the flag event ``tag_error``.

**Sequencer.** Holds a record for each phase (valid, code bank, estimate half,
factor bank, store half). It swaps when every running phase is done and the
load is either complete or not begun, and at least one phase holds a
carrier-slot. It clears all records on ``clear`` from the BIST engine.

**BIST.** ``smg_bist`` takes ``bist_start`` from the register file and
``idle`` (no carrier-slot in flight) from the sequencer, and answers with
``bist_accepted`` or ``bist_refused``. It drives the broadcast test bus to both
memory units: ``bist_en``, ``bist_block`` (functional enables held low, from one
cycle before ``bist_en`` rises to one cycle after it falls), ``bist_men``,
``bist_wen``, ``bist_ren``, ``bist_port_b`` (estimate buffers read through port
B), ``bist_addr[7:0]``, ``bist_data`` (the background bit, copied to every data
bit; BIST writes enable every bit), ``bist_compare`` and ``bist_expect`` (aligned with the capture
register of a BIST read), ``bist_clear_fail``. The memory units return sticky
``bist_fail`` bits, store macros 0 to 15 as 8h + a and estimate buffers 16 to
23. The engine raises ``hold`` from acceptance to the end of ``clear``.

**Clock gate.** ``smg_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and
``gated_clk``, and holds one sg13g2_slgcp_1.

**Synchronizers.** ``smg_sync2`` has ``clk``, ``rst_n``, ``d`` and ``q``.
``smg_reset_sync`` has ``clk``, ``rst_n_in``, ``test_mode`` and ``rst_n_out``.

Register port crossing
----------------------

``smg_reg_port`` (on ``reg_clk``) captures the request fields into holding
registers when it accepts a request, and raises a request level to the core. It
accepts a request only while its synchronized copy of the core's acknowledge is
low. The core (``smg_reg_file``) synchronizes the request level, takes the
fields when it first sees the level high, acts, loads its read-data register and
raises its acknowledge level. ``smg_reg_port`` raises ``reg_ack`` when it sees
the acknowledge high and the synchronized core reset is not asserted. It drops
the request level when ``reg_req`` falls, and drops ``reg_ack`` when it sees the
core's acknowledge low. The core drops its acknowledge when it sees the request
level low.

``rst_n`` reaches the register side only through a two-flop synchronizer on
``reg_clk``, so ``reg_ack`` changes only on ``reg_clk``. ``reg_rst_n`` clears
the request level, ``reg_ack`` and the state of the handshake, not the holding
registers. The core's read-data register has no reset.

The holding registers are loaded on the same ``reg_clk`` edge that raises the
request level, and change again only after the core's acknowledge has been seen
low. The core samples them within three ``clk`` cycles of the level, so they
need no synchronizer of their own. The one case that could change them early is
a ``reg_rst_n`` pulse that cuts a request still crossing: the register side then
waits at least one ``reg_clk`` cycle in reset and one more to accept a new
request, which is more than three ``clk`` cycles as long as the ``clk`` period
is under two thirds of the ``reg_clk`` period (6.51 ns against 25 ns).

Sequencer
---------

The sequencer keeps one record for each phase: whether it holds a carrier-slot,
and that carrier-slot's code bank, estimate half, factor bank and store half.
The load record fills when the estimate input takes beat 0. The sequencer swaps
the records when every running phase is done, the load is complete or has not
begun, and at least one phase holds a carrier-slot:

- the Gram record takes the front end's, and its store half becomes the read
  half;
- the front-end record takes the load's, if the load was complete;
- the load record is emptied, and the estimate half and factor bank that the
  front end left become free for the next load.

At a swap it pulses ``fe_start`` to every lane when the new front-end record is
full, and ``gram_start`` and ``resp_start`` when the new Gram record is full. A
phase is done when every lane's ``fe_done`` (or ``gram_done``), the reader's
``resp_done`` and both output units' last beats have been taken. The Gram phase
is the longest, so the slot period is the longest Gram list plus the drain of
the last block and a few cycles of swap.

Memory BIST
-----------

One engine in the ``clk`` domain drives a broadcast test bus to both memory
units. Each macro wrapper registers the bus like a functional request and
compares the capture register with the expected background, so one comparator
and one sticky fail flop serve each macro. The engine runs the March C- of
:doc:`interface` over 256 addresses with solid backgrounds, then reads every
estimate-buffer word through port B: 10 x 256 + 256 = 2,816 accesses, plus the
pipeline and the enable spacing, under 3,000 cycles.

The engine holds the functional enables low from one cycle before ``BIST_EN``
rises to one cycle after it falls, as the macro datasheet asks. At the end it
pulses ``clear``, which empties every phase record and returns the estimate
input to beat 0.

Clocks, resets and modes
------------------------

``clk`` clocks everything but the register-port front end. Each lane's front
end and Gram unit, the response reader and the BIST engine run behind their own
clock gate (sg13g2_slgcp_1 in ``smg_clock_gate``), enabled by the unit's start,
``clear`` and busy signals and forced open by ``test_mode``. A lane's gates
are closed while the lane is idle and out of reset. The macros are enabled only
on an access.

``reg_clk`` clocks only ``smg_reg_port``. These signals cross between the
domains, each through ``smg_sync2``:

=================================== =========== ==================================
signal                              direction   scheme
=================================== =========== ==================================
request level                       reg to core synchronizer
acknowledge level                   core to reg synchronizer
core reset state                    core to reg synchronizer
request fields (write, address,     reg to core held data, qualified by the
data)                                           synchronized request level
read data                           core to reg held data, qualified by the
                                                synchronized acknowledge level
=================================== =========== ==================================

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
``smg_reset_sync`` in their own domains. In ``test_mode`` the synchronizers pass
the raw reset, so scan can control every flop's reset.

Modes: ``func`` runs both clocks at full rate with ``test_mode`` and ``scan_en``
low; ``shift`` runs both clocks at 40 ns with both high; ``bist`` is ``func``
with the BIST engine driving the macros. Every mode is timed at the slow and
fast corners with 5% OCV.

Scan
----

Every flop is replaced by a scan flop after the floorplan and stitched by
placement after the first global placement, into 16 chains: 15 on ``clk`` and
one on ``reg_clk``, balanced, none ending on a synchronizer's first stage.
``scan_en`` is buffered as a tree. The RTL carries the scan ports, with
``scan_out`` tied low until stitching.

Budgets
-------

Cycles
^^^^^^

The Gram work of code k with K codes is 8 (31 (floor(k/2) + 1) + 15 ceil(K/2))
cycles, 33,216 lane-cycles over 16 codes. The front end takes 1,088 cycles per
code, 8 times the sum over the 31 chips of ceil(J(n)/2). Longest lane at 16
codes, from the model's budget table:

====== ================ =========== ================ ==============
LANES  longest Gram     front end   bound 36,000 /   margin for
       lane (cycles)    (cycles)    LANES            overhead
====== ================ =========== ================ ==============
2      16,608           8,704       18,000           1,392
3      11,184           6,528       12,000           816
4      8,304            4,352       9,000            696
5      6,816            4,352       7,200            384
====== ================ =========== ================ ==============

The overhead per slot is the drain of each lane's last block (at most 11 beats),
the read latency and the swap. At two lanes and 16 codes it is 179 cycles:
``test=virus`` in sign-off 14 gives a slot period of 16,787 cycles against the
longest Gram list of 16,608. The bound of 36,000 / LANES is met.

The load takes 265 beats. At five lanes each estimate buffer is free three
cycles in eight, so its 128 writes take at most 342 cycles, far inside the
Gram phase. At four lanes ten carriers need about 10 x 8,400 = 84,000 of the timeslot's 103,680 cycles.

SRAM timing
^^^^^^^^^^^

At the slow corner the macros' clock-to-output is about 5.36 ns into the
capture register's pin (27 fF), and 5.63 ns with the 5% derate. The read
data therefore goes straight into a capture register placed in front of the
pin, and the rotation multiplexers follow that register. The read budget at
slow is:

=============================================================== ========
item                                                            ns
=============================================================== ========
clock period                                                    6.51
setup uncertainty                                               -0.20
clock to output at 27 fF, 5% derate                             -5.63
capture register setup (sdfrbpq, slow input slew)               -0.34
wire from the pin to the register in front of it                -0.02
derate on the clock that the read does not share                -0.01
macro clock pin ahead of the capture register (one leaf buffer) +0.17
left                                                            +0.48
=============================================================== ========

The derate line holds only because each macro clock port and its capture
registers hang on one branch of the tree (``cts.tcl``): a buf_16 in front of
the clock pin drives the macro's clock and BIST clock pins and one buf_4 for
each eight capture registers. Reconvergence pessimism removal takes back the
derate on everything above that driver. When the two met only near the top
of a 3.3 to 4.0 ns tree (runs 19 to 21), the derate on the unshared clock
cost up to 0.3 ns and the read failed by 0.18 ns at sign-off. The same leaf
buffer gives the macro its lead over the registers, which the macro inputs
need too: their hold is up to 1.08 ns on data and mask at slow and 0.42 ns
at fast, and delay cells make up the rest. Counting the macro pins, the lead
stays inside the 0.6 ns skew limit with the registers' own spread.

These figures come from the kit's Liberty views, which are typical-process
models of the macros, so the margins are estimates until the routed
sign-off. The clock-to-output and setup are read from run 22's reports.

Useful skew
^^^^^^^^^^^

The tree is built balanced, and the routed ECO then moves a few registers
that launch late paths one level up their tree, about 0.2 ns earlier. A
register moves only if the paths into it keep the gain plus 0.1 ns of setup
and the paths out of it keep the gain plus the 0.1 ns hold margin, and never
on an SRAM clock branch. A net that is full under the library's fanout limit
of 8 gets a copy of its driver for the moved registers. On run 28's route
nine registers moved (lane 1's ``read_row`` and ``update_bank[0]``, the
sequencer's ``phase`` bits and one BIST compare stage), and setup at sign-off
went from -0.049 to +0.062 ns (run record ``route-05``). check-skew counts
these registers like any other sink.

Area
^^^^

The first synthesis counted the block for each lane count (run record
``synth-01-first-counts`` in runs/):

====== ========= ======== =========== ==============
LANES  cells     flops    cell area   die at 62%
====== ========= ======== =========== ==============
2      112,761   18,663   1.773 mm2   5.99 mm2
3      152,740   23,789   2.348 mm2   6.95 mm2
4      192,316   28,915   2.923 mm2   7.95 mm2
5      231,993   34,041   3.495 mm2   8.90 mm2
====== ========= ======== =========== ==============

A lane came to about 40,000 cells and 5,100 flops, against the 3,500 flops
first planned: the Gram unit's 32 complex accumulators hold 1,792 flops and the
front end about 2,400, mostly the whitener's input buffer and result slots. The
die must stay under 7 mm2, which caps the cells near 2.35 mm2 (see the flow's
notes), so four lanes do not fit. Two lanes come nearest the planned 110,000
cells and still meet the throughput bound (36,000 / 2 = 18,000 cycles a
carrier-slot), so ``LANES`` is 2. A timeslot then holds six carriers instead of
ten.

Floorplan
---------

The outline is a 3:2 rectangle holding the synthesized cells and the macros at
62% utilization. At two lanes the core is 2980.32 x 1988.28 um and the die
3004.32 x 2010.96 um (6.04 mm2, layout run 13). The floorplan follows the data flow:

- **Store band, north.** Four rows of four store macros. Rows 1 (R0, pins
  south) and 2 (MX, pins north) face store channel A; row 3 (R0) sits back to
  back with row 2, 2 um from it and faces channel B with row 4 (MX). Half 0 is rows 1 and 2,
  half 1 rows 3 and 4. Each row splits two and two around a central street,
  with side streets at both ends. Channel A is 130 um high and channel B, which
  also carries half 0's read data toward the lanes, 170 um. The channels hold the port and capture
  registers and the rotation multiplexers of their eight macros.
- **Lane band, middle.** The lanes side by side, each with its Gram unit toward
  the store streets and its front end toward the estimate rows; the register
  port, register file, sequencer and BIST engine at the west end, next to their
  pins.
- **Estimate block, south-west.** The eight estimate buffers form a block of
  four rows of two at the west end, over the estimate pins: E1 (R0) faces the
  south strip, E2 (MX) sits back to back with it
  2 um away, E3 (R0) and E2 face a 130 um
  estimate channel, and E4 (MX) faces the lane band. A 200 um street between
  the two columns takes the nets that cross the block. East of the block the
  lane band reaches down to the south strip, so the Gram and response data
  never cross a macro. A first cut with two full-width estimate rows left only
  165 um of streets for about 750 crossing nets and overflowed (run records
  ``place-02`` and ``place-03`` in runs/).
- **Pins.** South edge, west to east: ``est_*``, ``clk`` and ``rst_n`` (which
  enter through the estimate block's street), ``gram_*``, ``resp_*``, bit 0
  westmost. West edge: register port,
  ``slot_strobe`` and test pins. Signals use Metal1 to Metal5.

The derivation of the sizes, the street and channel widths and the pin spans is
in the flow's notes (flow/README.rst).

Power grid and IR drop
----------------------

The grid is Metal5 (horizontal) and TopMetal1 (vertical); signals stay on
Metal1 to Metal5. The chip feeds each rail only at five TopMetal1 points: the
four corners and the centre. These are the block's only supply pins and the
sources of every IR analysis. Between fed straps the current must spread
sideways, so the drop builds up midway between a corner and the centre along
the north and south edges, and over the lanes next to the store.

- TopMetal1 straps 10 um wide at 32.8 um per pair (61% of the layer) carry most
  of the current.
- Each rail also has 15 um TopMetal1 bars along the north and south edges and
  through the centre, joined to its feed points; where a bar crosses the other
  rail's strap, that strap is bridged on Metal5.
- Metal5 straps 2.2 um wide at 15.12 um per rail (15% of the layer each) serve
  the cell rails and the macros' Metal4 supply pins.

The limit is 2% per rail at 1.25 times the virus power. Static drop scales with
current, so the sign-off limit is 1.6% at 1.0 times. The same 1.6% is a pass
limit under memory BIST activity, which accesses all 24 macros every cycle,
about three times the macro accesses of the virus. Sign-off takes the virus
run's activity only over the window in which every lane runs its front end and
its Gram unit at once (the ``overlap_start_ns`` and ``overlap_end_ns`` figures
of the virus run), because the front ends finish in about half of the slot
period and an average over the whole run understates that load. Vectorless
figures serve only to plan the grid: propagating signal probabilities gate by
gate with independent inputs can be off by more than 100% against simulation
at the internal nodes of XOR-heavy logic such as the multipliers ("Estimation
of Circuit Activity Considering Signal Correlations and Simultaneous
Switching", abstract and section 7, Implementation and Results), so sign-off
takes the netlist-simulated activity of the virus run.

Power virus
-----------

The virus run (``test=virus``) is the most the function can draw: both lanes in
both phases at once, every slot of the access schedule used, the response
reader and the load running, full-scale alternating data, 16 codes, outputs
always ready, in under 50,000 cycles. Its data (slots s00 and s01, table t00)
alternate the sign of full-scale taps from tap to tap and antenna to antenna,
with chips alternating between +1 and -1. The model's activity figures show
that it toggles the convolver more than random data does (0.90 against 0.50 of
the bits per step) but the Gram products less (0.29 against 0.44), because
every antenna carries the same waveform up to its sign. That is a known
weakness of the workload.

Because of the access schedule, at two lanes a cycle accesses at most the two
lanes' store reads and the reader in the read half, the two lanes' writes in
the write half and two estimate buffers, against every macro in BIST.
