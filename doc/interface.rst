Sepik-SMG interface
===================

Sepik-SMG takes a carrier-slot's channel estimates and covariance factor on the
estimate bus, and sends the lag-0 and lag-1 blocks of the band Gram matrix on the
Gram bus and the whitened combined responses on the response bus. The code set
is loaded over the register port. This note gives what is seen at the ports and
registers, fully enough to build a testbench from. The arithmetic is in
:doc:`plan`, section "Arithmetic".

Clocks and resets
-----------------

========== ====== ===================================================================
port       dir    meaning
========== ====== ===================================================================
clk        in     core clock, 153.6 MHz (6.51 ns)
rst_n      in     core reset, active low, asserted asynchronously, released on clk
reg_clk    in     register-port clock, 40 MHz (25 ns), asynchronous to clk
reg_rst_n  in     register-port reset, active low, asserted asynchronously, released
                  on reg_clk
========== ====== ===================================================================

Every port except the register port and the test pins is synchronous to the
rising edge of ``clk``. The register port is synchronous to ``reg_clk``. The
core clock must be at least twice as fast as ``reg_clk`` (the request fields are
held for two ``reg_clk`` cycles before the core may sample them).

Ports
-----

=================== ====== ======= ===========================================================
port                dir    clock   meaning
=================== ====== ======= ===========================================================
est_valid           in     clk     estimate beat valid
est_ready           out    clk     estimate beat accepted when both are high
est_data[127:0]     in     clk     estimate beat
est_first           in     clk     high on the first beat of a carrier-slot
est_slot            in     clk     timeslot tag of the carrier-slot, read on its first beat
gram_valid          out    clk     Gram beat valid
gram_ready          in     clk     Gram beat taken when both are high
gram_data[127:0]    out    clk     Gram beat
gram_last           out    clk     high on the last Gram beat of a carrier-slot
resp_valid          out    clk     response beat valid
resp_ready          in     clk     response beat taken when both are high
resp_data[127:0]    out    clk     response beat
resp_last           out    clk     high on the last response beat of a carrier-slot
slot_strobe         in     clk     one-cycle pulse at the start of each timeslot
reg_req             in     reg_clk register request, held high until reg_ack is seen
reg_ack             out    reg_clk register acknowledge
reg_write           in     reg_clk 1 for a write, 0 for a read
reg_addr[7:0]       in     reg_clk register address
reg_wdata[31:0]     in     reg_clk write data
reg_rdata[31:0]     out    reg_clk read data, valid while reg_ack is high after a read
test_mode           in     static  1 in the shift mode, 0 otherwise
scan_en             in     shift   scan enable
scan_in[15:0]       in     shift   scan chain inputs
scan_out[15:0]      out    shift   scan chain outputs (0 until the chains are stitched)
=================== ====== ======= ===========================================================

Every bus port is registered at the pin. The three 128-bit buses follow the
usual valid/ready rules: a source raises valid without waiting for ready, and
holds valid, data and sideband unchanged until the beat is taken. ``est_ready``
may fall in any cycle, also while ``est_valid`` is low.

Pin order on the south edge, west to east, is: ``est_*``, then ``clk`` and
``rst_n``, then ``gram_*``, then ``resp_*``. Within each bus, bit 0 is the
westmost pin, then rising bits, then the sideband (``valid``, ``ready``,
``first``/``last``, ``slot``) east of bit 127. The register port, ``slot_strobe``
and the test pins are on the west edge.

Carrier-slot input
------------------

A carrier-slot is 265 beats on the estimate bus: nine factor beats, then 256 tap
beats. ``est_first`` is 1 on beat 0 and 0 on the others, and ``est_slot`` on beat
0 tags the carrier-slot with the parity of its timeslot (see "Code banks").

Each beat holds four 32-bit elements; element m sits at ``est_data[32m+31:32m]``.

=========== ================= ===========================================================
beat        element m         content
=========== ================= ===========================================================
0 to 6      e = 4 beat + m    off-diagonal factor element number e (0 to 27); bits 13:0
                              are the real part, bits 29:16 the imaginary part, both
                              14-bit two's complement; other bits are ignored
