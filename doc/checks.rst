Project checks
==============

Sign-off judges ``sepik_smg`` against its limits, but it does not shift the
scan chains, look for X at the outputs after reset, measure the whitener's
recurrence, split the clock skew and the IR drop by sink and by region, or
measure the IR drop under memory BIST. We check these ourselves with short
scripts in ``scripts/``, run by the targets in ``scripts/checks.mk``. Each check prints one line with its name,
PASS or FAIL and its figure, and exits non-zero when it fails. A missing or
unreadable input is a failure too. Working files and logs go to
``build/checks/``.

========================= ============================================ =============== ==========================================
target                    measures                                     limit           reads
========================= ============================================ =============== ==========================================
``make check-scan``       shift through each of the 16 scan chains,    every bit back  netlist written from the layout database
                          test_mode and scan_en high, both clocks at   after exactly
                          40 ns                                        the chain's
                                                                       length
``make check-reset-x``    X at est_ready, gram_valid, gram_last,       none            RTL, then the netlist of the layout
                          resp_valid, resp_last, reg_ack and scan_out                  database
                          in 600 clk cycles after both resets
``make check-recurrence`` cycles from a row's last term at the         8 cycles        front-end RTL, one case of
                          whitener's multiplier inputs to its y                        ``tests/cases``
                          back there as an operand
``make check-skew``       spread of the clk arrival over every         0.6 ns at slow, clock-tree database
                          register and macro clock pin, and the        typical and
                          macros' lead over their port registers       fast
``make check-ir-regions`` worst static drop in each lane's box, the    1.6% of 1.2 V   sign-off's ``ir/VDD.voltage.csv`` and
                          store band and the estimate rows                             ``VSS.voltage.csv``, the layout's DEF
``make check-ir-bist``    worst static drop of VDD and VSS, fed at     1.6% of the     layout database, its netlist in
                          their five pins, at the activity of          corner's        ``tb/smg_tb.sv`` with
                          ``test=bist`` on the netlist over the BIST   supply, at      ``tests/ir_bist/ir_bist_dump.sv``
                          window                                       typical and
                                                                       slow
``make check-ir-shift``   worst static drop of VDD and VSS, fed at     1.6% of the     layout database, its netlist in
                          their five pins, at the activity of a scan   corner's        ``tests/scan/scan_tb.sv`` with
                          shift on the netlist, both clocks at 40 ns   supply, at      ``tests/ir_shift/ir_shift_dump.sv``
                                                                       typical and
                                                                       slow
========================= ============================================ =============== ==========================================

``make checks`` runs them all, with ``check-assertions`` below, and ends on a
count of passes and failures.

``make ir-map`` (the drop of both rails from sign-off's IR files, in 10 um
bins) and ``make record-picture`` (the finished layout, 450 pixels high)
draw the pictures of the run records. They judge nothing.

Running them
------------

The layout checks take the latest database in ``build/flow``: ``final.odb``,
then ``cts.odb``, then ``placed.odb``. ``CHECK_DB`` names another one. The
router writes the netlist from it (``scripts/write_netlist.tcl``) into
``build/checks/``. The simulations use the command lines ``SIM_RUN`` and
``SIM_CELL_RUN`` of ``tools/tools.mk``. The second one reads the kit's cell
and SRAM models in their functional form and without timing, since every
simulation here is zero-delay.

======================== ============================================== =====================================
variable                 meaning                                        default
======================== ============================================== =====================================
``CHECK_DB``             layout database of the scan, reset, skew and   latest in ``build/flow``
                         IR checks
``CHECK_DIR``            working folder                                 ``build/checks``
``RECURRENCE_SLOT``,     case of the recurrence run                     ``s02``, ``t01`` (16 codes)
``RECURRENCE_TABLE``
``RECURRENCE_FILES``     RTL of the front end                           the four files of ``rtl/``
``SKEW_LIMIT``           skew limit in ns                               0.6
``IR_DIR``               folder of the voltage files                    ``build/signoff/sepik_smg/ir``
``IR_DEF``               DEF of the layout that the IR run read         ``final.def``, else ``placed.def``
``IR_BIST_LIMIT``        limit of the BIST drop, % of the supply        1.6
``IR_BIST_CORNERS``      corners of the BIST IR run, each judged        ``typ slow``
``IR_BIST_SUPPLIES``     supply of each corner in volts                 ``typ=1.2 slow=1.08``
``IR_BIST_SCOPE``        the block's scope in the BIST dump             ``smg_tb/dut``
``IR_BIST_MIN_VCD``      least share of pins, %, that must take their   95
                         activity from the dump
