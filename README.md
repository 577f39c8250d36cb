# Sepik-SMG

Sepik-SMG is the system-matrix generator of a TD-SCDMA base-station baseband.
For every carrier-slot of one eight-antenna cell it convolves up to 16 codes with
their channel-estimate windows, whitens the combined responses across antennas
with the interference covariance factor, and accumulates the lag-0 and lag-1
blocks of the band Gram matrix. It is one flat block, `sepik_smg`, in IHP SG13G2
at 153.6 MHz, with two lanes and 24 SRAM macros.

![routed layout, run 26](runs/images/route-26-layout.png)

**Status: not signed off.** The block is routed at full size. The latest
whole sign-off run (sign-off 06, on layout run 26 from commit d407488) ends
SIGNOFF OPEN, not signed off, on one check: setup at the slow corner misses by 0.100 ns on
26 of 39,920 endpoints (TNS -0.81 ns). Every other check of the sign-off
passes, among them DRC, LVS, IR, electrical and hold. Every own check passes
on the same layout, check-skew included. The open item stands in
`signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit 51c2862 with `LANES` = 2. The
outline is a 3:2 die of 3004.32 x 2010.96 um (6.04 mm2, the locked die area
goal), with the core at 62% utilization at the floorplan. Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and results

Figures name the run that gave them. "Sign-off 06" is the whole `signoff
run` on layout run 26, which is `make flow` at commit d407488 with the ECO
as the last layout stage (records in `runs/`); layout runs are in
`runs/README.rst`. The own checks ran on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow | 6.51 ns, slack >= 0 | -0.100 ns in func and bist (26 endpoints, TNS -0.81 ns): a sequencer phase bit into the store address registers, and lane 1's Gram accumulators | sign-off 06 |
| core clock, setup, typical and fast | slack >= 0 | +1.438 ns, +1.915 ns | sign-off 06 |
| hold, slow, typical and fast | >= 0 with 50 ps uncertainty | +0.323, +0.197, +0.119 ns (worst of the three modes) | sign-off 06 |
| shift mode, 40 ns | slack >= 0 | +16.42 ns setup, +0.119 ns hold at fast | sign-off 06 |
| port budgets | 2.6 / 2.9 / 3.5 / 10 ns | met; port registers within 0.283 ns of the mean clock arrival (limit 0.5) | sign-off 06 |
| skew, clk domain | within 0.6 ns | 0.587 ns at slow with the macro clock pins, 0.426 typical, 0.325 fast | check-skew on run 26 |
| whitening recurrence | 8 cycles at most | 7 cycles | check-recurrence |
| throughput | slot_cycles x lanes <= 36,000 | 16,787 x 2 = 33,574 | sign-off 06 bench |
| cells | about 110,000 | 103,603 in the final netlist by sign-off's count | sign-off 06 |
| die and outline | 3:2, die area at most 6,041,600 um2 | 3004.32 x 2010.96 um, 6.04 mm2 | check-floorplan, sign-off 06 |
| utilization | 62% at the floorplan | 62.0%, 72% routed | check-floorplan, run 26 |
| static IR drop | 1.6% at 1.0 x virus (2% at 1.25 x) | VDD 0.84%, VSS 0.74% (244 mW virus, typical), so 1.05% at 1.25 x; worst region lane 1 and the store band | sign-off 06 ir and check-ir-regions |
| IR under memory BIST | 1.6% | VDD 1.040%, VSS 1.092% at slow (0.187 W at typical) | check-ir-bist on run 26 |
| IR under scan shift | 1.6% (2% at 1.25 x) | VDD 0.451%, VSS 0.476% at slow (0.595% at 1.25 x) | check-ir-shift on run 26 |
| memory BIST on the final netlist | passes | passes (bench run test=bist under gate simulation) | sign-off 06 gatesim |
| scan | 16 chains, 15 on clk | 16 chains of 123 to 1,254 flops (18,921 in all), every chain shifts clean | check-scan on run 26 |
| reset to known outputs | no X on control outputs | passes on the RTL and the routed netlist | check-reset-x on run 26 |
| testbench, coverage, mutants | all pass; 90%; 85% and 70% | 13 of 13; coverage and mutants pass; the four mutants that survive the testbench are killed by check-mutant-tests or shown equivalent | sign-off 06; check-mutant-tests |
| equivalence | proved | passes (sign-off equiv and rtl); the flow's last netlist also proved by check-equiv | sign-off 06; check-equiv on run 26 |
| DRC and LVS | clean, no waiver | 0 DRC markers (the kit's SRAMs as black boxes), LVS clean | sign-off 06 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, slack open | sign-off 06 |

The IR hot-spot stage (`flow/ir_fix.tcl`, run record `runs/ir-02-hot-spots.rst`)
came after d407488, so sign-off 06's layout does not have it. On run 28, which
is `make flow` at d67ba2b (run 26 with the stage), it kept 671 local stacks and
no clock buffer move; setup, hold and skew stayed as in run 26. Its own drop map
(virus overlap window, typical, worst pin per region, % of 1.2 V) reads:

| region | VDD before | VDD after | VSS before | VSS after | after at 1.25 x (VDD / VSS) |
|---|---|---|---|---|---|
| lane 0 | 1.034% | 0.906% | 0.898% | 0.865% | 1.133% / 1.082% |
| lane 1 | 1.041% | 0.981% | 0.986% | 0.986% | 1.226% / 1.233% |
| store band | 1.015% | 0.977% | 1.055% | 0.963% | 1.222% / 1.204% |
| estimate block | 1.071% | 0.952% | 0.967% | 0.846% | 1.191% / 1.057% |
| south strip | 1.017% | 0.884% | 0.921% | 0.804% | 1.105% / 1.005% |

Lane 1 VSS did not improve: its worst pin lies away from the 32 stacks the
stage placed there. No sign-off has judged run 28.

Flat timing across a hierarchy does not apply: the block is one flat level.
Global routing still ends with overflow in the store channels (about 4,900
gcells), which detailed routing clears to no marker; see
`runs/route-04-read-path-clock.rst`.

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
| `signoff run signoff/sepik_smg.toml` | the whole sign-off, about 80 minutes on 12 cores |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) from `build/flow` |
| `make signoff` | the flow, the views, the whole sign-off and the own checks from a clean checkout |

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review table, integration notes, checks |
| `runs/` | run table and records |
| `tools/` | tool versions, command lines and synthesis script |
