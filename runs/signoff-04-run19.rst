Sign-off 04: whole run on the run 19 layout, and run 20
=======================================================

Run 19 is ``make flow`` on the frozen RTL (51c2862) with the fixes of
route-03: Metal4 straps under the supply-bar jumpers, macros 2 um apart back
to back, one tie cell a load, full extraction in the ECO round and clock
buffers of drive 4 and up. The first start of run 19 was lost with its
machine during detailed routing, and the run was made again from synthesis
on 8 threads. Sign-off 04 judged a copy of it (``signoff run
signoff/sepik_smg.toml -D flow=build/snap19 -j 12 --record``, 78 minutes).
``runs/signoff.csv`` holds the figures that this run recorded.

=========== ======= ==============================================================
check       verdict figure or first failing item
=========== ======= ==============================================================
design      pass    14 of 14
size        pass    103,603 cells of the 220,000 ceiling
bench       pass    13 of 13; slot_cycles 16,787, lanes 2
placement   pass    utilization 71.1%, die 3004.32 x 2010.96 um
structure   pass    6 of 6
coverage    pass    lines 98.9%, branches 98.0%
crossings   pass    8 of 8
equiv       pass    6 of 6
macros      pass    11 of 11
parasitics  pass    3 of 3
mutants     pass    27 of 30, 19 of 20 in control logic
gatesim     pass    18 of 18, BIST included
corners     pass    15 of 15
power       pass    251.2 mW on test=virus at typical
exceptions  pass    3 of 3
constrained pass    26 of 26
sdc         pass    30 of 30
rtl         pass    7 of 7
grid        pass*   no cut-off pin on either rail
antenna     pass*   no net over the ratio
clocks      pass*   port registers within 0.244 ns of the mean (limit 0.5)
ir          pass*   VDD 0.977%, VSS 0.793% (limit 1.6)
routing     pass*   no open, short or rule violation
lvs         pass*   no open or short; 292,371 instances compared
drc         pass*   0 markers over 862 rules
slack       open    setup -0.172 ns at slow (func, bist), 44 endpoints, TNS -2.49 ns;
                    hold +0.136 ns at fast
electrical  open    2 slew and 4 capacitance pins over; 3 scan ports unbuffered
=========== ======= ==============================================================

The checks marked * failed only because ``signoff/pending`` still held rows
for them from sign-off 02; those rows are gone. The verdict is SIGNOFF FAIL.

Causes
------

Nearly every setup miss is an SRAM read into its capture register. Global
placement had pulled 794 of those registers toward their loads, some round
the far side of the macro, 250 to 330 um from the pin:

::

     3.657 ^ u_store.g_half[1].g_antenna[2].u_sram.u_macro/A_CLK
     9.273 ^ .../u_macro/A_DOUT[28]
     9.497 ^ rebuffer56745/Y (sg13g2_inv_16)
     9.639 ^ u_store.g_half[1].g_antenna[2].u_sram.rd_data[28]$_DFF_P_/D
    -0.236   slack (VIOLATED)   (flow report; sign-off read -0.172)

The same macro's A_DOUT[6] drives 91 fF against its 64 fF limit. The worst
slew is a buf_1 that the ECO round put on a store address net, which the
router then took on a detour (564 fF). Three scan ports meet logic with no
buffer, since the chains are stitched after ``buffer_ports``.

``check-skew`` read 0.691 ns at slow: the registers alone spread over
0.48 ns, and the 0.3 ns macro lead put the macros below them.

Run 20
------

Run 20 puts each capture register back in front of its pin after global
placement (``place.tcl``), makes two ECO rounds with a new extraction
between them (``eco.tcl``), and takes the macro lead to 0.2 ns
(``settings.mk``). Its flow reports:

====================== ============ ============
item                   run 19       run 20
====================== ============ ============
setup after ECO, flow  -0.236 ns    -0.309 ns
TNS after ECO, flow    -29.90 ns    -23.81 ns
hold after ECO, fast   +0.129 ns    +0.107 ns
router markers         0            0
check-skew, slow       0.691 ns     0.607 ns
check-skew, typ/fast   0.463/0.349  0.426/0.314
====================== ============ ============

Not done: no sign-off run has judged run 20, and its worst paths have not
been read. The scan ports are not buffered yet.

Surviving mutants
-----------------

The mutants check passed (27 of 30, 19 of 20 in control logic), but four
mutants survived the testbench. None of the four changes anything at the
ports while the memories have no fault, so no testbench run can see them and
the bench is unchanged. The three that are not equivalent are now killed by an
own check on the RTL, ``make check-mutant-tests``, which places faults in the
macro models and binds an assertion into the lanes (project checks note,
section "Mutant tests"). Sign-off's mutants check runs the testbench alone, so
it still counts all four as survivors.

