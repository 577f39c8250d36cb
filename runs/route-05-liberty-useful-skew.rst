Route 05: the flow's Liberty, and useful skew in the ECO (runs 28 to 30)
======================================================================

Sign-off 06 on run 26 left setup at -0.100 ns at slow on 26 endpoints. The
flow read the same layout at -0.306 ns, and its ECO had stopped there. Run
28 is run 26 with the IR repair stage, and its route is the same database
(a clean checkout of 402ee1e rebuilt it bit for bit on 8 threads), so the
trials below all start from run 28's ``route.odb`` and run the ECO alone.
Each was judged with ``signoff run ... --only slack,electrical`` on a DEF
written from its ECO database.

Why the flow and sign-off disagreed
-----------------------------------

Sign-off times the standard cells with the platform's Liberty (revision
0.1.3). The flow read the kit's own (revision 0.1.4), which is slower for
weak gates driving large loads. The same run 26 layout, timed by the flow
on its own extraction:

=========================================== ========= ==========
timing                                      WNS (ns)  TNS (ns)
=========================================== ========= ==========
flow, kit Liberty, capacitance x 1.12        -0.306    -38.19
flow, platform Liberty, capacitance x 1.00   +0.059     0.00
flow, platform Liberty, capacitance x 1.12   -0.149     -2.78
sign-off 06                                  -0.100     -0.81
=========================================== ========= ==========

Sign-off does not scale the extraction by corner, but its extraction of
this layout reads 5 to 11% more capacitance than the flow's (the clock root
196 fF against 178 fF, the long sequencer net 130 fF against 117 fF). The
flow keeps its 1.12 factor at the slow corner and is then about 0.05 ns
more pessimistic than sign-off, which is the side we want.

Run 29 took the platform's Liberty from synthesis on. The netlist changed a
little, the placement came out worse and the ECO ended at -0.339 ns (TNS
-12.6 ns), with misses spread over lane 0's Gram multipliers, the sequencer
into the store addresses and the store reads into both Gram units. The
flow therefore keeps the kit's Liberty up to routing, which reproduces run
28's route, and the ECO, the IR repair stage and the finish time with the
platform's (``SIGNOFF_LIBS`` in ``flow/settings.mk``).

ECO trials on run 28's route
----------------------------

======= =================================================== ========= ========= ==================
trial   change                                              flow WNS  sign-off  sign-off electrical
======= =================================================== ========= ========= ==================
28a     ECO as it stood, platform Liberty                   -0.095    -0.049    port buffers
28b     the router's own repair of routed designs           -0.305    -0.258    load, port buffers
28c     28a with the lane Gram clock trees left free         -0.095    n/a       n/a
28d     28a at the router's higher effort                    -0.095    n/a       n/a
28e     useful skew, nine registers, no fanout bound         +0.005    +0.070    fanout, port buffers
28f     useful skew under the fanout limit, port buffers     -0.043    -0.010    pass
28g     28f with a copy of a full driver                     -0.013    +0.062    pass
======= =================================================== ========= ========= ==================

- 28a closed the sequencer path (the o21ai_1 into 130 fF now has a buffer)
  but stopped at lane 1's accumulators, 13 endpoints at sign-off. Its
  repair also took out the buffers behind ``scan_in[3]`` and
  ``scan_in[7]``, which the electrical check failed.
- 28b's repair read +0.141 ns on its own extraction, which is the
  unscaled one, and sign-off found -0.258 ns and three pins over the load
  limit. It is not used.
- 28c and 28d changed nothing, to the last digit: the repair made no move
  in its second round either way.
- The router's report of failing paths showed why: the worst path
  (``read_row[0]`` to ``acc_im[9][25]`` of lane 1) runs 3,063 um between
  registers 361 um apart, with 3.0 ns of logic, 1.6 ns of buffers and
  1.0 ns of wire. Lane 1's accumulator multiplexers were placed up in store
  channel A and the east street, so sizing and buffering cannot win it
  back.
- The launch side can be moved, though. ``read_row`` sits on a leaf of
  lane 1's gated tree at 2.34 ns, one buf_4 below a net at 2.14 ns.
  ``flow/useful_skew.tcl`` moves the clock pin of every register that
  starts a failing path one level up, where the paths into it keep 0.1 ns
  of setup beyond the gain, the paths out of it keep the hold margin
  beyond the gain, and the net above is within 150 um. SRAM clock branches
  are never touched.
- 28e moved nine registers and passed setup at sign-off, but two clock
  buffers then drove 10 and 9 loads against the library's limit of 8.
- 28f respects that limit. It also puts a buf_4 back at every port that
  the repair leaves without one (``scan_in[3]``, ``scan_in[7]`` and
  ``test_mode``). Two registers (``phase[0]``, ``phase[2]``) could not
  move, and sign-off read -0.010 ns on two endpoints.
- 28g gives a full net above a copy of its driver, fed from the net above
  that, and the blocked registers move onto it (two copies). Sign-off:
  setup +0.062 ns, hold +0.130 ns, electrical 28 of 28. The same ECO on 8
  threads gives the same DEF as on 4.

The registers that moved in 28g, with their clock gain at slow:

========================================== ============================ ======
register                                   new clock net                gain
========================================== ============================ ======
``g_lane[1].u_lane.u_gram.read_row[0]``           clknet_6_49__f__001302_      0.206
``g_lane[1].u_lane.u_gram.read_row[3]``           clknet_6_49__f__001302_      0.204
``g_lane[1].u_lane.u_gram.read_row[1]``           clknet_6_49__f__001302_      0.199
``g_lane[1].u_lane.u_gram.read_row[2]``           copy of its driver           0.218
``g_lane[1].u_lane.u_gram.update_bank[0]``        clknet_6_52__f__001302_      0.199
``u_seq.phase[1]``                         clknet_10_39__f_clk          0.180
``u_seq.phase[0]``, ``u_seq.phase[2]``     copy of its driver           0.176
``u_bist.expect_pipe[2]``                  clknet_2_2__f__001304_       0.180
========================================== ============================ ======

What is left
------------

- The flow's own timing reads -0.013 ns after the ECO (lane 0 ``own_word[8]``
  from a store capture register), which sign-off reads as met.
- Lane 1's Gram logic still spreads into store channel A and the east
  street. The useful skew wins the time back, not the wire.
- Run 30 is ``make flow`` with these changes; its figures and sign-off are
  in the runs table and the sign-off record that follows it.
