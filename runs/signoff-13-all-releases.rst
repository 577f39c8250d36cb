Sign-off 13: all three releases judged from one clean checkout
===============================================================

``make signoff RELEASES="1.0 1.1 1.2"`` ran in a fresh clone of commit
0d6f6fc with a plain build folder and an empty home, on 8 threads and
``-j 8``, with no other sign-off on the machine. It built release 1.0 (run
30), ECO 1 (run 42) and the spares (run 46) in turn, then judged each
release under ``--release`` with its views and own checks. The builds took
28, 9 and 3 minutes; the whole run took 144 minutes and ended::

    spares-checks: 15 passed, 0 failed
    releases judged: 1.0 1.1 1.2
    15 passed, 0 failed

Release 1.0
-----------

::

    PASS  slack        63 of 63 items passed, 566 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1454 s
    PASS  lvs          11 of 11 items passed, 1468 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sepik_smg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.058 ns, hold +0.130 ns, power 243.52 mW under the virus, as in
sign-off 09. The views passed 16 of 16, the own checks 9 of 9 (``checks``)
with check-floorplan, check-flow-results and check-equiv. Skew 0.587,
0.426 and 0.325 ns at slow, typical and fast, IR under BIST 1.040% VDD and
0.990% VSS, under shift 0.564% and 0.595% at 1.25 times the power.

Release 1.1
-----------

::

    PASS  frozen       7 of 7 items passed, 668 s
    PASS  slack        63 of 63 items passed, 459 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sepik_smg_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup +0.032 ns, hold +0.128 ns, power 243.74 mW. The views passed 16 of
16 and ``eco1-checks`` 13 of 13, among them check-scan (16 chains, 18,937
flops), check-skew (0.590 ns at slow), check-ir-bist (1.043% VDD) and
check-eco1-wrap on the RTL and the netlist.

Release 1.2
-----------

::

    PASS  frozen       7 of 7 items passed, 664 s
            note: clock_tree: frozen.except allows 252 changes
    PASS  slack        63 of 63 items passed, 457 s
    PASS  lvs          11 of 11 items passed, 1511 s
    PASS  drc          3 of 3 items passed, 1584 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sepik_smg_spares: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup +0.031 ns, hold +0.128 ns, power 243.82 mW, as in sign-off 12. The
views passed 16 of 16 and ``spares-checks`` 15 of 15: check-scan with every
chain equal to ECO 1's and the 252 spare flops off the chains, check-skew
0.588, 0.427 and 0.326 ns, IR 0.778% under the virus, 1.043% and 0.992%
under BIST, 0.566% and 0.597% under shift at 1.25 times, check-spares
(worst 543.4 um, 95% 227.2 um), and both doctored layouts failing it.

In sign-off 12 this step was killed for memory and passed only when run
again alone. Here it passed inside ``make signoff``, so release 1.2 now has
a clean ``make signoff`` of its own.

Landing check
-------------

The last landing check stopped at its first step: its machine had 18 GB
free in the build folder, and ``.ci/run`` asked for 30. A local landing run
of 0d6f6fc (``.ci/run`` in a fresh clone, 39 minutes, 19 passed) left 14.8
GB there, 6 GB of it SPEF files that nothing reads again: the finish
stage's timing report of each mode, check-skew at each corner and the two
IR checks each wrote three of 292 MB. With those deleted once read
(e49af58), a landing run held 9.1 GB at most (sampled every 20 s) and
passed 19 of 19 in 39 minutes. ``.ci/run`` now asks for 12 GB.

Same layouts
------------

Commit e49af58 deletes scratch parasitics once they are read, in the
finish stage's timing reports and in three own checks. The landing check of
e49af58 built release 1.0's flow in another clone, and ``make
spares-layout`` then built ECO 1 and the spares there. The ``final.def``
and ``final.v`` of all three layouts, and release 1.0's ``synth.v``, equal
this run's byte for byte, so the change left every layout as it was. The
GDS files differ only in the dates of their library and cell records
(393 records, checked record by record on release 1.0).

Not checked
-----------

- The kit's extra DRC rules and density, as for every release.
- Sign-off's ``rtl`` check passed on each release with a note that part of
  it is not proved: 1,019 of 62,976 compare points on release 1.0 and
  1,016 of 63,027 on releases 1.1 and 1.2 (the high bits of lane 0's
  whitener partial products) rest on 20,000 random cycles. Its ``equiv``
  check, and check-equiv on each final netlist, passed without such a note.
  The earlier records did not quote this note.
