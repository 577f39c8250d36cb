Runs
====

These are the runs of ``sepik_smg`` that decided something. Each was made
with ``make`` on 8 threads, and its figures come from the reports in
``build/flow/reports``. Timing is at the slow corner with 5% OCV and 0.2 ns
setup uncertainty. After placement it is taken with ideal clocks, and hold
there is shown only as a marker for the clock tree stage. After routing it
is taken on extracted wires behind the tree, and hold is the worst of both
corners. Overflow is the share of the die over global routing capacity and
the worst demand; after placement it comes from a global route made only to
measure it, after routing from the route itself. DRC is the router's count
of markers after detailed routing.

====== ======== ========== ========= ======== ======== ================ ===== ================
run    RTL      stage      WNS func  TNS func hold     overflow         DRC   area
====== ======== ========== ========= ======== ======== ================ ===== ================
synth1 4 lanes  synthesis  -0.91 est n/a      n/a      n/a              n/a   2.923 mm2 cells
run 1  4 lanes  placement  -0.338    -5.247   -0.684   14%, peak 331%   n/a   5.40 mm2, 69%
run 2  4 lanes  placement  -0.122    -1.432   -0.691   17%, peak 400%   n/a   5.39 mm2, 69%
run 3  2 lanes  placement  -0.116    -0.880   -0.671   15%, peak 229%   n/a   4.06 mm2, 69%
run 4  2 lanes  placement  -0.145    -4.690   -0.711   17%, peak 229%   n/a   4.07 mm2, 69%
run 5  2 lanes  placement  0.000     0.000    -0.692   14%, peak 212%   n/a   4.05 mm2, 69%
run 6  2 lanes  placement  0.000     0.000    -0.694   11%, peak 213%   n/a   4.07 mm2, 69%
run 7  2 lanes  placement  -1.889    n/a      n/a      not measured     n/a   70.5%
run 8  2 lanes  placement  0.000     0.000    -0.735   11%, peak 233%   n/a   4.04 mm2, 68%
run 9  2 lanes  placement  -0.145    -0.659   -0.725   11%, peak 212%   n/a   4.06 mm2, 69%
run 10 2 lanes  placement  -0.059    -0.059   -0.666   9%, peak 145%    n/a   4.08 mm2, 69%
run 10 2 lanes  routed     -0.649    -29.700  0.043    8%, peak 149%    5,779 4.18 mm2, 71%
run 11 2 lanes  placement  0.000     0.000    -0.655   9%, peak 170%    n/a   4.07 mm2, 69%
run 12 2 lanes  placement  -0.305    -13.861  -0.692   30%, peak 1898%  n/a   4.10 mm2, 69%
run 13 2 lanes  placement  0.000     0.000    -0.668   6%, peak 142%    n/a   4.07 mm2, 69%
run 13 2 lanes  routed     -1.051    -79.958  -0.035   7%, peak 144%    19    4.20 mm2, 71%
run 13 2 lanes  ECO        -0.047    -0.097   0.116    n/a              14    4.21 mm2, 71%
run 14 2 lanes  placement  -0.123    -2.049   n/a      not kept         n/a   n/a
run 14 2 lanes  ECO        -0.020    n/a      0.127    n/a              0     4.17 mm2, 70%
run 19 2 lanes  placement  -0.078    -0.543   -0.727   not measured     n/a   4.06 mm2, 69%
run 19 2 lanes  route      -0.672    -22.852  0.079    n/a              n/a   4.20 mm2, 71%
run 19 2 lanes  ECO        -0.236    -29.900  0.129    n/a              0     4.21 mm2, 71%
run 20 2 lanes  route      -0.725    -30.360  -0.094   n/a              n/a   4.21 mm2, 71%
run 20 2 lanes  ECO        -0.309    -23.811  0.107    n/a              0     4.23 mm2, 71%
run 21 2 lanes  ECO        -0.309    -23.811  0.107    n/a              0     4.23 mm2, 71%
run 22 2 lanes  placement  0.000     0.000    -0.701   n/a              n/a   4.06 mm2, 69%
run 22 2 lanes  tree       0.179     0.000    0.100    n/a              n/a   4.17 mm2, 70%
run 22 2 lanes  route      -2.614    -209.248 0.042    4,972 gcells     n/a   4.18 mm2, 70%
run 22 2 lanes  ECO        -1.546    -62.292  0.116    n/a              0     4.22 mm2, 71%
run 23 2 lanes  tree       0.179     0.000    0.100    n/a              n/a   4.17 mm2, 70%
run 23 2 lanes  route      -1.352    -131.443 0.075    4,911 gcells     n/a   4.26 mm2, 72%
run 23 2 lanes  ECO        -0.482    -35.311  0.116    n/a              0     4.26 mm2, 72%
run 24 2 lanes  placement  0.000     0.000    -0.676   n/a              n/a   4.07 mm2, 69%
run 24 2 lanes  tree       0.339     0.000    0.100    n/a              n/a   4.16 mm2, 70%
run 24 2 lanes  route      -1.364    -51.787  0.063    4,900 gcells     n/a   4.26 mm2, 72%
run 24 2 lanes  ECO        -0.306    -38.178  0.112    n/a              0     4.27 mm2, 72%
run 25 2 lanes  route      -1.347    n/a      0.036    n/a              n/a   n/a
run 26 2 lanes  ECO        -0.306    -38.178  0.112    4,900 gcells     0     4.27 mm2, 72%
run 27 2 lanes  IR repair  -0.306    -38.178  0.112    n/a              0     4.27 mm2, 72%
run 28 2 lanes  IR repair  -0.306    -38.187  0.112    n/a              0     4.27 mm2, 72%
run 29 2 lanes  ECO        -0.339    -12.648  0.129    n/a              0     4.24 mm2, 71%
28a    2 lanes  ECO        -0.095    -1.750   0.132    n/a              0     n/a
28g    2 lanes  ECO        -0.013    -0.013   0.132    n/a              0     n/a
run 30 2 lanes  route      -1.364    -51.787  0.063    4,900 gcells     n/a   4.26 mm2, 72%
run 30 2 lanes  ECO        -0.013    -0.013   0.132    n/a              0     n/a
run 30 2 lanes  IR repair  -0.008    -0.008   0.132    n/a              0     4.27 mm2, 72%
run 31 2 lanes  route      0.014     0.000    0.083    2,271 gcells     n/a   4.22 mm2, 71%
run 31 2 lanes  ECO        0.003     0.000    0.129    n/a              0     n/a
run 32 2 lanes  route      -0.332    -2.796   0.053    3,127 gcells     n/a   4.28 mm2, 72%
run 32 2 lanes  IR repair  -0.459    -3.531   0.135    n/a              0     4.29 mm2, 72%
run 33 2 lanes  route      -1.000    -52.557  0.100    1,475 gcells     n/a   4.24 mm2, 72%
run 34 2 lanes  route      -0.860    -7.590   0.100    1,836 gcells     n/a   4.25 mm2, 72%
run 34 2 lanes  ECO        -0.312    -2.036   0.129    n/a              0     n/a
run 35 2 lanes  route      -0.740    -20.993  -0.325   2,207 gcells     n/a   4.23 mm2, 71%
run 36 ECO 1    ECO        -1.794    n/a      0.125    n/a              n/a   n/a
run 37 ECO 1    ECO        -0.013    -0.014   0.131    n/a              0     n/a
run 38 ECO 1    ECO        -0.013    -0.015   0.131    n/a              0     n/a
run 39 ECO 1    ECO        -0.038    -0.052   0.131    n/a              0     4.27 mm2, 72%
run 40 ECO 1    ECO        -0.049    n/a      0.131    n/a              0     n/a
run 41 ECO 1    ECO        -0.005    -0.008   0.130    n/a              0     4.27 mm2, 72%
run 42 ECO 1    ECO        -0.005    -0.008   0.130    n/a              0     4.27 mm2, 72%
run 43 ECO 1    spares     -0.015    -0.042   0.130    n/a              0     n/a
run 44 ECO 1    spares     -0.008    -0.018   0.130    n/a              0     4.31 mm2, 73%
run 45 ECO 1    spares     -0.026    -0.055   0.130    n/a              0     n/a
run 46 ECO 1    spares     -0.006    -0.008   0.130    n/a              0     4.31 mm2, 73%
run 47 ECO 2    metal      -0.006    -0.008   0.130    n/a              0     4.31 mm2, 73%
run 48 ECO 2    metal      -0.006    -0.008   0.130    n/a              0     4.31 mm2, 73%
run 49 ECO 2    metal      -0.006    -0.008   0.130    n/a              0     4.31 mm2, 73%
run 50 ECO 3    metal      -0.006    -0.008   0.130    n/a              0     4.31 mm2, 73%
====== ======== ========== ========= ======== ======== ================ ===== ================

