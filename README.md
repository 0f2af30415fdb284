# Sardoal-CDP

Sardoal-CDP is the coincidence processor of a time-of-flight PET readout chip, in IHP SG13G2 at 136 MHz. A SiGe sampler
beside the block hands over one 16-sample word per lane and cycle. The block finds the first rising edge in each lane
word, aligns the 12 lanes, tests all 66 lane pairs for coincidence within a programmable window, validates the pairs,
drives a trigger vector, and streams single records and coincidence records out through ten SRAMs. It is one flat
level, `sardoal_cdp`, of about 36,000 cells, shaped as an L around the sampler.

![Placed layout](runs/r02_place.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.35 ns | placed, ideal clocks: WNS +0.51 ns, TNS 0 | r02 |
| Lane count | 12 to 16, nearest 31,000 logic cells | 12 lanes, 31,428 logic cells at the trial synthesis | r01 |
| Cells | at most 62,000 | 35,856 (33,433 without buffers and ties) | r02 |
| Starting utilization over the L | 53% | 54.2% after global placement | r02 |
| Single records a cycle, workload | at least 0.99 | not yet met, see Status | bench |
| Coincidence records a cycle with a backlog | at least 0.99 | 1.00 | bench |
| Records lost in the workload | 0 | 0 | bench |
| Trigger latency at coarse delay 0 | at most 6 cycles | 6 | bench |
| Hold, slow and fast corners | 40 ps uncertainty | not yet routed | |
| Data-net transition | at most 1.0 ns | not yet routed | |
| Hold buffers | under 8% of cell area | not yet routed | |
| Static IR drop | 3% per rail | not yet routed | |

Each run is recorded under [runs/](runs/runs.rst).

## Status

The design is not signed off. The RTL, the testbench and the flow through global placement are complete at full size
and run in CI. Open items are listed in `signoff/pending` with their figures.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the merger's unit bench, sign-off's design, bench and mutant checks, the flow through global placement with its gates, the equivalence proof of the placed netlist, sign-off's early checks, the floorplan check, and the bad-input cases of the project's own checks |
| `make place` | Synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make bench` | The top-level testbench in Verilator (`tb/run_bench.sh --four-state` runs it in the four-state simulator) |
| `make lint` | Lint of the RTL at 12, 14 and 16 lanes |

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
