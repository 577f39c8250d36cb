Sign-off 06: whole run on the run 26 layout
===========================================

Run 26 is ``make flow`` at commit d407488 on 8 threads, with the ECO as the
last layout stage: the SRAM clock branches, the capture registers at their
pins, three repair rounds at global route and the router's repair settings
(run record ``route-04``). Sign-off 06 judged a copy of it (``signoff run
signoff/sepik_smg.toml -D flow=build/snap26 -j 8 --record``).
``runs/signoff.csv`` holds the figures that this run recorded.

Sign-off 05, the same command on run 24 (the same flow before the branch
cells were renamed), was stopped after 22 checks, once its parasitics check
had shown the 192 branch nets without parasitics. Its slack and electrical
results equal those of sign-off 06.

=========== ======= ==============================================================
check       verdict figure or first failing item
=========== ======= ==============================================================
design      pass    14 of 14
size        pass    103,603 cells of the 220,000 ceiling
bench       pass    13 of 13
placement   pass    3 of 3
structure   pass    6 of 6
coverage    pass    3 of 3
crossings   pass    8 of 8
equiv       pass    6 of 6
macros      pass    11 of 11
gatesim     pass    18 of 18, BIST included
parasitics  pass    3 of 3
electrical  pass    28 of 28, the scan ports buffered
corners     pass    15 of 15
power       pass    244 mW on test=virus at typical
exceptions  pass    3 of 3
constrained pass    26 of 26
clocks      pass    24 of 24
sdc         pass    30 of 30
ir          pass    VDD 0.84% (10.0 mV), VSS 0.74% (8.8 mV), limit 1.6
routing     pass    6 of 6
mutants     pass    2 of 2
lvs         pass    11 of 11
antenna     pass    1 of 1
grid        pass    7 of 7
drc         pass    3 of 3, 0 markers; the kit's SRAMs are black boxes
slack       open    setup -0.100 ns at slow in func and bist, 26 endpoints,
                    TNS -0.81 ns; hold +0.119 ns at fast
=========== ======= ==============================================================

The verdict is SIGNOFF OPEN (28 checks pass), on the slack check alone. The
whole run took 80 minutes on 8 cores, the DRC decks most of it.

Worst paths
-----------

::

    -0.1003 u_seq.phase[2]$_DFF_PP0_ -> u_store.g_half[1].g_antenna[4].u_sram.port_addr[3]$_DFFE_PP_
    -0.0848 g_lane[1].u_lane.u_gram.read_row[0]$_DFFE_PP_ -> g_lane[1].u_lane.u_gram.acc_im[9][25]$_DFFE_PP_
    -0.0753 g_lane[1].u_lane.u_gram.read_row[0]$_DFFE_PP_ -> g_lane[1].u_lane.u_gram.acc_im[12][25]$_DFFE_PP_

- The sequencer's phase bits fan out to the address multiplexers of all 16
  store macros. On the worst one an o21ai_1 drives 130 fF with a 1.94 ns edge
  (1.53 ns) and an a22oi_1 after it takes 1.28 ns; the slew limit allows
  both. Two hold delay cells of the ECO (0.62 ns) sit at the end of the same
  path.
- Lane 1's Gram unit reaches from the lane band (y = 926 um) up the east
  store street to y = 1,769 um, where the placer put part of its logic and
  accumulators, so ``read_row[0]`` runs through six inverters of repair
  (0.48 ns) to reach them.
- The SRAM reads, the worst class of sign-off 04, no longer appear: each
  macro's clock and capture registers share a branch, and the read keeps
  about 0.5 ns.

Hold is met at every corner with at least 0.119 ns (fast). Shift mode meets
setup with 16.4 ns to spare.

Own checks on run 26
--------------------

All pass: check-floorplan (62.0%), check-flow-results (setup -0.306 ns in
the flow's own extraction, listed), check-scan (16 chains, 123 to 1,254
flops), check-reset-x (RTL and final.v), check-recurrence (7 cycles),
check-assertions (9 runs), check-mutant-tests, check-skew (0.587, 0.426 and
0.325 ns at slow, typical and fast), check-ir-bist (VDD 1.040%, VSS 1.092%
at slow), check-ir-shift (VDD 0.451%, VSS 0.476% at slow), check-ir-regions
(worst 0.837%, lane 1 and the store band) and check-equiv.

Not done
--------

The DRC check does not look inside the SRAMs. Running the kit's NWell table
ourselves on the merged GDS, with the same options, gave 1,552 NW.b1
markers (PWell under 1.8 um between NWells of different nets) on run 26,
all inside the eight back-to-back macros of store rows 2 and 3, 194 at the
same places in each, and none on run 21. The power grid (SPECIALNETS) of the
two DEFs is identical, and the only shapes that differ in a window over one
marker are six more Metal5 signal wires. The cause is not found.

Run 26 has no IR repair stage; that stage came after d407488, and no
sign-off has judged a layout with it.