Run 14's ECO figures come from the flow's quick extraction; from run 19 on,
the route and ECO rows are taken on a full extraction scaled to the corner
(``extract.tcl``), which sign-off agrees with to about 0.06 ns. Run 14's
other reports were lost with the machine that held them. The route rows are
at global route.

Times are in ns. Area is cells and macros as placed, and the share of the
core they fill. The bist mode reads as func in every run, and shift passes
with over 14 ns to spare (run 1: 14.78, run 2: 17.50, run 3: 15.50, run 4:
15.14, run 10 routed: 15.19, run 13 routed: 15.38).

- ``synth-01-first-counts.rst``: cells and flops for LANES 2 to 5 and by
  unit, and the reset inputs named in synthesis.
- ``place-01-reset-recovery.rst``: runs 1 and 2, the reset tree that timing
  repair had strung out.
- ``place-02-estimate-street.rst``: runs 2 and 3, routing congestion and the
  east street in the estimate rows.
- ``ir-01-vectorless.rst``: the first IR estimate of the grid, on run 3.
- ``place-03-estimate-block.rst``: runs 4 to 8, the nets that cannot cross
  the estimate rows, and the estimate block that replaced them.
- ``place-04-channel-middles.rst``: runs 7 to 10, the density cap that broke
  the store reads, the channel middles and the 200 um estimate street.