``IR_SHIFT_LIMIT``       limit of the shift drop, % of the supply       ``ir_drop_pct`` of the limits file
``IR_SHIFT_CORNERS``,    as the BIST ones, for the shift run            ``typ slow``, ``typ=1.2 slow=1.08``,
``IR_SHIFT_SUPPLIES``,                                                  ``scan_tb/dut``, 95
``IR_SHIFT_SCOPE``,
``IR_SHIFT_MIN_VCD``
======================== ============================================== =====================================

Scan shift
----------

``check_scan.py`` follows each ``scan_out`` back through buffers and
inverters to its ``scan_in`` and counts the scan flops on the way. A chain that
does not reach its input, passes any other cell, or leaves a scan flop off
every chain fails before any simulation. The bench ``tests/scan/scan_tb.sv``
then shifts, with ``rst_n`` and ``reg_rst_n`` held high, so the reset bypass
of test mode clears nothing. Every chain gets 0011 repeated with the marker
01110 at cycle 8 + 3i for chain i, and the shift runs 64 cycles past the
longest chain. After n rising edges, chain i of length L must show the bit it
was given at edge n - L + 1. 0011 repeated never contains the marker, so a
chain that is one flop too long or too short cannot match, and the different
marker places catch two chains that are crossed.

Reset and X
-----------

``tests/reset/reset_tb.sv`` holds ``rst_n`` and ``reg_rst_n`` low from time
0, with every other input at a known value and no memory loaded, and releases
them on falling edges of their own clocks, ``clk`` at 6.51 ns and ``reg_clk``
at 25 ns. It then reads ID, writes and reads back CODE 0 of bank 1, pulses
``slot_strobe`` and reads STATUS. The clk outputs are sampled on every falling
clk edge from the core release, ``reg_ack`` on every falling ``reg_clk`` edge
from its own. The same bench runs on the RTL and on the netlist.

Whitening recurrence
--------------------

``tests/recurrence/recurrence_tb.sv`` runs ``smg_front_end`` of both lanes
(LANES = 2) from ``fe_start`` to ``fe_done``. A behavioural estimate buffer
answers each read in the third cycle after the request, for antenna
(phase + lane) mod 8, and a store model takes the writes. The bench watches
the whitener's issue registers, which hold the multiplier inputs. An element
y_i opens in the cycle its row's last term is issued (for y_0, its
pass-through) and closes in the first cycle it is issued as an operand. y_7
has no later use, so it closes in the cycle after it is written, the first in
which it could be used. The bench fails above 8 cycles, when an operand is
issued before its element was written, when any solved element is left
unmeasured, and when a store word differs from the reference model's
response.

Clock skew
----------

``check_skew.tcl`` runs one router session a corner, with only that corner's
Liberty loaded (``SLOW_LIB_FILES``, ``TYP_LIB_FILES``, ``FAST_LIB_FILES``).
It reads ``constraints/func.sdc``, propagates the clocks and takes the OCV
derate back to 1.0. A routed database is extracted, and an unrouted one gets
placement estimates. The sinks are every register clock pin of clk and all
four clock pins of each macro (A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK). Each
sink's rising arrival goes to ``build/checks/skew_CORNER_sinks.txt``, and the
skew is the latest minus the earliest. A port register drives a macro input
through buffers at most, and the lead is the mean arrival of those registers
minus the mean of the macro's clock pins. A database whose clk port still
drives more than 64 pins has no tree, and the check fails on it.

IR drop by region
-----------------

``check_ir_regions.py`` takes each lane's box from the placed ``g_lane[i]``
instances of the DEF, and the store band and estimate rows from the outlines
of their macros. Every supply point of the voltage files inside a box counts,
whatever instance it belongs to. The drop is 1.2 V minus the voltage on VDD
and the voltage itself on VSS.

IR drop under memory BIST
-------------------------

