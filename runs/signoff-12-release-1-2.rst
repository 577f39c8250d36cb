Sign-off 12: release 1.1 under the release bars, and release 1.2
================================================================

ECO 1 under ``--release``
-------------------------

``signoff run signoff/sepik_smg_eco1.toml -j 8 --release`` ran in the fresh
clone of sign-off 11, brought to commit 93d3e77 (records only, so every
stage stayed up to date), on run 42. It took 29 minutes::

    PASS  frozen       7 of 7 items passed, 646 s
    PASS  slack        63 of 63 items passed, 519 s
    PASS  drc          3 of 3 items passed, 1510 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sepik_smg_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` compared sign-off 11's figures and passed, so release 1.1 now
also passes the release bars. The mutant draw of a release run left three
survivors (a store macro's BIST write enable, the BIST engine's drain
state, lane 0's front-end clock gate enable), all in release 1.0's logic,
and caught enough to pass.

Release 1.2
-----------

``make signoff`` ran in a fresh clone of commit 57660db with a plain build
folder, on 8 threads and ``-j 8``, with the default ``RELEASES=1.2``. It
rebuilt release 1.0 (run 30), ECO 1 (run 42) and the spares (run 46), each
stage's DEF and netlist equal byte for byte to those of the working tree,
then built the spared layout's views and judged release 1.2. The flow took
32 minutes, ECO 1 and the spares 12, and the whole run 73.

The sign-off step ``spares-signoff-run`` was killed by the kernel for
memory after 22 checks had passed (ir at 1,322 s), while another sign-off
shared the machine, so the run ended ``5 passed, 1 failed``. The same
target ran again alone in the same clone, on the same layout::

    PASS  frozen       7 of 7 items passed, 717 s
            note: clock_tree: frozen.except allows 252 changes
    PASS  slack        63 of 63 items passed, 696 s
    PASS  lvs          11 of 11 items passed, 1663 s
    PASS  drc          3 of 3 items passed, 1715 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sepik_smg_spares: 30 passed; not applicable: lock, rebuilt, levels, faults

(``make spares-signoff-run SIGNOFF_FLAGS=--release``, 31 minutes; a second
attempt before it was killed the same way after sdc). Release 1.2 is
commit 57660db.

The own checks of the spared layout passed 15 of 15:

======================= ==================================================
check                   result on run 46
======================= ==================================================
check-scan              16 chains, 18,937 flops, 123 to 1,255 a chain,
                        every chain equal to ECO 1's, flop for flop; 252
                        spare flops off the chains
check-reset-x           no X on control outputs, RTL and netlist
check-skew              0.588 ns slow, 0.427 typical, 0.326 fast (0.6)
check-ir-regions        worst 0.778%
check-ir-bist           VDD 1.043%, VSS 0.992% at slow
check-ir-shift          VDD 0.453%, VSS 0.477% (0.566%, 0.597% at 1.25 x)
check-equiv             final netlist equal to the patched RTL, 34 s
check-eco1-wrap         65,534, 65,535, 0, 1 on the RTL and the netlist
check-spares            84 groups, worst 543.4 um, 95% 227.2 um
check-spares-faults     both doctored layouts fail the check
check-spares-floorplan  chains within one flop, pins, macros and outline
======================= ==================================================

The recurrence, assertion, mutant-test and flow-results checks passed as
well. The views passed their 16 checks. ``check-scan`` was also seen to
fail with ``--same-as`` release 1.0's netlist (13 chains differ, since ECO
1 put its 16 registers into them).

Before and after the spares
---------------------------

=============================== ================= =================
figure                          release 1.1       release 1.2
                                (run 42)          (run 46)
=============================== ================= =================
setup, slow                     +0.032 ns         +0.031 ns
hold, fast                      +0.128 ns         +0.128 ns
shift setup, slow               +16.40 ns         +16.39 ns
power, virus                    243.74 mW         243.82 mW
IR, virus (VDD)                 0.778%            0.778%
IR, BIST (VDD / VSS)            1.043% / 0.991%   1.043% / 0.992%
IR, shift at 1.25 x (VSS)       0.596%            0.597%
skew, slow                      0.590 ns          0.588 ns
cell area                       2.3693 mm2        2.4025 mm2
wire length                     10.718 m          10.784 m
=============================== ================= =================

No decap cell was removed, since the design has none; the spares took
2,756 fill cells' sites.

Not checked
-----------

- The kit's extra DRC rules and density, as for the earlier releases.
- A spare used by a real fix; the metal-only trial (``trial-01-metal-only.rst``)
  was made on a development layout of the stage (run 44), not on run 46.
- Releases 1.0 and 1.1 were rebuilt bit for bit by this run but not judged
  again; ``RELEASES="1.0 1.1 1.2"`` judges all three.

