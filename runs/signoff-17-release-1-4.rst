Sign-off 17: release 1.4 on run 50
==================================

``make eco3-signoff-run`` (``signoff run signoff/sepik_smg_eco3.toml -j 8
--record``) ran on layout run 50 in the working tree at commit 19aa2f4, with
the own checks of release 1.4 sharing the machine for its first 25 minutes.
Run 50 stands on releases 1.0 to 1.3 rebuilt in this session from a plain
build folder (45 minutes on 8 threads). It took 100 minutes, most of them in
DRC, whose kit's extra rules run outside ``--release``. It ended::

    PASS  bench        16 of 16 items passed, 225 s
    PASS  slack        63 of 63 items passed, 764 s
    PASS  frozen       13 of 13 items passed, 775 s
    PASS  ir           2 of 2 items passed, 1297 s
    PASS  lvs          11 of 11 items passed, 1631 s
    PASS  mutants      2 of 2 items passed, 1762 s
    PASS  rtl          7 of 7 items passed, 2237 s
            note: not a full proof: 1018 of 63030 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_front_end.u_whitener.partial_ii_high[10], ...)
    PASS  drc          3 of 3 items passed, 5990 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sepik_smg_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check (lock, design, size, structure, equiv, placement,
crossings, coverage, grid, antenna, parasitics, electrical, corners, macros,
gatesim, power, exceptions, clocks, constrained, sdc, routing) passed too.
The six parts of the kit's extra DRC rules logged no marker. The wells
part's database holds 1,552 NW.b1 markers, 194 in each of the eight
back-to-back store macros of rows 2 and 3 and none outside a macro (their
centres mapped onto the macro boxes of run 50's DEF). That is the count of
run 26 (``drc-01-sram-contents.rst``). Sign-off treats the SRAMs as black
boxes, so they do not count against DRC, and their cause inside the kit's
macro layouts was not traced.

The frozen check found no change in ``base_layers``, ``placement``,
``pins``, ``pin_order``, ``outline``, ``ports``, ``clock_tree`` or the six
layers from Via4 up. The goals read 0 cells added, removed, resized or moved
and 17 nets routed again (at most 17). The bench ran twelve runs, with the
close case at the end of ``test=banks``. The mutant draw caught 27 of 30
and 20 of 20 in control logic. Its three survivors are the ones that
``tb/README.rst`` lists and check-mutant-tests kills, and the draw put no
mutant in the changed lines.

Release 1.3 and 1.4
-------------------

================================= ======================= =======================
figure                            release 1.3 (run 49)    release 1.4 (run 50)
================================= ======================= =======================
setup, slow, func and bist        +0.031 ns               +0.031 ns
setup, typical, fast              +1.437, +1.914 ns       +1.437, +1.914 ns
hold, slow, typical, fast         +0.312, +0.221, +0.128  +0.312, +0.221, +0.128
port registers, clk, slow         within 0.087 ns         within 0.087 ns
power under the virus             243.83 mW               243.83 mW
IR under the virus, VDD / VSS     0.778% / 0.691%         0.778% / 0.691%
coverage, lines and branches      98.9%, 98.0%            98.9%, 98.0%
cells by sign-off's count         103,168                 103,239
synthesized cells                 111,536                 111,261
wire                              10,785,980 um           10,786,494 um
registers in the final netlist    18,938                  18,938
DRC, LVS, electrical, antenna     pass                    pass (DRC with the
                                                          kit's extra rules)
================================= ======================= =======================

Release 1.3's column is sign-off 14's. The synthesized count is that of
each ECO's own synthesis of its patched RTL, which the ``equiv`` check
compares with the layout's netlist; the layout keeps release 1.3's cells.
Sign-off counts cells without buffers and ties, and its count of 103,239
against 103,168 was not traced further.

Own checks on run 50
--------------------

``make eco3-checks`` with a copy of ECO 3's sources of its own (so that
sign-off's copy stayed untouched) passed 17 of 18 checks beside the
sign-off run. check-ir-regions failed because sign-off had not yet written
its IR files, and passed when run again after them (worst 0.778% of 1.2 V).
check-skew read 0.588, 0.427 and 0.326 ns at slow, typical and fast,
check-ir-bist VDD 1.043% and VSS 0.992% at slow, check-ir-shift VDD 0.453%
and VSS 0.477% (0.596% at 1.25 x). ``make eco3-views`` passed 16 of 16.