``check_ir_bist.py`` runs the bench's ``test=bist`` on the netlist written
from the layout database, with ``tests/ir_bist/ir_bist_dump.sv`` bound into
``smg_tb``, which stays as it is. That module watches the engine's state
register (``u_bist.state``, which resets to 0, its IDLE) and dumps the block's
own nets, one level of ``smg_tb.dut`` and nothing of the bench or inside the
cell and macro models, from the first clk edge after the start is accepted to
the first one with the engine back in IDLE: 2,826 cycles (18.4 us), one cycle
before ``est_ready`` returns. The run must still end in ``BENCH PASS``, so BIST
passes on the same netlist. ``check_ir_bist.tcl`` then reads the database with
each corner's Liberty, ``constraints/bist.sdc`` with propagated clocks, and
parasitics extracted from the routed wires with the platform's RCX rules, as
the flow's final timing does. ``read_vcd -nets``, bounded to the window, gives
every pin the activity of its net; with less than 95% of the pins annotated the
check fails, so a dump of the wrong scope or of another netlist cannot pass on
default activities. The power is reported and VDD and VSS are solved, fed only
at their five TopMetal1 pins (``-vsrc``, as in ``flow/ir.tcl``), at the typical
corner (1.2 V), whose power and supply sign-off's IR run takes, and at the slow
one of ``flow/ir.tcl`` (1.08 V). The drop is the supply minus the voltage on
VDD and the voltage itself on VSS, in % of the corner's supply (1.2 V at
typical, as in ``check-ir-regions``), worst over all supply pins. Each rail
must stay within 1.6% at each corner. A rail that is not in one piece has no
solution and fails, with the parts cut off. The check takes two to three
minutes, most of it the simulation, and leaves a dump of about 80 MB.

On layout run 14 (``build/snap14``) it fails with no drop: VDD is in 29 pieces
(19,207 cell pins cut off) and VSS in 21 (13,935), the full-width rows under
the other rail's centre and south bars, whose rail stacks lose their Via4 cut
under the jumpers. Sign-off's grid check fails on the same layout. The BIST
power is 0.186 W at typical, 0.127 W of it in the 24 macros (0.151 W at slow),
against 0.191 W for the virus through the same script on run 10, where the
macros draw 0.022 W. On a copy of run 14 with that single cut put back in the
1,018 VDD and 800 VSS stacks (a what-if, not a repair) it passes at 0.758% on
VDD and 0.883% on VSS at typical (0.757% and 0.878% at slow). On run 10, whose
grid is whole, it passes at 0.737% and 0.751%; sign-off 01 gave the virus
0.815% and 0.68% there at 0.239 W, and the same script with that run's virus
activity gives 0.90% and 0.72% at 0.191 W. With ``IR_BIST_LIMIT=0.1`` it fails
on run 10, and with ``IR_BIST_SCOPE=smg_tb`` it fails on 0 of 490,232 pins
annotated, where the default activities would have read 1.75% on VDD.

The drop is static, from the power averaged over the window. The script's power
for the virus is 20% under sign-off's (the cells outside the macros and the
clock tree), and its ``-vsrc`` solve reads about 10% higher than sign-off's
for the same layout.

IR drop under scan shift
------------------------

Shift is the busiest mode for the registers: every scan flop takes a new bit
on each edge, and the functional logic behind it follows. ``check_ir_shift.py``
traces the chains in the netlist as ``check-scan`` does and runs the same scan
bench, with ``tests/ir_shift/ir_shift_dump.sv`` bound into ``scan_tb``. Both
clocks run at 40 ns with ``test_mode`` and ``scan_en`` high, so every clock
gate is open. Each chain's input repeats a period of 256 bits: 128 bits of
0101 and then 128 random bits of the chain's own (fixed seed). The dump opens
at the first period boundary after the longest chain is full and covers two
periods, 512 cycles. Every flop then passes exactly the same mix in the
window, wherever it sits on its chain, so it toggles on about 75% of the
edges. The macros' enable and address registers are on the chains too, so
the macros read and write at random in the window.

Every chain must give back its input after exactly its length over the whole
run, or the check fails before any power is taken. ``check_ir_shift.tcl`` then
works as the BIST script, with ``constraints/shift.sdc`` in place of the BIST
constraints: the routed extraction, ``read_vcd -nets`` bounded to the window,
at least 95% of the pins annotated, the power at typical and slow, and VDD and
VSS solved from their five pins. Each rail must stay within ``ir_drop_pct``
of ``signoff/sepik_smg.limits.toml`` (1.6%) at both corners. Because static
drop scales with the current, the line also gives the drop at 1.25 times the
power against 2%.

