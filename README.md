# Sepik-SMG

Sepik-SMG is the system-matrix generator of a TD-SCDMA base-station baseband.
For every carrier-slot of one eight-antenna cell it convolves up to 16 codes with
their channel-estimate windows, whitens the combined responses across antennas
with the interference covariance factor, and accumulates the lag-0 and lag-1
blocks of the band Gram matrix. It is one flat block, `sepik_smg`, in IHP SG13G2
at 153.6 MHz, with two lanes and 24 SRAM macros.

![routed layout, run 30](runs/images/route-30-layout.png)

**Status.** Three releases stand on the same layout. Tags are not carried
by the landed repository, so each release names its commit.

- **Release 1.0** (tag `v1.0`, commit 833b048) is signed off. `make signoff`
  from a clean checkout of commit b1fda51 rebuilt layout run 30 and ended
  SIGNOFF PASS with every own check passing (sign-off 09), and `signoff run
  --release` on the same layout passed too (sign-off 10). The commits after
  b1fda51 up to 833b048 add only records.
- **Release 1.1** (commit 8307c06) adds the SLOTS register as an ECO on
  release 1.0's routed database (`eco/README.rst`). `make signoff` from a
  clean checkout of 8307c06 (sign-off 11, `runs/signoff-11-release-1-1.rst`)
  rebuilt run 30 bit for bit, built the ECO layout (run 42) and ended
  SIGNOFF PASS on both configurations with every own check passing.
  `signoff run signoff/sepik_smg_eco1.toml --release` on run 42 then passed
  as well (30 checks, sign-off 12).
- **Release 1.2** adds 84 groups of spare cells to release 1.1's routed
  database, so that a fix after tapeout can be made in metal alone
  (`spares/README.rst`, `runs/spares-01-spare-cells.rst`).
  `make signoff` from a clean checkout of commit 57660db (sign-off 12,
  `runs/signoff-12-release-1-2.rst`) rebuilt releases 1.0 and 1.1 bit for
  bit, built the spared layout (run 46) and passed every own check of it
  (15 of 15); its sign-off step was killed for memory by a run beside it,
  and the same step alone in the same clone ended SIGNOFF PASS under
  `--release` (30 checks). Release 1.2 is commit 57660db. The commits after
  it add tests and records, and delete scratch parasitics once they are
  read, which leaves every layout as it was (sign-off 13). The spares
  are 1,680 cells in 84 groups (1.5% of the cells), each with inverters,
  buffers, NAND2, NOR2, AOI21, OAI21, AOI22, XNOR2, MUX2 and three scan flops
  with asynchronous reset, tied low and unconnected at the outputs, on a 250
  um grid that is four times denser at the register file and the sequencer.
  Every logic cell has a group within 544 um, 95% within 228 um.

`make signoff RELEASES="1.0 1.1 1.2"` from a clean checkout of 0d6f6fc
(sign-off 13, `runs/signoff-13-all-releases.rst`, 144 minutes) rebuilt all
three layouts and ended SIGNOFF PASS under `--release` on each, with every
view and own check passing.

A metal-only trial on the spared layout (not released) put two spare
inverters into a register-file net by wiring alone, with every other net's
wiring held (`runs/trial-01-metal-only.rst`). The trial routed six nets
(the register net, two new nets and three tie nets) in under a minute and
changed Metal1 to Metal4 and Via1 to Via3 only. On release 1.2's layout,
rebuilt by sign-off 13, one sign-off run of the trial passed `frozen` with
`base_layers`, equivalence, timing (setup +0.031 ns, hold +0.128 ns),
electrical, antenna, routing, LVS and DRC (80 minutes), and the trial's own
goals passed in a second run (no cell added, removed, resized or moved, 6
nets routed again).

**RTL freeze.** The RTL is frozen at commit 51c2862 with `LANES` = 2. The
outline is a 3:2 die of 3004.32 x 2010.96 um (6.04 mm2, the locked die area
goal), with the core at 62% utilization at the floorplan. Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and results

