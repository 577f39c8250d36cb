IR 02: hot spots of the routed layout (runs 22 and 24)
======================================================

We ran the new ``irfix`` stage at commit 909d25d on copies of layout runs
22 and 24, with ``make -o eco irfix FLOW_DIR=build/h-ir THREADS=4`` (run 22)
and ``FLOW_DIR=build/h-ir/run24`` (run 24, only ``eco.odb`` and
``floorplan.json`` copied), so that no earlier stage was made again. The
figures come from each run's ``reports/irfix_regions.txt``,
``irfix_summary.txt`` and ``irfix_power.txt``.

The drop is the router's static solve of each rail, fed only at its five
pins, at the typical corner (1.2 V), with the activity of ``test=virus`` on
the ECO netlist over the whole overlap window (8,504 clk cycles, every pin
annotated from the dump: 494,106 on run 22 and 496,571 on run 24). The power
is 0.196 W on both layouts, 0.055 W (run 22) and 0.053 W (run 24) of it in
the clock tree and 0.022 W in the macros. The 1.25 times columns
scale the drop, which is linear in the current. These are not sign-off's
figures: sign-off 04 read VDD 0.977% and VSS 0.793% on run 19 at 0.251 W,
and this solve has read about 10% above sign-off on one layout before
(check-ir-bist notes).

Cause
-----

On run 22 the worst pins before the stage were:

- VSS 14.53 mV (1.211%) at ``rebuffer66282`` (2049, 1365), on the row of
  store channel B just above store row 4, in a run of buffers midway
  between two VSS stacks.
- VDD 14.27 mV (1.189%) at ``rebuffer47212`` (987, 477) in the estimate
  channel, again midway between two stacks of its rail.

A Metal1 rail reaches the grid only through one stack under each TopMetal1
strap of its rail, every 32.8 um, and each stack is four single cuts of
20 ohm. The peaks lie where a row of buffers draws through 16 um of 0.44 um
Metal1 between two stacks. Away from them the drop is 8 to 11 mV, which is
the spread over TopMetal1 from the feed points, and no local fix reaches it.

Fix
---

On run 22 four rounds added 236 stacks from the rails to the Metal5 straps
(14, 36, 125 and 61 by round), and the router's check faulted none. With
them the worst setup slack fell from -1.546 to -1.547 ns, so the five
stacks within 5 um of that path's nets went out again, which left 231 (116
on VDD, 115 on VSS). Eight clustered clock buffers then moved 7 to 12 um.
That lowered the drop at the moved buffers by up to 1.6 mV
(``clkbuf_leaf_221__001302_``, VDD 10.83 to 9.22 mV), but their driver
``clkbuf_3_5_0__001302_`` took lane 1 VSS from 0.861% to 0.864%, so the
moves were taken back.

========================= ======== ======== ======== ======== =======
run 22, region and rail   1.0 x    1.0 x    1.25 x   1.25 x   stacks
                          before   after    before   after
========================= ======== ======== ======== ======== =======
lane 0, VDD               1.045%   0.945%   1.306%   1.181%   56
lane 1, VDD               1.031%   0.943%   1.288%   1.179%   10
store band, VDD           1.124%   1.002%   1.405%   1.252%   39
estimate block, VDD       1.189%   1.133%   1.486%   1.416%   11
south strip, VDD          0.915%   0.915%   1.143%   1.143%   0
lane 0, VSS               0.902%   0.861%   1.127%   1.076%   45
lane 1, VSS               0.945%   0.861%   1.181%   1.077%   5
store band, VSS           1.211%   0.959%   1.514%   1.198%   61
estimate block, VSS       0.950%   0.848%   1.188%   1.060%   4
south strip, VSS          0.849%   0.849%   1.061%   1.061%   0
whole block, VDD          1.189%   1.133%   1.486%   1.416%
whole block, VSS          1.211%   0.959%   1.514%   1.198%
========================= ======== ======== ======== ======== =======

The regions are those of ``floorplan.json``. The lane area is the lane band
with the part east of the estimate block, and each 50 um tile of it goes to
the lane whose named cells hold most of it. Both rails were within the
specification's limit before the stage, so the table shows margin gained:
0.25 points on VSS and 0.06 on VDD.

On run 24 the stage added 695 stacks, took 24 out again for a 0.1 ps skew
rise at three SRAM read registers of store half 0, antenna 5, and kept 671
(424 on VDD, 247 on VSS). It moved 24 clock buffers and took them back, as
lane 0 VDD rose from 0.906% to 0.912%.

========================= ======== ======== ======== ======== =======
run 24, region and rail   1.0 x    1.0 x    1.25 x   1.25 x   stacks
                          before   after    before   after
