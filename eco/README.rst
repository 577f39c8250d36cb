ECOs
====

Release 1.0 is frozen: its RTL, testbench and flow stay as they are, and
``make flow`` rebuilds its database. A later change goes into that routed
database as an ECO, and its own sign-off configuration judges the result.

ECO 1: the SLOTS register
-------------------------

ECO 1 adds SLOTS, a read-only count of finished carrier-slots at word
address 0x05 (``doc/interface.rst``, section "Finished carrier-slots").
It makes release 1.1.

================= ==========================================================
file              content
================= ==========================================================
``eco1/*.patch``  the change to the frozen sources: RTL, design description,
                  model with its unit tests, testbench and the wrap bench
``eco.mk``        the make targets below
``eco_cones.py``  the functional patch from the database's netlist and the
                  patched RTL's synthesis, and the register check after it
``eco_layout.tcl`` the ECO on the routed database
``frozen_list.py`` the ``[frozen]`` exceptions of the ECO configuration
================= ==========================================================

``make eco1-src`` copies the sources into ``build/eco1/src`` and applies
the patches, and every other target starts from that copy.

========================= ===================================================
target                    what it does
========================= ===================================================
``make eco1-layout``      release 1.0's database if it is not built yet, the
                          patched synthesis, the ECO and the finish stage
                          into ``build/eco1/flow``
``make eco1-views``       the hand-off views of the ECO layout
``make eco1-signoff-run`` ``signoff/sepik_smg_eco1.toml`` on the ECO layout
``make eco1-checks``      the own checks on the ECO layout and the patched
                          RTL, with the wrap bench
``make eco1-function``    the patched sources under sign-off's function
                          checks, as the landing check runs them
========================= ===================================================

How the patch is found
----------------------

Synthesis keeps register names, so the database's netlist and the patched
RTL's synthesis are simulated on the same 65,536 random patterns, drawn from
the names of registers, ports and macro outputs. A register is changed when
one of its input pins takes other values in the two. The patch holds the new
synthesis's gates behind the changed and the added registers, back to the
first nets whose values a net of the database also has, and those nets are
taken from the database by name. Buffers are left to the repair. A net that
the patterns leave nearly constant (fewer than 64 ones or zeros, such as the
top carry of a counter) is never matched, since its values say nothing of
its function; an early version matched such a net and wired five counter
bits to unrelated logic, which the wrap bench found.

For ECO 1 this finds 16 changed registers (``core_rdata[15:0]``, whose read
multiplexer gains SLOTS) and 16 added ones (the count), with 237 gates.
The finder copies cones and does not restructure them, so it rebuilt the
whole read multiplexer (237 gates in, 255 out), and the repair then added 474
buffers on its inputs across the die. One select stage in front of
``core_rdata`` with the counter would have been about 70 cells
(``runs/eco-01-slots-register.rst``, section "Size of the patch").

How the layout is changed
-------------------------

``eco_layout.tcl`` reads release 1.0's ``final.odb`` and:

- creates the patch's nets and gates and connects them to the database's
  nets, rewires the data pins of the changed registers, and creates the
  added registers as scan flops;
- removes the gates of the old data cones that drive nothing any more (255
  for ECO 1);
- places every new cell at the mean place of what it connects to, pulled
  to the changed registers' mean place, and legalizes with every release
  cell locked;
- gives each added register the nearest clock leaf of its branch, and the
  reset and scan enable of its nearest peer, on nets with room for another
  load, and puts it in front of the nearest flop of the nearest clk chain
  that is still among the shortest, so the chains stay balanced;
- routes the touched nets again and repairs on the extracted wires, in up
  to three rounds, with every release cell and net held except the nets
  that the patch touches and the two margin nets (below);
- writes ``eco1.odb`` and a netlist, which ``eco_cones.py --check`` then
  simulates against the patched synthesis, register by register.

The finish stage of the flow (``flow/finish.tcl``) then checks and times
the layout and writes the DEF, netlist, SPEF and GDS, as for the release.

The margin nets are the two on which sign-off of release 1.0 found its worst
slew (2.436 ns against 2.507 at ``_159185_/A1``, net ``_051055_``) and its
worst load (290 fF against 300 at ``rebuffer28632/Y``, net ``net28632``).
Both are data nets on timed paths (setup slack 0.06 and 1.05 ns in the
flow's timing), so the ECO's repair holds every net it may touch, these two
included, 10% inside Liberty's slew and capacitance limits.