Figures name the run that gave them. "Sign-off 08" is the whole `signoff
run --release` on layout run 30 and "sign-off 09" the release run, `make
signoff` from a clean checkout of b1fda51, which rebuilt run 30; their
figures are equal (records in `runs/`). Layout runs are in
`runs/README.rst`. The own checks ran on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow | 6.51 ns, slack >= 0 | +0.058 ns in func and bist | sign-off 08 |
| core clock, setup, typical and fast | slack >= 0 | +1.438 ns, +1.915 ns | sign-off 08 |
| hold, slow, typical and fast | >= 0 with 50 ps uncertainty | +0.312, +0.221, +0.130 ns (worst of the three modes) | sign-off 08 |
| shift mode, 40 ns | slack >= 0 | +16.42 ns setup, +0.130 ns hold at fast | sign-off 08 |
| port budgets | 2.6 / 2.9 / 3.5 / 10 ns | met; port registers within 0.089 ns of the mean clock arrival on clk (limit 0.5) | sign-off 08 |
| skew, clk domain | within 0.6 ns | 0.587 ns at slow with the macro clock pins, 0.426 typical, 0.325 fast | check-skew on run 30 |
| whitening recurrence | 8 cycles at most | 7 cycles | check-recurrence |
| throughput | slot_cycles x lanes <= 36,000 | 16,787 x 2 = 33,574 | sign-off 08 bench |
| cells | about 110,000 | 103,603 in the final netlist by sign-off's count | sign-off 08 |
| die and outline | 3:2, die area at most 6,041,600 um2 | 3004.32 x 2010.96 um, 6.04 mm2 | check-floorplan, sign-off 08 |
| utilization | 62% at the floorplan | 62.0%, 72% routed | check-floorplan, sign-off 08 |
| static IR drop | 1.6% at 1.0 x virus (2% at 1.25 x) | VDD 0.778%, VSS 0.690% (243.5 mW virus, typical), so 0.972% at 1.25 x | sign-off 08 ir and check-ir-regions |
| IR under memory BIST | 1.6% | VDD 1.040%, VSS 0.990% at slow (0.187 W at typical) | check-ir-bist on run 30 |
| IR under scan shift | 1.6% (2% at 1.25 x) | VDD 0.451%, VSS 0.476% at slow (0.595% at 1.25 x) | check-ir-shift on run 30 |
| memory BIST on the final netlist | passes | passes (bench run test=bist under gate simulation) | sign-off 08 gatesim |
| scan | 16 chains, 15 on clk | 16 chains of 123 to 1,254 flops (18,921 in all), every chain shifts clean | check-scan on run 30 |
| reset to known outputs | no X on control outputs | passes on the RTL and the routed netlist | check-reset-x on run 30 |
| testbench, coverage, mutants | all pass; 90%; 85% and 70% | 13 of 13; lines 98.9%, branches 98.0%; mutants 90% and 95%; the survivors are killed by check-mutant-tests or shown equivalent | sign-off 08; check-mutant-tests |
| equivalence | proved | passes (sign-off equiv and rtl); the flow's last netlist also proved by check-equiv | sign-off 08; check-equiv on run 30 |
| DRC and LVS | clean, no waiver | 0 DRC markers (the kit's SRAMs as black boxes), LVS clean | sign-off 08 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, 6 not applicable | sign-off 09 |
| release bars | SIGNOFF PASS under `--release` | SIGNOFF PASS, 30 checks pass, 4 not applicable | sign-off 10 |

The IR hot-spot stage (`flow/ir_fix.tcl`, run record `runs/ir-02-hot-spots.rst`)
runs in `make flow` after the ECO. On run 30 it added 2,055 local stacks and
moved 32 clock buffers apart. In the flow's timing, setup went from -0.013
to -0.008 ns and hold stayed at +0.132 ns. Its own drop map (virus overlap
window, typical, worst pin per region, % of 1.2 V) reads:

| region | VDD before | VDD after | VSS before | VSS after | after at 1.25 x (VDD / VSS) |
|---|---|---|---|---|---|
| lane 0 | 1.034% | 0.884% | 0.898% | 0.840% | 1.105% / 1.050% |
| lane 1 | 1.040% | 0.886% | 0.985% | 0.835% | 1.108% / 1.044% |
| store band | 1.012% | 0.957% | 1.055% | 0.963% | 1.197% / 1.204% |
| estimate block | 1.068% | 0.922% | 0.967% | 0.820% | 1.153% / 1.025% |
| south strip | 1.017% | 0.867% | 0.920% | 0.804% | 1.084% / 1.005% |

Every region improved. The stage's map reads higher than sign-off's (0.778%
and 0.690% on the same layout), since it times its own extraction and power.
On run 28, with the stage's first version, sign-off read 0.812% and 0.690%
against 0.837% and 0.735% without the stage (sign-offs 07 and 06).

Release 1.1 (ECO 1) on the same outline, from sign-off 11 and the own
checks of `make signoff` on run 42. The flow's own timing of run 42 reads
-0.005 ns setup on a lane path that the ECO's routing passes near, which
sign-off reads at +0.032 ns; it stands under `flow-slack` in
`signoff/pending`. Targets not listed here are release
1.0's, and its figures hold.

| target | specification | release 1.0 (sign-off 09) | release 1.1 (sign-off 11, run 42) |
|---|---|---|---|
| setup, slow, every mode | slack >= 0 | +0.058 ns | +0.032 ns (lane 0 `st_rd_addr[7]` to a store address register; the worst new path, `taken_addr[2]` to `core_rdata[6]`, +0.038 ns) |
| setup, typical and fast | slack >= 0 | +1.438, +1.915 ns | +1.437, +1.914 ns |
| hold, slow, typical and fast | >= 0 | +0.312, +0.221, +0.130 ns | +0.313, +0.221, +0.128 ns |
| shift mode | slack >= 0 | +16.42 ns | +16.40 ns |
| static IR drop, virus | 1.6% | VDD 0.778%, VSS 0.690% | VDD 0.78%, VSS 0.69% |
| IR under BIST and under shift | 1.6% (2% at 1.25 x) | BIST 1.040%, shift 0.476% (0.595% at 1.25 x) | BIST 1.043%, shift 0.477% (0.596% at 1.25 x) |
| skew, clk, with macro pins | 0.6 ns | 0.587 ns slow | 0.590 ns slow, 0.428 typical, 0.326 fast |
| power, virus | | 243.5 mW | 243.7 mW |
| scan | 15 balanced clk chains | 1,253 to 1,254 flops | 1,254 to 1,255 flops, 18,937 in all |
| equivalence | proved | passes | sign-off equiv and rtl pass against the patched RTL; eqcheck passes |
| frozen release | ports, pins, pin order, outline, placement, clock tree kept | n/a | kept; 255 dead gates removed and 16 registers added, as the ECO configuration lists |
| ECO goals | derived in `signoff/sepik_smg_eco1.toml` | n/a | 727 cells added (at most 759), 255 removed (255), 0 resized (2), 0 moved (2), 5,300 nets routed again (6,000) |
| DRC, LVS, electrical | clean | clean | clean (sign-off 11) |

Release 1.2 (spares) against release 1.1, from sign-off 12 (`make signoff`
from a clean checkout, on run 46) and the own checks of the spared layout.
Targets not listed are unchanged.

| target | specification | release 1.1 (run 42) | release 1.2 (run 46) |
|---|---|---|---|
| setup, slow, every mode | slack >= 0 | +0.032 ns | +0.031 ns (the read multiplexer path `taken_addr[2]` to `core_rdata[6]` kept clear by the stage's keep-out) |
| setup, typical and fast | slack >= 0 | +1.437, +1.914 ns | +1.437, +1.914 ns |
| hold, slow, typical and fast | >= 0 | +0.313, +0.221, +0.128 ns | +0.312, +0.221, +0.128 ns |
| shift mode | slack >= 0 | +16.40 ns | +16.39 ns |
| static IR drop, virus | 1.6% | VDD 0.78%, VSS 0.69% | VDD 0.778%, VSS 0.691% (no decap in the design, none removed) |
| IR under BIST and under shift | 1.6% (2% at 1.25 x) | BIST 1.043%, shift 0.477% (0.596%) | BIST 1.043%, shift 0.477% (0.597% at 1.25 x) |
| skew, clk, with macro pins | 0.6 ns | 0.590 ns slow | 0.588 ns slow, 0.427 typical, 0.326 fast |
| power, virus | | 243.7 mW | 243.8 mW |
| scan | chains unchanged | 1,254 to 1,255 flops, 18,937 in all | the same chains, flop for flop; 252 spare flops off them |
| frozen release | ports, pins, pin order, outline, placement, clock tree kept | n/a | kept; only the spare flops excepted from the clock tree |
| goals | derived in `signoff/sepik_smg_spares.toml` | n/a | 2,268 cells added (exactly 2,268), 0 removed, resized or moved, 1,745 nets routed again (at most 3,948) |
| spares | 1% to 2% of the logic cells, every kind near every cell | none | 1,680 spares in 84 groups (1.5%), every logic cell within 544 um of a group, 95% within 228 um (`check-spares`) |
| DRC, LVS, electrical | clean | clean | clean (sign-off 12) |

What is open:

- Setup at slow closes by useful skew in the ECO (`flow/useful_skew.tcl`,
  run record `runs/route-05-liberty-useful-skew.rst`). The flow's own timing,
  which scales capacitance by 1.12, still reads -0.008 ns on one endpoint;
  that stands in `signoff/pending` as `flow-slack` with sign-off's figure.
- Global routing still ends with overflow in the store channels (4,900
  gcells, all against the adjusted capacity with free tracks), which
  detailed routing clears to no marker. Three attempts at zero overflow
  (Metal5 straps out of the channels, a wider central street, equal
  channels) reached 1,475 gcells at best. Of the three routed trials, one
  stopped in the IR repair stage on stray strap ends, and the other two
  ended 0.31 and 0.46 ns short in the flow's timing after the ECO, with
  less IR margin, so none was kept (`runs/route-06-channel-overflow.rst`).
  The item stands in `signoff/pending` as `route-overflow`.
- Lane 1's Gram logic spreads into store channel A and the east street; the
  useful skew wins the time back, not the wire.
- Sign-off's DRC checks the SRAMs as black boxes. Our own run of the kit's
  deck on run 30's GDS with the SRAM layouts inside found nothing but
  off-grid points on the kit's own SRAM pin shapes; its extra rules and the
  density rules were not judged there (`runs/drc-01-sram-contents.rst`).
  The NW.b1 markers that an earlier run showed on run 26
  (`runs/signoff-06-run26.rst`) are not on run 30, and their cause was not
  found.
- The hand-off abstract has not been tried in a chip-level route.
- Mutant probes with other seeds than CI's: seed 2 catches 24 of 30 on
  both releases (85% needed), seeds 3 and 4 pass. Of the six left, two are
  caught by `make check-mutant-tests` only, three are equivalent, and one
  (the strobe pin not reset) acts on a strobe in the first two cycles after
  the core reset, which the interface does not yet define (`tb/README.rst`).
- The spare stage routed some tie nets over the spares' open outputs, so a
  fix must route those tie nets again with the change, as the metal-only
  trial did.
- The store band's cells in the overflowing middle of channels A and B are
  up to 544 um from a spare group, since no group goes there.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Using it

The tools the project needs are the sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing check and test command: model tests, vector check, testbench and mutants under sign-off, the flow to GDS, the floorplan check, the early sign-off and the own checks |
| `make flow` | synthesis, floorplan, placement, clock tree, routing, ECO, IR hot-spot repair and GDS into `build/flow` |
| `make checks` | the project's own checks, described in `doc/checks.rst` |
| `make cases` | rebuilds `tests/cases` from the reference model |
| `signoff run signoff/sepik_smg.toml` | the whole sign-off, about 80 minutes on 8 cores |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) from `build/flow` |
| `make eco1-layout` | release 1.1: the SLOTS ECO on release 1.0's database, into `build/eco1/flow` (`eco/README.rst`) |
| `make eco1-views`, `make eco1-checks` | the hand-off views and the own checks of the ECO layout |
| `signoff run signoff/sepik_smg_eco1.toml` | the whole sign-off of the ECO layout, against the patched RTL |
| `make spares-layout` | release 1.2: the spare cells on release 1.1's database, into `build/spares/flow` (`spares/README.rst`) |
| `make spares-views`, `make spares-checks` | the hand-off views and the own checks of the spared layout, `check-spares` among them |
| `signoff run signoff/sepik_smg_spares.toml` | the whole sign-off of the spared layout |
| `make signoff` | from a clean checkout: builds release 1.0, 1.1 and 1.2 in turn, then judges the releases named in `RELEASES` (default `1.2`, the newest; `RELEASES="1.0 1.1 1.2"` judges all) with `signoff --release`, the views and the own checks; its last lines name the releases judged |

The own checks stand in for what the sign-off command does not measure: scan
shift, reset to known outputs, the recurrence bound, the testbench with the
RTL's assertions live, skew counting macro clock pins, the regional IR table,
the floorplan rules, and the routed layout's misses against the pending list.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and its test plan |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | vectors written by the model, and the benches of the own checks |
| `constraints/` | one SDC per mode: func, shift, bist |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and GDS stages |
| `eco/` | functional ECOs on the frozen release: patches, patch finder and layout script |
| `spares/` | the spare-cell stage, its check and the metal-only trial |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review table, integration notes, checks |
| `runs/` | run table and records |
| `tools/` | tool versions, command lines and synthesis script |