- ``route-01-first-route.rst``: run 10 through routing, the grid's DRC
  markers and the timing after the tree.
- ``place-05-store-readers.rst``: run 12, a region for the Gram units that
  shut every other cell out of the lane band.
- ``route-02-grid-and-clock.rst``: runs 11 and 13, the grid after its fix,
  the antenna order and the clock tree that repair spent.
- ``route-04-read-path-clock.rst``: runs 21 to 23, the SRAM reads, a clock
  branch per SRAM port, the tree trials and the repair rounds at global
  route.
- ``route-05-liberty-useful-skew.rst``: runs 28 to 30, the Liberty that
  sign-off reads, the ECO trials on run 28's route and the useful skew.
- ``route-06-channel-overflow.rst``: runs 31 to 35, three attempts at a
  global route without overflow (Metal5 straps out of the channels, a wider
  central street, equal channels), none kept.

Runs 1 and 2 placed four lanes at 62% with the die limit lifted on the
command line (``DIE_AREA_LIMIT=8000000``), since that netlist gives a 7.95 mm2
die. Run 3 is the two-lane RTL, whose die is 6.02 mm2, within the limit.
Run 4 is ``make flow`` on the same RTL after scan chain 15 was budgeted
against ``reg_clk``. Synthesis saw a slightly different SDC, and the placement
that followed moved TNS from -0.88 to -4.69 ns, so a spread of that size
between runs of one netlist is to be expected before the clock tree. Its
worst path is in the whitener, from ``u_whitener.results[0][37]`` through the
operand select and the multiplier into ``partial_ii_low[19]`` (28 cells,
-0.145 ns); the SRAM read captures follow at -0.116 ns.

Runs 5 to 10 rebuilt the floorplan from the router's congestion report (see
the records above). Overflow in runs 5, 6 and 8 to 10 is read with
global-route layer adjustments, so it is not comparable with runs 1 to 4. The
RTL changed under them (the bus inputs are now registered at their pins).
Run 7 was stopped after placement. Run 10 was routed with the global route's
overflow allowed and without the ECO round (``make finish FINISH_FROM=route
GLOBAL_ROUTE_CONGESTION=1``). Run 11 was stopped in detailed routing and run
12 in the clock tree stage. Run 13 was routed without the ECO round and with
40 minutes for detailed routing (``make finish FINISH_FROM=route
DETAILED_ROUTE_SECONDS=2400``). The ECO round then ran on its routed
database outside make, with 10 minutes for detailed routing, and the finish
steps after it; those ``final.def``, ``final.gds``, ``final.odb`` and
``final.v`` are the ones in ``build/flow``.

