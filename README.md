# Sepik-SMG

Sepik-SMG is the system-matrix generator of a TD-SCDMA base-station baseband.
For every carrier-slot of one eight-antenna cell it convolves up to 16 codes with
their channel-estimate windows, whitens the combined responses across antennas
with the interference covariance factor, and accumulates the lag-0 and lag-1
blocks of the band Gram matrix. It is one flat block, `sepik_smg`, in IHP SG13G2
at 153.6 MHz, with two lanes and 24 SRAM macros.

![release 1.3 layout, run 49](runs/images/release-1-3-layout.png)

**Status.** Four releases share one outline and pin placement, and each keeps
every placed cell of the one before. Release 1.3 adds FLAGS.STROBE, a record
of a timeslot strobe during memory BIST, to release 1.2's routed layout by
metal alone, with 11 of its spare cells (`eco/README.rst`, section "ECO 2",
and `runs/eco-02-strobe-flag.rst`). Release 1.3 is commit 2189f49, and the
commits after it add only records. `make signoff` from a clean checkout of
2189f49 (sign-off 16, `runs/signoff-16-release-1-3.rst`) rebuilt releases 1.0
to 1.3 byte for byte, ended SIGNOFF PASS under `--release` for release 1.3 and
passed all 18 of its own checks, in 69 minutes. Sign-off 14 had passed on the
same layout, run 49, with the kit's extra DRC rules
(`runs/signoff-14-release-1-3.rst`), and sign-off 15, at 154dcb9, had failed
only the scan fault run on a bug that 2189f49 fixes. The RTL is frozen at
commit 51c2862 (release 1.0), and every change since is an ECO on its routed
database.

## Targets and results

The newest release is 1.3, layout run 49, built at commit cef64af and built
again byte for byte by sign-offs 15 and 16. "Sign-off 14" is
`signoff run signoff/sepik_smg_eco2.toml --record` on run 49 in the working
tree, and the own checks named below ran on the same layout. Release 1.3's
figures that the metal-only change cannot move (the clock tree's structure,
the floorplan, the recurrence) are release 1.2's, checked again on run 49. The
figures of releases 1.0 to 1.2 are in `runs/releases.rst`.

| target | specification | release 1.3 | run |
|---|---|---|---|
| core clock, setup, slow | 6.51 ns, slack >= 0 | +0.031 ns in func and bist | sign-off 14 |
| setup, typical and fast | slack >= 0 | +1.437 ns, +1.914 ns | sign-off 14 |
| hold, slow, typical and fast | >= 0 with 50 ps uncertainty | +0.312, +0.221, +0.128 ns (worst of the three modes) | sign-off 14 |
| shift mode, 40 ns | slack >= 0 | +16.39 ns setup, +0.128 ns hold at fast | sign-off 14 |
| port budgets | 2.6 / 2.9 / 3.5 / 10 ns | met; port registers within 0.087 ns of the mean clock arrival on clk (limit 0.5) | sign-off 14 |
| skew, clk domain | within 0.6 ns | 0.588 ns at slow with the macro clock pins, 0.427 typical, 0.326 fast | check-skew on run 49 |
| whitening recurrence | 8 cycles at most | 7 cycles | check-recurrence |
| throughput | slot_cycles x lanes <= 36,000 | 16,787 x 2 = 33,574 | sign-off 14 bench |
| cells | about 110,000 | 103,168 logic cells in the final netlist by sign-off's count (111,536 synthesized) | sign-off 14 |
| die and outline | 3:2, die area at most 6,041,600 um2 | 3004.32 x 2010.96 um, 6.04 mm2 | check-eco2-floorplan, sign-off 14 |
| utilization | 62% at the floorplan | 62.0%, 72.7% routed | check-eco2-floorplan, sign-off 14 |
| static IR drop | 1.6% at 1.0 x virus (2% at 1.25 x) | VDD 0.778%, VSS 0.691% (243.83 mW virus, typical), so 0.973% at 1.25 x | sign-off 14 ir and check-ir-regions |
| IR under memory BIST | 1.6% | VDD 1.043%, VSS 0.992% at slow | check-ir-bist on run 49 |
| IR under scan shift | 1.6% (2% at 1.25 x) | VDD 0.453%, VSS 0.477% at slow (0.596% at 1.25 x) | check-ir-shift on run 49 |
| memory BIST on the final netlist | passes | passes (bench run test=bist under gate simulation) | sign-off 14 gatesim |
| FLAGS.STROBE | set by a strobe during memory BIST, as `doc/interface.rst` defines it | `test=strobe_flag` passes on the RTL and the final netlist and fails on release 1.2's netlist | sign-off 14 bench; check-eco2-strobe-netlist and -old |
| scan | 16 chains, 15 on clk, balanced | 16 chains of 123 to 1,255 flops (18,938 in all), release 1.2's but for the STROBE register in chain 8; every chain shifts clean | check-scan on run 49 |
| reset to known outputs | no X on control outputs | passes on the RTL and the routed netlist | check-reset-x on run 49 |
| testbench, coverage, mutants | all pass; 90%; 85% and 70% | 16 of 16; lines 98.9%, branches 98.0%; mutants 90% and 90% | sign-off 14 |
| equivalence | proved | equiv and rtl pass against ECO 2's synthesis and RTL (rtl with the note below); the final netlist also proved by check-equiv | sign-off 14; check-equiv on run 49 |
| DRC and LVS | clean, no waiver | 0 DRC markers with the kit's extra rules (SRAMs as black boxes, density not checked), LVS clean | sign-off 14 |
| electrical, antenna | within Liberty's and the SDC's limits | pass | sign-off 14 |
| metal-only change | nothing added, removed, resized or moved; only metal and via layers | 0 cells added, removed, resized or moved, 38 nets routed again (at most 38); frozen 14 of 14; Metal1 to Metal4 and Via1 to Via3 differ | sign-off 14; `doc/masks_release_1_3.txt` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, 4 not applicable | sign-off 14 |
| release bars | SIGNOFF PASS under `--release` | SIGNOFF PASS, 30 checks pass, 4 not applicable; record within 2% of sign-off 14 | sign-off 16 (and 15) |

