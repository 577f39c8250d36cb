# Sepik-SMG

Sepik-SMG is the system-matrix generator of a TD-SCDMA base-station baseband.
For every carrier-slot of one eight-antenna cell it convolves up to 16 codes with
their channel-estimate windows, whitens the combined responses across antennas
with the interference covariance factor, and accumulates the lag-0 and lag-1
blocks of the band Gram matrix. It is one flat block, `sepik_smg`, in IHP SG13G2
at 153.6 MHz, with two lanes and 24 SRAM macros.

![routed layout, run 13](runs/images/route-13-layout.png)

**Status: not signed off.** The block is routed at full size and has had whole
sign-off runs, which end SIGNOFF FAIL: timing, antennas, the grid's continuity,
slew and capacitance are still open. Every open item stands in
`signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit 51c2862 with `LANES` = 2. The
outline is a 3:2 die of 3004.32 x 2010.96 um (6.04 mm2), with the core at 62%
utilization at the floorplan. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures name the run that gave them. "Sign-off 01" and "sign-off 02" are whole
`signoff run`s on the layouts of runs 10 and 13 (records in `runs/`); layout
runs are in `runs/README.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow | 6.51 ns, slack >= 0 | -1.77 ns (func, bist); -0.047 ns after one ECO round | sign-off 02; run 13 + ECO (flow report) |
| hold, fast | >= 0 with 50 ps uncertainty | -0.083 ns; +0.116 ns after the ECO round | sign-off 02; run 13 + ECO |
| shift mode, 40 ns | slack >= 0 | +15.37 ns setup | run 13 + ECO |
| port budgets | 2.6 / 2.9 / 3.5 / 10 ns | constrained from the mean clock arrival; sdc and constrained checks pass | sign-off 02 |
| skew, clk domain | within 0.6 ns | 0.438 ns at the clock-tree stage; 1.046 ns routed | check-skew on the first clock tree, before the RTL freeze; flow clock report of run 13 + ECO |
| whitening recurrence | 8 cycles at most | 7 cycles | check-recurrence |
| throughput | slot_cycles x lanes <= 36,000 | 16,787 x 2 = 33,574 | sign-off 02 bench |
| cells | about 110,000 | 111,716 synthesized, 103,603 in the final netlist | synthesis at 3ce874e; sign-off 02 |
| die and outline | under 7 mm2, 3:2 | 3004.32 x 2010.96 um, 6.04 mm2 | run 13 |
| utilization | 62% at the floorplan | 62%, 71% after repair and routing | run 13 |
| static IR drop | 1.6% at 1.0 x virus (2% at 1.25 x) | 0.815% worst (VDD, lane region), so 1.02% at 1.25 x | sign-off 01 and check-ir-regions |
| IR under memory BIST | 1.6% | not measured | open |
| memory BIST on the final netlist | passes | passes (bench run test=bist under gate simulation) | sign-off 02 gatesim |
| scan | 16 chains, 15 on clk | 16 chains of 123 to 1,254 flops (18,921 in all), every chain shifts clean | check-scan on run 13 + ECO |
| testbench, coverage, mutants | all pass; 90%; 26 of 30 | 9 of 9; over 90% of lines and branches; 26 of 30 and 19 of 20 | sign-off 02 |
| equivalence | proved | passes (sign-off equiv and rtl); the flow's last netlist also proved by check-equiv | sign-off 02; check-equiv on run 13 + ECO |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL | sign-off 02 |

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
| `signoff run signoff/sepik_smg.toml` | the whole sign-off, about 90 minutes |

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
