# Sepik-SMG

Sepik-SMG is the system-matrix generator of a TD-SCDMA base-station baseband.
For every carrier-slot of one eight-antenna cell it convolves up to 16 codes with
their channel-estimate windows, whitens the combined responses across antennas
with the interference covariance factor, and accumulates the lag-0 and lag-1
blocks of the band Gram matrix. It is one flat block, `sepik_smg`, in IHP SG13G2
at 153.6 MHz, with two lanes and 24 SRAM macros.

![release 1.4 layout, run 50](runs/images/release-1-4-layout.png)

**Status.** Five releases share one outline and pin placement, and each keeps
every placed cell of the one before. Release 1.4 adds CONTROL.CLOSE, with
which the host closes the previous timeslot so that a code set can be loaded
after a timeslot without carrier-slots, to release 1.3's routed layout by
metal alone, with 4 of its spare cells (`eco/README.rst`, section "ECO 3",
and `runs/eco-03-close.rst`). Sign-off 17, the whole sign-off of release
1.4 on layout run 50 with the kit's extra DRC rules, ended SIGNOFF PASS
(`runs/signoff-17-release-1-4.rst`), and the own checks of release 1.4
passed on the same layout. Sign-off 18, `--release` on the same layout,
ended SIGNOFF PASS with its record within the bars
(`runs/signoff-18-release-1-4.rst`). `make signoff` from a clean checkout
has not yet been run on release 1.4. Release 1.4 is commit 94b8f77, and the
commits after it add only records. The RTL is
frozen at commit 51c2862 (release 1.0), and every change since is an ECO on
its routed database.

## Targets and results

The newest release is 1.4, layout run 50, built in the working tree on
releases 1.0 to 1.3 rebuilt from a plain build folder. "Sign-off 17" is
`signoff run signoff/sepik_smg_eco3.toml --record` on run 50, and the own
checks named below ran on the same layout. Figures that the metal-only
change cannot move (the clock tree's structure, the floorplan, the
recurrence) were checked again on run 50. The figures of releases 1.0 to 1.3
are in `runs/releases.rst`.

| target | specification | release 1.4 | run |
|---|---|---|---|
| core clock, setup, slow | 6.51 ns, slack >= 0 | +0.031 ns in func and bist | sign-off 17 |
| setup, typical and fast | slack >= 0 | +1.437 ns, +1.914 ns | sign-off 17 |
| hold, slow, typical and fast | >= 0 with 50 ps uncertainty | +0.312, +0.221, +0.128 ns (worst of the three modes) | sign-off 17 |
| shift mode, 40 ns | slack >= 0 | +16.81 ns setup, +0.128 ns hold at fast | sign-off 17 |
| port budgets | 2.6 / 2.9 / 3.5 / 10 ns | met; port registers within 0.087 ns of the mean clock arrival on clk (limit 0.5) | sign-off 17 |
| skew, clk domain | within 0.6 ns | 0.588 ns at slow with the macro clock pins, 0.427 typical, 0.326 fast | check-skew on run 50 |
| whitening recurrence | 8 cycles at most | 7 cycles | check-recurrence |
| throughput | slot_cycles x lanes <= 36,000 | 16,787 x 2 = 33,574 | sign-off 17 bench |
| cells | about 110,000 | 103,239 in the final netlist by sign-off's count, buffers and ties aside (111,261 synthesized) | sign-off 17 |
| die and outline | 3:2, die area at most 6,041,600 um2 | 3004.32 x 2010.96 um, 6.04 mm2 | check-eco3-floorplan, sign-off 17 |
| utilization | 62% at the floorplan | 62.0%, 73% routed | check-eco3-floorplan, run 50 |
| static IR drop | 1.6% at 1.0 x virus (2% at 1.25 x) | VDD 0.778%, VSS 0.691% (243.8 mW virus, typical), so 0.973% at 1.25 x | sign-off 17 ir and check-ir-regions |
| IR under memory BIST | 1.6% | VDD 1.043%, VSS 0.992% at slow | check-ir-bist on run 50 |
| IR under scan shift | 1.6% (2% at 1.25 x) | VDD 0.453%, VSS 0.477% at slow (0.596% at 1.25 x) | check-ir-shift on run 50 |
| memory BIST on the final netlist | passes | passes (bench run test=bist under gate simulation) | sign-off 17 gatesim |
| CONTROL.CLOSE | frees the previous timeslot's bank, as `doc/interface.rst` defines it | `test=close` passes on the RTL (two and five lanes) and the final netlist, and fails on release 1.3's RTL and netlist; sign-off's `test=banks` runs the same case | check-eco3-close-*; sign-off 17 bench |
| scan | 16 chains, 15 on clk, balanced | 16 chains of 123 to 1,255 flops (18,938 in all), release 1.3's; every chain shifts clean | check-scan on run 50 |
| reset to known outputs | no X on control outputs | passes on the RTL and the routed netlist | check-reset-x on run 50 |
| testbench, coverage, mutants | all pass; 90%; 85% and 70% | 16 of 16; lines 98.9%, branches 98.0%; mutants 90% and 100% | sign-off 17 |
| equivalence | proved | equiv and rtl pass against ECO 3's synthesis and RTL (rtl with the note below); the final netlist also proved by check-equiv | sign-off 17; check-equiv on run 50 |
| DRC and LVS | clean, no waiver | 0 DRC markers with the kit's extra rules (SRAMs as black boxes, density not checked), LVS clean | sign-off 17 |
| electrical, antenna | within Liberty's and the SDC's limits | pass | sign-off 17 |
| metal-only change | nothing added, removed, resized or moved; only metal and via layers | 0 cells added, removed, resized or moved, 17 nets routed again (at most 17); frozen 13 of 13; Metal1 to Metal4 and Via1 to Via3 differ | sign-off 17; `doc/masks_release_1_4.txt` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, 4 not applicable | sign-off 17 |
| release bars | SIGNOFF PASS under `--release` | SIGNOFF PASS, 31 checks pass, 3 not applicable; record 20 of 20 within the bars of sign-off 17 | sign-off 18 |

