Integration notes
=================

Sepik-SMG is one flat hard block of 3004.32 x 2010.96 um with 24 SRAM macros.
It sits beside the baseband channel, which abuts its south edge and feeds the
estimate bus, and it is programmed from the chip's register bus on its west
edge. Ports and registers are described in :doc:`interface`.

Figures in these notes come from layout run 30 and its views, built and
checked with ``make views`` at commit 872baa3, unless a line names another
run. Release 1.1 is release 1.0 with the SLOTS register added by an ECO on
the same layout (``eco/README.rst``). Its pins, pin order, outline and every
placed cell of release 1.0 are kept, so the placement and pin figures below
hold for both; ``make eco1-views`` writes its views into
``build/eco1/flow/views``. Release 1.2 adds 84 groups of spare cells to
release 1.1's layout (``spares/README.rst``), again with pins, outline and
every placed cell kept; ``make spares-views`` writes its views into
``build/spares/flow/views``. Its netlist holds the 1,680 spares and 588 tie
cells, whose outputs are unconnected; a chip-level linter that flags
floating outputs should waive the ``spare_*`` instances. The spare flops are
held in reset and are on no scan chain, so test patterns and the chain
lengths are those of release 1.1.

Release 1.3 is release 1.2 changed in metal alone: 11 of the spare cells
make FLAGS.STROBE (``eco/README.rst``, section "ECO 2"), and every placed
cell, fill included, stays where it was. ``make eco2-views`` writes its
views into ``build/eco2/flow/views``. For a chip already taped out with
release 1.2, only the masks that ``doc/masks_release_1_3.txt`` lists change:
Metal1 to Metal4 and Via1 to Via3. The list is written by ``make
eco2-mask-list`` (``eco/mask_list.py``), which compares release 1.2's and
1.3's GDS layer by layer and fails if any cell below the top, any
placement, or any layer other than a metal or via layer differs. The 11
used spares drive nets from release 1.3 on, so the linter waiver above must
leave them out: ``spare_004_mux2_1``, ``spare_005_buf_2`` and nine cells of
``spare_015``.