We ran it on the layout of run 21 (``final.odb`` in ``build/snap21``) with
``make check-ir-shift FLOW_DIR=build/snap21 CHECK_DIR=build/h-irshift
THREADS=4``. It passed in 72 s (17 s of simulation, 51 s of power and IR),
with all 16 chains shifting clean, all 493,047 pins annotated and a dump of
196 MB. Each drop is given at the measured power and at 1.25 times it.

======================= ================ ================ ================
corner                  power            VDD, 1.0 / 1.25  VSS, 1.0 / 1.25
======================= ================ ================ ================
typical, 1.2 V          0.100 W          0.451% / 0.563%  0.487% / 0.609%
slow, 1.08 V            0.084 W          0.474% / 0.593%  0.519% / 0.649%
======================= ================ ================ ================

The macros draw 0.028 W of the typical power and the registers 0.039 W. Both
worst points lie near the north edge, at ``rebuffer25090`` (2101, 1762) on VDD
and ``rebuffer42200`` (1751, 1757) on VSS. The shift drop is less than half
the BIST drop measured on run 19 (1.100% and 1.050% at slow). On the same
layout the check failed with ``IR_SHIFT_LIMIT=0.4`` (both rails over at both
corners), and with ``IR_SHIFT_SCOPE=scan_tb/u_ir_shift_dump``, a scope the
dump does not hold, where the router read no activity.

Results
-------

The layout checks ran on ``build/flow`` as the flow left it on 22 December at
02:05 UTC: ``placed.odb`` of 02:01 and ``cts.odb`` of 02:05, from the netlist
synthesized at 01:42. The RTL checks ran on commit f663d78 (RTL of 3180329).
Times are wall clock on four threads.

==================== ===================== ====== ==================================================== =======
check                ran on                result figure                                               time
==================== ===================== ====== ==================================================== =======
check-scan           ``cts.odb``           PASS   16 chains of 1,240 or 1,241 flops and one of 81      9 s
                                                  (chain 15, reg_clk), 18,687 flops, 1,304 cycles
check-scan           ``placed.odb``        PASS   the same chains and lengths                          9 s
check-reset-x        RTL                   PASS   no X in 600 clk and 156 reg_clk cycles               1 s
check-reset-x        ``cts.odb`` netlist   FAIL   scan_out X, see below                                2 s
check-recurrence     RTL, s02 with t01     PASS   7 cycles worst over 3,968 elements                   1 s
check-skew           ``cts.odb``           PASS   0.438 ns slow, 0.397 typical, 0.381 fast             6 s
check-skew           ``placed.odb``        FAIL   no clock tree (the clk port drives 7,788 pins)       1 s
check-ir-regions     no sign-off IR run    FAIL   ``build/signoff/sepik_smg/ir`` holds no voltage      1 s
                                                  files
==================== ===================== ====== ==================================================== =======

- **Scan.** Every chain returned its pattern after exactly its length, on the
  placed netlist and through the clock tree alike.
- **Reset.** On the netlist every control output is known from the release
  except ``scan_out``. Chains 0 to 9 and 12 end on registers without reset
  (estimate-buffer port and capture registers, estimate queue data, register
  file request and read data), so their ``scan_out`` is X until those
  registers load. Chains 8, 9 and 12 clear with the register accesses, and
  chains 0 to 7 are still X after 600 cycles, since nothing writes the
  estimate buffers in this run. Ending each chain on a register with a reset
  in the stitching, or gating ``scan_out`` with ``test_mode`` in the RTL,
  would clear it.
- **Recurrence.** In each lane y_0 to y_5 and y_7 come back in 6 cycles
  (1,736 elements), and y_6 in 7 (248), since the schedule issues the last
  term of row 7 one beat later. The store matched the model in every word.
- **Skew.** The macro clock pins run 0.301 ns ahead of their port registers
  at slow (0.245 to 0.366 by macro), 0.199 at typical and 0.140 at fast,
  against the planned 0.3 ns. The 18,670 sinks are the 18,638 register and
  macro clock pins that the timer lists for clk and the 32 BIST clock pins.
