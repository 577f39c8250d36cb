Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second review of the plan
added cases S1 to S6. Each row gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one active code table, a strobe in mid-Gram switches a carrier-slot
       from 16 to 6 codes, entries are lost and the response reader never
       reaches its end count. A strobe during a host update gives a mixed table.
     - serious
     - Two code banks; the host writes the free bank and commits; the strobe
       binds it; every carrier-slot carries its bank.
     - bench run ``test=banks``
   * - R2
     - An estimate beat writes four buffers in one cycle while lanes own some
       of them, so either a tap is lost or ``est_ready`` never rises.
     - serious
     - A write queue per estimate buffer that writes port A only in cycles no
       lane owns; ``est_ready`` from queue space.
     - ``test=virus`` at full input rate; the memory units' assertion that no
       port gets two requests
   * - R3
     - Pairing codes (k, 15-k) gives 12,456 Gram cycles at three lanes, over
       the 12,000 bound.
     - minor
     - A fixed Gram table per lane count (longest lane 11,184 cycles at three
       lanes, 6,816 at five).
     - the model's budget table; ``slot_cycles`` of ``test=virus``
   * - R4
     - For even k the second MAC forms T0[k,k+1], above the diagonal: 144
       lag-0 entries instead of 136.
     - minor
     - That product is neither accumulated nor sent.
     - every bench run compares entry counts and values (392 at 16 codes)
   * - R5
     - The access schedule lets only some macros work in each cycle, so the
       virus cannot access every macro each cycle.
     - minor
     - The virus is the function's maximum; the IR report adds the drop under
       BIST activity, which accesses every macro each cycle.
     - sign-off power and IR on the virus run; check-ir-bist
   * - R6
     - BIST started in mid-traffic rewrites all macros while three carrier-slots
       are in flight.
     - serious
     - BIST starts only with nothing in flight, else it is refused and
       flagged; functional enables low around BIST_EN changes; state cleared
       after the test.
     - ``test=bist``; BIST on the final netlist (sign-off gatesim, ``test=bist``)
   * - R7
     - A separate, later BIST clock misses the capture register by about
       0.05 ns while timing and simulation pass.
     - serious
     - BIST clock pins on the net of the functional clock pins.
     - the floorplan check script; bist-mode timing
   * - R8
     - A reset of one side alone completes an access: ``reg_ack`` with data 0
       during a core reset, or the core acting on fields just cleared.
     - serious
     - Fields never reset by ``reg_rst_n`` and taken when the core first sees
       the request; acknowledge gated by the synchronized core reset.
     - ``test=core_reset`` and ``test=reg_reset``
   * - R9
     - The first-cut core holds only 1.57 mm2 of cells at 62%, while the flops
       alone take 1.38 mm2.
     - serious
     - Outline derived from the first synthesis, (cells + 1.904 mm2) / 0.62
       plus margin; state cut before lanes if the die passes 7 mm2.
     - first synthesis counts in runs/; the die area goal
   * - R10
     - The SRAM read leaves about 0.4 ns after a 5.6 ns clock-to-output, and
       data inputs need 1.08 ns of hold at slow.
     - serious
     - Capture registers at the macro pins, macros clocked about 0.3 ns
       ahead (0.2 ns from run 20, for skew), delay cells where hold still fails.
     - routed timing in every mode (sign-off 04) and check-skew
   * - R11
     - Five feed points and a plain mesh give 1.72% of drop at 21% of Metal5
       per rail, over the 1.6% limit.
     - serious
     - A designed grid: wide TopMetal1 straps and bars from each feed point,
       Metal5 for cell rails and macro pins.
     - vectorless IR at the floorplan; sign-off IR on the virus run
   * - R12
     - Factor banks, code banks, port registers and skid buffers alone pass
       the 4,000 shared flops planned.
     - serious
     - 6,000 shared flops budgeted; accumulators sized to the 20-bit rounding.
     - flop count per unit in the first synthesis
   * - R13
     - The estimate cluster ran past the west third of the south edge, under
       the clock and the first Gram bits.
     - minor
     - Estimate rows moved south and split around a central street; the
       routed layout later gathered them into a block at the west end, over
       the estimate pins.
     - the floorplan check script; the placed congestion map
   * - S1
     - The last carriers of timeslot T load after the strobe of T+1 and would
       take T+1's codes.
     - serious
     - Each carrier-slot carries its timeslot parity (``est_slot``) and takes
       the bank bound to it; the bank of the previous timeslot stays busy until
       the new timeslot's first carrier-slot starts or the host closes the
       previous timeslot (row C1), and its own carrier-slots have left.
     - ``test=banks``; ``test=close`` (a late carrier-slot before the close)
   * - S2
     - A committed bank waiting for its strobe, or the current bank while the
       pipeline is idle, could still be written.
     - serious
     - Writes to the current bank and to a pending committed bank are refused
       and flagged.
     - ``test=banks``
   * - S3
     - Estimates offered during BIST were taken and then lost.
     - serious
     - ``est_ready`` is low from the accepted BIST start until the clear
       after it; a beat already taken counts as in flight, so BIST is refused.
     - ``test=bist``, and ``test=bist_start`` with the first beat swept
       against the start
   * - S4
     - BIST accesses every macro each cycle, about three times the virus's
       macro rate, and the IR limit applied only to the virus.
     - serious
     - The 1.6% limit at 1.0 times is a pass limit under BIST activity too,
       and the grid is designed for it.
     - check-ir-bist (VDD 1.040%, VSS 0.990% at slow on run 30)
   * - S5
     - The front ends finish in about half of the slot period, so activity
       averaged over the virus run understates the overlap.
     - serious
     - Sign-off power and IR take activity only over a window in which every
       lane runs both phases; throughput is measured over whole slots.
     - the ``[power]`` window of the sign-off configuration and the
       ``overlap_*`` figures of ``test=virus``
   * - S6
     - An asynchronously cleared acknowledge changes ``reg_ack`` inside the
       host's sampling window during a core reset.
     - serious
     - The core reset reaches the register side only through a synchronizer
       on ``reg_clk``, so ``reg_ack`` changes only on ``reg_clk``; the core's
       read-data register has no reset.
     - ``test=core_reset``

