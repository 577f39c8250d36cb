Route 02: the grid's markers gone, the tree spent
=================================================

Runs 11 and 13 routed the design after the grid fix of
``route-01-first-route.rst`` (via index, Via4 cuts under the jumpers, 2 um
between the macros of a pair). Both also moved the clock and reset pins into
the estimate street and the Gram and response buses east of the estimate
block, and both ran with the antenna repair moved ahead of the timing repair
at global route. Synthesis ran again before each, on new RTL.

Run 11's detailed routing converged slowly, at 952 markers after 27
minutes, most of them in channel B beside store row 4 east of the central
street. It was stopped for run 12 (``place-05-store-readers.rst``). Run 13
placed the same settings on the next RTL, with 6% of the die over capacity
after placement and 7% (144% at worst) after the repairs at global route,
and was routed with a 40 minute limit on detailed routing and without the
ECO round (``make finish FINISH_FROM=route DETAILED_ROUTE_SECONDS=2400``).

================================ =============== ===============
figure                           run 10          run 13
================================ =============== ===============
router markers after routing     5,779           19
on the power grid                5,731           12
antenna nets after routing       0               474
WNS / TNS func, slow             -0.649 / -29.7  -1.051 / -80.0
worst hold (fast)                0.043           -0.035
reset recovery, slow             -0.148          -0.337
clk registers, routed            2.406-3.089 ns  2.271-3.315 ns
macro pins from the mean         -0.40 to -0.12  -0.43 to +0.27
skew with the macro pins         0.683 ns        1.044 ns
area, utilization                4.18 mm2, 71%   4.20 mm2, 71%
stage times cts, route, finish   132, 1186, 129  102, 1675, 126 s
================================ =============== ===============

Grid
----

Of the 5,731 markers on VDD and VSS, 12 are left, all on Metal5 along the
north bars (y = 1955 to 1987 um): ten spacing markers and two shorts where a
jumper of one rail meets a via of the other rail. These are the macro grid's
Via4 from the SRAMs' Metal4 supply pins, 2.8 um wide, which ``pdn.tcl``
cleared from beside a jumper by their centre, so a via centred just outside
the 1 um clearance still reached to 0.15 um of the jumper. They now go by
their extent. On the floorplan of the next netlist no Metal5 shape of one
rail comes within 0.6 um of the other rail's 273 jumpers; that has not been
routed yet. The other 7 lie between signal nets: five in
the 2 um gap between the two macros of a pair at the pin edge of store row
3 (x = 2217 um), where the router squeezed wires between the macros'
obstructions, and two at (1924, 1526) um. The pair gaps are now closed to
routing on Metal1 to Metal4 (``macros.tcl``).

Antennas
--------

With the diodes put in before timing repair, the repairs' new wires broke
the rule again and detailed routing left 474 nets over it; run 10, with the
diodes after the repairs, ended with none. The order is back to run 10's.

Clock tree
----------

After the tree stage the registers of ``clk`` spread over 0.419 ns and the
macros led their mean by 0.27 to 0.37 ns. Routed, the latest registers were
the capture registers of one store macro:

::

    u_store.g_half[1].g_antenna[6].u_sram.rd_data[46]$_DFF_P_/CLK   3.315 ns
    u_store.g_half[1].g_antenna[6].u_sram.rd_data[43]$_DFF_P_/CLK   3.315 ns
    ...

Setup repair on the global routes may change the tree a little for a near
miss, and it delayed these capture registers to help their read from the
macro. That moved the miss to the next stage, from the capture registers
through the rotation multiplexers into the Gram units, and put the skew at
1.044 ns against the 0.6 ns limit. The repair steps after the tree stage now
hold the clock nets and their buffers (``hold_clock_trees`` in
``reset_nets.tcl``), as they hold the reset trees.

ECO round
---------

``eco.tcl`` then ran once on run 13's routed database, outside make and
with 10 minutes for detailed routing (``DETAILED_ROUTE_SECONDS=600``), and
the finish steps after it. On extracted wires it resized 105 cells for
setup, among them the AND-OR gate above, and added 1,300 hold buffers for
the 0.1 ns margin:

=========================== =============== ===============
figure (func)               run 13 routed   after the ECO
=========================== =============== ===============
WNS / TNS slow              -1.051 / -79.96 -0.047 / -0.097
reset recovery slow         -0.337          +0.013
worst hold (fast)           -0.035          +0.116
router markers              19              14
antenna nets                474             471
skew with the macro pins    1.044 ns        1.046 ns
=========================== =============== ===============

The worst path left is a store write from the whitener's results into
``g_lane[0].u_lane.u_front_end.st_wr_data[19]`` (-0.047 ns). The bist mode
reads the same, and shift meets setup by 15.37 ns and hold by 0.116 ns. The
ECO holds the clock trees, so the skew stays as routing left it, and it
does not repair antennas. These files are the ones in ``build/flow``.

Not yet run with these fixes: the whole flow with the held clock trees, the
antenna order and the closed pair gaps, and sign-off.