- **IR.** Until a whole sign-off run exists we tried the check on the
  vectorless analysis of ``flow/ir.tcl`` on the same placement, written in
  sign-off's format with VDD moved from 1.08 V to 1.2 V. It passed at 1.229%
  (14.75 mV on VDD, at the lane 1 Gram clock gate). Each lane's cells spread
  over most of the die in this placement (lane 0 spans 356 to 2,853 um by 11
  to 1,799 um), so the two lane boxes overlap and read nearly alike.

Each check was also seen to fail on a doctored copy in ``build/checks``:

=================== ================================================= ===================================================
check               doctored input                                    result
=================== ================================================= ===================================================
check-scan          ``placed.odb`` with the SCE pin of the 600th      chain 3 FAIL, 65 of 65 bits wrong from cycle 1240
                    flop of chain 3 on an undriven net
check-reset-x       ``smg_gram_out.sv`` without the reset of          gram_last X in 600 samples, FAIL
                    ``gram_last``
check-recurrence    ``smg_whitener.sv`` with the last term of row 7   worst 12 cycles, 1,379 store words wrong, FAIL
                    moved from beat 11 to beat 16
check-skew          a trial tree built without a skew bound           0.953 ns slow and 0.655 typical, FAIL (0.496 fast)
check-ir-regions    the trial voltage files with every drop times     lanes at 1.844% on VDD, FAIL
                    1.5, and a copy without the Voltage column        cannot read the IR files, FAIL
=================== ================================================= ===================================================

Not checked yet: the extraction branch of the skew check, which waits for a
routed database, and every check on ``final.odb``.

Assertions
----------

``make check-assertions`` runs every testbench run again in the four-state
simulator, where the RTL's concurrent assertions are live: no macro port gets
two requests in a cycle, the whitening recurrence bound, the estimate skid
buffer never overflows, no beat is taken during a BIST hold, ``reg_ack`` never
rises while the core is in reset, and the ports are quiet in reset. The sign-off
bench build runs without them. A run fails on any assertion failure, a
simulator error or a last line other than BENCH PASS.

On the RTL at this commit all nine runs passed with no assertion failure (16 s
on four threads). A copy of ``smg_est_buffer.sv`` with the single-request
assertion inverted failed every run, as it should. The testbench now holds both
resets low from time zero, since an assertion sampled at the first edge saw an
unreset design.

Mutant tests
------------

Four mutants of sign-off 04 leave every port as it is in the testbench. Three
of them are not equivalent, and ``make check-mutant-tests`` kills them on the
RTL with tests that look inside the block. ``MUTANT_TEST_FILES`` (the RTL list
of ``design.json`` by default) takes a mutated copy in place of one file.
``make checks`` runs it after ``check-assertions``.

``tests/mutant_tests/bist_fault_tb.sv`` starts memory BIST over the register
port with two faults that ``macro_faults.sv`` places in the kit's functional
macro models:

- store macro 5 (half 0, antenna 5) has bit 29 of word 150 stuck at 1 in its
  array. The cell is set back on every falling clk edge, so a write never
  reaches a later read;
- estimate macro 18 (antenna 2) returns bit 7 inverted on every port B read of
  word 254, while port A reads that word correctly.

The bench polls STATUS until BIST_DONE is set and reads BIST_FAIL. It passes
only with BIST_FAIL = 0x040020, BIST_PASS low and both faults met at least
once. ``idle_gates.sv`` binds an assertion into every ``smg_lane``: with the
lane out of reset and ``test_mode`` low, a unit that is idle in a cycle must
get no edge of its gated clock at the end of it. The front end is idle while
``fe_done`` is high and ``fe_start``, ``clear`` and ``st_wr_en`` are low, and
the Gram unit while ``gram_done`` is high and ``gram_start`` and ``clear`` are
low. The assertion runs in the fault bench and in every testbench run, and
each lane must report both units idle for some cycles. A run fails on an
assertion, a simulator error or a last line other than RESULT PASS or BENCH
PASS.

``bist_accesses.sv`` is bound into both macro wrappers in the fault bench and
counts the BIST accesses at each macro port, sampled on the clock edge on
which the macro takes them. Every access must be a plain read or a plain write.
One test must give these counts, and all 32 ports must report:

=============================== ===== ====== ==================================
port                            reads writes reason
=============================== ===== ====== ==================================
store macro, 16                 1,536 1,280  five March reads and writes of 256
                                             words, and the port B pass, which
                                             the store takes through its one port