Later changes to the architecture
---------------------------------

These changes came from runs after the review and were worked through the
same way; no separate review of them has been held yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Four lanes synthesize to 192,316 cells and need a 7.95 mm2 die, over
       the 7 mm2 the chip holds; a lane is 40,000 cells, not the 3,500 flops
       planned.
     - serious
     - ``LANES`` = 2: 112,761 cells and a 6.04 mm2 die; a carrier-slot takes
       16,787 cycles (33,574 lane-cycles against 36,000), so a timeslot holds
       six carriers instead of ten.
     - run record ``synth-01``; ``slot_cycles`` of ``test=virus``
   * - C2
     - Two full-width estimate rows left 165 um of streets for about 750
       crossing nets, and global routing overflowed there.
     - serious
     - The estimate buffers stand as a 4 x 2 block at the west end with a
       200 um street between its columns.
     - run records ``place-02`` and ``place-03``; the floorplan check
   * - C3
     - One reset synchronizer drove about 4,060 reset pins across the die, so
       recovery failed by 0.357 ns and the reset net broke the slew limit.
     - serious
     - One synchronizer per region, and no reset on 1,875 data flops that do
       not need it.
     - sign-off 01 record; recovery slack in sign-off 08 and 09
   * - C4
     - The read of a store macro (5.63 ns at slow with derate) has about
       0.5 ns left, but its clock pin and capture registers met only near
       the top of a 3.3 to 4.0 ns tree, so the 5% derate on the unshared
       clock took up to 0.3 ns; 486 of the 1,280 capture registers had been
       left away from their pins behind buffers. Sign-off read -0.18 ns.
     - serious
     - Read nets held through placement and every capture register kept at
       its pin; one clock branch per macro port shared with its capture
       registers, whose leaf buffer also gives the macro lead; the
       negative latency on the macro pins is gone.
     - run record ``route-04``; sign-off slack on the read paths; check-skew
   * - C5
     - Lane 1's accumulator update (``read_row`` to ``acc_im``) ran 3,063 um
       between registers 361 um apart, because its multiplexers were placed
       in store channel A and the east street, and the routed repair stopped
       at -0.095 ns in the flow. Sign-off read -0.049 ns; with the kit's
       newer Liberty in the flow it had read -0.306 ns against sign-off's
       -0.100 ns.
     - serious
     - The ECO moves registers that launch late paths one level up their
       clock tree (useful skew, never on an SRAM branch, under the fanout
       limit) and times with the Liberty that sign-off reads.
     - run record ``route-05``; sign-off slack; check-skew

