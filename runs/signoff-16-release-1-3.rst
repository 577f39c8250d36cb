Sign-off 16: make signoff at the release commit
===============================================

``make signoff`` ran again in a fresh clone of commit 2189f49, release 1.3,
with a plain build folder and an empty home, on 8 threads and ``-j 8``, with
``RELEASES`` at its default (1.3). For its first eight minutes the rerun of
the own checks in sign-off 15's clone shared the machine. It took 69
minutes and ended::

    eco2-checks: 18 passed, 0 failed
    releases judged: 1.3
    7 passed, 0 failed

The builds took 24 minutes for release 1.0 (route 756 s, irfix 358 s), then
ECO 1, the spares and ECO 2. The four layouts' ``final.def`` and ``final.v``
equal sign-off 15's byte for byte, and so those of sign-off 13 and run 49.
Release 1.3 under ``--release``::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  slack        63 of 63 items passed, 463 s
    PASS  frozen       14 of 14 items passed, 617 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  rtl          7 of 7 items passed, 1468 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sepik_smg_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The views passed 16 of 16, and all 18 own checks passed, check-eco2-scan-faults
among them. DRC under ``--release`` leaves out the kit's extra rules, which
sign-off 14 ran on the same layout, and density.
