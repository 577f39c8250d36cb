Route 06: global-route overflow in the store channels (runs 31 to 35)
=====================================================================

Run 30 starts detailed routing from a global route with 4,900 gcells over
the adjusted capacity. Three changes aimed at zero overflow were tried on
the frozen netlist and outline. Each cut the overflow, none reached zero,
and none went into the flow. The trials ran in a separate worktree at
5b70f56 with the changes below, on 8 threads unless noted.

The cause in run 30
-------------------

``flow/congestion.py`` on run 30's report puts 4,191 of the 4,900 gcells in
the horizontal direction, in the store channels (A 1,236, B 1,848) and the
estimate channel (658). The report gives a horizontal capacity of 10 to 28
tracks a gcell there. Metal3 and Metal5 are the only horizontal signal
layers, and the gcells that hold a pair of the grid's Metal5 straps lose
most of their Metal5 tracks. Only 445 of the horizontal gcells ask for
more than 28. The router's own summary says the overflow is against the
adjusted capacity alone::

    [INFO GRT-9010] 5229 gcell edges exceed the adjusted capacity by 8333 tracks; all have free tracks.

The cell rails are stacked straight up to TopMetal1 (``flow/pdn.tcl``), so
a Metal5 strap over a channel feeds no cell. It only spreads current
between the TopMetal1 straps.

Trials
------

- Run 31: the Metal5 straps are taken out of the three channels (57
  straps), which gives the channels about 28 horizontal tracks a gcell. A
  4-thread trial to global route and the full 8-thread run gave equal global
  routes. In that version the straps kept a 1 um end outside the core, and
  the IR repair stage stopped on those ends::

      [WARNING PSM-0038] Unconnected shape on net VDD at (11.000um, 409.030um) - (12.000um, 411.230um), layer: Metal5.
      [ERROR PSM-0069] Check connectivity failed on VDD.

- Run 32: run 31 with the strap ends taken out too. That changed the
  placement, and the timing changed with it.
- Run 33: run 31's straps (with their ends), and the central store street
  widened from 236 to 296 um at the cost of the side streets (177 to 147
  um). What overflow is left in runs 31 and 32 lies at the mouth of the
  central street (channel A at x = 1,000 to 1,500 um, channel B at 1,250
  to 2,000 um) and in the street itself. Run 33 went to global route only,
  on 4 threads.
- Run 34: run 33 in full, with the strap ends taken out.
- Run 35: run 33 with channels A and B at 150 um each, in place of 130 and
  170 um, since channel A then held the most overflow. It went to global
  route only, on 4 threads.

====== ======== =============== ======= ======= ========= =======
run    overflow global route    route   ECO     IR repair kept
       (gcells) WNS / hold      stage   WNS     stage
====== ======== =============== ======= ======= ========= =======
30     4,900    -1.364 / 0.063  757 s   -0.013  passed    release
31     2,271    +0.014 / 0.083  306 s   +0.003  stopped   no
32     3,127    -0.332 / 0.053  329 s   -0.459  passed    no
33     1,475    -1.000 / 0.100  not run not run not run   no
34     1,836    -0.860 / 0.100  495 s   -0.312  stopped   no
35     2,207    -0.740 / -0.325 not run not run not run   no
====== ======== =============== ======= ======= ========= =======

Overflow and global-route timing are taken after the three repair rounds
at global route. The ECO column is the flow's own timing after the ECO,
at slow with capacitance x 1.12. Every routed trial ended with 0 markers
from the router.

What the trials showed
----------------------

- Taking the straps out of the channels roughly halves the overflow, and
  the route stage takes under half the time. Detailed routing reported 10
  passes in run 32, against 25 in run 30.
- The wider central street cuts the overflow to 1,475 to 1,836 gcells. The
  rest stays at the street's mouth in both channels. Equal channels moved
  it into channel B (1,052 gcells) and broke hold at global route.
- Timing after the ECO varies from draw to draw far more than the changes
  explain. Runs 31 and 32 differ only in 1 um strap ends outside the core,
  and they end 0.46 ns apart. Run 32's worst path runs inside lane 1's
  whitener (``solve_s_im[11]`` to ``scale_im_high[21]``, -0.459 ns), with
  an xnor2_1 driving 57 fF at a 0.756 ns edge and a capture clock 0.19 ns
  ahead of the launch. Run 30's draw has no such path.
- The straps carry current, too. The IR repair stage has no Metal5 strap in
  the channels to join new stacks to, so it added none there. On run 32 its
  own map reads a worst drop of 1.185% (estimate block, VSS) against 0.963%
  on run 30, and on run 34 1.121% (lane 0, VDD). Both stay inside the 1.6%
  limit. Run 34's IR repair stage stopped on its own guard, since moving
  the clock buffers raised the skew from 0.445 to 0.471 ns.

None of the three changes reached zero overflow, and each routed draw
ended further from closure than run 30. The flow therefore keeps run 30's
settings, and the item stays in ``signoff/pending`` as ``route-overflow``.
A next attempt would need the store traffic to reach the lanes through
more than the central street's mouth, together with a fix for the
draw-to-draw spread of the ECO's result. Detailed routing clears run 30's
overflow to 0 markers.

The trials' databases were not kept, and sign-off did not run on any of
them.
