Spares 1: spare cells on release 1.1's database
================================================

Release 1.2 adds 84 groups of spare cells to ECO 1's routed database (run
42), so that a fix after tapeout can be made in metal alone
(``spares/README.rst``). Runs 43 to 46 were made on the working tree with
``make spares-layout`` on 8 threads; run 46 is the release candidate.

.. image:: images/spares-01-groups.png

The picture shows run 46 with the signal wires hidden, so that the 2,268
spare and tie cells (green) show against the other cells. The store band's
groups sit in the channels' ends and in the streets, since the middle of
each channel and the central street overflowed in global route.

What went wrong on the way
--------------------------

- Run 43 let the placer legalize each group from one point. The flops need
  35 free sites in a row, which the fill leaves only here and there, so 272
  cells moved more than 12 rows and one flop landed 290 um from its group.
  From run 44 on, the stage places each cell itself, widest first, in the
  nearest free run of sites that is wide enough.
- Run 43 also kept groups out of the whole store and estimate channels. That
  left channel cells up to 837 um from a group (run 44 with a 50 um margin:
  still 837 um in the store band). Run 45 kept out only the gcells that
  overflowed in the release's global route, with a 20 um margin, and the
  worst distance fell to 448 um.
- At sign-off, run 43 read -0.039 ns of setup slack on ECO 1's read
  multiplexer (``taken_addr[2]`` to ``core_rdata[6]``, +0.038 ns on release
  1.1), and run 45 +0.002 ns. The groups in the register file's squares
  landed on the wires of that path, and detailed routing moved them. Run 46
  keeps every group 30 um away from the 732 cells on paths with less than
  0.15 ns of setup slack in release 1.1's timing, and reads +0.031 ns.

Runs
----

===== ============================================ ====== ========= ======== ======== ======
run   change                                       groups flow WNS  sign-off rerouted worst
                                                                    setup    nets     um
===== ============================================ ====== ========= ======== ======== ======
43    channels kept out, placer legalizes           71    -0.015    -0.039   3,137    n/a
44    own placement, overflow kept out, 50 um       82    -0.008    +0.031   1,510    837
45    overflow kept out, 20 um                      88    -0.026    +0.002   n/a      448
46    near-critical cells kept out, 30 um           84    -0.006    +0.031   1,745    543
===== ============================================ ====== ========= ======== ======== ======

Flow WNS is the stage's own timing at slow (capacitance x 1.12), sign-off
setup is ``signoff run --only frozen,slack`` on the finished layout, and
rerouted nets come from its ``frozen`` check against run 42. The worst
distance is ``check-spares`` from any logic cell to its nearest complete
group. Hold was +0.128 ns at sign-off on every run, and no run moved,
resized or removed a release cell.

Run 46
------

84 groups of 20 spares (1,680 cells, 1.5% of the synthesis's 111,758
cells) and 588 tie cells, 33,225 um2 in all, on sites that 2,756 fill cells
held (145,082 fill cells before, 142,326 after). No decap cell was in the
design, so none was removed. ``check-spares`` reads:

============== =========== ====== ======== ========
region         logic cells groups worst um 95% um
============== =========== ====== ======== ========
register file        7,305     10    193.8    161.4
south strip         12,084      7    247.4    191.3
estimate block      48,503     24    272.8    207.8
lanes               44,879     23    267.0    196.6
store band          24,290     20    543.4    381.2
all                137,061     84    543.4    227.2
============== =========== ====== ======== ========

So every logic cell has a group holding every kind within 550 um, and 95% of
them within 230 um. The store band is the far case: its cells in the
overflowing middle of channels A and B are up to 543 um from the groups at
the channel ends and in the side streets.
