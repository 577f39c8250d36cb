# Sepik-SMG

Sepik-SMG is the system-matrix generator of a TD-SCDMA base-station baseband.
For every carrier-slot of one eight-antenna cell it convolves up to 16 codes with
their channel-estimate windows, whitens the combined responses across antennas
with the interference covariance factor, and accumulates the lag-0 and lag-1
blocks of the band Gram matrix. It is one flat block, `sepik_smg`, in IHP SG13G2
at 153.6 MHz, with two lanes and 24 SRAM macros.

![placed layout](runs/images/place-03-placed.png)

**Status: not signed off.** The design is placed at full size; the clock tree,
routing and a whole sign-off run are not done yet. Open items are listed in
`signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed, ideal clocks | 6.51 ns, WNS >= 0 at sign-off | WNS -0.145 ns (func, bist) | run 4, `runs/README.rst` |
| throughput | slot_cycles x lanes <= 36,000 | 16,786 x 2 = 33,572 | testbench `test=virus`, sign-off bench check |
| lanes | 2 to 5 | 2 | first synthesis, `runs/synth-01-first-counts.rst` |
| cells | about 110,000 | 112,761 synthesized | first synthesis |
| die | under 7 mm2, 3:2 | 3000.00 x 2007.18 um, 6.02 mm2 | run 4 |
| utilization | 62% at the floorplan | 62.0% | run 4 |
| whitening recurrence | 8 cycles at most | 7 cycles | front-end unit test |
| testbench | all runs pass | 9 of 9 | sign-off bench check |
| coverage | 90% lines and branches | passed | sign-off coverage check |

Hold, skew, port budgets after the clock tree, IR drop, DRC and LVS have no
figure yet; they come with the routed layout.

## Using it

The tools the project needs are the sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing check (the test command): model tests, vector check, testbench and mutants under sign-off, the flow, the floorplan check and the early sign-off |
| `make flow` | synthesis, floorplan and placement into `build/flow` |
| `make cases` | rebuilds `tests/cases` from the reference model |
| `signoff run signoff/sepik_smg.toml` | the whole sign-off |

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and its test plan |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | one SDC per mode: func, shift, bist |
| `flow/` | floorplan, power grid, placement and later stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | tool versions, command lines and synthesis script |