estimate macro port A, 8        1,280 1,280  five March reads and writes
estimate macro port B, 8        256   0      the port B pass
=============================== ===== ====== ==================================

At commit 0321c28 the check passed on the RTL in 6 s on four threads and failed
on each of the three mutants, made by hand in a copy of one file as in the
record of sign-off 04:

=========================================== ====== ==============================================
RTL                                         result figure
=========================================== ====== ==============================================
as committed                                PASS   BIST_FAIL 0x040020, no gated edge in 675,735
                                                   idle unit-cycles over ten runs
``smg_sram_1p.sv``, BIST write enable       FAIL   BIST_FAIL 0x040000
stuck at 1, in every store macro or in
macro 5 alone
``smg_bist.sv``, port B select low in DRAIN FAIL   BIST_FAIL 0x000020
``smg_lane.sv``, front-end gate enable      FAIL   a front-end edge after every judged idle
stuck at 1, in both lanes or in lane 0             cycle of each mutated lane, in all ten runs
                                                   (17,499 in lane 0 of ``test=virus``)
``smg_front_end.sv``, ``lane_empty`` stuck  PASS   equivalent, as expected
at 0 in lane 0
=========================================== ====== ==============================================

It also failed with ``SIM`` naming no program (no run started) and with
``idle_gates.sv`` left out of the testbench runs (no lane reported). The
faults reach into the kit's macro models by their internal names, so the check
runs on the RTL only.

The access count came with the survivors of the mutant seeds 2 to 4 on the
ECO configuration (testbench notes, section "Mutants"). We made those that
no testbench run kills by hand in a copy of the patched RTL. A mutant placed
in one instance got a parameter in its module, set only there. The check ran
the fault bench and the patched bench's eleven runs:

=========================================== ====== ==============================================
RTL                                         result figure
=========================================== ====== ==============================================
release 1.1 as committed                    PASS   all 32 ports as in the table above,
                                                   1,769,975 idle unit-cycles over 12 runs
release 1.0 as committed                    PASS   all 32 ports, 983,983 idle unit-cycles over
                                                   11 runs
``smg_sram_1p.sv``, BIST write enable       FAIL   store macro 7: 1,536 accesses both, 1,280
inverted in store macro 7 (seed 2)                 neither
``smg_sram_1p.sv``, BIST read enable stuck  FAIL   store macro 1: 1,280 writes with the read
at 1 in store macro 1 (seed 2)                     enable high
``smg_lane.sv``, lane 1's Gram gate enable  FAIL   2,933 to 244,613 clocked Gram idle cycles in
with ``!rst_n`` inverted (seeds 2 and 4)           each of the 12 runs
or stuck at 1 (seed 3)
``smg_whitener.sv``, ``busy`` without its   FAIL   8 to 72 clocked front-end idle cycles in 8 of
first three terms in lane 1 (seed 4)               the 12 runs
=========================================== ====== ==============================================

Both macro mutants pass BIST and every testbench run, and the fault bench's
two faults are still found. With ``bist_accesses.sv`` left out of the fault
bench's file list, no port reported and the check failed.

Hand-off views
--------------

``make check-views``, the last step of ``make views``, compares the views in
``FLOW_DIR/views`` with the layout's ``final.def`` and prints one line for
each view. A view that is missing, empty or unreadable fails, and so does
any of these misses:

- the abstract: size and class, every pin both ways with its direction,
  ports, side, layer and rectangle, the five TopMetal1 squares of each rail
  at the four corners and the centre, Metal1 to TopMetal1 obstructed over
  the die and TopMetal2 free;
- each timing model: the nominal voltage and temperature of the corner's
  cell library, every signal port with its direction, ``clk`` and
  ``reg_clk`` as clocks, arcs on every port outside the test ports, and the
  minimum period of ``clk`` falling from slow to fast;
- each SPEF: every DEF net with two connections or a wire, and every net's
  capacitance equal to the typical corner's times 1.12 at slow and 0.88 at
  fast;
- each mode's SDC: the clock periods and the ``test_mode`` and ``scan_en``
  cases that its source in ``constraints/`` sets, and both delay bounds on
  every port except the clocks;
- the netlists: every port with its direction, and VDD and VSS in the power
  netlist. The GDS must equal ``final.gds`` byte for byte;
