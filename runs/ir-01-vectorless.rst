IR 01: first vectorless estimate
================================

``make ir`` ran on the run 3 placement (two lanes) at the slow corner
(1.08 V), with every input toggling at 0.1 per cycle and activity propagated,
and the five feed points of each rail as the only sources. It serves only to
plan the grid; sign-off takes the virus run's activity.

======= ========== =========== ============ ==========
rail    power      average     worst        worst %
======= ========== =========== ============ ==========
VDD     0.106 W    3.41 mV     9.49 mV      0.88
VSS     0.106 W    3.12 mV     14.9 mV      1.38
======= ========== =========== ============ ==========

The worst points on both rails are the lanes' clock gate cells
(``g_lane[0].u_lane.u_gram_gate``, ``g_lane[1].u_lane.u_fe_gate``) and the
cells beside them. Before the clock tree a gate drives all its flops' clock
pins itself, so the whole gated clock's switching lands on one cell. These
figures will move once the tree spreads that current.

The plan expects 0.3 to 0.4 W under the virus. Static drop scales with the
current, so at 0.35 W the VSS worst case would read about 4.5%, against the
1.6% limit, although most of that is the clock gate artifact above. VSS reads
worse than VDD because its bars lie inside the VDD bars at the north and south
edges. The next grid step is to measure the drop after the clock tree, and to
split the bars' 1.6% between TopMetal1 and Metal5 from that run.
