Trial 01: a spare inverter pair by metal alone
==============================================

Release 1.2 carries groups of spare cells so that a later fix can be made in
metal alone. This trial shows that one can: it puts the first two inverters
of a spare group into a register net, in series, which leaves the function
as it is, and changes nothing but wiring. It is not released.

The trial was built with ``make spares-trial-layout`` and judged with ``make
spares-trial-signoff-run`` (both in ``spares/trial.mk``), on the spared layout
in ``build/spares2/flow``, which is a development layout and not release
1.2's. This is a development run: the layout is in ``build/trial-dev/flow``
(``TRIAL_DIR=build/trial-dev``) and the sign-off run in
``build/trial-dev/signoff``.

Method
------

The ``trial`` stage runs in the trial's own flow folder and ends with
``trial.odb``, which the flow's finish stage then checks, times and streams
out as for the releases. It has five steps.

#. The router reads the spared database with the flow's extracted wires and
   picks the net by rule (below).
#. ``spares/trial_def.py hold`` writes two copies of the spared DEF. The
   patched DEF has the new connections, the two new nets, and the changed
   nets without wires. The held DEF is the same, except that every other
   regular net becomes a SPECIALNETS entry with the same shapes: widths per
   layer from the technology LEF (or the clock rule's), the half-width end
   extension of regular wires written at each point, vias as special vias,
   patches as rectangles, and virtual points as breaks in the path.
#. A scratch session of the router reads the LEFs and the held DEF, routes
   the changed nets (global and detailed, Metal2 to Metal4, antenna cure
   off) and writes its DEF. The router takes special wires as fixed, so
   nothing else can move. The step fails on any marker left or any fault of
   ``check_wiring``.
#. ``trial_def.py splice`` copies the changed nets' new wiring into the
   patched DEF. It fails if the scratch DEF holds any other regular net,
   if a net's connections differ, or if a via is not defined.
#. The router reads the patched DEF into a fresh database and writes
   ``trial.odb`` after checking that the cell count is the spared layout's.

Routing the patched database in place was not tried: the router moves
neighbours' wires to make room, whatever their wire type or dont_touch, and
a session that makes nets special from the database crashes.

The net
-------

The rule in ``spares/trial_pick.tcl`` takes a register output of
``u_reg_file`` or ``u_reg_port`` with one logic load (not a register),
both ends within 40 um of a group whose ``inv_1`` and ``inv_2`` are still
free, setup slack over 1 ns at the load in the flow's timing, and wires on
Metal4 and below for every net that is routed again. It then takes the
least detour through the pair, and the first name. No register in these
scopes drives a single pin, since each also feeds the next flop's SCD in its
chain: the scan pin stays on the net and is not counted.

=============================================== ==================
step of the rule                                nets left
=============================================== ==================
register outputs in the two scopes              221
one logic load                                  51
both ends within 40 um of a free pair           6 (all at spare_002)
setup slack over 1 ns                           6
usable pair, wires on Metal4 and below          6
=============================================== ==================

It chose ``u_reg_port.addr_pin[7]``, from ``u_reg_port.addr_pin[7]$_DFF_P_``
Q to ``_107798_`` B1 (an a22oi_1 into ``u_reg_port.request_addr[7]``), with
no detour through ``spare_002`` and 23.714 ns of setup slack on the 25 ns
register-port clock. ``wdata_pin[11]`` had no detour either and lost on the
name. The log prints the five best and the reason for the choice.

Results
-------

========================================= ====================================
figure                                    trial-dev on build/spares2
========================================= ====================================
nets held as special wiring               143,850 (and VDD, VSS)
nets routed                               6: the register net, the two new
                                          nets, tie nets ``spare_002_low_1``,
                                          ``_low_2`` and ``_low_7``
wire of these nets                        389.0 um before, 387.5 um after
                                          (1.5 um less)
layers the change touched                 Metal1 to Metal4, Via1 to Via3
setup and hold at the changed path        +23.714 / +0.284 ns before,
(flow's timing, slow / fast)              +23.636 / +0.311 ns after
flow's timing of the whole layout         -0.008 ns setup, +0.130 ns hold,
                                          as the spared layout
router's check and antennas (finish)      0 markers, 0 violations
========================================= ====================================

Each net, from ``reports/trial_wires.txt``::

    spare_002_low_1: wire 96.31 um (Metal2 6.38 Metal3 58.85 Metal4 31.08), was 80.98 um (Metal2 43.60 Metal3 37.38)
    spare_002_low_2: wire 93.36 um (Metal2 5.83 Metal3 41.76 Metal4 45.78), was 108.21 um (Metal2 66.45 Metal3 41.76)
    spare_002_low_7: wire 78.47 um (Metal2 2.10 Metal3 53.69 Metal4 22.68), was 81.62 um (Metal2 20.07 Metal3 47.68 Metal4 13.86)
    u_reg_port.addr_pin\[7\]: wire 75.31 um (Metal2 1.32 Metal3 34.09 Metal4 39.90), was 118.20 um (Metal2 0.84 Metal3 72.00 Metal4 45.36)
    spare_002_trial_1: wire 8.64 um (Metal3 1.92 Metal4 6.72), was 0.00 um (none)
    spare_002_trial_2: wire 35.40 um (Metal2 0.42 Metal3 34.98), was 0.00 um (none)

Run times on 4 threads:

=============================== =======
step                            seconds
=============================== =======
choice (database, SPEF, rule)   6
patched and held DEF            16
scratch route (read and route)  13
splice                          5
read into the database          1
trial stage in all              44
finish stage                    174
=============================== =======

The release's spared layout
---------------------------

The same targets on release 1.2's spared layout (``SPARES_DIR=build/spares``,
``TRIAL_DIR=build/trial-dev/release``; 84 groups, 286,425 cells) found the
same six candidates, chose the same net and pair, and routed the six nets
with the same wire to the hundredth of a micron. They held 143,864 nets, the
stage took 52 s and the finish stage 202 s, and the flow's timing stayed at
that layout's -0.006 ns setup and +0.130 ns hold with no marker. Its
sign-off is in the next section.

Sign-off
--------

``signoff/sepik_smg_trial.toml`` judges the trial's ``final.def`` and
``final.gds`` against ECO 1's synthesis, with ``[frozen]`` starting at the
spared layout's ``final.def``. The run of ``make
spares-trial-signoff-run`` (``-D flow=build/trial-dev/flow -D
spares=build/spares2/flow``, out folder ``build/trial-dev/signoff``) gave::

    PASS  antenna      1 of 1 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  frozen       12 of 12 items passed, 594 s
    PASS  electrical   28 of 28 items passed, 774 s
    PASS  slack        63 of 63 items passed, 779 s
    PASS  lvs          11 of 11 items passed, 1542 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

and was then killed (``make: *** ... Killed`` after 3,529 s) while drc and
routing were still running, so it wrote no verdict or ``report.json``. The
same configuration with ``--only frozen,goals,routing`` (out folder
``build/trial-dev/signoff-layout``) then gave::

    PASS  frozen       12 of 12 items passed, 281 s
    PASS  routing      6 of 6 items passed, 685 s
    ERROR goals        5 of 7 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6 router_violations=0

and ``--only drc`` (out folder ``build/trial-dev/signoff-drc``) gave::

    PASS  drc          3 of 3 items passed, 4965 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL sepik_smg_trial (not signed off): 1 passed

The two goals in error are the locked ones on the bench's slot cycles and
the die area, whose checks were not in the run. The trial's own five goals
passed (no cell added, removed, resized or moved, 6 nets routed again
against at most 10).

============================ ==========================================
check                        result on build/trial-dev (spares2 layout)
============================ ==========================================
frozen                       12 of 12: base_layers (cells and fill in
                             place), placement, pins, pin_order, outline,
                             ports, and the six layers from Via4 up
equiv                        6 of 6 against ECO 1's synthesis
slack                        63 of 63; setup +0.031 ns at slow (lane 0
                             ``st_rd_addr[7]`` to a store address
                             register, as release 1.1), hold +0.128 ns at
                             fast; hold from ``addr_pin[7]`` into
                             ``request_addr[7]`` +0.311 ns at fast
lvs                          11 of 11, the SRAMs as black boxes
antenna, electrical          pass
routing                      6 of 6: 0 rule violations, 0 opens of
                             143,856 signal nets, 0 shorts
goals (the trial's own)      5 of 5
drc                          3 of 3, the SRAMs as black boxes,
                             density not checked
============================ ==========================================

Sign-off on release 1.2's layout
--------------------------------

In the clean clone of sign-off 13 (commit 0d6f6fc, run 46 rebuilt), ``make
spares-trial-layout`` chose the same net and pair and routed the same six
nets (the trial stage 38 s, the finish stage 153 s). ``make
spares-trial-signoff-run`` on it, alone on the machine apart from a landing
check, ran every check that the target names in one run of 80 minutes::

    PASS  antenna      1 of 1 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  frozen       12 of 12 items passed, 472 s
    PASS  electrical   28 of 28 items passed, 627 s
    PASS  slack        63 of 63 items passed, 632 s
    PASS  lvs          11 of 11 items passed, 1271 s
    PASS  routing      6 of 6 items passed, 2971 s
    PASS  drc          3 of 3 items passed, 4776 s
            note: density was not checked
    figures: wire_length_um=1.0784e+07 period_ns=6.51 setup_slack_ns=0.031169 hold_slack_ns=0.12797
    SIGNOFF PARTIAL sepik_smg_trial (not signed off): 8 passed

Setup +0.031 ns and hold +0.128 ns are release 1.2's own figures. A run
with ``--only frozen,goals`` (out folder
``build/signoff/sepik_smg_trial_goals``) gave::

    PASS  frozen       12 of 12 items passed, 185 s
    ERROR goals        5 of 7 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The trial's own five goals passed, and the two in error are again the
locked goals on slot cycles and die area, whose checks were not in the run.

What went wrong on the way
--------------------------

- The first rule asked for one load and found none, since every register
  in the two scopes also drives a scan pin. It now counts logic loads.
- The router refused the first held DEF on a special rectangle with both
  sides odd (a 165 by 45 nm patch, ODB-0465). Such a patch is now written
  as two overlapping rectangles, each a unit narrower. It then refused
  NONDEFAULTRULE on a special net, so the clock rule's widths are written
  out instead. The technology LEF spells its vias ``Via``, so the LEF is
  read without regard to case.
- The first route stopped with no access point for ``spare_002_inv_1/Y``
  (DRT-0073). The group's own tie net ``spare_002_low_7`` runs on Metal2
  at x = 72.48 um over the whole output pin (y = 861.42 to 866.04 um),
  since the spare stage routed its tie nets over the open outputs. Tie
  nets of the group that lie over the pair's pins are now routed again
  with the change, and a pair with another net's wire over its pins is
  not used.
- ``spare_002_low_7`` has Metal4 wire, so with the rule held to Metal3 no
  net was left (at 40, 60 or 80 um). The rule and the route now stop at
  Metal4, and ``[frozen] layers`` holds Via4 and up.
- Sign-off runs were killed before their end four times. The first was
  taken by the kernel's out-of-memory killer after antenna, equiv, frozen,
  electrical and slack had passed, while other sign-off runs shared the
  machine; the second (the run above) was killed during drc and routing;
  two runs of frozen, routing and drc alone ended without a message. The
  routing and drc lines therefore come from runs of their own, and drc
  alone took 83 minutes.
- ``trial_def.py`` was seen to fail on a change whose load pin is not on
  the net (``net u_reg_port.addr_pin\[7\] does not join ... to _107799_
  B1``) and on a scratch DEF with one regular net too many (``the scratch
  session holds 1 regular nets that were not to be routed``).
- The round trip through DEF marks the VDD and VSS pins ``+ SPECIAL`` in
  the final DEF. Nothing else outside the six nets differs from the spared
  DEF, and ``pins`` passes.

Limits
------

- Every wire but the six nets' is held, so a wire of another net over a
  spare's pin stops the route. The rule leaves such pairs out, and it
  looks only at wires lying on the pins, not at wires beside them.
- The change touched Metal1 to Metal4 and Via1 to Via3. A fix by a group's
  own tie nets can need any layer that the spare stage gave them.
- The steps take under a minute on this layout, because the scratch session
  routes six nets. Its held DEF is 232 MB, and the finish stage takes three
  minutes.
- Not run here: the whole sign-off configuration in one run (only the
  checks that ``spares-trial-signoff-run`` names), ``--release``, and the
  project's own checks. ``check-spares`` would now fail on purpose, since
  two spare outputs drive nets.
