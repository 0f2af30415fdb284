# Sardoal-CDP

Sardoal-CDP is the coincidence processor of a time-of-flight PET readout chip, in IHP SG13G2 at 136 MHz. A SiGe sampler
beside the block hands over one 16-sample word per lane and cycle. The block finds the first rising edge in each lane
word, aligns the 12 lanes, tests all 66 lane pairs for coincidence within a programmable window, validates the pairs,
drives a trigger vector, and streams single records and coincidence records out through ten SRAMs. It is one flat
level, `sardoal_cdp`, of about 36,000 cells, shaped as an L around the sampler.

![Routed layout](runs/r03_route.png)

## Targets and results

Each figure names the run record under [runs/](runs/runs.rst) that made it, and that record names its commit.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.35 ns | WNS +0.722 ns, TNS 0, in every mode | r03 (94dba80) |
| Hold, slow and fast corners | 40 ps uncertainty | +0.037 ns (fast corner) | r03 (94dba80) |
| APB clock | 20 ns | met in every mode | r03 (94dba80) |
| Lane count | 12 to 16, nearest 31,000 logic cells | 12 lanes, 31,428 logic cells at the trial synthesis | r01 (4605483) |
| Cells | at most 62,000 | 35,846 synthesized (33,423 without buffers and ties) | r03 (94dba80) |
| Starting utilization over the L | 53% | 54.2% after global placement, about 55% routed | r02 (11a8a4a), r03 |
| Data-net transition | at most 1.0 ns | one pin at 1.193 ns, listed in `signoff/pending` | r03 (94dba80) |
| Hold buffers | under 8% of cell area | 1.10% (881 cells, `make hold-share`) | r03 (94dba80) |
| Scan | eight chains, each in one clock domain, full scan | 8 chains of 985 to 82 flip-flops shift clean in the routed netlist (`make scan-shift`) | r03 layout, check at a2e0385 |
| DRC, LVS, antennas, routing | clean | clean (DRC without the kit's extra rules) | r03 (94dba80) |
| Static IR drop | 3% per rail | 0.068% on VDD, 0.064% on VSS, fed at the TopMetal1 pins | r04 (9097fb4) |
| Power on the workload | | 57.2 mW | r04 (9097fb4) |
| Single records a cycle, workload | at least 0.99 | 0.9999 | r04 (9097fb4) |
| Coincidence records a cycle with a backlog | at least 0.99 | 1.00 | r04 (9097fb4) |
| Records lost in the workload | 0 | 0 | r04 (9097fb4) |
| Trigger latency at coarse delay 0 | at most 6 cycles | 6 | r04 (9097fb4) |
| Bench, coverage, mutants, gate simulation | pass | pass (27 of 30 and 17 of 20 mutants caught) | r04 (9097fb4) |

## Status

The design is not signed off. The RTL, the testbench and the layout are complete at full size. `make signoff` from a
clean checkout of commit 7c4e164 rebuilt the block to GDS in 24 minutes and ended in SIGNOFF OPEN: 28 checks passed,
with electrical and record open, and the project's own checks (reset check, scan shift, hold share, floorplan) passed. Two items stay open in `signoff/pending`: one data net at 1.193 ns against the
1.0 ns transition limit, on a net that detours round the coincidence banks, and the missing run record
(`runs/signoff.csv`), which needs a full run with `--record` on the layout that is chosen. Six mutants survive the
bench (run r04). RTL freeze is not declared yet. The design is one flat level, so flat timing across a hierarchy does
not apply.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the merger's unit bench, sign-off's design, bench and mutant checks, the flow through global placement with its gates, the equivalence proof of the placed netlist, sign-off's early checks, the floorplan check, and the bad-input cases of the project's own checks |
| `make place` | Synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make handoff` | Clock tree, routing, fill, GDS and the final DEF, netlist, SPEF and SDC into `build/flow/results/` |
| `make signoff` | The full sign-off run on the hand-off files |
| `make scan-shift` | Scan shift simulation through all eight chains of the routed netlist, and the same run failing with one chain cut |
| `make hold-share` | Hold buffers' share of cell area on the routed layout, and the same check failing under a lower limit |
| `make bench` | The top-level testbench in Verilator (`make bench-four-state` runs it in the four-state simulator) |
| `make lint` | Lint of the RTL at 12, 14 and 16 lanes |
| `make xcheck` | Four-state reset check: no control output unknown after reset, and the same check failing on a bad input |

Every stage keeps its database and is redone only when the content of its inputs changes. `build/` may be a link to a
cache folder.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. It also needs OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the IHP SG13G2 kit, and the
team's synthesis, layout, simulation and equivalence tools, which are described with their versions in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, reference model, clock-gate cell model |
| `tests/` | Merger unit bench, four-state check, bad inputs of the project's own checks |
| `views/sige_sampler/` | Sampler black-box view: LEF, Liberty, behavioural model, and their generator |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Flow settings and hooks: outline, pins, macros, grid, scan, clock tree, routing |
| `tools/` | Everything that names the team's tools |
| `scripts/` | Lint and the floorplan check |
| `signoff/` | Locked limits, sign-off configuration, pending items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
