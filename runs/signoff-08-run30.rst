Sign-off 08: whole run with the release bars on the run 30 layout
=================================================================

Run 30 is ``make flow`` at commit ae97d1d on 8 threads (the files that
``make flow`` reads are the same up to b1fda51): run 28's route, rebuilt
bit for bit, then the ECO with useful skew, the IR repair stage and the
finish (run record ``route-05``). Sign-off 08 judged it in the working tree::

    signoff run signoff/sepik_smg.toml --release -j 6 --out build/so30release

It ended SIGNOFF FAIL on one item and passed the 29 others:

- ``record`` compared the run's figures with ``runs/signoff.csv``, which
  still held sign-off 06's (setup -0.100 ns against +0.058 ns now). No
  limit is behind it. ``make signoff`` now writes the release run's figures
  there (``--record``), and sign-off 09 is that run.
- Every other check passed under the release bars.

=========== ======= ==============================================================
check       verdict figure
=========== ======= ==============================================================
slack       pass    63 of 63; setup +0.058 ns at slow (func and bist), hold
                    +0.130 ns at fast
electrical  pass    28 of 28; worst slew 2.436 ns (limit 2.507), load 290 fF
                    (limit 300), fanout 8 (limit 8)
clocks      pass    24 of 24; skew 0.559 ns, port skew 0.089 ns on clk
ir          pass    VDD 0.778% (9.33 mV), VSS 0.690% (8.28 mV), limit 1.6
power       pass    243.5 mW on test=virus at typical, 100% of pins annotated
drc         pass    0 markers over 590 rules; the kit's extra rules are not run
                    on a release of over 10,000 cells, density not checked,
                    SRAMs as black boxes
lvs         pass    11 of 11
mutants     pass    90% (27 of 30), control 95%
coverage    pass    lines 98.9%, branches 98.0%
others      pass    lock, design, size, structure, bench, placement, antenna,
                    crossings, grid, equiv, macros, parasitics, corners,
                    exceptions, constrained, sdc, routing, gatesim, rtl, goals
record      fail    setup_slack_ns 0.057514, recorded as -0.10034
=========== ======= ==============================================================

Worst path per mode and corner
------------------------------

From ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run, the path
with the least slack of all groups:

===== ===== ====== ========= ============================================================
mode  corner check  slack ns  path
===== ===== ====== ========= ============================================================
func  slow  setup  +0.058    ``g_lane[0].u_lane.u_gram.st_rd_addr[0]`` to store half 0,
                             antenna 4 ``port_addr[0]``
func  slow  hold   +0.312    estimate antenna 2 ``a_wdata_q[1]`` into its macro
func  typ   setup  +1.438    ``resp_ready`` to ``u_resp_out.resp_data[41]``
func  typ   hold   +0.221    estimate antenna 3 ``b_addr_q[0]`` into its macro
func  fast  setup  +1.915    ``resp_ready`` to ``u_resp_out.resp_data[124]``
func  fast  hold   +0.130    ``u_code_bank.code[1][6][30]`` to ``code[1][5][10]``
shift slow  setup  +16.419   ``rst_n`` to ``u_seq.fe_store_half``
shift fast  hold   +0.130    store half 0, antenna 0 ``port_bist_wen`` into its macro
bist  slow  setup  +0.058    as in func
bist  slow  hold   +0.323    ``reg_wdata[25]`` to ``u_reg_port.wdata_pin[25]``
bist  fast  setup  +1.915    as in func
bist  fast  hold   +0.130    store half 0, antenna 0 ``port_bist_wen`` into its macro
===== ===== ====== ========= ============================================================

IR drop under the virus
-----------------------

Per region, from ``make check-ir-regions IR_DIR=build/so30release/ir`` (worst
pin in each box, % of 1.2 V at typical, 1.0 times the virus power):

============== ======= =======
region         VDD     VSS
============== ======= =======
estimate rows  0.727%  0.569%
lane 0         0.778%  0.675%
lane 1         0.778%  0.690%
store band     0.774%  0.690%
============== ======= =======

At 1.25 times the power the worst is 0.972%, against 2%. The lane boxes
overlap, so the worst VDD pin counts in both. The picture is
``runs/images/signoff-08-drop-map.png`` (``make ir-map
IR_DIR=build/so30release/ir``): VDD left, VSS right, each 10 um bin coloured
by its worst pin from blue at no drop to red at 1.6%.

Own checks on the same layout
-----------------------------

In the working tree on run 30: check-scan, check-reset-x,
check-recurrence, check-assertions, check-mutant-tests, check-skew (0.587,
0.426 and 0.325 ns at slow, typical and fast), check-ir-bist (VDD 1.040%,
VSS 0.990% at slow), check-ir-shift (VDD 0.451%, VSS 0.476% at slow),
check-floorplan, check-flow-results (with the ``flow-slack`` row) and
check-equiv passed; check-ir-regions passed on this run's IR files as
above.

The landing check (``.ci/run``) in a clean clone of ec5e9c3, whose flow
files equal run 30's, rebuilt the flow from an empty build folder and passed
16 of 16 steps in 36 minutes.
