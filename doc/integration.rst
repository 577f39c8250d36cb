Integration notes
=================

Sepik-SMG is one flat hard block. These notes are for the chip team that places
it beside the baseband channel and feeds it. Ports and registers are in
:doc:`interface`.

Placement and pins
------------------

- The three 128-bit buses and ``clk``/``rst_n`` are on the south edge in the
  abutting channel's order: ``est_*``, ``clk``, ``rst_n``, ``gram_*``,
  ``resp_*``, bit 0 westmost in each bus. The estimate source abuts the block.
- The register port, ``slot_strobe`` and the test pins are on the west edge.
- Signals use Metal1 to Metal5. The block's grid uses Metal5 and TopMetal1, and
  its supply pins are the five TopMetal1 feed points of each rail (VDD and VSS):
  the four corners and the centre, where the chip's TopMetal2 taps land.

Clocks and timing budgets
-------------------------

========== ============ =================================================
clock      period       note
========== ============ =================================================
clk        6.51 ns      153.6 MHz, 120 times the chip rate
reg_clk    25 ns        asynchronous to ``clk``
shift      40 ns        both clocks in scan shift
========== ============ =================================================

Every bus port is registered at the pin. The block assumes these delays outside
it, counted from the mean clock arrival at its registers: 2.6 ns on ``est_*``,
2.9 ns on ``gram_*``, 3.5 ns on ``resp_*`` (50 fF load), 10 ns of the 25 ns
period on ``reg_*``, and 3.25 ns on ``slot_strobe``.

Bring-up
--------

After reset both timeslot parities are bound to bank 0, which is therefore busy.
A host first writes bank 1 (CODE, WINDOW, COUNT), writes CONTROL.COMMIT, and the
next ``slot_strobe`` binds bank 1 to the new parity (1). The estimate source tags
every carrier-slot of a timeslot with that timeslot's parity, which is the
block's parity after the timeslot's strobe. A new code set is written into the
free bank and committed at any time; the next strobe makes it current.

Memory BIST is started with CONTROL.BIST_START while no carrier-slot is in
flight. The source may keep ``est_valid`` high; ``est_ready`` stays low until the
test and the clear after it are done.

Resets
------

``rst_n`` and ``reg_rst_n`` may be asserted separately. A core reset clears the
code banks, so the host reprograms them afterwards. A register-port reset cuts
the access in progress, which may or may not have acted; the host reads back
what it needs.
