Route 03: run 14 and the causes behind sign-off 03
==================================================

Run 14 is ``make flow`` on the frozen RTL with the grid, antenna and hold
fixes of route-02. It routed with no router marker and no antenna
violation, and the flow's own reports read setup -0.020 ns and hold
+0.127 ns after the ECO round. Sign-off 03 on the same layout read setup
-1.521 ns, found both rails in pieces and, in sign-off 02 before it, the
DRC deck had 8,020 M2.b and 792 NW.b1 markers. Runs 15 to 18 were stopped
before routing as each cause below was found, and run 19 carries all the
fixes.

Rows cut off under the supply bars
----------------------------------

Sign-off's grid check listed about 2,000 cut-off pins per rail (the list is
capped), and the grid check of the layout tool on the floorplan database
found 3,082 VDD and 2,420 VSS shapes cut off. They lie only under the
north, centre and south bars (y 11 to 100, 900 to 1100 and 1950 to 2000 um).
Where a bar crosses a strap of the other rail, the strap is bridged on
Metal5, and the Metal4 cut of every rail stack under that jumper was
removed, since a single cut under a Metal5 shape that wide breaks the via
rules. The rows there then had no way up for that rail.

``pdn.tcl`` now draws a Metal4 strap over each column of those stacks to the
nearest whole stack above and below the jumper: 400 straps, and the grid
check of the floorplan finds no shape cut off.

Macro seams
-----------

Every M2.b marker of sign-off 02 sat on one of three lines, y = 269.27,
673.73 and 1629.18 um, and the NW.b1 markers at 1555 to 1703 um. These are
the seams where two macros were placed back to back with no gap (estimate
rows E1 and E2, E3 and E4, store rows 2 and 3). The SRAMs' Metal2 ends
0.03 um inside their outline, so two of them stand 0.06 um apart, and their
n-wells come closer than the 1.8 um of NW.b1. ``floorplan.py`` now keeps
``MACRO_PAIR_GAP`` (2 um) back to back too.

Tie-high tree
-------------

Synthesis leaves one tie-high cell for the reset pins of all 16,799 flops
without a reset. Placement buffered that net into a die-wide tree of
buffers and inverters, which gave the worst slew of sign-off 03 (6.166 ns
at a reset pin against 2.507) and made every flop look reset to the scan
script, so the chains still ended on flops without reset. ``place.tcl`` now
runs ``repair_tie_fanout`` before placement: 18,045 tie cells were
inserted and 14,286 of them merged with a neighbour's, and ``scan.py``
ends every chain on a flop whose reset pin is driven. The scan script also
skipped the 25,574 components written with a ``SOURCE`` attribute.

Routed timing against sign-off
------------------------------

The worst path of sign-off 03 runs from ``u_store.read_half_history[2]``
to ``u_resp_reader.group[58]`` through a net that the router took on a
detour of several millimetres (0.84 pF):

::

     2  931.4349    0.1516    0.2906    5.4060 ^ load_slew38357/X (sg13g2_buf_8)
     2   23.6572    0.7487    2.9333    8.3393 v _109567_/Y (sg13g2_o21ai_1)
                                       -1.5210   slack (VIOLATED)

The flow's quick timing extraction put the same stage at 0.95 ns, because
it leaves out the resistance of the wire. A full extraction with the kit's
rules and sign-off's via resistance read -1.067 ns, and with the
capacitance scaled by 1.12 at slow, as sign-off does for the nominal rules,
-1.637 ns on the same endpoint. The ECO round and the final reports now
take that extraction (``extract.tcl``, ``scale_spef.py``).

The same extraction moved the clock arrivals from 1.3 to 1.9 ns to 2.5 to
3.3 ns, and ``check-skew`` from 0.580 to 0.735 ns at slow. Two buffers at
the ends of long branches (a buf_2 after a 0.37 pF net, a buf_1 after a
0.29 pF one) added about 0.3 to 0.47 ns each. The tree now uses buffers of
drive 4 and up, and the estimates take the vias at 20 ohm a cut
(``set_rc.tcl``). At the tree stage of run 19 the spread with the macro
pins is 0.362 ns, against 0.418 ns in run 15.

Recovery into the register side's reset synchronizer
----------------------------------------------------

``rst_n`` is budgeted against ``clk`` (3.25 ns), and its path into
``u_reg_port.u_core_reset_sync`` fell under the core-period bound on
``clk`` to ``reg_clk`` crossings, which left nothing for the wire
(recovery -0.101 ns). That reset is asynchronous to ``reg_clk`` and is
released by the synchronizer, so it is now bounded by one ``reg_clk``
period.

Figures
-------

====================== ================ ====================================
item                   run 14           after the fixes
====================== ================ ====================================
grid, cut-off shapes   3,082 VDD,       none (floorplan of run 16)
                       2,420 VSS
M2.b, NW.b1 markers    8,020 and 792    seams 2 um apart (run 19)
                       (sign-off 02)
worst slew             6.166 ns         tie cells (run 19)
setup, flow's report   -0.020 ns        full extraction, -1.637 ns on run 14
setup, sign-off        -1.521 ns        run 19
skew with macro pins   0.735 ns         0.362 ns at the tree stage of run 19
====================== ================ ====================================

Not checked here: whether the ECO round closes the detoured nets. Sign-off
04 on run 19 then read -0.172 ns, with one new detour left by the ECO round
(``signoff-04-run19.rst``).
