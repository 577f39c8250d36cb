Placement 12: a region for the store readers (failed)
=====================================================

In run 11 the global route's timing fell to -1.117 ns after repair, on reads
from the store into a lane's Gram unit:

::

    The worst path runs from u_store.g_half[0].g_antenna[5].u_sram.rd_data[11]$_DFF_P_/CLK
    to g_lane[0].u_lane.u_gram.own_word[11]$_DFFE_PP_/D, with slack -1.117.

The placer had put lane 0's Gram unit at the south-east, beside the Gram
output (its flops at x = 2195 to 2868 um, y = 64 to 1051 um, median 291),
about 1.3 mm from the capture registers in channel B. The unit takes 48 bits
a cycle from the store but hands 128-bit blocks to the Gram output, so wire
length alone draws it south. With ideal clocks and estimated wires the
reads met timing, so placement had no reason to move it.

Run 12 put the flops of both Gram units and of the response reader (5,966
cells) in an inclusive region, a band 380 um high under store row 4 across
the full core width. The router read the region as a fence for all other
cells: the placer left the west half of the lane band empty, packed the
front ends, the factor and code banks and the estimate input into the
south-east, and the global route after placement overflowed there:

::

    [WARNING GRT-9012] 30% of the die asks for more than detailed routing can
    fill, up to 1898% near (1555.2, 777.6) um.

=================== ============ ============
figure              run 11       run 12
=================== ============ ============
store readers       free         region
die over capacity   9%           30%
peak demand         170%         1898%
gcells over         6,824        18,631
WNS func (slow)     0.000        -0.305
=================== ============ ============

The run was stopped in the clock tree stage and the region taken out. A
region that holds the Gram units near the store without excluding other
cells, or placement weights on the read nets, is still to be tried.
