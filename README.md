# Sardoal-CDP

Sardoal-CDP is the coincidence processor of a time-of-flight PET readout chip, in IHP SG13G2 at 136 MHz. A SiGe sampler
beside the block hands over one 16-sample word per lane and cycle. The block finds the first rising edge in each lane
word, aligns the 12 lanes, tests all 66 lane pairs for coincidence within a programmable window, validates the pairs,
drives a trigger vector, and streams single records and coincidence records out through ten SRAMs. It is one flat
level, `sardoal_cdp`, of about 46,000 cells, shaped as an L around the sampler.

The block comes in two steppings. The first stepping is laid out from the frozen RTL. The production
stepping is made from it by a timing ECO for the chip clock owner's revised budget (60 ps hold uncertainty, 0.75 ns
data-net transition), with the same clock tree, SRAMs, pins and function.

![Routed layout](runs/r13_route.png)

## Targets and results

Each figure names the run record under [runs/](runs/runs.rst) that made it, and that record names its commit.

| Target | Specification | First stepping | Production stepping | Run |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 7.35 ns | WNS +1.070 ns, TNS 0, in every mode | WNS +1.070 ns, TNS 0, in every mode | r13 |
| Hold, slow and fast corners | 40 ps uncertainty (first), 60 ps (production) | +0.047 ns at the fast corner, 40 ps | +0.062 ns at the fast corner, 60 ps (the first stepping gave +0.027 ns at 60 ps) | r13 |
| Sampler words, from the clock at the `clk` pin | input 0.0 to 3.3 ns | hold +0.609 ns slow, +0.234 ns fast; setup +1.932 ns | hold +0.589 ns slow, +0.214 ns fast | r13 |
| APB clock | 20 ns | met in every mode | met in every mode | r13 |
| Data-net transition | at most 1.0 ns (first), 0.75 ns (production) | worst 0.853 ns (2 nets over 0.75 ns) | worst 0.706 ns, no net over 0.75 ns | r13 |
| ECO size | at most 1,500 instances changed, moves up to 10 um | | 53 added, 28 resized, none moved (81 instances) | r13 |
| Hold buffers | under 8% of cell area | 2.18% (1,656 cells, 798 of them delay cells on the sampler words) | 2.21% (1,702 cells) | r13 |
| ECO equivalence | the ECO netlist equal to the first stepping's | | proved, registers paired, scan included | r13 |
| Lane count | 12 to 16, nearest 31,000 logic cells | 12 lanes, 31,428 logic cells at the trial synthesis | same | r01 |
| Cells | at most 62,000 | 45,771 synthesized (43,446 without buffers and ties) | same netlist plus 53 cells | r07, r13 |
| Outline | side from 53% starting utilization over the L | S = 2,112 um, die area 4,460,544 um2, 53.0% starting utilization over the L core (`flow/size_outline.py`) | same | r07, r13 |
| Global route | no overflow before detailed routing | no overflow, in the router's first route and after every repair | the ECO's incremental route | r13 |
| Scan | eight chains, each in one clock domain, full scan | 7 chains of 1,307 to 1,308 flip-flops and one of 82 shift clean (`make scan-shift`) | shift clean (`make eco-scan-shift`) | r13 |
| DRC, LVS, antennas, routing | clean | clean (sign-off deck, without the kit's extra rules) | clean (same) | r13 |
| DRC, kit's full deck with extra rules and density (outside sign-off) | clean | extra-rule table: 2 markers (M2.c1), both inside the kit's dual-port SRAM cell RM_IHPSG13_2P_ROWDEC6; the other 38 tables on release 1.0's layout: density only (no fill, the chip fills) and off-grid Metal1 pins inside the kit's SRAMs | extra-rule table: the same 2 markers, none in the block's drawing | r10, r14 |
| Static IR drop | 3% per rail | 0.126% on VDD, 0.153% on VSS, fed at the TopMetal1 pins | 0.126% on VDD, 0.153% on VSS | r13 |
| Power on the workload | | 56.9 mW | 56.9 mW | r13 |
| Single records a cycle, workload | at least 0.99 | 1.0000 | same RTL | r07 |
| Coincidence records a cycle with a backlog | at least 0.99 | 1.00 | same RTL | r07 |
| Records lost in the workload | 0 | 0 | same RTL | r07 |
| Trigger latency at coarse delay 0, any trim | at most 6 cycles | 6 (5 unless the trim moves the edge into the next word) | same RTL | r07 |
| Bench, coverage, mutants, gate simulation | pass | pass, 99.3% lines, 98.5% branches, 29 of 30 and 18 of 20 mutants caught, survivors tested or listed in r07 | pass | r07, r13 |

## Status

This is release 1.2, tagged `v1.2`. The specification now times the sampler words from the clock edge at the `clk`
pin, and each word bit has a chain of delay cells beside its pin register that makes up the block's own clock
insertion delay, so the block holds a word that changes at that edge (design review R16, closed). It carries the
layout of run 13 and the production stepping made from it by the ECO. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit 3be84a9 rebuilt both steppings to GDS with their views and ended in SIGNOFF PASS for both
configurations under the release bars, `sardoal_cdp` (30 checks passed, the record among them) and `sardoal_cdp_eco`
(31 passed), and every own check passed (run 14). `runs/signoff.csv` holds the record of run 13, which run 14
matched, and `signoff/pending` is empty. The tagged commit adds only the records of run 14. Release 1.1 (tag `v1.1`)
holds the layout of run 11, and release 1.0 (tag `v1.0`) that of run 07.

RTL freeze is declared at commit 14b0dcb, and the outline is locked by the specification's limits at a side of
2,112 um. Later RTL changes need a reason from a report, a review finding or a failing test. The design is one flat
level, so flat timing across a hierarchy does not apply. All three releases have the same RTL, pins and outline.

Open items:

- In the test modes the sampler words are bounded against the registers' mean clock arrival in the sign-off settings
  (0.0 to 1.5 ns), because only the specification's limits may time a port from its pin and they do so for the
  functional mode alone. The constraints time the words from the `clk` pin in every mode (run 13).
- The sampler view gives its early and late launch as two timing groups on one output, which OpenSTA reads as the
  late one alone, so the read-back takes the margins from the view's own numbers.
- The worst setup path of the first stepping is now the core reset's release into an SRAM counter's recovery check
  (+1.070 ns), through a string of buffers that the setup repair builds, and the worst data-net transition is 0.853 ns
  on a read pointer bit, which the production stepping repairs. Both meet the specification (run 13).
- The mutant `cdp_regs.sv:277` survives. It differs at the ports of `cdp_regs`, and no trace through the block's ports
  within the specified operation was found; a bounded check under the specified clocks was stopped undecided (run 07).
  `cdp_single_buf.sv:269` is proved equivalent by an open proof engine, since the equivalence tool gave no answer.
- In flag mode, frames with many pairs can still be dropped inside the event envelope, as the specification states.
- The kit's full deck reports the block's densities, since the block carries no fill, and off-grid Metal1 pin shapes
  inside the kit's SRAMs (run 10, release 1.0's layout). Its extra-rule table, run in partial decks, finds two M2.c1
  markers inside a cell of the kit's dual-port SRAM and none in the block's drawing, on the first stepping's GDS of
  all three releases and on release 1.2's production stepping (runs 12 and 14). The other 38 tables were not run on
  the GDS files of releases 1.1 and 1.2.