## Releases

Tags are not carried by the landed repository, so each release names its
commit. Every release is built from the one before it by `make signoff`.

| release | change | commit | layout run | sign-off runs | verdict |
|---|---|---|---|---|---|
| 1.0 | the frozen RTL (commit 51c2862), `LANES` = 2 | 833b048 (tag `v1.0`) | 30 | 09, 10, 13 | SIGNOFF PASS under `--release` |
| 1.1 | SLOTS register, an ECO on 1.0's routed database (`eco/README.rst`) | 8307c06 | 42 | 11, 12, 13 | SIGNOFF PASS under `--release` |
| 1.2 | 84 groups of spare cells on 1.1's database (`spares/README.rst`) | 57660db | 46 | 12, 13 | SIGNOFF PASS under `--release` |
| 1.3 | FLAGS.STROBE by metal alone on 1.2's spare cells (`eco/README.rst`, `runs/eco-02-strobe-flag.rst`) | 2189f49 | 49 | 14, 15, 16 | SIGNOFF PASS under `--release` |

Release 1.3 changes Metal1 to Metal4 and Via1 to Via3 of release 1.2 and
nothing else (`doc/masks_release_1_3.txt`). Its patch uses 11 of release
1.2's 1,680 spare cells and routes 38 nets again.

## What is open

- The flow's own timing, which scales capacitance by 1.12 at slow, reads
  -0.006 ns setup on one store address register of run 49, as on run 46;
  sign-off reads +0.031 ns. It stands in `signoff/pending` as `flow-slack`.
- Global routing ends with overflow in the store channels (4,900 gcells of
  release 1.0's route, all against the adjusted capacity with free tracks),
  which detailed routing clears to no marker; three attempts reached 1,475
  gcells at best (`runs/route-06-channel-overflow.rst`). It stands in
  `signoff/pending` as `route-overflow`.
- Sign-off's `rtl` check passes with a note: about 1,016 of 63,027 compare
  points, the high bits of lane 0's whitener partial products, rest on
  random cycles and are not proved. `equiv` and `check-equiv` pass with no
  such note.
- Mutant probes with other seeds than CI's: seed 2 catches 25 of 30 on
  release 1.0 (85% needed), since two of its survivors are caught only by
  `make check-mutant-tests` and three are equivalent. Release 1.3's own draw
  passes (27 of 30); its one new survivor (`sent_seen` in the Gram output
  not reset) is equivalent at the ports by reasoning, not by a formal proof
  (`tb/README.rst`).
- Sign-off's DRC treats the SRAMs as black boxes and has not judged the
  kit's density rules on any release. The kit's extra rules were judged on
  release 1.3's layout only, outside `--release` (sign-off 14), and found
  nothing (`runs/drc-01-sram-contents.rst`).
- The hand-off abstract has not been tried in a chip-level route.
- Lane 1's Gram logic spreads into store channel A and the east street; useful
  skew wins the time back, not the wire.
- Store-band cells in the middle of channels A and B are up to 544 um from a
  spare group. Release 1.3 used 11 spares; 246 are left over the register file
  and the sequencer (`runs/eco-02-strobe-flag.rst`).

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
| `make views`, `eco1-views`, `spares-views`, `eco2-views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) of each release |
| `make checks`, `eco1-checks`, `spares-checks`, `eco2-checks` | the project's own checks of each release, described in `doc/checks.rst` |
| `signoff run signoff/sepik_smg.toml` | the whole sign-off of release 1.0; `sepik_smg_eco1.toml`, `sepik_smg_spares.toml` and `sepik_smg_eco2.toml` judge releases 1.1, 1.2 and 1.3 |
| `make eco2-mask-list` | the layers in which release 1.3's GDS differs from release 1.2's |
| `make cases` | rebuilds `tests/cases` from the reference model |
| `make signoff` | from a clean checkout: builds releases 1.0 to 1.3 in turn, then judges the releases named in `RELEASES` (default `1.3`, the newest; `RELEASES="1.0 1.1 1.2 1.3"` judges all) with `signoff --release`, the views and the own checks; its last lines name the releases judged |

The own checks stand in for what the sign-off command does not measure: scan
shift, reset to known outputs, the recurrence bound, the testbench with the
RTL's assertions live, skew counting macro clock pins, the regional IR table
and the IR under BIST and shift, the floorplan rules, and the routed layout's
misses against the pending list. For release 1.3 they also run the STROBE run
on the final netlist and on release 1.2's, the scan chains against release
1.2's with the one insertion allowed, and the mask list.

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