Release 1.1: the SLOTS register
-------------------------------

The SLOTS register was added to release 1.0's routed database as an ECO
(``eco/``). Its cases were worked through the patched RTL and the ECO
layout as above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read that acts in the cycle in which a carrier-slot finishes could
       return either count, and the host could not tell a lost finish from
       a late one.
     - minor
     - The count rises on the edge on which the carrier-slot leaves the
       flight, with STATUS.IN_FLIGHT; the interface gives both outcomes, and
       the meeting rules count pin events in the core's cycles.
     - ``test=slots`` (a read swept over a finish, anchored on a write
       meeting a first beat and a commit meeting a strobe)
   * - E2
     - ``reg_rst_n`` alone, or the clear of carrier-slot state after BIST,
       would clear the count, and a check of every carrier-slot of a timeslot
       would then fail.
     - serious
     - Only ``rst_n`` clears SLOTS.
     - ``test=slots`` (each reset alone in mid-traffic, a read in the first
       cycle after each reset ends, a read before and after BIST)
   * - E3
     - The added registers outside the scan chains, or a chain broken where
       they go in, leave faults untested or stop the shift.
     - serious
     - The 16 added registers are scan flops, stitched as one stretch in front
       of the nearest register of the same reset in a clk chain.
     - check-scan on the ECO layout (the new chain length)
   * - E4
     - The new logic placed by its connections alone landed up to 1 mm from
       the register file, and the reset and read paths to it missed by up to
       1.8 ns.
     - serious
     - The patch is placed around the changed registers, and its clock, reset
       and scan enable come from the nearest nets with room for a load.
     - ECO run record; sign-off slack, check-skew and check-reset-x on the
       ECO layout
   * - E5
     - The count passing 65,535 cannot be reached in a short run, so a wrong
       wrap would go unseen.
     - minor
     - A bench preloads the count and reads it across the wrap.
     - check-eco1-wrap on the patched RTL and the ECO netlist

Release 1.3: FLAGS.STROBE by metal alone
----------------------------------------

