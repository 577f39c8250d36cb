# Sepik-SMG

Sepik-SMG is the system-matrix generator of a TD-SCDMA base-station baseband.
For every carrier-slot of one eight-antenna cell it convolves up to 16 codes with
their channel-estimate windows, whitens the combined responses across antennas
with the interference covariance factor, and accumulates the lag-0 and lag-1
blocks of the band Gram matrix. It is one flat block, `sepik_smg`, in IHP SG13G2
at 153.6 MHz, with two lanes and 24 SRAM macros.

![routed layout, run 19](runs/images/route-19-layout.png)

**Status: not signed off.** The block is routed at full size. The latest
whole sign-off run (sign-off 04, on layout run 19) ends SIGNOFF FAIL with 20
checks passing, DRC, LVS, grid, routing, antennas, clocks and IR clean, and
two checks open: setup at slow misses by 0.172 ns on 44 endpoints, and six
slew and capacitance pins plus three unbuffered scan ports are over. The
own skew check misses too. Every open item stands in `signoff/pending` with
its figure and cause.

**RTL freeze.** The RTL is frozen at commit 51c2862 with `LANES` = 2. The
outline is a 3:2 die of 3004.32 x 2010.96 um (6.04 mm2), with the core at 62%
utilization at the floorplan. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures name the run that gave them. "Sign-off 04" is the whole `signoff run`
on the layout of run 19 (records in `runs/`); layout runs are in
`runs/README.rst`. The own checks ran on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow | 6.51 ns, slack >= 0 | -0.172 ns in func and bist (44 endpoints, SRAM read captures) | sign-off 04 |
| core clock, setup, typical and fast | slack >= 0 | +1.211 ns, +1.789 ns | sign-off 04 |
| hold, slow, typical and fast | >= 0 with 50 ps uncertainty | +0.294, +0.199, +0.136 ns in every mode | sign-off 04 |
| shift mode, 40 ns | slack >= 0 | +16.23 ns setup, +0.136 ns hold at fast | sign-off 04 |
| port budgets | 2.6 / 2.9 / 3.5 / 10 ns | met; port registers within 0.244 ns of the mean clock arrival (limit 0.5) | sign-off 04 |
| skew, clk domain | within 0.6 ns | 0.691 ns at slow with the macro clock pins (0.48 ns registers alone), 0.463 typical, 0.349 fast | check-skew on run 19 |
| whitening recurrence | 8 cycles at most | 7 cycles | check-recurrence |
| throughput | slot_cycles x lanes <= 36,000 | 16,787 x 2 = 33,574 | sign-off 04 bench |
| cells | about 110,000 | 111,584 synthesized, 103,603 in the final netlist by sign-off's count | synthesis of run 19; sign-off 04 |
| die and outline | under 7 mm2, 3:2 | 3004.32 x 2010.96 um, 6.04 mm2 | sign-off 04 |
| utilization | 62% at the floorplan | 62.0%, 71.1% routed | check-floorplan, sign-off 04 |
| static IR drop | 1.6% at 1.0 x virus (2% at 1.25 x) | VDD 0.977%, VSS 0.793% (251 mW virus, typical), so 1.22% at 1.25 x; worst region lane 1 and store band | sign-off 04 ir and check-ir-regions |
| IR under memory BIST | 1.6% | VDD 1.100%, VSS 1.050% at slow (0.191 W at typical) | check-ir-bist on run 19 |
| memory BIST on the final netlist | passes | passes (bench run test=bist under gate simulation) | sign-off 04 gatesim |
| scan | 16 chains, 15 on clk | 16 chains of 123 to 1,254 flops (18,921 in all), every chain shifts clean | check-scan on run 19 |
| reset to known outputs | no X on control outputs | passes on the RTL and the routed netlist | check-reset-x on run 19 |
| testbench, coverage, mutants | all pass; 90%; 85% and 70% | 13 of 13; 98.9% lines, 98.0% branches; 27 of 30 and 19 of 20 | sign-off 04 |
| equivalence | proved | passes (sign-off equiv and rtl); the flow's last netlist also proved by check-equiv | sign-off 04; check-equiv on run 19 |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean (SRAMs as black boxes) | sign-off 04 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL | sign-off 04 |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Using it

The tools the project needs are the sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing check and test command: model tests, vector check, testbench and mutants under sign-off, the flow to GDS, the floorplan check, the early sign-off and the own checks |
| `make flow` | synthesis, floorplan, placement, clock tree, routing, ECO and GDS into `build/flow` |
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
