DRC 01: the kit's deck on run 30 with the SRAM layouts inside
=============================================================

Sign-off's DRC reads the SRAMs as black boxes. Chip integration will run
the kit's rules over the merged GDS, SRAM layouts included, so we ran the
kit's KLayout deck ourselves on run 30's ``final.gds`` (the release layout)
with the kit's own runner::

    run_drc.py --path=build/flow/final.gds --topcell=sepik_smg --no_density --mp=4

It ran every table of the deck except density, in four parallel parts.

Results
-------

=================== =========== ================================================
tables              markers     note
=================== =========== ================================================
36 tables           0           activ to vian, nwell, latchup, angle, pin,
                                forbidden and the rest, each clean
offgrid             12,288      every one inside an SRAM, on a zero-area
                                Metal1 pin shape of the kit's own SRAM layout
sg13g2_maximal      not judged  stopped after two hours, see below
density             not run     left out with ``--no_density``
=================== =========== ================================================

The offgrid markers are points such as (2774.241, 1915.04) um. We mapped
all 12,288 onto the macro slots of ``floorplan.json``, and none lies
outside a macro. Read alone, the kit's SRAM layouts hold such shapes too: 513
zero-area Metal1 pin shapes off the 5 nm grid in the 256x48 single-port
macro and 314 in the 256x32 two-port macro. They sit on the pin purpose,
not on drawn Metal1, and nothing of ours is off the grid.

NW.b1 on the release layout
---------------------------

On run 26 our own run of the NWell table gave 1,552 NW.b1 markers inside
the back-to-back store macros (``signoff-06-run26.rst``). The same table,
net-aware as before, finds none on run 30, alone
(``--table=nwell --no_density``, 7 minutes) and in the run above. Run 26's
GDS is no longer kept, so the cause of its markers was not found. The
release layout is clean of them.

The extra rules
---------------

The sg13g2_maximal table, the extra rules that sign-off's release bars
leave out above 10,000 cells, had logged nothing past its setup after two
hours (03:10 to 05:10), and we stopped it. Those rules are not judged on
run 30, with or without the SRAM layouts.