## Releases

Tags are not carried by the landed repository, so each release names its
commit. Every release is built from the one before it by `make signoff`.

| release | change | commit | layout run | sign-off runs | verdict |
|---|---|---|---|---|---|
| 1.0 | the frozen RTL (commit 51c2862), `LANES` = 2 | 833b048 (tag `v1.0`) | 30 | 09, 10, 13 | SIGNOFF PASS under `--release` |
| 1.1 | SLOTS register, an ECO on 1.0's routed database (`eco/README.rst`) | 8307c06 | 42 | 11, 12, 13 | SIGNOFF PASS under `--release` |
| 1.2 | 84 groups of spare cells on 1.1's database (`spares/README.rst`) | 57660db | 46 | 12, 13 | SIGNOFF PASS under `--release` |
| 1.3 | FLAGS.STROBE by metal alone on 1.2's spare cells (`eco/README.rst`, `runs/eco-02-strobe-flag.rst`) | 2189f49 | 49 | 14, 15, 16 | SIGNOFF PASS under `--release` |
| 1.4 | CONTROL.CLOSE by metal alone on 1.3's spare cells (`eco/README.rst`, `runs/eco-03-close.rst`) | 94b8f77 | 50 | 17, 18 | SIGNOFF PASS under `--release` |

Release 1.4 changes Metal1 to Metal4 and Via1 to Via3 of release 1.3 and
nothing else (`doc/masks_release_1_4.txt`), as release 1.3 did of release
1.2. Its patch uses 4 spare cells and routes 17 nets again, and 15 of the
1,680 spares are now in use.

## What is open

- The flow's own timing, which scales capacitance by 1.12 at slow, reads
  -0.006 ns setup on one store address register of run 50, as on runs 46
  and 49, in func and in bist, whose constraints time the same path;
  sign-off reads +0.031 ns. Each figure stands in `signoff/pending` under
  `flow-slack`, and `check-flow-results` holds every layout to its own.