Run 13 after the ECO round (supply nets hidden):

.. image:: images/route-13-layout.png

Floorplan check
---------------

``make check-floorplan`` passes on the placed DEFs of runs 3 and 4 (core
2976.00 x 1984.50 um, die 6.02 mm2, 62.0% at the floorplan, 16 chains of 81
to 1,241 flops) and fails on runs 1 and 2 on the die area alone.

Early sign-off
--------------

``make early`` on run 3's placed DEF gave SIGNOFF PARTIAL, with lock, sdc,
constrained and exceptions passing.

Whole sign-off runs
-------------------

- ``signoff-01-first-whole-run.rst``: the run 10 layout with the RTL of
  3180329; stopped in the DRC deck once run 13 had replaced the layout.
- ``signoff-02-run13.rst``: the run 13 layout with the frozen RTL (51c2862).
- Sign-off 03 judged run 14 and found the causes in ``route-03-grid-ties-extraction.rst``;
  its DRC deck had not finished when the machine running it was shut down,
  and its reports went with it.
- ``signoff-04-run19.rst``: the run 19 layout, and run 20 after it.

- ``signoff-06-run26.rst``: the run 26 layout (d407488), SIGNOFF OPEN on
  setup alone (-0.100 ns); sign-off 05 on run 24 was stopped once its
  parasitics check had failed.
- ``signoff-07-run28.rst``: ``make signoff`` from a clean checkout of
  402ee1e, which rebuilt run 28; SIGNOFF OPEN on setup alone (-0.100 ns),
  IR 0.812% after the IR repair stage.
- ``signoff-08-run30.rst``: the whole run with the release bars on run 30;
  29 checks pass, and record failed on the figures recorded from sign-off 06.
- ``signoff-09-release.rst``: ``make signoff`` from a clean checkout of
  b1fda51, which rebuilt run 30; SIGNOFF PASS and every own check passing.
  Release 1.0 (tag ``v1.0``).
- ``drc-01-sram-contents.rst``: the kit's DRC deck on run 30's GDS with
  the SRAM layouts inside, and the NW.b1 markers of run 26.
- ``signoff-10-release-bars.rst``: ``signoff run --release`` on run 30
  after sign-off 09; SIGNOFF PASS, with ``record`` passing against sign-off
  09's figures.
- ``eco-01-slots-register.rst``: ECO 1, the SLOTS register, on run 30's
  database (runs 36 to 42), and what each trial showed.
- ``signoff-11-release-1-1.rst``: ``make signoff`` from a clean checkout of
  8307c06; run 30 again and run 42 (ECO 1), both SIGNOFF PASS, every own
  check passing. Release 1.1.
- ``spares-01-spare-cells.rst``: the spare cells on run 42's database (runs
  43 to 46), the placement and keep-outs, distances by region.
- ``trial-01-metal-only.rst``: a metal-only change on the spared layout,
  with every other net's wiring held. Not released.
- ``signoff-12-release-1-2.rst``: ``signoff --release`` on run 42 (ECO 1),
  and ``make signoff`` from a clean checkout with release 1.2 judged.
- ``signoff-13-all-releases.rst``: ``make signoff RELEASES="1.0 1.1 1.2"``
  from a clean checkout of 0d6f6fc; runs 30, 42 and 46 rebuilt and each
  SIGNOFF PASS under ``--release``, every own check passing.
- ``eco-02-strobe-flag.rst``: ECO 2, FLAGS.STROBE from release 1.2's spare
  cells by metal alone (runs 47 to 49): the patch, the nets found and
  built, the layers that differ, timing at the change and what failed.
- ``releases.rst``: the figures of releases 1.0 to 1.3 as the README gave
  them while each was the newest.
- ``signoff-14-release-1-3.rst``: ``signoff run signoff/sepik_smg_eco2.toml
  --record`` on run 49; SIGNOFF PASS with the kit's extra DRC rules, and
  release 1.2's figures beside release 1.3's.
