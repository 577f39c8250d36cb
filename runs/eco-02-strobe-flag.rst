ECO 2: FLAGS.STROBE by metal alone
===================================

Release 1.3 adds FLAGS bit 6, STROBE, which records a timeslot strobe seen
while memory BIST runs (``doc/interface.rst``, section "Register port").
The RTL change is a patch in ``eco/eco2`` on ECO 1's patched copy. The
layout change is made on release 1.2's spared layout (run 46) with its spare
cells and metal alone, as it would be after release 1.2's base masks exist:
nothing is added, removed, resized or moved, fill included. The method and
the files are in ``eco/README.rst``, section "ECO 2".

Runs 47 to 49 are ``make eco2-layout`` in the working tree on release
1.2's layout as sign-off 13 built it. Run 47 put the change in the register
file's own group, and run 48 left two nets one load over the fanout limit;
neither was kept (below). Run 49 is the layout of release 1.3.

The patch
---------

``eco/eco2/patch.txt`` is the patch as written, one line per pin. In short:

================== =========== =============================================
spare cell         function    pins
================== =========== =============================================
spare_015_flop_1   FLAGS[6]    D next, CLK ``clknet_leaf_218_clk``, RESET_B
                               ``net40714`` (flags[4]'s reset), SCE
                               ``net55582``, SCD ``_000014_``
                               (``u_seq.fe_est_half``), Q flag
spare_015_inv_1    flags_write A ``_029649_`` (its complement)
spare_015_nand2_3  keep        ~(flags_write & ``net23588`` (wdata[6]))
spare_015_nand2_2  bist_running ~(``_003490_`` & ``_003541_``)
spare_015_aoi22_1  ~next       ~(flag & keep | ``strobe_pin`` & bist_running)
spare_015_inv_2    next        to D
spare_015_inv_3    ~flag
spare_015_nor2_1   read term   ~(``_029596_`` (~address) | ~flag)
spare_015_buf_1    driver      265 um west to spare_005
spare_005_buf_2    driver      125 um on to spare_004
spare_004_mux2_1   hold term   ``net84553`` (acting) ? read term :
                               ``core_rdata[6]``
================== =========== =============================================

Two cells of release 1.2 change pins: ``eco1_171309_`` (the read
multiplexer's last a22oi) takes the hold term on A1 and A2, which carried
``~acting`` and ``core_rdata[6]``, and ``u_seq.load_est_half`` takes the
flag on SCD.

Nets found and built
--------------------

``make eco2-terms`` simulated release 1.2's netlist on 65,536 random
register values and listed the nets that carry each term of the change
(``eco/eco2/terms.txt``):

================ ============================================= =============
term             nets that carry it (equal, or complement)     taken
================ ============================================= =============
strobe_pin       ``strobe_pin``; complement ``_003401_``       found
bist_running     ``_003542_``, ``_029595_``                    built: both
                                                               have Metal5
                                                               wire
FLAGS address    ``_029597_``; complement ``_029596_``         found, as the
                                                               complement
flags_write      complement ``_029649_``                       found
wdata[6]         ``u_reg_file.taken_wdata[6]`` and 17 copies   found
                                                               (``net23588``)
acting           ``u_reg_file.acting`` and 21 copies           found
                                                               (``net84553``)
acting & address none                                          built
================ ============================================= =============

Layout
------

The stage moved 37 pins on 11 spare cells and 2 other cells, made 11 new
nets and routed 38 nets again, with 143,841 nets held as special wiring::

    metal-nets: 37 pins moved on 11 spare cells and 2 other cells, 11 new nets, 27 nets to route again (11 tie nets, 3 over a pin: _004458_ _004459_ _047060_), wired up to routing level 4, in 1 s
    metal-def: 143841 nets held as special wiring, 27 routed again and 11 new, 37 pins moved, in 16 s
    trial: read and routed in 13 s, marker report of 0 bytes, 0 wiring faults

The 38 nets are the 13 that gain or lose a pin, the 11 new ones, the 11 tie
nets that lose a pin of a used spare, and 3 neighbours whose Metal1 or
Metal2 wire lay over a spare output that gains a net. They now hold
1,654 um more wire, on Metal2 to Metal4 with Via1 to Via3, and the Via1
landings touch Metal1. The stage took 36 s and the finish stage 163 s on 8
threads. The longest new net is the read term west of ``spare_015``
(277 um, on Metal3).

The layers that differ from release 1.2's GDS (``doc/masks_release_1_3.txt``,
written by ``make eco2-mask-list``)::

    layer              gds   removed     added
    Metal1           8/0          28        39
    Metal2          10/0         431       500
    Via1            19/0          28        39
    Via2            29/0         162       184
    Metal3          30/0         390       502
    Via3            49/0          44        69
    Metal4          50/0          70       114
    layers that differ: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4

Via4, Metal5, TopVia1 and TopMetal1 keep every shape, so the power grid is
untouched, and every cell below the top and every placement is equal.

.. image:: images/eco2-patch-region.png

The picture (``make eco2-picture``) shows x 30 to 500 um and y 870 to 1,130
um: the used spares are marked in green, and the nets that the patch made or
changed in yellow. ``spare_015`` is at the lower right, and ``spare_004``
beside the read multiplexer at the left.

Timing at the change
--------------------

``make eco2-paths`` on run 49, in the flow's own timing (slow for setup,
fast for hold, the same in func and bist):