========================= ======== ======== ======== ======== =======
lane 0, VDD               1.034%   0.906%   1.292%   1.133%   250
lane 1, VDD               1.041%   0.981%   1.301%   1.226%   84
store band, VDD           1.015%   0.977%   1.268%   1.222%   46
estimate block, VDD       1.071%   0.952%   1.338%   1.191%   29
south strip, VDD          1.017%   0.884%   1.271%   1.105%   15
lane 0, VSS               0.898%   0.865%   1.123%   1.082%   97
lane 1, VSS               0.986%   0.986%   1.232%   1.233%   32
store band, VSS           1.055%   0.963%   1.318%   1.204%   71
estimate block, VSS       0.967%   0.846%   1.209%   1.057%   30
south strip, VSS          0.921%   0.804%   1.151%   1.005%   17
whole block, VDD          1.071%   0.981%   1.338%   1.226%
whole block, VSS          1.055%   0.986%   1.318%   1.233%
========================= ======== ======== ======== ======== =======

==================== ========= ========= ======= =========
layout               setup     TNS       hold    clk skew
==================== ========= ========= ======= =========
run 22 before        -1.546    -62.281   0.116   0.765
run 22 with stacks   -1.546    -62.295   0.116   0.765
run 22 after         -1.546    -62.292   0.116   0.765
run 22 finish        -1.546    -62.303   0.116   0.765
run 24 before        -0.306    -38.178   0.112   0.616
run 24 after         -0.306    -38.187   0.112   0.616
==================== ========= ========= ======= =========

Times are in ns, setup and TNS at slow, hold over all corners, and the
skew counts the macro clock pins (``clock_report.tcl``). The finish row is
``make -o irfix finish`` on the run 22 folder, whose checks found a legal
placement, no router DRC marker and no antenna violation. TNS is not held
by the stage and lost 11 ps on run 22 and 9 ps on run 24.

The stage took 476 s on run 22 (185 s in the simulator, which also builds
the bench, and 284 s in the router) and 611 s on run 24 (256 s and 346 s),
on four threads while other flows ran on the machine.

What did not work
-----------------

- The VDD worst of run 22 stays in the estimate channel at
  ``rebuffer47212`` (1.133%, 13.59 mV from 14.27). Its rail at
  y = 476.28 um has a signal wire on the Metal3 track over the rail from
  x = 968.5 to 999.1 um, the whole stretch between its two stacks, so no
  stack fits. Over the stage 120 stretches found no room, and of the sites
  tried there Metal3 blocked 11,028, Metal2 7,711 and Metal4 713. Run 24
  shows the same in its store band (``rebuffer63428``).
- Lane 1 VSS of run 24 did not improve: its worst pin is the clock buffer
  ``clkbuf_3_1__f_clk`` (2286, 957), and the 32 stacks of the region went
  in elsewhere.
- Spreading clock buffers kept no move on either layout. The moved
  buffers sat lower, but on run 22 their driver's net grew and its own
  drop rose, and on run 24 lane 0 VDD rose at a register,
  ``g_lane[0].u_lane.u_gram.g_mac[1].real_high_b[13]`` (2295, 628). The
  cause of the second was not traced.
- The south strip of run 22 had no hot spot at 90% of the worst drop and
  took nothing.
- A first version jogged on Metal2 and laid its Metal2 pads as stripes.
  The router's placement check then failed on 1,596 cells (blocked pin
  layer), and detailed placement moved a register by 79 um. The stage now
  keeps every Metal2 shape to the grid's own fill pad over the rail, and
  runs no legalization after the stacks go in.
- A first skew guard took the timer's fan-in from the late sinks, which
  stops at the clock pin, found no stack near it and took all 695 stacks
  of run 24 out again. It now walks the clock path back net by net.

Checks of the stage
-------------------

Each was seen to fail on a bad input, with the stage as first committed
(2cddbf8): a dump window that starts past the overlap (``--skip 8600``,
the window never closed), a copy of the dump module with a window 400
cycles longer (the dump leaves the overlap), a 0 s simulation time-out,
``IRFIX_SCOPE=smg_tb`` (0 of 494,106 pins annotated),
``IRFIX_SCOPE=smg_tb/u_ir_virus_dump`` (the dump has no such scope) and a
voltage file without its Voltage column. The window checks ran on the RTL,
where the virus run takes 2 s. With the clock filter opened
(``IRFIX_CLOCK_SLACK=-100``, ``IRFIX_CLOCK_SHARE=0.7``,
``IRFIX_CLOCK_SPREAD=30``, in ``build/h-ir/demo``) 245 buffers moved, hold
fell from 0.116 to 0.110 ns, and the moves were taken back.

Not checked
-----------

Sign-off's own IR run, the hand-off views, the gate-level bench on the
finished netlist and the equivalence check were not run on ``irfix.odb``.
The stage changes no connection, only supply shapes and, for moves it
keeps, cell places. The finish stage was not run on run 24's result.
