Placement 03: east street in the estimate rows
==============================================

Run 2 placed the four-lane netlist at 62%. Its global route, run after
placement only to measure congestion, found 17% of the die asking for more
tracks than it has, 400% at worst near (2649.6, 129.6) um, and 45,056 tracks
over 115% (the router's summary is in ``tools/logs/place-route-estimate.txt``).

The peak lay in the south strip under the east pair of estimate macros. The
estimate rows ran flush to both core edges, so the response data coming down
from the store channels had to pass the estimate rows through their central
street and then run east under the macros, where only Metal5 crosses them and
only horizontally. The congestion map agreed: the central estimate street and
the strip east of it were the hottest places outside the macros.

.. image:: images/place-02-congestion.png

Fix: the estimate rows now end at an east side street, 40% of their free
width, and the central street keeps 60%. Run 3 placed with it. Between the
two runs the RTL changed to two lanes (111,408 cells, 1.757 mm2, die 6.02
mm2) and the layout moved to the platform's LEF views, so the comparison is
not of the street alone.

============================== ================== ==================
figure                         run 2 (4 lanes)    run 3 (2 lanes)
============================== ================== ==================
die over routing capacity      17%                15%
peak demand                    400%, south strip  229%, channel B
tracks over 115%               45,056             29,364
func WNS / TNS (slow)          -0.122 / -1.432 ns -0.116 / -0.880 ns
============================== ================== ==================

The peak of run 3 is at (1339.2, 1540.8) um, where the central store street
meets channel B under the pin edge of store row 3.

.. image:: images/place-03-congestion.png

Channel B is hot along its whole length. It holds the port and capture
registers of the eight half-1 macros (about 270 pins each) and all the lane
traffic to them, which enters through the three streets. Not yet tried: a
density limit or soft blockage in the channels so that the placer leaves
room for their wires, and a taller channel B. Detailed routing has not been
run, so no DRC count exists yet.
