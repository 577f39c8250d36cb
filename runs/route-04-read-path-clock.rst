Route 04: SRAM reads, the clock tree and the scan ports (runs 21 and 22)
=======================================================================

Run 21 is run 20 made again on a new machine from e2cf035 (the locked die
area is the only change), on 8 threads. Its flow figures equal run 20's to
the last digit. ``signoff run ... --only slack,electrical`` on a copy of it
gave setup -0.181 ns at slow in func and bist (29 endpoints, TNS -1.98 ns),
hold +0.137 ns at fast, and one open electrical item, the scan ports.

What run 21 showed
------------------

The worst endpoints at sign-off were a clock gate enable and the reads of
one store macro::

    g_lane[0].u_lane.u_gram_gate.u_gate/GATE                     -0.181
    u_store.g_half[1].g_antenna[5].u_sram.rd_data[10]$_DFF_P_/D  -0.178
    u_store.g_half[1].g_antenna[5].u_sram.rd_data[9]$_DFF_P_/D   -0.159
    u_store.g_half[1].g_antenna[5].u_sram.rd_data[0]$_DFF_P_/D   -0.143

- Only 794 of the 1,280 read nets had their capture register moved in front
  of the pin. Timing-driven global placement had already put buffers on the
  other 486, so the move, which looks for a single D-pin load, skipped them.
  One such register sat 270 um north of its macro, behind four inv_8
  (0.45 ns).
- The tree was 19 buffers deep at its deepest, with 3.05 ns mean insertion
  after the tree stage and 3.3 to 4.0 ns once extracted. A macro clock pin
  and its capture registers met only near the top of it, so the 5% derate
  acted on about 3 ns of clock on each side of every read.
- The four lane clock gates were clocked at 1.5 to 2.0 ns, under subtrees of
  about 1.5 ns. An enable launched from a register at 3.1 ns loses that
  difference, which is what the gate enable miss is.
- Chains are stitched after ``buffer_ports``, so ``scan_in[15]`` and
  ``scan_out[13]`` to ``scan_out[15]`` met logic unbuffered.

Fixes in run 22
---------------

- ``place.tcl`` holds the 1,280 read nets from the start of placement, so no
  buffer lands on them, moves every capture register to its pin after global
  placement and keeps it there (FIRM) after legalization.
- ``cts.tcl`` builds a branch for each SRAM clock port before the tree: a
  buf_16 in front of the clock pin drives the clock and BIST clock pins and
  one buf_4 for each eight capture registers. The tree is then built below
  with a 0.2 ns skew limit and leaf clusters of at most 60 um. The macro lead
  is now the leaf buffer (0.17 ns after the tree stage), so the negative
  latency on the macro pins and ``-latency_as_skew`` are gone.
- ``place.tcl`` puts a buf_4 on every scan port after the chains are
  stitched.

Tree trials, all from run 21's placement and judged after the tree stage
before timing repair (slow corner, placement parasitics):

===== ================================================ ======= ======= =======
trial change                                           mean    spread  macros
                                                       (ns)    (ns)    (ns)
===== ================================================ ======= ======= =======
run21 stock tree, 0.2 ns latency on macro pins         3.055   0.258   -0.17
e1    macro branches, stock tree at 0.4 ns skew        2.597   0.383   -0.28
e2    e1 and an own 16-tap H-tree from the clk pin     3.09    2.423   n/a
e3    e1 with 500 um between tree buffers              3.323   0.320   n/a
e4    e1 with 300 um between tree buffers              3.638   0.325   n/a
e5    e1 at 0.2 ns skew                                2.738   0.360   -0.18
e6    e5 with leaf clusters of 60 um at most           2.847   0.277   -0.19
run22 e6 with every read net held (the flow)           2.536   0.330   -0.17
===== ================================================ ======= ======= =======

Spread counts the macro pins. Macros is the mean macro pin against the mean
register.

The H-tree (e2) failed. Its 16 taps served 13 to 1,077 sinks, each tap got
its own tree, and the tree builder did not balance those trees against each
other or against the four lane clock gates, which carry 11,000 of the 18,830
registers behind them. Making it work needs the taps padded by hand and the
gates fed from the trunk at a depth that matches their subtrees. We did not
do that in this run. Longer distances between tree buffers (e3, e4) made the
tree slower. Run 22's tree is 0.5 ns shallower than run 21's, and its gates
are clocked at 1.06 to 1.35 ns.

Run 22: the routed result
-------------------------

