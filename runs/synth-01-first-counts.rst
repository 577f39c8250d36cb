Synthesis 01: first counts and lane sizes
=========================================

The first full synthesis of ``sepik_smg`` (RTL as of the commit that
connected all units, with the lane, Gram, store and output units as they
stood in the working tree) ran at the slow corner against ``func.sdc``, with
register names kept. It took 39 s on 8 threads.

Cells by LANES
--------------

``LANES`` was overridden in synthesis only (``make synth PARAMETERS=LANES=N
FLOW_DIR=build/lanesN``). Area is the cells' area without the macros (1.904
mm2); the die column applies the outline rule (cells + macros) / 0.62 plus
the pin margin.

====== ======= ====== ========== ========== ===============
LANES  cells   flops  cells mm2  die mm2    fits 7 mm2
====== ======= ====== ========== ========== ===============
2      112,761 18,663 1.773      5.99       yes
3      152,740 23,789 2.348      6.95       just
4      192,316 28,915 2.923      7.95       no
5      231,993 34,041 3.495      8.90       no
====== ======= ====== ========== ========== ===============

Each lane adds about 40,000 cells, 5,126 flops and 0.575 mm2, and the shared
logic is about 33,000 cells, 8,400 flops and 0.62 mm2. The plan's budget was
3,500 flops a lane and 6,000 shared, about 2.3 mm2 of cells in all. At
LANES = 4 the cells are 0.6 mm2 over that cap, so the outline at 62% comes to
7.95 mm2 and the floorplan stage stops. The runs after this one place at 62%
with the die limit lifted on the command line, to see timing and congestion
while the state is cut in the RTL.

Flops by unit at LANES = 4 (flat netlist, by the first level of each name):

==================== ====== =====================================================
unit                 flops  note
==================== ====== =====================================================
each lane (4)        5,126  whitener and Gram accumulators, 1,600 over budget
u_factor_bank        1,792  two banks, as planned
u_est_in             1,584  pin registers, skid buffer, eight write queues
u_store              1,555  port and capture registers of 16 macros
u_code_bank          1,264
u_est_buffer         1,048
u_resp_reader          418
u_gram_out             275
u_resp_out             260
others                 222  register port, register file, sequencer, BIST, resets
==================== ====== =====================================================

Cells by unit, from a counting run that kept the hierarchy
(``SYNTH_BY_UNIT=1``), per instance: Gram unit 18,000 cells (0.274 mm2),
whitener 15,500 (0.219 mm2), convolver 3,100 (0.050 mm2), front end 900.
Per lane that is 37,500 cells and 0.55 mm2; the Gram unit and the whitener are
the items to cut.

Synthesis constraint fix
------------------------

The first run estimated the clock missed by 0.91 ns (14%), on a path from
``reg_rst_n`` to ``u_reg_port.reg_rdata[14]`` that it needed to arrive at
9.73 ns, 0.91 ns after it came in. That path has 15 ns of room against
``reg_clk``. Synthesis had not been told which inputs are resets, took
``reg_rst_n`` for an ordinary input and timed it as one, and a miss that large
relaxes the whole clock. The synthesis script now names ``rst_n`` and
``reg_rst_n`` as resets. The next synthesis (with later RTL, 189,317 cells and
29,131 flops) estimated the clock met with 0.19 ns to spare, and its latest
path was inside the whitener, from ``u_whitener.issue_column[0]`` to
``u_whitener.partial_ii_low[19]`` of lane 3. The estimate lines are kept in
``tools/logs/synth-01.txt``.

============================ ================ ================
figure                       before           after
============================ ================ ================
estimated slack, clk         -0.91 ns         +0.19 ns
latest path                  reg_rst_n input  whitener
============================ ================ ================

The RTL changed between the two runs, so the before and after differ in more
than this setting.
