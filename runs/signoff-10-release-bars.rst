Sign-off 10: the release bars on run 30
=======================================

``signoff run signoff/sepik_smg.toml -D flow=build/flow -j 6 --release``
ran on layout run 30 in the working tree at 5b70f56, after sign-off 09 had
written ``runs/signoff.csv``. It took 31 minutes and ended::

    SIGNOFF PASS sepik_smg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars nothing may be open. ``lock`` passed against the
locked limits, and ``record`` passed 20 of 20 items against the figures of
sign-off 09. Every figure equals sign-off 09's::

    setup_slack_ns=0.057514 hold_slack_ns=0.12953 power_mw=243.52
    bench_slot_cycles=16787 slot_lane_cycles=33574 wire_length_um=1.0588e+07
    cell_area_um2=2.3632e+06 timed_endpoints=1.2793e+05 exceptions=11

This closes the one item that sign-off 08 left, where ``record`` still
compared with an earlier layout. The run was made without ``--record``, so
``runs/signoff.csv`` is still sign-off 09's.
