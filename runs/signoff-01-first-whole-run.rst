Sign-off 01: first whole run, on the run 10 layout
==================================================

The first whole ``signoff run`` judged a copy of the run 10 layout (routed,
5,779 router markers left) with the RTL of commit 3180329, on 6 cores
(``-D flow=build/snap1``). It was stopped in the DRC deck after 85 minutes,
because the run 13 layout had replaced it; every other check had finished.

Result by check
---------------

=========== ======= ==============================================================
check       verdict figure or first failing item
=========== ======= ==============================================================
design      pass    14 of 14
bench       pass    9 runs; slot_cycles 16,787, lanes 2
coverage    pass    lines and branches over 90%
mutants     pass    26 of 30, and 19 of 20 in control logic
gatesim     pass    18 of 18 (synthesized and final netlists)
size        pass    103,655 cells of the 220,000 ceiling
structure   pass    6 of 6
equiv       pass    6 of 6
rtl         fail    4,167 registers differ: the layout was older than the RTL
crossings   fail    75 register-port crossings had no entry (listed since)
macros      pass    11 of 11
placement   pass    3 of 3
grid        pass    7 of 7
antenna     pass    1 of 1
routing     fail    1 short, VDD to VSS on Metal5 at (194.5, 1981.9) um
parasitics  pass    3 of 3
corners     pass    15 of 15
clocks      pass    24 of 24
sdc         pass    30 of 30
constrained pass    26 of 26
exceptions  pass    3 of 3
slack       fail    setup -1.006 ns, recovery -0.357 ns, hold -0.027 ns
electrical  fail    302 slew and 8 capacitance pins over at slow
power       pass    over the lanes' overlap window, 176,786 to 232,147 ns
ir          pass    worst 0.815% (VDD), under the 1.6% limit
lvs         fail    the same VDD to VSS short
drc         not run stopped with the run
=========== ======= ==============================================================

Causes
------

- **Setup.** The worst path runs from ``u_store.read_half_history[2]`` through
  the store's rotation select into ``g_lane[0].u_lane.u_gram.own_word[16]``.
  One ``sg13g2_a22oi_1`` drives 163 fF of wire with a 2.1 ns slew, so the net
  was never repaired after routing. 401 endpoints miss.
- **Recovery.** One synchronizer drove about 4,060 reset pins across the die,
  and repair had strung the net out as a chain of about 45 buffers. The RTL
  now releases the reset through one synchronizer per region and drops the
  reset where nothing needs it (commits c6f1654 and 51c2862).
- **Slew.** 299 of the 302 pins are on the tie-high net that holds RESET_B of
  every flop without a reset: one tie cell behind a 31-level buffer tree. The
  flow needs local tie cells.
- **Hold.** ``scan_in[14]`` to a code-bank flop's scan input, by 27 ps at fast.
- **Short.** A Metal5 jumper of the grid bars touches the other rail near the
  north edge.

``check-ir-regions`` read this run's IR files with the run 10 DEF: worst 0.815%
(9.77 mV on VDD, lane regions), 0.789% in the store band and 0.685% in the
estimate rows, all under 1.6%. At 1.25 times the virus power that is 1.02%,
under the 2% limit.
