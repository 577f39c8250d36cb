Sign-off 02: whole run on the run 13 layout
===========================================

The second whole ``signoff run`` judged a copy of the run 13 layout (routed,
19 router markers, before its ECO round) with the RTL of commit 51c2862, the
frozen RTL, on 8 cores (``-D flow=build/snap2``).

=========== ======= ==============================================================
check       verdict figure or first failing item
=========== ======= ==============================================================
design      pass    14 of 14
bench       pass    9 runs; slot_cycles 16,787, lanes 2
coverage    pass    lines and branches over 90%
mutants     pass    26 of 30, and 19 of 20 in control logic
gatesim     pass    18 of 18: every run on the synthesized and final netlists,
                    BIST included
size        pass    103,603 cells of the 220,000 ceiling
structure   pass    6 of 6
crossings   pass    8 of 8, with the register port's entries
equiv       pass    6 of 6
rtl         pass    7 of 7
macros      pass    11 of 11
placement   pass    3 of 3
antenna     fail    470 nets, mostly input pins to their buffers (ratio up to 1,002)
grid        fail    about 2,000 pins of each rail cut off near the north bars
routing     fail    13 router markers near x 2217 um, VDD to VSS short on Metal5
parasitics  pass    3 of 3
corners     pass    15 of 15
sdc         pass    30 of 30
constrained pass    26 of 26
exceptions  pass    3 of 3
clocks      fail    port registers 0.646 ns from the mean (limit 0.5), 7 clock
                    pins with 331 ps slew at typical (limit 150)
slack       fail    setup -1.77 ns, recovery -0.49 ns, hold -0.083 ns
electrical  fail    84 slew and 31 capacitance pins over at slow
power       pass    over the overlap window, 176,786 to 232,147 ns
ir          error   cannot run: neither rail is in one piece
lvs         fail    VDD in 13 pieces, the grid short, the router's signal shorts
drc         fail    main deck 8,029 markers (8,020 M2.b, 7 M5.b, 2 M3.b), well
                    rules 792 NW.b1; four of the six extra-rule sets (1, 2, 4, 5)
                    found nothing, and the other two had not finished after
                    90 minutes when the session ended the run
=========== ======= ==============================================================

Causes and next steps
---------------------

- **Setup.** The worst paths run from the store's capture registers through
  the rotation multiplexers into the Gram units' word registers, 1.3 mm away
  (``u_store.g_half[1].g_antenna[0].u_sram.rd_data[40]`` to
  ``g_lane[1].u_lane.u_gram.own_word[16]``, -1.77 ns, 862 endpoints). The ECO
  round on this layout brought setup to -0.047 ns in the flow's own report,
  and a register stage on the read data's way to the lanes would give that
  wire a cycle of its own.
- **Recovery and port skew.** The region reset synchronizers are placed far
  from their regions and count as port registers, since their input is the
  ``rst_n`` port.
- **Grid.** The jumpers under the north bars left each rail in pieces; the
  grid's vias beside the jumpers have since been moved (commit 4499688).
- **Antennas.** The diodes went in before timing repair, which then moved the
  nets; the flow now places them after it.
