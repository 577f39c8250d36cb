Sign-off 18: release 1.4 under the release bars
===============================================

``make eco3-signoff-run SIGNOFF_FLAGS=--release`` ran on layout run 50 in
the working tree at commit 94b8f77, right after sign-off 17, with a landing
check of a fresh clone sharing the machine. It took 42 minutes and ended::

    PASS  bench        16 of 16 items passed, 275 s
    PASS  slack        63 of 63 items passed, 913 s
    PASS  frozen       13 of 13 items passed, 936 s
    PASS  drc          3 of 3 items passed, 2060 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 2498 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sepik_smg_eco3: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the run's figures with sign-off 17's in
``runs/signoff.csv`` and found all 20 within its bars. The figures are
sign-off 17's (setup +0.031 ns, hold +0.128 ns, 243.83 mW).

This is not ``make signoff``: the layout was built in the working tree,
not rebuilt from a clean checkout. The landing check's clone of 94b8f77 did
rebuild release 1.0's layout, whose ``final.def`` and ``final.v`` equal the
working tree's byte for byte.
