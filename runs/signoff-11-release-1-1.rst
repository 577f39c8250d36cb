Sign-off 11: release 1.1, make signoff from a clean checkout of 8307c06
=======================================================================

``make signoff`` ran in a fresh clone of commit 8307c06, with a plain build
folder and the machine's tools, on 8 threads and ``-j 8``. It took 188
minutes and ended ``11 passed, 0 failed``. It rebuilt release 1.0's layout
(run 30, every stage equal to the committed run), then built ECO 1 on it
(run 42), and judged both.

Release 1.0
-----------

``signoff run signoff/sepik_smg.toml`` ended::

    SIGNOFF PASS sepik_smg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with the figures of sign-off 09 (setup +0.058 ns, hold +0.130 ns, 243.52 mW).
The own checks passed 9 of 9, and check-floorplan, check-flow-results (the
flow's -0.008 ns listed as ``flow-slack``) and check-equiv passed as well.

Release 1.1 (ECO 1, run 42)
---------------------------

The ECO stage gave the layout of run 41 again (``eco1.def`` equal byte for
byte): 237 gates and 16 registers added, 16 registers rewired, 255 dead
gates removed, and the register check of the patched netlist against the
patched synthesis passed on 65,536 patterns. The views were built and
passed their 16 checks, the pin order included. Then::

    SIGNOFF PASS sepik_smg_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    setup_slack_ns=0.031654 hold_slack_ns=0.128 power_mw=243.74 synth_cells=1.1176e+05
    cells_added=727 cells_removed=255 cells_resized=0 cells_moved=0 nets_rerouted=5300

``frozen`` passed all 7 items (ports, pin order, pins, outline, placement
with the 255 removed gates excepted, clock tree with the 16 added registers
excepted, no unused exception). ``goals`` passed 7 of 7. ``drc`` took 70
minutes and found nothing. ``record`` wrote the ECO's 18 figures to
``runs/signoff.csv`` and compared none, so the ECO configuration has not
run under ``--release`` yet.

The own checks of the ECO layout passed 13 of 13:

======================= ==================================================
check                   result on run 42
======================= ==================================================
check-scan              16 chains, 18,937 flops, 123 to 1,255 a chain
check-reset-x           no X on control outputs, RTL and netlist
check-skew              0.590 ns slow, 0.428 typical, 0.326 fast (0.6)
check-ir-regions        worst 0.778%
check-ir-bist           VDD 1.043%, VSS 0.991% at slow
check-ir-shift          VDD 0.453%, VSS 0.477% (0.566%, 0.596% at 1.25 x)
check-eco1-wrap         65,534, 65,535, 0, 1 on the RTL and the netlist
check-equiv             final netlist equal to the patched RTL, 24 s
check-eco1-floorplan    chains within one flop, pins, macros and outline
======================= ==================================================

The recurrence, assertion, mutant-test and flow-results checks passed as
well. Slack at slow per mode (func and bist) and the worst paths:

======================================================= ========= =========
path                                                     run 30    run 42
======================================================= ========= =========
worst setup (lane 0 ``st_rd_addr[7]`` to a store address) +0.058   +0.032
``taken_addr[2]`` to ``core_rdata[6]`` (new read mux)    n/a       +0.038
``sent_toggle`` to ``slot_count[15]`` (new counter)      n/a       +0.057
hold at fast                                             +0.130    +0.128
======================================================= ========= =========