Run 22 kept every read in budget (the flow's extraction gives a read of
``u_store.g_half[0].g_antenna[4]`` +0.56 ns, with 0.287 ns taken back by
reconvergence pessimism removal), but its ECO ended at -1.546 ns, far behind
run 21.
The capture registers now sit at the pins, so their outputs cross the
channels and streets to the lanes, and the repair at global route undid
itself::

    [INFO RSZ-9930] The repair is taken back (WNS 0.130, TNS 0.0, area +0.7%): it cost hold slack.

Hold repair then left -2.614 ns. On its tree, single trials at global route
gave:

============================================== ========= ==========
repair at global route (run 22's tree)         WNS (ns)  TNS (ns)
============================================== ========= ==========
one round, as in the flow                      -2.614    -209.2
one round, setup keeps the buffers             -1.158    -38.1
hold repair first                              -2.614    -209.2
two rounds, buffers kept                       -0.528    -8.4
two rounds, buffers kept, no buf_1 or buf_2    -0.139    -0.6
============================================== ========= ==========

Each round reroutes the nets that it touched, and in the crowded store
channels many take detours that only the next round sees. The worst path
that run 22 ended with is such a net: a buf_2 of the ECO into 0.70 pF with a
2.2 ns edge.

Runs 23 and 24
--------------

Run 23 takes three rounds at global route without buffer removal and without
buf_1 or buf_2 (in the ECO too), and gives every clock level above the
leaves the wide rule. Run 24 adds the router's own repair settings
(``tools/pnr_settings.tcl``): area priced at 20 times the default, since
the repairs of run 23 stopped on that price with 63% of the core free, and
the ends within reach closed. Sign-off's ``--only slack,electrical`` judged
runs 21, 23 and 24:

=========================== =========== =========== ===========
item                        run 21      run 23      run 24
=========================== =========== =========== ===========
setup after the tree (flow) -0.159      +0.179      +0.339
setup, ECO (flow)           -0.309      -0.482      -0.306
TNS, ECO (flow)             -23.81      -35.31      -38.18
hold, ECO (flow)            +0.107      +0.116      +0.112
setup, sign-off             -0.181      -0.259      -0.100
endpoints, sign-off         29          43          25
TNS, sign-off               -1.98       -3.73       -0.78
recovery, sign-off          met         -0.178      met
electrical, sign-off        scan ports  1 cap pin   pass
check-skew, slow            0.607       0.728 (1)   0.587
mean clock arrival, slow    3.20        2.60        2.39
=========================== =========== =========== ===========

(1) From the finish stage's arrival report; check-skew was not run on run
23.

Run 24's misses at sign-off are a sequencer phase bit into the store
address registers (-0.100 ns, through an o21ai_1 with a 1.94 ns edge into
130 fF) and the Gram accumulators of lane 1 behind ``read_row[0]`` (-0.085
ns).

What did not work:

- An own H-tree (e2 above).
- The router's clock tree repair on run 23's routed tree took the skew from
  0.728 to 0.647 ns, but by delaying the early part: the mean arrival rose
  from 2.60 to 3.07 ns, setup fell from -0.482 to -0.548 ns and hold from
  +0.116 to +0.001 ns. It is not in the flow.
- More repair rounds at global route did not converge: run 23 read -1.134,
  -0.610 and -1.352 ns after its three rounds, run 24 -1.528, -1.492 and
  -1.364 ns.

Global routing still ends with overflow (4,900 to 4,972 gcells over
capacity in runs 22 to 24, worst 1.46 to 1.54 in the store channels'
horizontal tracks), and detailed routing clears it to 0 markers in 10 to 20
minutes. The cause is the horizontal run of about 150 signals a macro along
the channels to the streets; the outline is fixed, so the remedy is in the
streets and channel widths, which these runs did not change.

Run 25 held data slews under 40% of the limit in every repair at global
route and in the ECO (``repair_design -slew_margin 60``), for the 1.94 ns
edge on run 24's worst path. Its global route ended at -1.347 ns, but the
first ECO round resized 466 cells, added 290 buffers and then 1,285 hold
buffers, and the detailed route after it left 26 shorts, on which the
extraction stopped (RCX-0577). The margin is not in the flow.

Run 26 is run 24 with the branch cells renamed (``clock_branch_N_A_driver``
and so on). Sign-off 05 on run 24 found the 192 branch nets without
parasitics, because each net had the name of its driving cell and the
extraction's name map held both.