7 and 8     i = 4 (beat-7)+m  diagonal reciprocal r_i (0 to 7), bits 13:0, unsigned;
                              other bits are ignored
9 + 2j + g  antenna 4g + m    channel-estimate tap j (0 to 127) of that antenna; bits
                              15:0 real, 31:16 imaginary, 16-bit two's complement
=========== ================= ===========================================================

Off-diagonal elements are numbered row by row below the diagonal:
e = i(i-1)/2 + j for element L_ij, i > j, so e = 0 is L_10, e = 1 is L_20,
e = 2 is L_21 and e = 27 is L_76.

The block counts beats from the first beat after reset, BIST or a finished
carrier-slot. A beat 0 without ``est_first``, or a later beat with it, sets
FLAGS.FRAME; the beat is still taken by its count.

``est_ready`` is low while ``rst_n`` is asserted and until the first cycle after
its release, while memory BIST runs (from the accepted start until the block has
cleared its carrier-slot state after the test), and whenever the block cannot
take the next carrier-slot yet. A carrier-slot is in flight from its first beat
taken until its last Gram beat and its last response beat have both been taken.
A beat that has been taken, even one still waiting in an input register, counts.

Code banks
----------

The code set lives in two banks of registers. A bank holds up to 16 codes: for
code k, 16 chips (CODE) and a channel-estimate window offset (WINDOW), and the
number of codes K (COUNT). The codes present are 0 to K-1.

The block keeps a timeslot parity, 0 after reset, which toggles at every
``slot_strobe``, and binds a bank to each parity value. After reset both parities
are bound to bank 0. At each strobe the new parity is bound to the committed bank
if a commit is pending (the commit is then done), and to the bank of the old
parity otherwise. A carrier-slot uses the bank bound to its ``est_slot`` tag when
its first beat is taken, for all of its processing.

The timeslot before the current one stays open after the strobe, so that its
late carrier-slots still find its bank. It closes when a carrier-slot tagged
with the current parity starts, or when the host writes CONTROL with CLOSE
(release 1.4; earlier releases ignore the bit). The host closes it once every
carrier-slot of that timeslot has started (SLOTS counts those that have
finished), so that the next code set can be loaded in a timeslot without
carrier-slots. The timeslot of parity 1 counts as open after reset, as after a
strobe.

The estimate source must tag each carrier-slot with the parity of the timeslot
its estimates belong to, which is the block's parity after that timeslot's
strobe. The carrier-slots of one timeslot may arrive after the next strobe: their
tag still selects the bank of their own timeslot.

A bank is busy when any of these holds, and free otherwise:

- it is bound to the current parity;
- it is the committed bank and the commit is pending;
- it is bound to the previous parity, and the previous timeslot is open;
- a carrier-slot in flight uses it.

A write to CODE, WINDOW or COUNT of a busy bank is refused: the register keeps
its value and FLAGS.BANK is set. A COUNT write outside 1 to 16 is refused and
sets FLAGS.COUNT. A write to CONTROL with COMMIT set commits the bank that is not
bound to the current parity; it is refused and sets FLAGS.COMMIT while a commit
is pending. A carrier-slot whose tag is neither the current parity nor the
previous one while that timeslot is open sets FLAGS.TAG and runs with the bank
bound to its tag.

Requests that meet in one ``clk`` cycle, counted as the core sees them: a
register access in the cycle in which it acts, and a strobe, an estimate beat or
the last beat of an output in the cycle after the one in which it is high or
taken at the pins, since every one of them is registered there:

- a strobe and a commit: the strobe acts on the state before the commit, so the
  commit waits for the next strobe; if a commit was pending, the strobe
  completes it and the new commit is accepted;
- a strobe and a code register write: the write is judged on the state before
  the strobe, so a bank that the strobe frees (the bank of the previous
  timeslot, once no parity is bound to it) is still refused in that cycle;
- a strobe and the first beat of a carrier-slot: the strobe acts first, so the
  carrier-slot's tag is judged against the new parity and takes the new
  binding;
- a strobe and a close: the strobe acts first and the close does nothing, so
  the timeslot that the strobe ends stays open;
- a commit and the first beat of a carrier-slot: the carrier-slot takes the
  binding before the commit, which only acts at a strobe;
