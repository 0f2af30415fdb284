# Sardoal-CDP

Sardoal-CDP is the coincidence processor of a time-of-flight PET readout chip, in IHP SG13G2 at 136 MHz. A SiGe sampler
beside the block hands over one 16-sample word per lane and cycle. The block finds the first rising edge in each lane
word, aligns the 12 lanes, tests all 66 lane pairs for coincidence within a programmable window, validates the pairs,
drives a trigger vector, and streams single records and coincidence records out through ten SRAMs. It is one flat
level, `sardoal_cdp`, of about 46,000 cells, shaped as an L around the sampler.

![Routed layout](runs/r06_route.png)

## Targets and results

Each figure names the run record under [runs/](runs/runs.rst) that made it, and that record names its commit.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.35 ns | WNS +0.739 ns, TNS 0, in every mode | r06 (0594707) |
| Hold, slow and fast corners | 40 ps uncertainty | +0.069 ns (fast corner) | r06 (0594707) |
| APB clock | 20 ns | met in every mode | r06 (0594707) |
| Lane count | 12 to 16, nearest 31,000 logic cells | 12 lanes, 31,428 logic cells at the trial synthesis | r01 (4605483) |
| Cells | at most 62,000 | 45,771 synthesized (43,446 without buffers and ties) | r06 (0594707) |
| Outline | side from 53% starting utilization over the L | S = 2,150 um, die_area_um2 4,622,500 (the rule gives 2,112 um) | r06 (0594707) |
| Data-net transition | at most 1.0 ns | met (electrical 28 of 28) | r06 (0594707) |
| Hold buffers | under 8% of cell area | 0.80% (730 cells, `make hold-share`) | r06 (0594707) |
| Scan | eight chains, each in one clock domain, full scan | 7 chains of 1,307 to 1,308 flip-flops and one of 82 shift clean in the routed netlist (`make scan-shift`) | r06 (0594707) |
| DRC, LVS, antennas, routing | clean | clean (DRC without the kit's extra rules) | r06 (0594707) |
| Static IR drop | 3% per rail | 0.107% on VDD, 0.080% on VSS, fed at the TopMetal1 pins | r06 (0594707) |
| Power on the workload | | 56.9 mW | r06 (0594707) |
| Single records a cycle, workload | at least 0.99 | 1.0000 | r06 (0594707) |
| Coincidence records a cycle with a backlog | at least 0.99 | 1.00 | r06 (0594707) |
| Records lost in the workload | 0 | 0 | r06 (0594707) |
| Trigger latency at coarse delay 0, any trim | at most 6 cycles | 6 (5 unless the trim moves the edge into the next word) | r06 (0594707) |
| Bench, coverage, mutants, gate simulation | pass | pass (29 of 30 and 18 of 20 mutants caught, three survivors explained in r06) | r06 (0594707) |

## Status

The design is signed off: `make signoff` from a clean checkout of commit 0594707 rebuilt the block to GDS and ended in
SIGNOFF PASS (29 checks passed, frozen, rebuilt, levels, faults and record not applicable), and the project's own
checks passed (four-state reset check, scan shift through all eight chains, hold-buffer share, floorplan and scan
targets). `runs/signoff.csv` holds the recorded figures of that run. `signoff/pending` is empty.

RTL freeze is declared at commit 14b0dcb. The outline derived from that netlist is locked: a side of 2,150 um and a
die area of 4,622,500 um2, held by a goal in `signoff/sardoal_cdp.toml`. Later RTL changes need a reason from a
report, a review finding or a failing test. The design is one flat level, so flat timing across a hierarchy does not
apply.

Still open: one mutant of the frame queue (`cdp_pair_queue.sv:238`) survives with no test through the ports, and DRC
runs without the kit's extra rules (run 06). The production-stepping revision of the late change, made by ECO on this routed base, is not made yet.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the merger's and the pair path's unit benches, sign-off's design, bench, mutant and coverage checks, the flow through global placement with its gates, the equivalence proof of the placed netlist, sign-off's early checks, the floorplan check, and the bad-input cases of the project's own checks |
| `make place` | Synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make handoff` | Clock tree, routing, fill, GDS and the final DEF, netlist, SPEF and SDC into `build/flow/results/` |
| `make signoff` | The full sign-off run on the hand-off files, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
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
| `tests/` | Merger and pair path unit benches, four-state check, scan shift bench, bad inputs of the project's own checks |
| `views/sige_sampler/` | Sampler black-box view: LEF, Liberty, behavioural model, and their generator |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Flow settings and hooks: outline, pins, macros, grid, scan, clock tree, routing |
| `tools/` | Everything that names the team's tools |
| `scripts/` | Lint and the floorplan check |
| `signoff/` | Locked limits, sign-off configuration, pending items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