- the pin order: the south edge in the abutting channel's order of
  :doc:`interface` (section "Ports"), every other signal pin on the west
  edge, and ``doc/pin_order.txt`` equal to what ``make pin-order`` writes
  from the DEF. The DEF itself must have the five feed points of each rail.

On layout run 21 (copied to ``build/h-views``), with the check of commit
fe11052, all 16 lines passed in 10 s. ``make views`` took 80 s on four
threads there, about 20 s for each corner.

Each of these doctored inputs, in copies under ``build/h-views``, failed the
check:

=============================================== ==================================================
doctored input                                  result
=============================================== ==================================================
LEF with ``est_data[4]`` moved to the west edge  LEF FAIL: ``est_data[4]`` on west, south in the
and the centre square of VSS removed            DEF; VSS with 4 ports, none at the centre
the slow model copied over the fast one         fast model FAIL (1.08 V and 125 C against 1.32 V
                                                and -40 C); corners FAIL, periods 6.82, 4.22 and
                                                6.82 ns do not fall
the typical SPEF copied over the slow one       corners FAIL, slow is 1.0000 times typical, not
                                                1.12
shift SDC without the ``scan_en`` case          shift SDC FAIL
pin order file with two south lines swapped     pin order FAIL, differs from the DEF from line 13
DEF with the pins of ``est_data[9]`` and        pin order FAIL, south place 9 holds
``est_data[10]`` swapped and the centre port    ``est_data[10]``; feed points FAIL, VDD has 4;
of VDD removed                                  LEF FAIL against that DEF
``TYP_LIB_FILES`` unset                         typical model FAIL, no corner library
=============================================== ==================================================

Flow results
------------

``make check-flow-results`` judges the finished layout in
``$(FLOW_DIR)/reports``. It reads the router's DRC report
(``final_drc.rpt``), the finish stage's ``final_summary.txt``, which is timed
under the func constraints, and the summary that the mode reports write for
each mode (``final_func_summary.txt``, ``final_shift_summary.txt`` and
``final_bist_summary.txt``). Every router marker, antenna violation and
negative setup or hold slack in them must be listed in ``signoff/pending``.
A missing file, a missing line or a figure that does not parse fails the
check.

``FLOW_RELEASE`` names the release of the layout. It is 1.0 by default for
``build/flow`` and empty for any other folder, which fails. The variable
sets of ECO 1, the spared layout, ECO 2 and ECO 3 give 1.1, 1.2, 1.3 and
1.4.

Router markers and antenna violations are listed by their sign-off keys
(``sepik_smg:routing``, ``sepik_smg:antenna``), slack only by figure. The
flow times the routed design on its own extraction with every capacitance
times 1.12 at the slow corner, which reads about 0.05 ns worse than
sign-off. A miss that only the flow sees stands under the own key
``flow-slack`` (or a key beginning ``flow-slack-``), because a sign-off key
with nothing failing under it fails sign-off. Each negative figure needs a
listing of its own release, mode and kind, written as ``release 1.0 func
setup -0.008 ns``, and passes only when it is no worse than the listed
figure. Runs repeat exactly at a fixed thread count, so there is no
tolerance. The summaries print slack to 1 ps, and the listing must give the
printed figure. A figure listed twice fails, and a listed figure that is now
met is reported.

``make check-flow-results-fault`` runs the check as release 1.0 against
``signoff/pending`` on ``tests/cases/flow_results``, whose func summaries read
setup -0.850 ns and hold -0.210 ns with no marker and no antenna violation.
It passes only when the check fails with both figures not listed.

The four layouts, rebuilt by make in the working tree at commit 1c756f3,
gave these worst slacks over both corners (ns). Every negative figure is
listed in ``flow-slack``. The bist setup misses are the func paths, which
the bist constraints also time.

======= ====== ========== ========= =========== ========== ========== =========
release run    func setup func hold shift setup shift hold bist setup bist hold
======= ====== ========== ========= =========== ========== ========== =========
1.0     30     -0.008     +0.132    +16.400     +0.132     -0.008     +0.132
1.1     42     -0.005     +0.130    +16.376     +0.130     -0.005     +0.130
1.2     46     -0.006     +0.130    +16.373     +0.130     -0.006     +0.130
1.3     49     -0.006     +0.130    +16.373     +0.130     -0.006     +0.130
1.4     50     -0.006     +0.130    +16.373     +0.130     -0.006     +0.130
======= ====== ========== ========= =========== ========== ========== =========

