Sign-off 07: make signoff from a clean checkout of 402ee1e (run 28)
===================================================================

``make signoff THREADS=8`` ran in a fresh clone of 402ee1e with an empty
build folder and an empty ``HOME``, from 19:59 to about 22:10. Its flow
rebuilt run 28 bit for bit (the same ``route.odb`` and ``final.def`` as the
run in the working tree), so this is the first whole sign-off of a layout
with the IR repair stage.

It ended SIGNOFF OPEN: 28 checks passed and slack stayed open, as in
sign-off 06.

=========== ======= ==============================================================
check       verdict figure or first failing item
=========== ======= ==============================================================
slack       open    setup -0.100 ns at slow in func and bist, 26 endpoints, TNS
                    -0.81 ns (``u_seq.phase[2]`` into ``port_addr[3]`` of store
                    half 1, antenna 4); hold +0.119 ns at fast
electrical  pass    28 of 28
ir          pass    VDD 0.812% (9.74 mV), VSS 0.690% (8.27 mV), limit 1.6
power       pass    243.5 mW on test=virus at typical
clocks      pass    skew 0.432 ns, port skew 0.090 ns (clk) at slow
drc         pass    0 markers over 862 rules (SRAMs as black boxes)
lvs         pass    11 of 11
others      pass    design, size, bench, structure, placement, antenna, grid,
                    coverage, crossings, equiv, parasitics, corners, macros,
                    gatesim, exceptions, constrained, sdc, routing, mutants,
                    rtl, goals, record
=========== ======= ==============================================================

Against sign-off 06 on run 26, the IR repair stage lowered the drop at
sign-off from 0.837% to 0.812% on VDD and from 0.735% to 0.690% on VSS;
timing and every other figure stayed the same.

The own checks step of that run ended 9 passed, 0 failed (check-skew
0.587 ns at slow, check-ir-bist VDD 1.040% VSS 1.092%, check-ir-shift VDD
0.451% VSS 0.476%), and ``make signoff`` counted its four steps passed,
since SIGNOFF OPEN exits 0. Its folder was cleared for the next release run
before the end of its log was copied, so check-ir-regions' figure of that
run is not kept; the figures here come from its ``report.json`` and a copy
of the log taken during the DRC check.

This run is superseded by sign-off 08 on run 30, which has the useful skew
of run record ``route-05``.
