Placement 05 to 08: the estimate block
======================================

Run 4 placed the two-lane netlist with both estimate rows across the core.
Its global route, made after placement only to measure congestion, left 17%
of the die over capacity, 229% at worst. The picture of that run (RUDY)
points at store channel B, but the router's own report tells another story.
Sorted by floorplan region (``flow/congestion.py``), three quarters of the
gcells over capacity lay over the macros, in the vertical direction:

========================== =========== ======= ======
region                     direction   gcells  worst
========================== =========== ======= ======
over the estimate rows     vertical    5,917   2.00
over the store rows        vertical    3,708   3.00
store channel B            horizontal    231   1.23
estimate streets           vertical      298   1.13
========================== =========== ======= ======

Over a macro only Metal5 is free, and it runs east to west, so every gcell
there has no vertical capacity at all. A net routed across a macro row
means that the streets beside the row could not take it.

We counted the nets that must cross each macro row in run 4's placed DEF
(a pin north of the row and a pin south of it):

=================== ============= =========== ==================
row                 nets crossing street width vertical tracks
=================== ============= =========== ==================
estimate rows       748           165 um      686
store row 4         1,155         590 um      2,458
store rows 2 and 3  851           590 um      2,458
=================== ============= =========== ==================

Tracks are Metal2 and Metal4 at 0.48 um. The estimate rows are the fault:
the estimate bus and the writes of row E2 go north through them, the reads
of row E1 and the Gram and response buses go south, and the four macros of
a row leave only 165 um of the 2,976 um core for all of it. No setting of
the router can fix a demand above the track count. The store rows are at
35 to 47% on average and fail only where channel B is full.

Fix
---

The estimate buffers now form a block of four rows of two at the west end
of the core, on the south strip and over the estimate pins (runs 5 on).
E1 (R0) faces the strip, E2 (MX) and E3 (R0) face an estimate channel
between them, and E4 (MX) faces the lane band. Nothing else has to cross
the block, since the lane band reaches down to the south strip east of it.
Run 5 left only a 20 um gap between the two columns, and the traffic that
still crossed the block (the estimate bus to the E2 to E4 ports, and their
reads to the lanes) ran over the macros again (7,310 gcells). From run 6
on, a 100 um street between the two columns takes it (``ESTIMATE_STREET``),
and the estimate channel is 130 um (``ESTIMATE_CHANNEL``).

The street stretches beside store rows 2 to 4 are held to 50% cell density
by partial placement blockages (``STREET_DENSITY``). In run 4 they were full
of lane and rotation logic, whose pins take Metal2 from the crossing nets.

Runs 5, 6 and 8 also set global-route layer adjustments after placement
(``ROUTING_ADJUSTMENT``), so their overflow reads higher than runs 1 to 4
for the same wires; run 8 eased them to 0.3, 0.2, 0.1 and 0.1 on Metal2 to
Metal5. The regions compare within a run.

======================= ============ ============ ============ ============
figure                  run 4        run 5        run 6        run 8
======================= ============ ============ ============ ============
estimate macros         2 rows of 4  block 4 x 2  block, street block, street
store channels A, B     100, 100 um  100, 130 um  130, 170 um  100, 130 um
estimate channel        none         100 um       130 um       130 um
adjustments M2..M5      none         .5 .3 .15 .15 same      .3 .2 .1 .1
die over capacity       17%          14%          11%          11%
peak demand             229%         212%         213%         233%
gcells over capacity    10,347       18,277       18,825       11,257
over estimate macros    5,917        7,310        808          173
store channel B, horiz. 231          3,854        5,999        3,060
WNS / TNS func (slow)   -0.145/-4.69 0.000/0.000  0.000/0.000  0.000/0.000
area, utilization       4.07, 69%    4.05, 69%    4.07, 69%    4.04, 68%
======================= ============ ============ ============ ============

Area is in mm2. The RTL changed under runs 5 to 8 (the bus inputs are now
registered at their pins), so timing differs by more than the floorplan.

What is left
------------

Store channel B now carries most of the overflow, east to west. It holds
the capture registers of the eight half-1 macros and the half and rotation
multiplexers, which gather 48 bits from each of sixteen macros spread over
the full core width; half 0's data comes down the streets to meet it. In
run 6 the taller channels (130 and 170 um) drew a lane's front end into
them (its flops at y = 1036 to 1837 um), and the channel's horizontal
overflow grew rather than fell. The peak of run 8 is at (1785.6, 1368.0)
um, in channel B beside the central street. The nets that cross rows 3 and
4 over the macros (3,300 gcells) are those that could not reach a street
along the full channel.
