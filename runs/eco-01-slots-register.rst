ECO 1: the SLOTS register on release 1.0's database
===================================================

Release 1.1 adds SLOTS, a read-only count of finished carrier-slots at word
address 0x05, as an ECO on layout run 30 (``eco/README.rst``). The patched
RTL synthesizes to 18,937 registers, 16 more than the release. Simulating
the release database's netlist against that synthesis finds 16 added
registers (``slot_count[15:0]``) and 16 changed ones (``core_rdata[15:0]``,
whose read multiplexer gains the new address), with 237 gates behind them.
Runs 36 to 41 were made on the working tree, and run 42 is the ECO of the
release run, ``make signoff`` from a clean checkout.

What went wrong on the way
--------------------------

- Run 36 placed each new cell at the mean place of its connections. The
  counter's inputs come from the output units at the south edge, so the
  patch landed up to 1 mm east of the register file. The reset of the new
  registers then came from a leaf at the end of a 2 ns buffer chain
  (recovery -1.794 ns), and the read path into ``core_rdata[14]`` missed by
  1.437 ns. From run 37 on, the patch is pulled to the changed registers'
  mean place (89.7, 1033.4 um).
- Run 37 repaired on placement estimates with the patch's neighbours free.
  It added 724 cells, resized 53 release cells and moved 47, which the
  ``[frozen]`` placement check counts. From run 38 on, every release cell is
  held and locked, and the repair starts after the first route.
- The bench's wrap test on run 37's netlist read 1022 where 65,534 was
  preloaded. The patch finder had matched the counter's top carry, which
  random patterns leave at 0, to an unrelated release net that is also
  always 0 under them. Nets with fewer than 64 ones or zeros in 65,536
  patterns are no longer matched.
- In run 38, equivalence (the equivalence checker, and the finder's own register check)
  failed on ``core_rdata[9]``, ``[10]`` and ``[14]``. The finder had taken
  release nets by their synthesis names, but the release's repairs had
  rebuilt some logic under the same names. From run 39 on, the finder
  simulates the database's own netlist (``final.v``) instead of the
  release's synthesis, and the ECO stage ends with that register check.
- Run 39's sign-off found 64 nets around the added registers without
  parasitics, and power and IR stopped on ``slot_count\[13\]``. The new
  names had plain brackets where the database escapes them, so the
  extraction's names did not match the netlist. Also, the 16 added
  registers all went into one chain (1,269 flops against 1,253), which the
  floorplan check refuses. Run 40 escapes the names and spreads the added
  registers over the shortest clk chains (1,254 and 1,255 flops after).
- Run 40 ended 0.049 ns short in the flow's timing and 0.025 ns short at
  sign-off, on ``taken_addr[2]`` to ``core_rdata[6]``. Run 41 repairs the
  patch to 0.05 ns of setup slack in up to four rounds.

Runs
----

===== ============================ ========= ======== ====== ===== ======= =======
run   change                       setup     hold     added  moved removed rerouted
===== ============================ ========= ======== ====== ===== ======= =======
30    release 1.0 (flow's timing)  -0.008    +0.132   n/a    n/a   n/a     n/a
36    placed by connections        -1.794    +0.125   n/a    n/a   n/a     n/a
37    placed at the register file  -0.013    +0.131   724    47    255     5,239
38    release cells held           -0.013    +0.131   692    12    255     4,735
39    database netlist, locks      -0.038    +0.131   680    0     255     4,881
40    escaped names, chains        -0.049    +0.131   n/a    n/a   n/a     n/a
41    0.05 ns margin, 4 rounds     -0.005    +0.130   727    0     255     5,300
===== ============================ ========= ======== ====== ===== ======= =======

Setup and hold are the flow's timing at slow and fast on its own extraction
(capacitance times 1.12 and 0.88), in ns. The cell and net figures are
sign-off's ``frozen`` figures against run 30. No release cell was resized
from run 38 on.

Run 42, the release run
-----------------------

``make signoff`` from a clean checkout of 8307c06 built run 42, equal to run
41, and signed it off (``signoff-11-release-1-1.rst``). The worst setup path
at sign-off, +0.032 ns, is a lane path beside the register file's region
whose wires the ECO's routing moved (+0.058 ns release-wide before). The new
paths read +0.038 ns (read multiplexer) and +0.057 ns (counter). Hold stays
at +0.128 ns, skew at 0.590 ns with the macro clock pins, and IR at 0.778%.

Size of the patch
-----------------

ECO 1 added 727 cells for a 16-bit counter. The patch finder works register
by register: ``core_rdata[15:0]`` changed, so it copied their whole new data
cones from the patched synthesis, 237 gates that rebuild the read
multiplexer over every register address, and swept the 255 gates of the old
multiplexer. The rebuilt multiplexer gathers status from registers across
the die, as the old one did, and the repair then added 474 buffers on those
inputs, most of them far from the register file.

A smaller patch would have left the old multiplexer in place and put one
select stage in front of ``core_rdata``: 16 MUX2 (or AO22) gates choosing
``slot_count`` when the taken address is 0x05, an address compare of about
four gates, and the counter itself (16 registers, about 31 gates of
incrementer and a few of enable). That is about 70 cells, all within the
register file, with few or no buffers. The patch finder cannot find it,
because synthesis of the patched RTL merges the new address into the old
multiplexer, and the finder copies cones, it does not restructure them. A
metal-only fix cannot work this way at all, since it has only the spares
that are already placed, so the next fix on release 1.2 is written by hand
at the gates (``runs/trial-01-metal-only.rst`` shows the method).

Electrical margins
------------------

Release 1.0's worst slew at sign-off was 2.436 ns against 2.507 at
``_159185_/A1`` (net ``_051055_``, driven by ``_143672_``, an a22oi_1), and
its worst load 290 fF against 300 at ``rebuffer28632/Y`` (net
``net28632``, six loads). Both are data nets on timed paths, from
``u_seq.phase[1]`` to a store data register (slack 0.06 ns in the flow) and
through the whitener (1.05 ns). The ECO's repair opened both nets and held
them 10% inside the limits: on run 39 the slew at ``_159185_/A1`` fell to
0.37 ns and the load of ``net28632`` to 5 fF, each behind a new buffer, with
no release cell resized.

What was not checked
--------------------

- The ECO configuration under ``--release`` (it has since passed, on run 42;
  see ``signoff-12-release-1-2.rst``).
- A probe of the ECO configuration's mutants with ``--seed 2`` caught 22 of
  30 drawn over all modules (85% needed) and 19 of 20 in control logic; its
  survivors lie in release 1.0's logic (the register file's request capture,
  a store port's BIST read enable), and none of its mutants reached the new
  logic. The default draw, as CI runs it, passed and put one mutant on the
  new finish condition, caught by ``test=slots``. A survivor of other draws
  has no better test yet.
- The sweep in ``test=slots`` assumes that a read and a write raised at the
  same clock phase act in the same cycle, since no port shows that cycle.