- a close and the first beat of a carrier-slot: the carrier-slot is judged
  before the close, so a tag of the previous parity does not set FLAGS.TAG,
  and the carrier-slot keeps its bank busy until it leaves;
- a commit and a close come in one CONTROL write, and both act;
- a close and a code register write never act in one cycle, since each is a
  register access; a write after the close is judged with the timeslot closed;
- a code register write and the first beat of a carrier-slot: the starting
  carrier-slot already counts, so a write to its bank is refused;
- a STATUS read and the first beat of a carrier-slot: IN_FLIGHT, BUSY0 and BUSY1
  may show the state before or after the beat;
- a register write and the last beat of a carrier-slot in flight that frees the
  bank: the write is judged on the state before the beat, so it is refused.

Gram output
-----------

For each code k present, the block sends one block of Gram entries: the lag-0
entries T0[k,l] for l = 0 to k, then the lag-1 entries T1[k,l] for l = 0 to
K-1, so k+1+K entries. Entries are 40 bits: bits 19:0 the real part and 39:20 the
imaginary part, 20-bit two's complement.

A block goes out as ceil((k+1+K)/3) beats. Beat b of the block carries entries
3b, 3b+1 and 3b+2 at ``gram_data[39:0]``, ``[79:40]`` and ``[119:80]``; unused
places are 0. ``gram_data[123:120]`` is the beat number b and
``gram_data[127:124]`` is the code k. The beats of a block are sent together and
in order. The order of the blocks within a carrier-slot is free (it follows the
lanes), so a receiver places them by code. ``gram_last`` marks the last beat of
the last block. At 16 codes a carrier-slot gives 392 entries in 136 beats.

Carrier-slots leave in the order they came in, on both output buses.

Response output
---------------

