Sign-off 14: release 1.3 on run 49
==================================

``make eco2-signoff-run`` (``signoff run signoff/sepik_smg_eco2.toml -j 8
--record``) ran on layout run 49 in the working tree at commit cef64af, with
a landing check of another clone sharing the machine for its last hour. It
took 98 minutes, 80 of them in DRC, whose kit's extra rules run outside
``--release``. It ended::

    PASS  bench        16 of 16 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 446 s
    PASS  electrical   28 of 28 items passed, 544 s
    PASS  slack        63 of 63 items passed, 580 s
    PASS  gatesim      24 of 24 items passed, 907 s
    PASS  clocks       24 of 24 items passed, 972 s
    PASS  power        4 of 4 items passed, 1015 s
    PASS  frozen       14 of 14 items passed, 1027 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  ir           2 of 2 items passed, 1421 s
    PASS  routing      6 of 6 items passed, 1455 s
    PASS  mutants      2 of 2 items passed, 1626 s
    PASS  lvs          11 of 11 items passed, 1780 s
    PASS  rtl          7 of 7 items passed, 2066 s
            note: not a full proof: 1016 of 63030 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_front_end.u_whitener.partial_ii_high[10], ...)
    PASS  drc          3 of 3 items passed, 5868 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sepik_smg_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check (lock, design, size, structure, crossings, antenna,
placement, grid, parasitics, corners, coverage, macros, exceptions,
constrained, sdc) passed too. The kit's extra DRC rules, which no release
run had judged, found nothing in any of their six parts.

The frozen check found no change in ``base_layers``, ``placement``,
``pins``, ``pin_order``, ``outline``, ``ports``, ``clock_tree`` (the new
sink excepted) or the six layers from Via4 up. The goals read 0 cells
added, removed, resized or moved and 38 nets routed again (at most 38).
The mutant draw of release 1.3's configuration caught 27 of 30 and 18 of 20
in control logic.

Release 1.2 and 1.3
-------------------

Release 1.2's figures are sign-off 13's on run 46; release 1.3's are sign-off
14's on run 49, and the own checks' on run 49 in the working tree.

================================= ======================= =======================
figure                            release 1.2 (run 46)    release 1.3 (run 49)
================================= ======================= =======================
setup, slow, every mode           +0.031 ns               +0.031 ns
setup, typical, fast              +1.437, +1.914 ns       +1.437, +1.914 ns
hold, slow, typical, fast         +0.312, +0.221, +0.128  +0.312, +0.221, +0.128
shift setup, slow                 +16.394 ns              +16.394 ns
port registers, clk, slow         within 0.087 ns         within 0.087 ns of the
                                                          mean arrival
power under the virus             243.82 mW               243.83 mW
IR under the virus (sign-off)     0.778%                  0.778%
IR by region, VDD / VSS           0.778% / 0.691%         0.778% / 0.691%
IR under BIST, slow               1.043% / 0.992%         1.043% / 0.992%
IR under shift, at 1.25 x         0.566% / 0.597%         0.566% / 0.596%
skew, slow, typical, fast         0.588, 0.427, 0.326 ns  0.588, 0.427, 0.326 ns
clk sinks (check-skew)            18,878                  18,879
scan chains                       1,254 to 1,255 flops,   1,254 to 1,255 flops,
                                  18,937 in all           18,938 in all
wire                              10,784,326 um           10,785,980 um
vias                              1,244,599               1,244,657
registers in the final netlist    18,937                  18,938
DRC, LVS, electrical, antenna     pass                    pass (DRC with the
                                                          kit's extra rules)
================================= ======================= =======================

The release 1.2 column of port registers is from the report of sign-off
13's run on run 46, and its IR under BIST and shift from sign-off 13's own
checks.

Own checks on run 49
--------------------

These ran one by one with ``make <check>`` and ECO 2's variables, on four
threads, beside sign-off 14: check-scan, check-eco2-scan-faults,
check-eco2-floorplan, check-flow-results, check-eco2-strobe-netlist,
check-eco2-strobe-old, check-eco2-mask-list, check-eco2-mask-list-fault,
check-skew, check-reset-x, check-recurrence, check-equiv, check-eco1-wrap,
check-assertions, check-mutant-tests, check-ir-bist, check-ir-shift and,
after sign-off's IR, check-ir-regions. All passed. ``make eco2-views``
passed 16 of 16 once the pin list reader took the ``+ SPECIAL`` that the
read-back marks on the supply pins. ``make eco2-checks`` as one target runs
in ``make signoff``, recorded in sign-off 15.