Release 1.4 is release 1.3 changed in metal alone in the same way: four
cells of ``spare_014`` add CONTROL.CLOSE (``eco/README.rst``, section "ECO
3"). ``make eco3-views`` writes its views into ``build/eco3/flow/views``,
and against release 1.3 only the masks that ``doc/masks_release_1_4.txt``
lists change, again Metal1 to Metal4 and Via1 to Via3. The linter waiver
must also leave out ``spare_014_nand2_3``, ``spare_014_nor2_2``,
``spare_014_aoi21_1`` and ``spare_014_inv_3``. The scan chains are release
1.3's.

Placement and pins
------------------

The block is placed unrotated (orientation N), with its origin at the
south-west corner of the die. Signal pins are 0.2 um wide and reach 0.72 um
in from the die edge, on Metal4 along the south edge and on Metal3 along the
west edge.

====================================== ===== ====== ===== ====================
pins                                   edge  layer  count centres (um)
====================================== ===== ====== ===== ====================
``est_*``                              south Metal4 132   x 71.52 to 684.96
``clk``                                south Metal4 1     x 785.28
``rst_n``                              south Metal4 1     x 844.80
``gram_*``                             south Metal4 131   x 1647.84 to 2260.32
``resp_*``                             south Metal4 131   x 2320.32 to 2932.80
``reg_*``                              west  Metal3 77    y 851.76 to 1075.20
``slot_strobe``                        west  Metal3 1     y 1078.14
``test_mode``                          west  Metal3 1     y 1081.08
``scan_en``, ``scan_in``, ``scan_out`` west  Metal3 33    y 1084.02 to 1178.10
====================================== ===== ====== ===== ====================

Each bus on the south edge follows the channel's order: bit 0 westmost, then
rising bits, then the sideband (``valid``, ``ready``, ``first`` or ``last``,
``slot``). The west-edge pins run south to north at a pitch of 2.94 um in the
order of the table. Every pin with its side, layer and centre is listed in
``doc/pin_order.txt``. ``make pin-order`` rewrites that file from the layout,
and ``make check-views`` fails when the committed file no longer matches.

The abstract obstructs Metal1 to TopMetal1 over the whole die, so the chip
can route across the block only on TopMetal2. The obstructions cover the pins
as well, as the abstract writer makes them. We have not tried the abstract in
a chip-level route yet. A router that will not reach a pin under its own
block's obstruction needs the obstructions cut back around the pins.

Clocks and timing budgets
-------------------------

========== ========= ============ ===========================================
clock      period    pin          note
========== ========= ============ ===========================================
clk        6.51 ns   ``clk``      153.6 MHz, 120 times the chip rate
reg_clk    25 ns     ``reg_clk``  asynchronous to ``clk``
both       40 ns                  scan shift (``test_mode`` and ``scan_en``
                                  high)
========== ========= ============ ===========================================

Every bus port is registered at the pin. The block assumes these delays
outside it, counted from the mean clock arrival at its own registers:

======================================== ========== ==========
ports                                    max (ns)   load
======================================== ========== ==========
``est_*``                                2.6        20 fF
``gram_*``                               2.9        20 fF
``resp_*``                               3.5        50 fF
``reg_*`` (on ``reg_clk``)               10         20 fF
``slot_strobe``, ``rst_n``, scan ports   3.25       20 fF
every port in the shift mode             16         20 fF
======================================== ========== ==========

The minimum is 0.1 ns on inputs and 0 on outputs. Inputs are driven by a
``sg13g2_buf_4`` in the SDC views. Those views give each budget against the
clock pin of one register of the block (``-reference_pin``), so they serve a
flat timing run with the block's netlist and SPEF. With the timing models the
budgets are inside the arcs.

The models give this clock insertion delay from the pin to the registers, at
the smallest input slew:

========= ===================== ===================== ===================
corner    ``clk`` (ns)          ``reg_clk`` (ns)      ``clk`` min period
========= ===================== ===================== ===================
slow      1.92 to 2.51          0.38                  6.518 ns
typical   1.26 to 1.68          0.24 to 0.25          4.118 ns
fast      0.88 to 1.20          0.17 to 0.18          2.780 ns
========= ===================== ===================== ===================

The models and the SPEF views take the cells from the same Liberty as
sign-off, and the wires from the router's extraction with every capacitance
times 1.12 at slow and 0.88 at fast. Sign-off's own extraction of this layout
reads 5 to 11% more capacitance than the router's at every corner, so the
slow views sit about 0.05 ns on the pessimistic side of sign-off. That is why
the slow model asks for 6.518 ns: the flow's own timing of run 30 misses by
0.008 ns on one endpoint, where sign-off finds +0.058 ns of setup slack and
+0.130 ns of hold slack (sign-off's slack check on run 30). The models leave
out the exceptions given with ``-to``, among them the bounds between ``clk``
and ``reg_clk``, so they can be tighter than the block.

Supply feed points
------------------

Each rail is fed at five TopMetal1 squares of 15 x 15 um: one near each
corner and one at the centre. They are the block's only supply pins. The
chip's TopMetal2 grid must drop onto every one of them. Every IR analysis of
the block feeds all five, so a square left unconnected is not covered.

====== ============ ============ ============
rail   place        x (um)       y (um)
====== ============ ============ ============
VDD    north-west   19.50        1992.12
VDD    north-east   2984.82      1992.12
VDD    centre       1502.16      1015.48
VDD    south-west   19.50        18.84
VDD    south-east   2984.82      18.84
VSS    north-west   19.50        1972.12
VSS    north-east   2984.82      1972.12
VSS    centre       1502.16      995.48
VSS    south-west   19.50        38.84
VSS    south-east   2984.82      38.84
====== ============ ============ ============

The coordinates are the square centres from run 30's DEF.

IR drop share
-------------

The block is flat, so it takes the whole per-rail limit of the
specification: 2% of the supply at 1.25 times the virus power, which is
1.6% at 1.0 times. The drop is counted from the feed points down to the
cells and macros. Any drop above the feed points (the chip's TopMetal2 grid,
bumps and package) belongs to the chip and must be budgeted there.

======================================= ============ ============ =============================
case                                    VDD          VSS          run
======================================= ============ ============ =============================
virus, typical, 1.0 x (limit 1.6%)      0.778%       0.690%       sign-off 08 on layout run 30
memory BIST, slow (limit 1.6%)          1.040%       0.990%       check-ir-bist on layout run 30
scan shift, slow (limit 1.6%)           0.451%       0.476%       check-ir-shift on layout run 30
======================================= ============ ============ =============================

At 1.25 times the virus power the worst rail reads 0.972%, against 2%. The
drop map and the drop per region are in run record ``signoff-08-run30``.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a synchronizer in their own clock domain. The chip may assert
either of them alone, in any order.

============= =========== ===================================================
reset         domain      alone
============= =========== ===================================================
``rst_n``     ``clk``     clears every carrier-slot, code bank, flag and BIST
                          state and drops ``est_ready``, ``gram_valid`` and
                          ``resp_valid``. A register request that the core
                          has not taken is held and acts once after the
                          release. The host must reprogram the code banks.
``reg_rst_n`` ``reg_clk`` drops ``reg_ack`` and forgets the request in
                          progress, which may or may not have acted. The core
                          keeps running, and the host reads back what it
                          needs.
============= =========== ===================================================

A request whose acknowledge was already on its way when ``rst_n`` came is
described in :doc:`interface`, section "Resets of one domain alone". With
``test_mode`` high the synchronizers are bypassed, so scan controls every
reset directly.

Bring-up
--------

After reset both timeslot parities are bound to bank 0. The host first
writes bank 1 (CODE, WINDOW, COUNT) and then CONTROL.COMMIT, and the next
``slot_strobe`` binds bank 1 to the new parity. The estimate source tags
every carrier-slot with the parity of its timeslot, which is the block's
parity after that timeslot's strobe.

For each later code set the host writes the bank that STATUS shows free and
commits it before the strobe of the timeslot that needs it. From release 1.4
the host also writes CONTROL.CLOSE once every carrier-slot of the previous
timeslot has started (SLOTS counts those that have finished). Without the
close, a timeslot without carrier-slots keeps the previous timeslot's bank
busy up to the next strobe, and the code set after it cannot be loaded.

Memory BIST
-----------

The test is started and read entirely through the register port:

================ ========= ====== ==========================================
register         address   bits   use
================ ========= ====== ==========================================
CONTROL          0x01      1      BIST_START, write 1 to start
STATUS           0x02      6      BIST_RUN, high until the test and the
                                  clear after it are done
STATUS           0x02      7      BIST_DONE, a test has finished since reset
STATUS           0x02      8      BIST_PASS, the last test found no fault
BIST_FAIL        0x04      23:0   one bit per failing macro (0 to 15
                                  response store, 16 to 23 estimate buffers)
FLAGS            0x03      3      BIST, set when a start was refused
================ ========= ====== ==========================================

The host writes CONTROL with BIST_START while no carrier-slot is in flight,
polls STATUS until BIST_RUN is low and BIST_DONE high, and reads BIST_PASS.
When it is low, BIST_FAIL names the macros. A start while a carrier-slot is
in flight or a test runs is refused and only sets FLAGS.BIST. The test takes
at most 3,000 ``clk`` cycles. ``est_ready`` stays low from the accepted start
to the end of the clear, so the source may keep ``est_valid`` high. The
memories hold zeros afterwards.

Scan chains
-----------

Every flop is on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
The shift mode needs ``test_mode`` and ``scan_en`` high and both clocks at
40 ns.

============ =========== ====================== =========================
chains       clock       flops, release 1.0     flops, release 1.1 (ECO 1)
============ =========== ====================== =========================
0 to 14      ``clk``     1,253 or 1,254 each    1,254 or 1,255 each
15           ``reg_clk`` 123                    123
all                      18,921                 18,937
============ =========== ====================== =========================

The release 1.0 figures come from run 21 and the release 1.1 figures from
the ECO's layout (run 41), where the 16 added SLOTS registers went into the
shortest clk chains, one or two a chain. Release 1.2 keeps release 1.1's
chains. Release 1.3 puts the STROBE register (``spare_015_flop_1``) into
chain 8 between ``u_seq.fe_est_half`` and ``u_seq.load_est_half``, which
makes that chain 1,255 flops long; the clk chains then hold 1,254 or 1,255
flops, 18,938 in all (check-scan on run 49). Test patterns of release 1.2
must be regenerated for chain 8.

``check-scan`` on run 21 shifted a pattern through every chain and got
every bit back after exactly the chain's length (1,317 shift cycles).
Chain 4 ends on a BIST memory-enable register, which the ``func``
constraints hold at 0. The ``func`` timing models therefore have no arc on
``scan_out[4]``, and the shift SDC is the one that times it.

Delivered views
---------------

``make views`` writes every view into ``FLOW_DIR/views`` (``build/flow/views``
by default) from the finished layout, and then runs ``make check-views``.
``FLOW_DIR`` can point to a copy of a finished layout.

=========================== ============================================== ==================
file                        content                                        make target
=========================== ============================================== ==================
``sepik_smg.gds``           the final layout                               ``views-copy``
``sepik_smg.lef``           abstract with pins, obstructions and the       ``views-abstract``
                            supply squares
``sepik_smg.v``             netlist without fill cells                     ``views-copy``
``sepik_smg_pg.v``          the same with VDD and VSS connected            ``views-abstract``
``sepik_smg_<corner>.lib``  timing model of ``func`` at slow (1.08 V,      ``views-<corner>``
                            125 C), typical (1.2 V, 25 C) and fast
                            (1.32 V, -40 C)
``sepik_smg_<corner>.spef`` extracted wires, capacitance times 1.12 at     ``views-<corner>``
                            slow, 1.0 at typical and 0.88 at fast
``sepik_smg_<mode>.sdc``    constraints of ``func``, ``shift`` and         ``views-sdc``
                            ``bist``
``doc/pin_order.txt``       pin order with side, layer and centre          ``pin-order``
=========================== ============================================== ==================

The timing reports are the flow's final ones in ``FLOW_DIR/reports``
(``final_<mode>_setup.txt``, ``final_<mode>_hold.txt`` and
``final_<mode>_summary.txt``). The IR reports come from the sign-off run's
``ir`` folder. On run 30 the views took 95 s on four threads and about
1.2 GB, most of it the GDS and the three SPEF files of 305 MB each.
