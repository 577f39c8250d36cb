ECO 3: CONTROL.CLOSE by metal alone
===================================

Release 1.3 closed the timeslot before the current one only when a
carrier-slot of the current timeslot started. After a timeslot that had a
code set committed for it but no carrier-slot, both banks stayed busy up to
the next strobe: bank 0 was current and bank 1 was held by the open
previous timeslot, so the host's load of the next code set was refused with
FLAGS.BANK and the timeslot after it ran on an old code set. Release 1.4
adds CONTROL bit 2, CLOSE, with which the host closes the previous timeslot
once all its carrier-slots have started (``doc/interface.rst``, section
"Code banks"). The RTL change is ``eco/eco3/rtl.patch`` on ECO 2's patched
copy, and the layout change is made on release 1.3's layout (run 49) with
its spare cells and metal alone. The method is ECO 2's (``eco/README.rst``,
sections "ECO 2" and "ECO 3").

Run 50 is ``make eco3-layout`` in the working tree on release 1.3's layout,
rebuilt this session from a plain build folder. It is the layout of release
1.4.

The case
--------

``test=close`` works the case through the ports, at two lanes and, with
``tests/lanes/lanes_five_tb.sv``, at five. Release 1.3's RTL and netlist
fail it as the bug predicts::

    check-eco3-close-rtl-old: PASS, BENCH FAIL (21 errors) as required, 1 of 20 lines on bank 1 read back [0-9]+ of 33 words other than table t02 (1 s)
      BENCH FAIL at 97966.63 ns, cycle 15049: bank 1 read back 33 of 33 words other than table t02 after the load, so it holds table t03

and release 1.4's pass::

    check-eco3-close-rtl: PASS, BENCH PASS (2 s)
    check-eco3-close-netlist build/eco3/flow/final.v: PASS, BENCH PASS (18 s)
    check-eco3-close-lanes5: PASS, BENCH PASS (1 s)

The patch
---------

``eco/eco3/patch.txt`` moves 13 pins. In short:

================== =========== ============================================
spare cell         function    pins
================== =========== ============================================
spare_014_nand2_3  ~address    ~(``_029593_`` (CONTROL address) &
                               ``net55846`` (wdata[2]))
spare_014_nor2_2   close       ~(~address | ``_014198_`` (~write_now))
spare_014_aoi21_1  ~next       ~(close & ``_003401_`` (~strobe_pin) |
                               ``_030017_`` (the old next state))
spare_014_inv_3    next        to D of ``u_code_bank.current_started``
================== =========== ============================================

``make eco3-terms`` found every term but the CONTROL write itself, which
synthesis never made as one net. ``_014199_`` (write_now) has Metal5 wire,
so its complement ``_014198_`` is taken.

Layout
------

::

    metal-nets: 13 pins moved on 4 spare cells and 1 other cells, 4 new nets, 13 nets to route again (5 tie nets, 3 over a pin: net55616 {u_code_bank.code\[0\]\[0\]\[3\]} {u_code_bank.code\[1\]\[2\]\[3\]}), wired up to routing level 4, in 1 s
    metal-def: 143866 nets held as special wiring, 13 routed again and 4 new, 13 pins moved, in 17 s
    trial: read and routed in 15 s, marker report of 0 bytes, 0 wiring faults

The 17 nets hold 513 um more wire on Metal2 to Metal4. The stage took 42 s
and the finish stage 184 s on 8 threads. The layers that differ from
release 1.3's GDS (``doc/masks_release_1_4.txt``)::

    layer              gds   removed     added
    Metal1           8/0          35        39
    Metal2          10/0         239       196
    Via1            19/0          35        39
    Via2            29/0          77        72
    Metal3          30/0         183       298
    Via3            49/0          20        86
    Metal4          50/0          36       144

.. image:: images/eco3-patch-region.png

The picture (``make eco3-picture``) shows x 280 to 420 um and y 900 to
1,040 um. The used spares are marked in green, and the nets that the patch
made or changed in yellow.

Timing at the change
--------------------

``make eco3-paths`` (the flow's own timing, slow for setup, fast for hold):

============================================ ============ ============
pin                                          release 1.3  release 1.4
============================================ ============ ============
u_code_bank.current_started/D, setup (func)  +3.602       +3.090
u_code_bank.current_started/D, hold (func)  +0.280       +0.406
============================================ ============ ============

The flow's timing of the whole layout is release 1.3's, -0.006 ns setup in
func and bist (the store address register in ``signoff/pending``) and
+0.130 ns hold.

Spares left
-----------

In the 13 groups over the register file and the sequencer, 242 spares are
left and 15 are used (11 by ECO 2, 4 by ECO 3), by ``make
eco3-spares-left``. No flop was used.

What failed on the way
----------------------

- The first table took ``spare_016``, 70 to 90 um north of the register.
  Its AOI21 sits on the tie net ``spare_016_low_2``, which has Metal5 wire,
  and the stage refused the table before any change. ``spare_014`` on the
  other side has its tie nets on Metal4 and below.
- ``test=close`` as a thirteenth bench run failed sign-off's design check
  (12 runs at most). ECO 3's bench runs the case at the end of
  ``test=banks``, after a core reset, and ``test=close`` stays a run of its
  own for the close checks.
- check-scan first failed on ECO 3 with "spare flops on a chain:
  spare_015_flop_1", since it compared the chains with release 1.3's
  netlist and took every spare flop as unused. It now compares them with
  release 1.2's and allows ECO 2's insertion, as for release 1.3.