Release 1.3 adds FLAGS.STROBE to release 1.2's layout with spare cells and
metal alone (``eco/``, section "ECO 2"). The open meetings of the interface
that the testbench notes listed were worked through at the same time. The
RTL's behaviour in each case was kept, since each outcome is one a host can
work with once it is written down, so none needed a fix in ECO 2's patch.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A strobe during memory BIST toggles the parity and may apply a
       pending commit while the estimate bus is held off, and the host has
       no record of it.
     - serious
     - FLAGS.STROBE, set by a strobe that the core sees while
       STATUS.BIST_RUN is high; W1C, with the event winning over a clear in
       the same cycle.
     - ``test=strobe_flag``; check-eco2-strobe-netlist and
       check-eco2-strobe-old
   * - M2
     - A strobe in the cycle in which the accepted BIST start acts, or in
       the cycle after the clear, could be counted either way.
     - minor
     - The interface counts a strobe only from the cycle after the start
       acts to the last cycle of the clear, as STATUS.BIST_RUN shows it.
     - ``test=strobe_flag`` (each boundary at the exact cycle)
   * - M3
     - A strobe at the first or second clk edge after ``rst_n`` is released
       is dropped by the strobe's pin register, which is still in reset; the
       interface did not say so.
     - minor
     - Written in the interface: such a strobe does not toggle the parity.
       The strobe source runs from the same system reset and starts its
       timeslots long after it.
     - ``test=core_reset`` on every release (edges 1, 2 and 3)
   * - M4
     - A strobe and a first beat in the same core cycle, and a FLAGS clear
       meeting a new event, had outcomes in the interface but no run at the
       exact cycle.
     - minor
     - The interface gives the cycle in which an access acts, so the bench
       places both at the exact cycle and the cycles on either side.
     - ``test=banks`` and ``test=edges`` on every release
   * - M5
     - An OR after the read multiplexer would add two gates to
       ``core_rdata[6]``, the block's worst register-port path (+0.011 ns
       in the flow's timing of release 1.2).
     - serious
     - The flag enters through the hold pair of the multiplexer's last
       gate, which carries no critical path, by a spare MUX2.
     - ``make eco2-paths``; sign-off slack
   * - M6
     - Rerouting a net with Metal5 wire would change Via4 and Metal5 too.
     - minor
     - Only nets wired on Metal4 and below are taken (bist_running is made
       again from its inputs), and the stage fails on any other.
     - ``[frozen] layers`` and the mask list
   * - M7
     - The register file's neighbourhood holds only chains of 1,255 flops,
       so the new flop there would leave the clk chains two flops apart.
     - minor
     - The flop is taken from a group 170 um south, on a chain of 1,254.
     - check-scan with the declared insertion; check-eco2-floorplan
   * - M8
     - The clock leaf and the reset net of the flop's neighbours already
       drove 8 loads, so one more passed the fanout limit (sign-off
       electrical on run 48).
     - minor
     - The clock, reset and scan enable come from the nearest nets with
       room, and the stage fails on a net that would drive more than 8.
     - sign-off electrical on run 49

Release 1.4: CONTROL.CLOSE by metal alone
-----------------------------------------

Release 1.4 adds CONTROL.CLOSE to release 1.3's layout with spare cells and
metal alone (``eco/``, section "ECO 3"). Rows C1 to C3 come from working a
timeslot without carrier-slots and the close's meetings through the
interface and the RTL, and row C4 from the metal-only stage.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A timeslot with a code set committed for it but no carrier-slot keeps
       the previous timeslot open up to the next strobe. With two banks
       neither is free, every code write is refused, and the next timeslot
       runs on an old code set.
     - serious
     - CONTROL.CLOSE closes the previous timeslot, which frees its bank once
       no carrier-slot uses it. The host closes it once every carrier-slot
       of that timeslot has started.
     - ``test=close``; check-eco3-close-rtl-old and check-eco3-close-old
       (release 1.3 fails the run)
   * - C2
     - A close in the cycle of a strobe would close the timeslot that the
       strobe just ended, whose late carrier-slots may still come.
     - serious
     - The strobe acts first and the close does nothing.
     - ``test=close`` (a close placed on a strobe's cycle)
   * - C3
     - A first beat tagged with the previous parity in the cycle of a close
       could set FLAGS.TAG and lose its bank.
     - minor
     - The carrier-slot is judged before the close and keeps its bank busy
       until it leaves.
     - ``test=close`` (a first beat placed against a close); the model's
       unit tests
   * - C4
     - The spare group nearest the changed register (``spare_016``) has its
       AOI21 on a tie net with Metal5 wire, so using it would change Metal5.
     - minor
     - The patch uses ``spare_014``, 50 to 75 um away, whose tie nets stay
       on Metal4 and below.
     - the metal-only stage's layer check; sign-off frozen on run 50