- ``signoff-15-release-1-3.rst``: ``make signoff`` from a clean checkout of
  154dcb9; runs 30, 42, 46 and 49 rebuilt byte for byte, release 1.3 SIGNOFF
  PASS under ``--release``, 17 of 18 own checks, and 18 of 18 after the scan
  fault run's fix.
- ``signoff-16-release-1-3.rst``: ``make signoff`` from a clean checkout of
  2189f49; the same four layouts, release 1.3 SIGNOFF PASS under
  ``--release`` and 18 of 18 own checks. Release 1.3.
- ``eco-03-close.rst``: ECO 3, CONTROL.CLOSE from release 1.3's spare cells
  by metal alone (run 50): the case, the patch, the layout stage, timing at
  the change and what failed.
- ``signoff-17-release-1-4.rst``: ``signoff run signoff/sepik_smg_eco3.toml
  --record`` on run 50; SIGNOFF PASS with the kit's extra DRC rules, the own
  checks of release 1.4, and release 1.3's figures beside release 1.4's.
- ``signoff-18-release-1-4.rst``: ``--release`` on run 50 in the working
  tree; SIGNOFF PASS with the record within sign-off 17's bars. Release 1.4.

Run 21 is run 20 made again on a new machine. Run 25 stopped in the ECO,
whose extraction refused 26 shorts. Run 26 is ``make flow`` at d407488. Run 27
is ``make flow`` after 9f19c90 with the IR repair stage as it stood during
the run; that stage kept no stack and no clock buffer move, so its layout
is run 26's. Run 28 is ``make flow`` at d67ba2b, made by the landing check:
its IR repair stage kept 671 stacks and no clock buffer move.

Run 29 is ``make flow`` at 0073673, with the platform's Liberty from
synthesis on. Rows 28a and 28g are ECO trials on run 28's route with the
platform's Liberty, 28a with the ECO as it stood and 28g with useful skew
(``route-05-liberty-useful-skew.rst``, which also has the trials between).
Run 30 is ``make flow`` at ae97d1d: run 28's route bit for bit, then the
ECO of 28g, the IR repair stage (2,055 stacks, 32 clock buffers moved) and
the finish. From run 30 on, the routed stages time with the platform's
Liberty, as sign-off does.

Runs 31 to 35 are trials on the frozen netlist in a separate worktree at
5b70f56, with the changes that ``route-06-channel-overflow.rst`` describes.
Runs 33 and 35 went to global route only, on 4 threads. Runs 31 and 34
stopped in the IR repair stage, so their last rows are the ECO's.

Runs 36 to 41 are ECO 1 (the SLOTS register) on run 30's database, made
in the working tree; their rows are the flow's timing after the ECO's finish
stage (``eco-01-slots-register.rst``). Run 42 is the ECO of the release
run (sign-off 11), equal to run 41; it is release 1.1.

Runs 43 to 46 add the spare cells to run 42's database, made in the working
tree; their rows are the spare stage's own timing, and from run 44 on the
stage places every spare itself (``spares-01-spare-cells.rst``). Run 46 is
release 1.2.

Runs 47 to 49 are ECO 2 (FLAGS.STROBE by metal alone) on run 46's database,
made in the working tree; their rows are the flow's timing after the finish
stage, with every cell and fill of run 46 in place (``eco-02-strobe-flag.rst``).
Run 47 put the change beside the register file and lengthened a chain that
was already the longest, and run 48 left two nets one load over the fanout
limit. Run 49 is release 1.3.

Run 50 is ECO 3 (CONTROL.CLOSE by metal alone) on run 49's database, made
in the working tree, with every cell and fill of run 49 in place
(``eco-03-close.rst``). It is release 1.4.

``signoff.csv`` is written by ``signoff run --record`` and holds the figures
of sign-off 09 for release 1.0, of sign-off 11 for ECO 1, and of the spared
layout (run 46) from ``signoff run signoff/sepik_smg_spares.toml --record``
without DRC, which sign-off 12 then compared with, of release 1.3 (run
49) from sign-off 14, and of release 1.4 (run 50) from sign-off 17.