- The IR drop is static, fed at every TopMetal1 pin.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the merger's and the pair path's unit benches with their mutants, the mutant proofs, sign-off's design, bench, mutant and coverage checks, the flow through global placement with its gates, the equivalence proof of the placed netlist, sign-off's early checks, the floorplan check, and the bad-input cases of the project's own checks |
| `make place` | Synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make results` | Clock tree, routing, fill, GDS and the final DEF, netlist, SPEF and SDC of the first stepping into `build/flow/results/` |
| `make handoff` | The first stepping's hand-off views into `build/flow/handoff/base/` (see the integration notes) |
| `make eco` | The production stepping by ECO on the routed first stepping, into `build/flow/eco/results/` |
| `make eco-handoff` | The production stepping's hand-off views into `build/flow/handoff/eco/` |
| `make signoff` | Both steppings to GDS and their views, the sign-off run of each configuration, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco-checks` | The ECO's equivalence proof, scan shift, instance count and moves, hold-buffer share and delay cells on the sampler words, each with its bad input but for scan shift and the delay cells, whose bad inputs run on the first stepping |
| `make drc-extra` | The kit's full DRC deck, extra rules and density included, on both GDS files (over an hour each), and its bad case |
| `make scan-shift` | Scan shift simulation through all eight chains of the routed netlist, and the same run failing with one chain cut |
| `make hold-share` | Hold buffers' share of cell area on the routed layout, and the same check failing under a lower limit |
| `make word-delays` | Delay cells on every sampler word bit beside its pin register in the routed layout, and the same check failing with one cell moved 100 um |
| `make mutant-proofs` | The equivalence proofs of surviving mutants, with their bad input |
| `make bench` | The top-level testbench in Verilator (`make bench-four-state` runs it in the four-state simulator) |
| `make lint` | Lint of the RTL at 12, 14 and 16 lanes |
| `make xcheck` | Four-state reset check: no control output unknown after reset, and the same check failing on a bad input |

Every stage keeps its database and is redone only when the content of its inputs changes. `build/` may be a link to a
cache folder.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. It also needs OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout, SymbiYosys and the IHP SG13G2
kit, and the team's synthesis, layout, simulation and equivalence tools, which are described with their versions in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, reference model, clock-gate cell model |
| `tests/` | Merger and pair path unit benches, mutant proofs, four-state check, scan shift bench, bad inputs of the project's own checks |
| `views/sige_sampler/` | Sampler black-box view: LEF, Liberty, behavioural model, and their generator |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `eco/` | The production stepping: its constraints and the ECO script |
| `flow/` | Flow settings and hooks: outline, pins, macros, grid, scan, clock tree, routing, hand-off views |
| `tools/` | Everything that names the team's tools |
| `scripts/` | Lint, the floorplan check, the ECO's own checks, the hand-off view scripts and the full DRC run |
| `signoff/` | Locked limits, the sign-off configurations of both steppings, pending items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