The response bus carries the whitened responses y (12-bit real and imaginary,
two's complement) of every code present, antenna and chip. They are grouped by
code pair p (codes 2p and 2p+1), p = 0 to ceil(K/2)-1, then chip n = 0 to 30.
Each group is 384 bits in three beats, group bit 128q+i on beat q bit i. The
group holds eight 48-bit words, antenna a at bits 48a+47:48a, and each word is

========= ==========================================
bits      content
========= ==========================================
11:0      real part of y for code 2p, antenna a, chip n
23:12     imaginary part of that y
35:24     real part of y for code 2p+1
47:36     imaginary part of that y
========= ==========================================

When K is odd, bits 47:24 of every word of the last pair are 0. ``resp_last``
marks the last beat. At 16 codes a carrier-slot gives 744 beats.

Timeslot strobe
---------------

``slot_strobe`` is high for one ``clk`` cycle at the start of every timeslot
(every 103,680 cycles in normal use). It toggles the timeslot parity and applies
a pending commit. It has no other effect on the data flow.

The strobe is registered at the pin, and that register is held in reset
until the core's reset synchronizer releases it. A strobe is dropped when it
is sampled at the first or the second ``clk`` edge after the release of
``rst_n``, that is, when it is high in the cycle in which ``rst_n`` rises or
in the cycle after: the parity does not toggle and a pending commit cannot be
pending yet. A strobe sampled at the third edge or later acts normally.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
and holds all of them until it sees ``reg_ack`` high. It then drops ``reg_req``,
and the block drops ``reg_ack`` later. The host raises the next request only
after it has seen ``reg_ack`` low. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. ``reg_ack`` and ``reg_rdata`` change only on ``reg_clk``.

Every access acts once, in the ``clk`` domain, when the core takes the request,
between the rise of ``reg_req`` and the rise of ``reg_ack``. The request is
registered on ``reg_clk`` and then passed through a two-flop synchronizer on
``clk``. With no metastability, as in simulation, an access acts in the
``clk`` cycle that begins at the fourth ``clk`` edge after the second
``reg_clk`` edge at which ``reg_req`` is high; a synchronizer in silicon may
add one cycle, as may a ``clk`` edge that comes within a flop's setup and
hold window of that ``reg_clk`` edge. ``reg_clk`` edges before the third after
the release of ``reg_rst_n`` are not counted. Its effect shows from the next
cycle on.

Registers (word addresses; reserved addresses read 0 and ignore writes; a write
to a read-only field does nothing; bits not named below read 0):

============ ========= ====== ===================================================================
address      name      access content
============ ========= ====== ===================================================================
0x00         ID        RO     bits 31:8 0x534D47, bits 7:0 the number of lanes
0x01         CONTROL   WO     bit 0 COMMIT, bit 1 BIST_START, bit 2 CLOSE (release 1.4); reads 0
0x02         STATUS    RO     see below
0x03         FLAGS     W1C    sticky error flags, see below; writing 1 to a bit clears it
0x04         BIST_FAIL RO     bit i set when macro i failed the last test (0-15 response
                              store, 16-23 estimate buffers)
0x05         SLOTS     RO     bits 15:0 the number of carrier-slots finished since the core
                              reset, modulo 65,536 (release 1.1; reserved in release 1.0)
0x40-0x4F    CODE      RW     bank 0, code k = address-0x40: chip m at bits 2m+1:2m
0x50-0x5F    WINDOW    RW     bank 0, code k = address-0x50: window offset in bits 6:0
0x60         COUNT     RW     bank 0, number of codes K in bits 4:0; bits 31:5 of a write are
                              ignored, and the range check is on bits 4:0
0x80-0x8F    CODE      RW     bank 1, as for bank 0
0x90-0x9F    WINDOW    RW     bank 1
0xA0         COUNT     RW     bank 1
============ ========= ====== ===================================================================

Chip values: 0 is +1, 1 is +j, 2 is -1, 3 is -j. After reset every CODE and
WINDOW is 0 and every COUNT is 16.

STATUS:

===== ============== =============================================================
bit   name           meaning
===== ============== =============================================================
0     PARITY         current timeslot parity
1     CURRENT        bank bound to the current parity
2     PENDING        a commit is pending
3     BUSY0          bank 0 is busy
4     BUSY1          bank 1 is busy
5     IN_FLIGHT      some carrier-slot is in flight
6     BIST_RUN       memory BIST is running (from the cycle after the accepted start acts to the end of the clear)
7     BIST_DONE      a test has finished since reset
8     BIST_PASS      the last test found no fault
===== ============== =============================================================

FLAGS (each set by its event, cleared by reset or by writing 1):

===== ======== =================================================================
bit   name     set when
===== ======== =================================================================
0     BANK     a code register write was refused because its bank was busy
1     COUNT    a COUNT write outside 1 to 16 was refused
2     COMMIT   a commit was refused because one was pending
3     BIST     a BIST start was refused
4     FRAME    a beat's est_first did not match its place in the carrier-slot
5     TAG      a carrier-slot came with a tag of a closed timeslot
6     STROBE   the core saw a timeslot strobe while STATUS.BIST_RUN was high
               (release 1.3; reads 0 in earlier releases)
===== ======== =================================================================

Each flag is set at the end of the ``clk`` cycle in which the core sees its
event, and reads 1 from the next cycle on. A FLAGS write and a new event on
the same bit in one cycle leave the bit set. A FLAGS read that acts in the
cycle of an event returns the flag as it stood before the event, and the next
read returns it set.

STROBE tells the host that a timeslot boundary passed during a memory test, so
that the parity and any pending commit moved while the estimate bus was held
off. The core sees a strobe in the cycle after the one in which
``slot_strobe`` is high at the pin. STATUS.BIST_RUN is high from the cycle
after the one in which an accepted BIST start acts, up to and including the
last cycle of the clear. So, counted in the cycles in which the core sees the
strobe:

- a strobe in the cycle in which the accepted start acts does not set STROBE,
  since the test has not begun; a strobe in the next cycle does;
- a strobe in the last cycle of the clear sets STROBE, and a strobe in the
  cycle after it does not;
- a strobe while no test runs does not set it, also in the cycle of a start
  that is refused because a carrier-slot is in flight;
- a clearing write that acts in the cycle of a strobe seen during the test
  leaves STROBE set, as for the other flags;
- a core reset during a test clears STROBE with the rest of FLAGS and ends
  the test, and a strobe after the reset does not set it.

The strobe still toggles the parity and applies a pending commit during a
test, as at any other time.

Finished carrier-slots
----------------------

SLOTS lets the host confirm, at each timeslot strobe, that every carrier-slot
of the timeslot before the one that just ended has left the block. A carrier-slot finishes when it leaves the
flight, that is, once its last Gram beat and its last response beat have both
been taken at the pins. If the later of the two is taken at the pins in ``clk``
cycle T, the core sees it in cycle T+1, the carrier-slot finishes in that
cycle, and SLOTS holds the new count from cycle T+2 on. STATUS.IN_FLIGHT falls on the same edge when no other
carrier-slot is in flight. The count goes from 65,535 to 0 and counts on.

A read acts in one ``clk`` cycle between the rise of ``reg_req`` and the rise
of ``reg_ack``, and returns the count as it stands in that cycle:

- a read that acts in the cycle in which a carrier-slot finishes (T+1) returns
  the count without it, and the next read includes it;
- every carrier-slot that finished before ``reg_req`` rose is counted, and none
  that finished after ``reg_ack`` rose;
- a write to SLOTS does nothing, and its bits 31:16 read 0.

Only ``rst_n`` clears SLOTS. While it is asserted, and in the first cycle after
its release, SLOTS is 0, so a read that acts then returns 0. A request held
across the core reset acts after the release and returns 0, since no
carrier-slot can finish within 265 beats of it. ``reg_rst_n`` alone, memory
BIST and the clear of the carrier-slot state after a test leave the count as it
is. A test starts only with no carrier-slot in flight, so no carrier-slot
finishes while it runs.

Memory BIST
-----------

Writing CONTROL with BIST_START starts the memory test when no carrier-slot is in
flight and no test runs. Otherwise the start is refused, FLAGS.BIST is set and
the data flow goes on unchanged. A write with COMMIT or CLOSE and BIST_START
does each of them, the bank bits first.

From the accepted start, ``est_ready`` is low. The test runs March C- (up w0;
up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all 24 macros at once, then
reads every word of each estimate buffer once more through its second port. It
takes at most 3,000 cycles. The block then clears its carrier-slot state and
starts counting beats afresh, and the memories hold zeros. The code banks, the
parity and its binding, a pending commit and an open previous timeslot are
kept. STATUS.BIST_RUN is
high from the cycle after the one in which the accepted start acts to the end of
the clear, BIST_DONE and BIST_PASS are
set at the end, and BIST_FAIL names the failing macros. While BIST_RUN is high,
BIST_PASS keeps the last finished test's result and BIST_FAIL may change. The
clear takes one cycle. ``est_ready`` is low in the cycle after it and, unless the input holds
it low for its own reasons, high again from the second cycle after it. A test
runs for the same number of cycles every time.

Resets of one domain alone
--------------------------

``rst_n`` alone: the core clears every carrier-slot, code bank, flag and BIST
state, drops ``est_ready``, ``gram_valid`` and ``resp_valid`` at once, and takes
no beat until the cycle after the reset is released. Beats and register writes
taken before the reset are lost. On the register side, ``reg_ack`` keeps
changing only on ``reg_clk``. A request that the core has not acknowledged when
the reset comes is held and acts once after the core comes out of reset. It acts in the cycle
that the formula in "Register port" gives, but not before the cycle that
begins at the sixth ``clk`` edge after the release of ``rst_n``. A
request whose acknowledge was already on its way when the reset came may instead
complete with the result from before the reset, with ``reg_ack`` rising within
four ``reg_clk`` edges of the reset's assertion; its effect was then cleared by
the reset. ``reg_rdata`` is not cleared by ``rst_n``.

``reg_rst_n`` alone: the register side drops ``reg_ack`` and forgets the request
in progress. A request cut this way either acts once with its own address and
data or does not act at all; the host must read back what it needs. The first
request after the release is served normally, also when it is raised in the
first ``reg_clk`` cycle after the release. The core's data flow is not touched.

Test modes
----------

=========== ========= ======= =====================================================
mode        test_mode scan_en clocks
=========== ========= ======= =====================================================
func        0         0       clk 6.51 ns, reg_clk 25 ns
shift       1         1       clk and reg_clk 40 ns
bist        0         0       as func; the BIST engine drives the macros
=========== ========= ======= =====================================================

With ``test_mode`` high the reset synchronizers are bypassed and every clock gate
is open.