We made each mutant by hand in a copy of its one RTL file and ran all nine
bench runs on it in the simulator, with the kit's cell and SRAM models as
``make check-assertions`` takes them. Where the sign-off note places a mutant
in one instance, we ran it there and also in every instance of the module.
A build copy of the bench wrote every output port at every ``clk`` and
``reg_clk`` edge to a trace. All 63 runs passed, and each trace matched the
frozen RTL's run, cycle for cycle (14,295 to 106,005 samples a run).

============================ ==================================== ============== ==================================
mutant                       what changes inside                  verdict        killed by
============================ ==================================== ============== ==================================
``smg_sram_1p.sv`` line 61   BIST reads of a store macro also     not            ``check-mutant-tests``, stuck cell
                             write the expected background        equivalent,    in store macro 5: BIST_FAIL
                                                                  not seen at    0x040000 for 0x040020
                                                                  ports
``smg_bist.sv`` line 172     the last three port B reads are      not            ``check-mutant-tests``, port B
                             compared against the port A capture  equivalent,    fault in estimate macro 18:
                                                                  not seen at    BIST_FAIL 0x000020 for 0x040020
                                                                  ports
``smg_lane.sv`` line 50      lane 0's front-end clock runs while  equivalent at  ``check-mutant-tests``, idle gate
                             idle                                 the ports      assertion, in all ten runs
``smg_front_end.sv`` line 52 lane 0 would start with codes at     equivalent     none, reasoned below
                             K = 0
============================ ==================================== ============== ==================================

**BIST write enable.** The note names the ``port_bist_wen`` register of store
macro 5 (half 0, antenna 5). It is loaded with 1 in every cycle that
``bist_men`` is high, so each March read becomes a write with the read enable
also high, and the macro then returns the data written, not the data held.
During reads the engine drives the expected background, so a good macro
keeps its contents and the comparator sees the background. In the port B
pass the store macros write 0 over the 0 left by the last March element. The
mutant is not equivalent, because a stuck cell in that macro would pass the
test with it. The testbench cannot show this, because the kit's models have no
fault and the bench may not reach inside the design to place one. The own
check sticks bit 29 of word 150 of store macro 5 at 1 in the model's array.
On the RTL the March reads find it, and with the mutant every read returns
the background just written.

**Port B select in DRAIN.** With ``bist_port_b`` low in DRAIN, the estimate
buffers compare their last three port B reads (addresses 253 to 255) against
the port A capture register. Port A was last read by the final March element
at address 255, so that register holds 0, which is also the expected value.
A port B fault at those three addresses would pass, so this mutant is not
equivalent either. The own check inverts bit 7 on every port B read of word
254 of estimate macro 18, which port A reads correctly. The RTL sets bit 18 of
BIST_FAIL, and the mutant leaves it clear.

**Front-end clock gate.** The enable of lane 0's gate is constant, so its
front-end clock runs in every cycle. Every front-end register is either held
by its own enable or valid bit, which stays low while the lane is idle, or
carries data that is read only together with a valid bit. The lane's outputs
therefore do not move, and only the clock power of an idle lane changes. The
testbench cannot watch the gated clock itself. The sign-off bench may not
reach inside the design, and the same bench also runs on the routed netlist,
where the lane hierarchy is gone. The power check does not see it either,
since its window is the part of the virus run in which every front end is
busy. The own check binds an assertion into every lane that an idle unit's
gated clock has no edge. On the mutant it fails after every idle cycle of
lane 0, in the fault bench and in all nine testbench runs.

**Empty lane.** The mutant sits in lane 0, where ``lane_empty`` is high only
for K = 0. COUNT is 16 after reset and refuses every write outside 1 to 16, so
K is never 0 and the mutant is equivalent in every state that a reset reaches.
The check's proof starts from a state of zeros, in which COUNT is 0 and the
two versions can differ. The same change in lane 1, which K = 1 leaves empty,
was also run and left the ports unchanged. Lane 1 then computes code 1 into
the upper half of pair 0 in the store's write half, which the Gram unit never
reads at K = 1 and the response reader sends as 0. ``check-mutant-tests``
passes on it, as it should.

``check-mutant-tests`` of commit 0321c28 ran on the RTL and on each hand-made
copy, with the same copies as above except that the one-instance store mutant
names its instance under the fault bench's top:

=================================================== ======== ======
RTL                                                 result   time
=================================================== ======== ======
as committed                                        PASS     6 s
``smg_sram_1p.sv``, every store macro               FAIL     6 s
``smg_sram_1p.sv``, store macro 5 alone             FAIL     6 s
``smg_bist.sv``                                     FAIL     6 s
``smg_lane.sv``, both lanes                         FAIL     7 s
``smg_lane.sv``, lane 0 alone                       FAIL     7 s
``smg_front_end.sv``, lane 0                        PASS     6 s
=================================================== ======== ======

Not checked: the faults sit in the kit's functional models, so the check does
not run on the netlist, and sign-off's mutants check was not run again.

A mutants check on the unchanged bench (``--only lock,design,bench,mutants``)
gave the same four survivors and the same figures, 27 of 30 and 19 of 20,
with one more control mutant proved equivalent and two set aside by rule.