Release 1.4's row is run 50's (``runs/eco-03-close.rst``).

On the fault case the check reported ``func setup -0.850 ns
(final_summary.txt): NOT LISTED, worse than the listed -0.008 ns`` and
``func hold -0.210 ns (final_summary.txt): NOT LISTED``, and the same for
``final_func_summary.txt``. On a copy of the case without
``final_bist_summary.txt`` it also ended with ``not judged: bist setup
(final_bist_summary.txt), bist hold (final_bist_summary.txt)``. The check as
it stood at commit 1c756f3 passed the fault case with both figures listed.

Release 1.3
-----------

``make eco2-checks`` runs the checks above on release 1.3's layout
(``build/eco2/flow``) with ECO 2's patched copy of the RTL and bench, and
these of its own:

========================== ===================================================
check                      what it does
========================== ===================================================
check-scan                 as above, and the chains must be release 1.2's flop
                           for flop, but for the one insertion in
                           ``eco/eco2/scan_insert.txt``
check-eco2-scan-faults     check-scan must fail on a copy of the layout's
                           netlist in which two neighbours of another chain
                           also swapped places (``eco/scan_doctor.py``)
check-eco2-strobe-netlist  ``test=strobe_flag`` on the layout's netlist must
                           end BENCH PASS
check-eco2-strobe-old      the same run on release 1.2's netlist must end
                           BENCH FAIL, every failure on FLAGS and one on
                           FLAGS.STROBE
check-eco2-mask-list       the committed ``doc/masks_release_1_3.txt`` must be
                           what ``eco/mask_list.py`` gives on the two GDS
check-eco2-mask-list-fault the mask list must fail on release 1.1's GDS
                           against release 1.2's, whose placed cells differ
check-eco2-floorplan       the floorplan and scan rules on the layout
========================== ===================================================

On run 49 in the working tree, check-scan passed (16 chains, 18,938 flops,
251 spare flops off the chains, lengths 123 to 1,255) and failed on the
swapped copy with ``2 chains differ from those of build/spares/flow/final.v
([8, 11]), and only the insertion of spare_015_flop_1 is allowed``. The
STROBE run passed on run 49's netlist in 5 s and failed on release 1.2's
with 16 errors, 7 of them on FLAGS.STROBE. The mask list failed on release
1.1 against 1.2 with 7,731 placements only in the old stream and 7,243 only
in the new. ``check-spares`` is not run on release 1.3: 11 spare outputs now
drive nets, which its rule forbids.

Release 1.4
-----------

``make eco3-checks`` runs the checks above on release 1.4's layout
(``build/eco3/flow``) with ECO 3's patched copy of the RTL and bench.
check-scan holds the chains to release 1.2's with ECO 2's insertion, as for
release 1.3, since ECO 3 adds no flop, and check-eco3-scan-faults,
check-eco3-mask-list and check-eco3-floorplan are ECO 2's checks on the new
layout. Its own runs of ``test=close``:

=========================== ==================================================
check                       what it does
=========================== ==================================================
check-eco3-close-rtl        on ECO 3's RTL, must end BENCH PASS
check-eco3-close-netlist    on the layout's netlist, must end BENCH PASS
check-eco3-close-lanes5     on ECO 3's RTL at five lanes
                            (``tests/lanes/lanes_five_tb.sv``), must end
                            BENCH PASS and report 5 lanes
check-eco3-close-rtl-old    on release 1.3's RTL, must end BENCH FAIL with the
                            read-back of bank 1 among the failures, and every
                            failure one that follows from the refused load
check-eco3-close-old        the same on release 1.3's netlist
check-eco3-close-lanes5-old the same on release 1.3's RTL at five lanes
=========================== ==================================================

On run 50 in the working tree, eco3-checks passed 17 of 18, and
check-ir-regions, which had run before sign-off 17 wrote its IR files,
passed when run again after them (worst 0.778%). check-scan passed with
release 1.3's figures and failed on the swapped copy as for release 1.3.
The close run passed on ECO 3's RTL and netlist, at two and five lanes, and
failed on release 1.3's RTL and netlist with 21 errors, the first on the
read-back of bank 1.
