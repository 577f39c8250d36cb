Sign-off 15: make signoff with release 1.3
==========================================

``make signoff`` ran in a fresh clone of commit 154dcb9 with a plain build
folder and an empty home, on 8 threads and ``-j 8``, with ``RELEASES`` at its
default, release 1.3. For its first hour a landing check of commit f3b1231
shared the machine. It built release 1.0 (run 30), ECO 1 (run 42), the spares
(run 46) and ECO 2 (run 49) in turn, then built release 1.3's views, judged
it under ``--release`` and ran its own checks. It took 88 minutes and ended::

    eco2-checks: 17 passed, 1 failed
    releases judged: 1.3
    failed: eco2-checks
    6 passed, 1 failed

Builds
------

============== ================================================= ===========
release        stages (seconds)                                  wall
============== ================================================= ===========
1.0, run 30    synth 9, floorplan 34, place 55, cts 50, route     32 minutes
               938, eco 105, irfix 523, finish 176
1.1, run 42    synth 9, eco1 426, finish 157                      10 minutes
1.2, run 46    spares 45, finish 162                              3 minutes
1.3, run 49    synth 8, eco2 36, finish 150                       3 minutes
============== ================================================= ===========

The route took 938 s against 14 minutes alone, since the landing check's
flow routed at the same time. Each layout's ``final.def`` and ``final.v``
equal those of the working tree byte for byte: releases 1.0 to 1.2 as
sign-off 13 built them at 0d6f6fc, and release 1.3 as run 49 at cef64af.
Release 1.3's GDS equals run 49's in every layer and placement
(``eco/mask_list.py`` on the two streams: no layer differs). The irfix stage
ran with the testbench of commit c029781 and gave run 30's database byte for
byte, as a rebuild of release 1.0 in a separate folder of the working tree
had shown before.

Release 1.3 under --release
---------------------------

::

    PASS  bench        16 of 16 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  electrical   28 of 28 items passed, 467 s
    PASS  slack        63 of 63 items passed, 477 s
    PASS  frozen       14 of 14 items passed, 695 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 719 s
    PASS  power        4 of 4 items passed, 844 s
    PASS  ir           2 of 2 items passed, 1197 s
    PASS  routing      6 of 6 items passed, 1307 s
    PASS  mutants      2 of 2 items passed, 1475 s
    PASS  lvs          11 of 11 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 1609 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1887 s
            note: not a full proof: 1016 of 63030 compare points rest on 20000 random cycles (...)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sepik_smg_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The views passed 16 of 16. ``record`` compared the figures with sign-off
14's and found every one within 2%.

Own checks
----------

17 of the 18 own checks passed: check-scan (16 chains, 18,938 flops, lengths
123 to 1,255), check-reset-x, check-recurrence (7 cycles), check-assertions
(12 runs), check-mutant-tests, check-skew (0.588, 0.427 and 0.326 ns),
check-ir-regions (0.778%), check-ir-bist (1.043% VDD, 0.992% VSS),
check-ir-shift (0.596% at 1.25 times), check-flow-results, check-equiv,
check-eco1-wrap, check-eco2-floorplan, check-eco2-strobe-netlist,
check-eco2-strobe-old, check-eco2-mask-list and check-eco2-mask-list-fault.

check-eco2-scan-faults failed before it reached check-scan: its netlist
doctor stopped with ``re.error: missing < at position 7``, because a
backslash in a net name was taken as a group reference in the replacement.
The fix had been made in the working tree while the check was first run,
and had not been committed. It is commit 2189f49, which changes only
``eco/scan_doctor.py``. In the same clone, fast-forwarded to 2189f49 with its
layouts as they were, ``make eco2-checks`` then passed all 18 in 8 minutes,
and the fault run failed check-scan on the swapped copy as it must::

    check-scan: FAIL, 2 chains differ from those of build/spares/flow/final.v ([8, 11]), and only the insertion of spare_015_flop_1 is allowed
    eco2-checks: 18 passed, 0 failed