=============================================== ======== =======
pin                                             setup    hold
=============================================== ======== =======
spare_015_flop_1/D                              +1.357   +0.280
spare_015_flop_1/SCD (shift mode)               +39.035  +0.171
spare_015_flop_1/RESET_B (recovery, removal)    +3.476   +0.883
u_reg_file.core_rdata[6]/D                      +0.009   +0.477
u_seq.load_est_half/SCD (shift mode)            +38.981  +0.186
=============================================== ======== =======

``core_rdata[6]`` read +0.011 ns on release 1.2 in the same timing, so the
register-port path keeps its margin: the flag enters through the hold pair
of its last gate. The flow's timing of the whole layout is release 1.2's,
-0.006 ns setup (the store address register in ``signoff/pending``) and
+0.130 ns hold.

Spares left
-----------

In the 13 groups over the register file and the sequencer (``make
eco2-spares-left``, x 12 to 520 um, y 780 to 1,220 um):

======== ================= ===== =====
kind     cell              left  used
======== ================= ===== =====
aoi21    sg13g2_a21oi_1       13     0
aoi22    sg13g2_a22oi_1       38     1
buf      sg13g2_buf_2         24     2
flop     sg13g2_sdfrbpq_1     35     1
inv      sg13g2_inv_1         36     3
mux2     sg13g2_mux2_1        12     1
nand2    sg13g2_nand2_1       37     2
nor2     sg13g2_nor2_1        25     1
oai21    sg13g2_o21ai_1       13     0
xnor2    sg13g2_xnor2_1       13     0
======== ================= ===== =====

What failed on the way
----------------------

- The first table joined the flag's gates to the nets that the net finder
  listed first. Six of them had Metal5 wire (both bist_running nets, the
  FLAGS address net ``_029597_``, the wdata[6] copy ``net23576``, the clock
  leaf ``clknet_leaf_233_clk`` and ``u_reg_file.flags[5]``), so routing them
  again would have changed Via4 and Metal5 as well. The stage now fails on
  such a net, and the table takes nets wired on Metal4 and below.
- Run 47 put the flag in ``spare_017``, beside the FLAGS registers, and
  stitched it after ``u_code_bank.window[1][4][0]``. It routed 42 nets clean
  and met timing, but the floorplan check failed: every chain within 120 um
  of the register file holds 1,255 flops, and that chain went to 1,256
  against 1,254 for the shortest. Run 48 moves the flag and its gates to
  ``spare_015``, on a chain of 1,254.
- Run 48 took the clock leaf, reset net and scan enable of
  ``u_seq.load_est_half`` and ``u_reg_file.flags[5]``. Each already drove 8
  loads, and the first sign-off run on it failed ``electrical`` with
  ``clkbuf_leaf_220_clk/X`` and ``rebuffer40702/X`` at 9 against at most 8
  (the scan enable net, at 9 loads by the stage's count, was not among the
  pins that sign-off reported). The stage
  now fails on a net that would pass 8 loads, and run 49 takes the nearest
  nets with room.
- In ``spare_015``, ``nand2_1``'s output lies under ``net27249``, which has
  Metal5 wire; the stage refused it, and ``nand2_3`` is used.
- The floorplan check counted a used spare flop on a chain as an error
  ("0 scan flops are on no chain"), since it left all spare flops out of the
  expected set. It now counts a spare flop with the others once it is on a
  chain.
- The fault run's netlist doctor first failed on backslashes in net names
  (a regular expression replacement); it now substitutes the text as it is.
