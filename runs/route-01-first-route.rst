Route 01: the first routed layout
=================================

Run 10 went from its placement through the clock tree, routing and the
final checks with ``make finish FINISH_FROM=route GLOBAL_ROUTE_CONGESTION=1``.
The global route after timing repair still had 8% of the die over capacity
(149% at worst), and the router expected most of it to close. It did: the
signal wires reached zero violations in the ninth round of detailed routing.

========== ======= ===================================================
stage      time    result
========== ======= ===================================================
cts        132 s   setup +0.007 ns, hold +0.100 ns on estimated wires
route      1186 s  global route, repair, antennas, fill, detailed route
finish     129 s   extraction, three modes, ``final.def``, ``final.gds``
========== ======= ===================================================

Clock tree
----------

The tree of ``clk`` has 18,838 register sinks and the 64 macro clock pins.
On estimated wires the registers arrived 2.409 to 2.826 ns after the clock
pin (mean 2.769 ns), and the macro pins 0.244 to 0.361 ns ahead of that mean,
so 0.418 ns of skew in all. Routed and extracted, the registers spread from
2.406 to 3.089 ns (0.683 ns), and the macros led the mean by 0.12 to
0.40 ns.
The hold margin of 0.1 ns at the fast corner took 2,057 hold buffers behind
the tree and 1,354 more at global route.

Detailed routing
----------------

The router's last check counts fixed wires too, and found 5,779 markers:

================== ========== ======= ================================
rule               layer      count   between
================== ========== ======= ================================
Minimum Cut        Via4       1,818   VDD
Short              TopMetal1  1,546   VDD and VSS
Min Width          TopMetal1  1,018   VDD
Metal Spacing      TopMetal1  1,001   VDD
Short              Metal5     322     VDD and VSS
Metal Spacing      Metal5     26      VDD, VSS
Metal Spacing      Metal1-4   48      two store macros of a pair
================== ========== ======= ================================

All but 48 lie on the power grid. ``pdn.tcl`` indexes the grid's vias by
net and 20 um column before it cuts straps for the TopMetal1 bars. The index
was built with ``dict lappend`` on two keys, which appends the column number
and the entry to one flat list per net, so a later lookup found only the
last via of each column. The vias inside the cut stretches stayed: their
TopMetal1 landings (10 x 1.26 um) are the shorts, slivers and spacing
markers, and their Metal5 landings the Metal5 shorts inside the other
rail's jumpers. Where a rail stack passes through a 10 um Metal5 jumper,
its single Via4 cut breaks the rule that wider Metal5 needs two cuts.
The remaining 48 markers lie in the 0.16 um gap between the two macros of
each store pair, whose Metal1 to Metal4 obstructions stand too close.

Fix: the index is an array keyed by net and column, the rail stacks under a
jumper lose their Via4 cut, and the two macros of a pair stand 2 um apart
(``MACRO_PAIR_GAP``). These go into run 11.

Timing
------

On extracted wires, ``func`` missed setup by 0.649 ns (TNS -29.7 ns) and met
hold by 0.043 ns. The worst path runs from the store's half select through
the half and rotation multiplexers into a lane's Gram unit:

::

    Startpoint: u_store.read_half_history[2]$_DFF_PP0_
    Endpoint: g_lane[0].u_lane.u_gram.own_word[16]$_DFFE_PP_
       3.047   clock network delay (launch)
       5.778 ^ _112272_/Y (sg13g2_a22oi_1)   slew 1.900, load 0.147 pF
       9.004   data arrival time
       2.327   clock network delay (capture)
      -0.649   slack (VIOLATED)

The launch clock arrives 0.72 ns after the capture clock, and a small
AND-OR gate drives 0.147 pF with a 1.9 ns edge. Both are for the ECO stage
(skew repair of the routed tree, and repair of slew on extracted wires),
which this run skipped. The reset recovery from ``u_core_reset`` into the
store's port registers missed by 0.148 ns, on the reset tree that the repair
steps hold. Antennas: 414 on the global routes, none after detailed routing.

Not checked in this run: the ECO stage, the KLayout DRC of ``final.gds``, LVS
and sign-off.
