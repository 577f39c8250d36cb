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

ECO 2: FLAGS.STROBE by metal alone
----------------------------------

ECO 2 adds FLAGS bit 6, STROBE, set when the core sees a timeslot strobe
while memory BIST runs (``doc/interface.rst``, section "Register port"). It
makes release 1.3. The change is made as it would be after the base masks
of release 1.2 exist: only spare cells of release 1.2 and their tie cells
are used, and nothing is added, removed, resized or moved, fill included.

===================== ======================================================
file                  content
===================== ======================================================
``eco2/*.patch``      the change to ECO 1's patched copy: RTL, design
                      description, model with its unit tests, and the bench
                      with ``test=strobe_flag``
``eco2/patch.txt``    the gate-level patch, written by hand: each spare cell
                      used, the function it takes, and every pin's new net
``eco2/terms.txt``    the decode terms looked for in release 1.2's netlist
``eco2/scan_insert.txt`` the one change that the scan chains may show
``eco2.mk``           the make targets below
``find_nets.py``      nets that already carry a term, by simulation
                      signatures
``metal_nets.tcl``    checks the table on the start database and lists the
                      nets to route again
``metal_def.py``      the patched DEF and the held DEF from that list
``metal_read.tcl``    the spliced DEF read back into a database
``metal_paths.tcl``   timing at the pins the change touched
``mask_list.py``      the layers in which two GDS streams differ
``scan_doctor.py``    a netlist with a second chain change, for check-scan's
                      fault run
``spares_left.py``    unused spares by kind in a box
``patch_picture.tcl`` the picture of the patch region
===================== ======================================================

``make eco2-src`` copies the sources into ``build/eco2/src`` and applies ECO
1's patches and then ECO 2's. The interface text is not patched: like
SLOTS, STROBE is written into ``doc/interface.rst`` itself and marked as
release 1.3's, so one interface describes every release.

========================== =================================================
target                     what it does
========================== =================================================
``make eco2-layout``       release 1.2's layout if it is not built yet, the
                           patched synthesis, the metal-only stage and the
                           finish stage into ``build/eco2/flow``
``make eco2-signoff-run``  ``signoff/sepik_smg_eco2.toml`` on that layout
``make eco2-checks``       the own checks on the layout and the patched RTL
``make eco2-views``        the hand-off views
``make eco2-mask-list``    ``doc/masks_release_1_3.txt``
``make eco2-terms``        the decode terms found in release 1.2's netlist
``make eco2-paths``        setup, hold, recovery and removal at the change
``make eco2-picture``      ``runs/images/eco2-patch-region.png``
``make eco2-function``     the patched sources under sign-off's function
                           checks, as the landing check runs them
========================== =================================================

The patch
~~~~~~~~~

The flag's next state is ``(flag & ~(flags_write & wdata[6])) |
(strobe_pin & bist_running)``, and the read data register ``core_rdata[6]``
must return the flag at the FLAGS address. We looked for the terms first
(``make eco2-terms``): every register output gets random values and every
net of release 1.2's netlist is simulated on them, and a net whose values
equal a term, or its complement, carries it.

=================== ==================================== =====================
term                found in release 1.2                 taken
=================== ==================================== =====================
strobe_pin          the register's own net               ``strobe_pin``
bist_running        ``_003542_``, ``_029595_``           built from
                                                         ``_096159_``'s inputs
FLAGS address       ``_029597_``, complement ``_029596_`` ``_029596_``
flags_write         complement ``_029649_``              ``_029649_``
wdata[6]            the register and 17 buffered copies  ``net23588``
acting              ``net84553`` and 21 more copies      ``net84553``
=================== ==================================== =====================

Nets that would be routed again must be wired on Metal4 and below, so that
Via4 and the layers above keep every shape. Both nets that carry
bist_running and the FLAGS address net ``_029597_`` have Metal5 wire, so bist_running is made again by a spare NAND2
from the two inputs of the gate that makes it, and the address term is taken
as its complement.

The read multiplexer ends in ``eco1_171309_`` (a22oi), whose pair B carries
``acting & read_value[6]`` on the block's worst register-port path (+0.011
ns in the flow's timing of release 1.2), and whose pair A carries ``~acting
& core_rdata[6]``. An OR after the multiplexer would have cost that path two
gates. Instead, both pins of pair A take one net, ``acting ? (address & flag)
: core_rdata[6]``, made by a spare MUX2. ``read_value[6]`` is 0 at the FLAGS
address in release 1.2, so nothing else changes.

The flag is ``spare_015_flop_1``, a scan flop with asynchronous reset, and
the next-state and read gates are in the same group. The register file's
own neighbourhood was the first choice (``spare_017``), but every chain
within 120 um of it already holds 1,255 flops, and one more would leave the
clk chains two flops apart. ``spare_015``, 170 um south, lies on a chain of
1,254 flops. The flop shifts in between ``u_seq.fe_est_half`` and
``u_seq.load_est_half``, 10 um away. No net may drive more than 8 loads, so
the clock, reset and scan enable come from the nearest nets with room: the
clk leaf ``clknet_leaf_218_clk`` (7 sinks, 29 um away, arriving at 2.270 ns
at slow, in the middle of the block's 2.024 to 2.611 ns by check-skew on
release 1.2), the reset net of ``u_reg_file.flags[4]`` (the same core reset
as the other FLAGS bits) and the scan enable of ``u_bist.address[1]``.

Connections longer than 250 um go through the spare buffers of the groups
on the way: the read term runs from ``spare_015`` through its buffer and
``spare_005``'s to the multiplexer in ``spare_004``. A spare output with
another net's wire over it is left alone when that net has wire above
Metal4: ``spare_015_nand2_1`` lies under ``net27249``, so ``nand2_3`` is
used.

How the layout is changed
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``eco2`` stage follows the metal-only trial
(``runs/trial-01-metal-only.rst``):

#. ``metal_nets.tcl`` reads release 1.2's database and the table. It fails
   on an unknown cell, pin or net, a pin moved twice, a new net not named
   ``eco2_*``, a used spare with a pin left out of the table or with an
   output in use, and on any net to route again that has wire above
   ``ECO2_TOP_LAYER`` (Metal4), and on a net that would drive more than 8
   loads. The nets to route again are those that gain
   or lose a pin, and those with Metal1 or Metal2 wire over a spare output
   that gains a net.
#. ``metal_def.py`` writes the patched DEF (the new connections, these nets
   unrouted) and the held DEF (every other net special, with its shapes).
#. A scratch session routes these nets alone, Metal2 to Metal4, and fails on
   any marker (``spares/trial_route.tcl``).
#. ``spares/trial_def.py splice`` takes the new wires into the patched DEF,
   and ``metal_read.tcl`` reads it into ``eco2.odb`` after checking the cell
   count.

The flow's finish stage then checks, times and streams out the layout.

Checks
~~~~~~

``check-scan`` compares the chains with release 1.2's and allows exactly the
insertion in ``eco2/scan_insert.txt``; ``check-eco2-scan-faults`` shows it
failing on a copy of the netlist in which two neighbours of another chain
also swapped places. ``check-eco2-strobe-netlist`` runs ``test=strobe_flag``
on the layout's netlist, and ``check-eco2-strobe-old`` passes only when that
run fails on release 1.2's netlist. ``check-eco2-mask-list`` compares the
committed mask list with the layouts', and ``check-eco2-mask-list-fault``
shows the generator failing on release 1.1 against release 1.2, whose
placed cells differ. ``check-spares`` is not run on release 1.3, since its
rule that no spare output drives a net no longer holds.

ECO 3: CONTROL.CLOSE by metal alone
-----------------------------------

ECO 3 adds CONTROL bit 2, CLOSE, which closes the timeslot before the
current one (``doc/interface.rst``, section "Code banks"). In release 1.3
that timeslot closed only when a carrier-slot of the current timeslot
started, so after a timeslot without carrier-slots neither bank was free and
the next code set could not be loaded. It makes release 1.4, and is made on
release 1.3's layout with spare cells and metal alone, as ECO 2 was.

===================== ======================================================
file                  content
===================== ======================================================
``eco3/*.patch``      the change to ECO 2's patched copy: RTL, design
                      description, model with its unit tests, and the bench
                      with ``test=close``
``eco3/patch.txt``    the gate-level patch
``eco3/terms.txt``    the decode terms looked for in release 1.3's netlist
``eco3.mk``           the make targets, named as ECO 2's with ``eco3``
===================== ======================================================

``make eco3-layout`` builds release 1.3's layout if it is not built, the
patched synthesis, the ``eco3`` stage on release 1.3's database (the same
scripts as ECO 2's stage) and the finish stage, into ``build/eco3/flow``.

The patch
~~~~~~~~~

The RTL change is one term in the next state of ``current_started``, which
now means that the previous timeslot is closed: ``close & ~strobe_pin``,
where ``close`` is a write of CONTROL with bit 2 set. The register keeps its
name, so the layout's netlist and the patched RTL still pair by name.

================ =================================== ======================
term             found in release 1.3                taken
================ =================================== ======================
write_now        ``_014199_``, complement            ``_014198_``
                 ``_014198_``
CONTROL address  ``_029593_``                        ``_029593_``
wdata[2]         the register and 17 copies          ``net55846``
strobe_pin       the register's net, complement      ``_003401_``
                 ``_003401_``
write of CONTROL none                                built
================ =================================== ======================

``_014199_`` has Metal5 wire, so the complement is taken. Four cells of
``spare_014``, 50 to 75 um from the register, make the change: a NAND2 and a
NOR2 decode the close, and an AOI21 and an inverter OR it into the old next
state ``_030017_``, which now feeds the AOI21 in place of the register's D
pin. The nearer group ``spare_016`` has its AOI21 on a tie net with Metal5
wire, and the stage refused it.

Checks
~~~~~~

``check-eco3-close-rtl`` runs ``test=close`` on the patched RTL and
``check-eco3-close-netlist`` on the layout's netlist. ``check-eco3-close-rtl-old``
and ``check-eco3-close-old`` pass only when the same run fails on release
1.3's RTL and netlist, on the refused code write. ``check-scan`` holds the
chains to release 1.2's with ECO 2's insertion, since ECO 3 adds no flop.
