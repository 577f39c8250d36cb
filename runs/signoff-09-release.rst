Sign-off 09: make signoff from a clean checkout of b1fda51 (release 1.0)
=======================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran in a fresh clone of b1fda51
with an empty build folder and an empty ``HOME``, from 23:31 to about 01:25.
Its steps are the flow, the views, the whole sign-off with ``--record`` and
the own checks. The flow rebuilt run 30 bit for bit (the same
``final.def`` as in the working tree), the views passed their 16 checks,
and the sign-off ended::

    SIGNOFF PASS sepik_smg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone with no locked copy beside it; in the
working tree it passes (sign-off 08). ``record`` wrote the run's 18 figures
to ``runs/signoff.csv``, which is committed as that run wrote it.

=========== ======= ==============================================================
check       verdict figure
=========== ======= ==============================================================
slack       pass    setup +0.058 ns at slow, hold +0.130 ns at fast, every mode
electrical  pass    28 of 28
clocks      pass    skew 0.559 ns, port skew 0.089 ns on clk
ir          pass    VDD 0.778% (9.33 mV), VSS 0.690% (8.28 mV), limit 1.6
power       pass    243.5 mW on test=virus at typical
drc         pass    0 markers (SRAMs as black boxes, density not checked)
lvs         pass    11 of 11
others      pass    design, size, structure, bench, placement, antenna,
                    coverage, crossings, grid, equiv, macros, parasitics,
                    corners, mutants, gatesim, exceptions, constrained, sdc,
                    routing, rtl, goals
=========== ======= ==============================================================

Every figure equals sign-off 08's on the same layout. The worst paths per
mode and corner, the drop per region and the drop map are in
``signoff-08-run30.rst``.

The README's targets table was compared with this run: every sign-off figure
in it is this run's.

The own checks step of the same run ended ``9 passed, 0 failed``:
check-scan, check-reset-x, check-recurrence, check-assertions,
check-mutant-tests, check-skew (0.587 ns at slow), check-ir-regions (worst
0.778%), check-ir-bist (VDD 1.040%, VSS 0.990% at slow) and check-ir-shift
(VDD 0.451%, VSS 0.476% at slow). ``make signoff`` ended ``4 passed, 0
failed``. check-floorplan, check-flow-results and check-equiv are not among
its steps; they passed on run 30 in the working tree and in the landing
check of a clean clone of ec5e9c3.
