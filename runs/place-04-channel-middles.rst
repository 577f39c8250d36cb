Placement 07 to 10: channel middles and the estimate street
===========================================================

After run 8 the overflow lay in store channel B, east to west, and along
the estimate street. All four runs below use the estimate block of
``place-03-estimate-block.rst`` and the same global-route adjustments (0.3,
0.2, 0.1 and 0.1 on Metal2 to Metal5) except run 7, which kept those of run 6.

Run 7: density cap over whole channels (failed)
-----------------------------------------------

Run 7 capped each channel (both store channels and the estimate channel) at
40% cell density with partial placement blockages, to keep the lane logic
that had moved into them in run 6 out. The cap also pushed the capture
registers away from their macros. Setup repair after placement began at
-13.8 ns and ended at -1.889 ns on a store read:

::

    The worst path runs from u_store.g_half[0].g_antenna[4].u_sram.u_macro/A_CLK
    to u_store.g_half[0].g_antenna[4].u_sram.rd_data[46]$_DFF_P_/D, with slack -1.889.

The run was stopped after placement, and the cap was taken out again.

Run 9: soft blockages in the channel middles
--------------------------------------------

A capture register must sit at its macro's pins, and a register in the
middle of a channel serves nothing there but costs the wires that run along
it. Run 9 keeps a 40 um band along both pin edges of each store channel
free for the port logic and puts a soft blockage over the rest, with
channel A at 130 um and B at 170 um. The placer then leaves the middles to
the wires, and repair buffers can still go there. Channel B's horizontal
overflow halved (3,060 to 1,592 gcells), but the taller store band squeezed
the lane band over the estimate block, and the estimate street and the
macros beside it filled up (3,400 gcells over E1 to E4 vertically).

We counted the nets that cross each pair of estimate rows in run 9's placed
DEF: 476 across E1 and E2 and 496 across E3 and E4. A 100 um street has
about 417 tracks on Metal2 and Metal4, and fewer than that once the
adjustments are taken, so the street needs about twice the width.

Run 10: a 200 um estimate street
--------------------------------

Run 10 widened the street between the estimate columns to 200 um and
changed nothing else. The router now expects most of such a die to close:

::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can
    fill, up to 145% near (691.2, 532.8) um. With 6017 tracks over 115% and 40
    gcell edges short of free tracks (0.6 tracks a crowded gcell), most such
    dies close.

======================= ============ ============ ============ ============
figure                  run 7        run 8        run 9        run 10
======================= ============ ============ ============ ============
store channels A, B     130, 170 um  100, 130 um  130, 170 um  130, 170 um
channel cells           capped 40%   free         middles soft middles soft
estimate street         100 um       100 um       100 um       200 um
die over capacity       not routed   11%          11%          9%
peak demand                          233%         212%         145%
gcells over capacity                 11,257       12,383       6,804
store channel B, horiz.              3,060        1,592        1,607
estimate street, vert.               923          1,064        1,032
over the macros, vert.               3,938        4,678        68
WNS func (slow)         -1.889       0.000        -0.145       -0.059
area, utilization       70.5%        4.04, 68%    4.06, 69%    4.08, 69%
======================= ============ ============ ============ ============

The worst paths of runs 9 and 10 are store reads from the macro clock pin
into the capture register (-0.145 and -0.059 ns), which the clock tree's
0.3 ns lead of the macros is there to give back. The RTL changed between
runs 9 and 10 as well (synthesis ran again).

In run 10 the largest rests are store channel B (1,607 gcells, worst 1.38),
the estimate channel (1,183) and the estimate street (1,032, worst 1.31).