- Global routing ends with overflow in the store channels (4,900 gcells of
  release 1.0's route, all against the adjusted capacity with free tracks),
  which detailed routing clears to no marker; three attempts reached 1,475
  gcells at best (`runs/route-06-channel-overflow.rst`). It stands in
  `signoff/pending` as `route-overflow`.
- Sign-off's `rtl` check passes with a note: 1,018 of 63,030 compare
  points, the high bits of lane 0's whitener partial products, rest on
  random cycles and are not proved. `equiv` and `check-equiv` pass with no
  such note.
- Mutant probes with other seeds than CI's: seed 2 catches 25 of 30 on
  release 1.0 (85% needed), since two of its survivors are caught only by
  `make check-mutant-tests` and three are equivalent. Release 1.3's own draw
  passes (27 of 30); its one new survivor (`sent_seen` in the Gram output
  not reset) is equivalent at the ports by reasoning, not by a formal proof
  (`tb/README.rst`). Release 1.4's draw (27 of 30) put no mutant in ECO 3's
  lines. Four faults made by hand in them (a close in a strobe's cycle, the
  close decoded from bit 1, a first beat that blocks a close, a close on a
  write to any address) each failed `test=close` in a scratch run.
- Sign-off's DRC treats the SRAMs as black boxes and has not judged the
  kit's density rules on any release. The kit's extra rules were judged on
  releases 1.3 and 1.4 only, outside `--release` (sign-offs 14 and 17), and
  found nothing. The wells table logs 1,552 NW.b1 markers inside the eight
  back-to-back store macros, whose cause in the kit's macro layouts was not
  traced (`runs/signoff-17-release-1-4.rst`).
- `make signoff` from a clean checkout has not been run on release 1.4. Its
  `--release` bars passed on the layout built in the working tree
  (sign-off 18), and the rebuild of run 50 from a clean checkout is not yet
  shown.
- CLOSE relies on the host. A host that never closes sees release 1.3's
  behaviour, and one that closes before every carrier-slot of the previous
  timeslot has started makes a late carrier-slot set FLAGS.TAG and run on a
  bank that may have been rewritten (`doc/interface.rst`, "Code banks").
- The hand-off abstract has not been tried in a chip-level route.
- Lane 1's Gram logic spreads into store channel A and the east street; useful
  skew wins the time back, not the wire.
- Store-band cells in the middle of channels A and B are up to 544 um from a
  spare group. Releases 1.3 and 1.4 used 15 spares; 242 are left over the
  register file and the sequencer (`runs/eco-03-close.rst`).

Flat timing across a hierarchy does not apply: the block is one flat level.

## Using it

The tools the project needs are the sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing check and test command: model tests, vector check, testbench and mutants under sign-off, the flow to GDS, the floorplan check, the early sign-off, the own checks, and the ECOs' function checks |
| `make flow` | release 1.0: synthesis, floorplan, placement, clock tree, routing, ECO, IR hot-spot repair and GDS into `build/flow` |
| `make eco1-layout` | release 1.1: the SLOTS ECO on release 1.0's database, into `build/eco1/flow` |
| `make spares-layout` | release 1.2: the spare cells on release 1.1's database, into `build/spares/flow` |
| `make eco2-layout` | release 1.3: FLAGS.STROBE by metal alone on release 1.2's database, into `build/eco2/flow` |
| `make eco3-layout` | release 1.4: CONTROL.CLOSE by metal alone on release 1.3's database, into `build/eco3/flow` |
| `make views`, `eco1-views`, `spares-views`, `eco2-views`, `eco3-views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) of each release |
| `make checks`, `eco1-checks`, `spares-checks`, `eco2-checks`, `eco3-checks` | the project's own checks of each release, described in `doc/checks.rst` |
| `signoff run signoff/sepik_smg.toml` | the whole sign-off of release 1.0; `sepik_smg_eco1.toml`, `sepik_smg_spares.toml`, `sepik_smg_eco2.toml` and `sepik_smg_eco3.toml` judge releases 1.1 to 1.4 |
| `make eco2-mask-list`, `eco3-mask-list` | the layers in which release 1.3's GDS differs from release 1.2's, and release 1.4's from release 1.3's |
| `make cases` | rebuilds `tests/cases` from the reference model |
| `make signoff` | from a clean checkout: builds releases 1.0 to 1.4 in turn, then judges the releases named in `RELEASES` (default `1.4`, the newest; `RELEASES="1.0 1.1 1.2 1.3 1.4"` judges all) with `signoff --release`, the views and the own checks; its last lines name the releases judged |

The own checks stand in for what the sign-off command does not measure: scan
shift, reset to known outputs, the recurrence bound, the testbench with the
RTL's assertions live, skew counting macro clock pins, the regional IR table
and the IR under BIST and shift, the floorplan rules, and the routed layout's
misses against the pending list, each held to its own listed figure. For
releases 1.3 and 1.4 they also run the STROBE and close runs on the final
netlist and on the release before, the scan chains against release 1.2's
with the one insertion allowed, and the mask list.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and its test plan |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | vectors written by the model, and the benches of the own checks |
| `constraints/` | one SDC per mode: func, shift, bist |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and GDS stages |
| `eco/` | the ECOs on the frozen release: patches, patch finder, net finder, the metal-only stage and their layout scripts |
| `spares/` | the spare-cell stage, its check and the metal-only trial |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration per release, locked limits, open items |
| `doc/` | specification, interface, review table, integration notes, checks, mask list |
| `runs/` | run table, records, and the figures of earlier releases |
| `tools/` | tool versions, command lines and synthesis script |
