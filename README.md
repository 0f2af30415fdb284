# Sardoal-CDP

Sardoal-CDP is the coincidence processor of a time-of-flight PET readout chip, in IHP SG13G2 at 136 MHz. A SiGe sampler
beside the block hands over one 16-sample word per lane and cycle. The block finds the first rising edge in each lane
word, aligns the 12 lanes, tests all 66 lane pairs for coincidence within a programmable window, validates the pairs,
drives a trigger vector, and streams single records and coincidence records out through ten SRAMs. It is one flat
level, `sardoal_cdp`, of about 46,000 cells, shaped as an L around the sampler. A sixteen-lane derivative,
`sardoal_cdp16`, is laid out and signed off at its frozen outline (run 18), not yet released.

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
| Sampler words, from the clock at the `clk` pin, every mode | input 0.0 to 3.3 ns | hold +0.609 ns slow, +0.234 ns fast in each of `func`, `shift` and `capture`; setup +1.932 ns | hold +0.589 ns slow, +0.214 ns fast in each mode | r15 |
| Sampler view joined with the block's timing view (`make interface-check`) | no negative slack on any `smp_word` bit | hold +1.370 / +0.900 / +0.595 ns, setup +1.846 / +3.516 / +4.603 ns (slow, typical, fast) | hold +1.350 / +0.880 / +0.575 ns, setup as the first | r15 |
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
| DRC, kit's full deck with extra rules and density (outside sign-off) | clean | 1,669 markers, none in the block's drawing: 131 density (the block has no fill, the chip fills), 1,536 off-grid Metal1 pin shapes of the kit's single-port SRAMs, 2 M2.c1 inside the kit's dual-port SRAM cell RM_IHPSG13_2P_ROWDEC6 | 149 items, none in the block's drawing: the same 131 density and 2 M2.c1 markers, and off-grid Metal1 pins listed inside the kit's SRAM cell RM_IHPSG13_1P_BLDRV (16 items) | r15 |
| Static IR drop | 3% per rail | 0.126% on VDD, 0.153% on VSS, fed at the TopMetal1 pins | 0.126% on VDD, 0.153% on VSS | r13 |
| Power on the workload | | 56.9 mW | 56.9 mW | r13 |
| Single records a cycle, workload | at least 0.99 | 1.0000 | same RTL | r07 |
| Coincidence records a cycle with a backlog | at least 0.99 | 1.00 | same RTL | r07 |
| Records lost in the workload | 0 | 0 | same RTL | r07 |
| Trigger latency at coarse delay 0, any trim | at most 6 cycles | 6 (5 unless the trim moves the edge into the next word) | same RTL | r07 |
| Bench, coverage, mutants, gate simulation | pass | pass, 99.3% lines, 98.5% branches, 29 of 30 and 18 of 20 mutants caught, survivors tested or listed in r07 | pass | r07, r13 |

## Status

This is release 1.3, tagged `v1.3`. It carries the layout of run 13, unchanged since release 1.2, and the production
stepping made from it by the ECO. The specification's `smp_word` budget, timed from the clock edge at the `clk` pin,
now covers the test modes as well, and both steppings meet it there with the figures of the functional mode. The
sampler view now gives its early and late launch as a minimum and a maximum Liberty view at each corner, which the
timer reads as both, and `make interface-check` joins it with each stepping's timing view at three corners and fails
on any negative slack (design review R16). `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
568427f rebuilt both steppings to GDS with their views and ended in SIGNOFF PASS for both configurations under the
release bars, `sardoal_cdp` (30 checks passed, the record among them) and `sardoal_cdp_eco` (31 passed), and every own
check passed (run 15). Both steppings' DEF files came out bit for bit as in release 1.2, `runs/signoff.csv` still
holds the record of run 13, and `signoff/pending` is empty. The tagged commit adds only the records of run 15 to that
commit. Releases 1.2, 1.1 and 1.0 (tags `v1.2`, `v1.1`, `v1.0`) hold the layouts of runs 13, 11 and 07.

RTL freeze is declared at commit 14b0dcb, and the outline is locked by the specification's limits at a side of
2,112 um. Later RTL changes need a reason from a report, a review finding or a failing test. The design is one flat
level, so flat timing across a hierarchy does not apply. All four releases have the same RTL, pins and outline.

Open items:

- The interface check takes the clock at the block's `clk` pin with no transition, because the sampler view gives its
  `clk` output none. A slow clock edge at that pin would take up to 0.14, 0.09 and 0.055 ns off the hold margins
  (slow, typical, fast), which stay positive. The check times the functional mode alone (run 15).
- The worst setup path of the first stepping is now the core reset's release into an SRAM counter's recovery check
  (+1.070 ns), through a string of buffers that the setup repair builds, and the worst data-net transition is 0.853 ns
  on a read pointer bit, which the production stepping repairs. Both meet the specification (run 13).
- The mutant `cdp_regs.sv:277` survives. It differs at the ports of `cdp_regs`, and no trace through the block's ports
  within the specified operation was found; a bounded check under the specified clocks was stopped undecided (run 07).
  `cdp_single_buf.sv:269` is proved equivalent by an open proof engine, since the equivalence tool gave no answer.
- In flag mode, frames with many pairs can still be dropped inside the event envelope, as the specification states.
- The kit's full deck, every table with the extra rules, finds 1,669 markers on the first stepping's GDS and none in
  the block's own drawing: 131 density markers (the block carries no fill, so the chip's fill must add it), 1,536
  off-grid Metal1 pin shapes and two M2.c1 markers, all inside the kit's SRAMs (run 15). On the production stepping's GDS, run after the tag, it finds the same density and M2.c1 markers, and the
  off-grid pins listed inside the kit's SRAM cell RM_IHPSG13_1P_BLDRV (16 items), none in the block's drawing.
- The IR drop is static, fed at every TopMetal1 pin.

## Sixteen-lane derivative

`sardoal_cdp16` wraps the block at `LANES` = 16 with the same port names (`smp_word[255:0]`, `trig_vec[15:0]`) and
takes all 16 sampler channels: 120 lane pairs and twelve SRAMs. It is a level of its own, with its design description
`design16.json`, constraints `constraints/sardoal_cdp16.sdc` (the twelve-lane file with 60 ps hold uncertainty and
0.75 ns transition), layout settings `flow/cdp16/config.mk`, sampler view `views/sige_sampler16/` and sign-off
configuration `signoff/sardoal_cdp16.toml`, which includes the specification's locked limits of the derivative. It
has one stepping and no ECO revision. `make LEVEL=sardoal_cdp16 <target>` takes the layout stages, views and own checks
to it in `build/cdp16/`, and `make signoff16` runs all of them with its sign-off.

Its first full pass is run 16, and run 18 closes its layout. The outline is frozen at a side of 2,448 um, die area
5,992,704 um2 (52.5% starting utilization over the L core, from `flow/size_outline.py` at 53% and rounded up to the
router's grid), with the RTL and constraints of commit 4bc3297 and the layout scripts of commit d367fb3. The outline
is not yet in the derivative's locked limits.

Run 17 put the coincidence stack's west side on the router's grid, kept the repairs 15% under each capacitance limit,
kept the memory clock pins off the `clk` port's net and set the TopMetal1 straps clear of the notch's east edge, all at
the derivative's level alone. Run 18 keeps the memory clock pins off the clock tree's root net as well, whose wire
had left one coincidence bank's clock pin over its slew limit. Global route now ends with no gcell edge over before
detailed routing. `make signoff16 SIGNOFF_FLAGS=--record` from a clean checkout of commit d367fb3 rebuilt the layout,
views and own checks and ended in SIGNOFF PASS for `sardoal_cdp16` in every mode (29 passed): setup +0.838 ns, hold
+0.079 ns at 60 ps, worst data-net transition 0.683 ns, static IR drop 0.203% / 0.198%, 74.9 mW, mutants 30 of 30 and
19 of 20. The interface check against `sige_sampler16` passed at three corners (hold +1.198 / +0.781 / +0.514 ns,
setup +1.250 / +3.171 / +4.373 ns at slow, typical, fast). The derivative's rows of `runs/signoff.csv` come from
that run. Rebuilt with the same flow, both twelve-lane steppings give their final DEF files bit for bit, so their
records stand. This is not a release.

Open: the surviving mutant `cdp_single_buf.sv:197`, which no input reaches after reset; legalization in detailed
placement can push memory read flops away from their pins, as it did with the straps at the twelve-lane offset,
which the floorplan check catches (run 18); the kit's full DRC deck finds 1,716 markers on its GDS, none in
the block's own drawing (178 density markers for the chip's fill, 1,536 off-grid pins and 2 M2.c1 markers inside
the kit's SRAMs, run 18).

The derivative's one RTL change sets the frame queue's depth from `LANES` (17 slots at 16 lanes, 15 at 12), after
the sixteen-lane testbench's `deepest` run dropped a frame inside the envelope with 15. The twelve-lane synthesized
netlist stays identical to release 1.2's, which `make released-netlist` checks in CI (design review R19).

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the merger's and the pair path's unit benches with their mutants, the mutant proofs, sign-off's design, bench, mutant and coverage checks, the flow through global placement with its gates, the equivalence proof of the placed netlist, sign-off's early checks, the floorplan check, the comparison of the synthesized netlist with release 1.2's, and the bad-input cases of the project's own checks |
| `make place` | Synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make results` | Clock tree, routing, fill, GDS and the final DEF, netlist, SPEF and SDC of the first stepping into `build/flow/results/` |
| `make handoff` | The first stepping's hand-off views into `build/flow/handoff/base/` (see the integration notes) |
| `make eco` | The production stepping by ECO on the routed first stepping, into `build/flow/eco/results/` |
| `make eco-handoff` | The production stepping's hand-off views into `build/flow/handoff/eco/` |
| `make signoff` | Both steppings to GDS and their views, the sign-off run of each configuration, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff16` | The sixteen-lane derivative to GDS, its sign-off run, views, interface check and own checks (`make LEVEL=sardoal_cdp16 <target>` runs one of them) |
| `make congestion-map` | The global route's demand over capacity by gcell, as `build/flow/congestion.png` and a table by region |
| `make interface-check` | The sampler view joined with the first stepping's timing views at three corners, and the same check failing with the sampler's early launch 2 ns earlier (`make eco-interface-check` for the production stepping) |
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
| `views/sige_sampler/` | Sampler black-box view: LEF, minimum and maximum Liberty at each corner, behavioural model, and their generator |
| `views/sige_sampler16/` | The sixteen-lane sampler's LEF and Liberty views, from the same generator |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `eco/` | The production stepping: its constraints and the ECO script |
| `flow/` | Flow settings and hooks: outline, pins, macros, grid, scan, clock tree, routing, hand-off views; `flow/cdp16/` the derivative's settings |
| `tools/` | Everything that names the team's tools |
| `scripts/` | Lint, the floorplan check, the ECO's own checks, the hand-off view scripts and the full DRC run |
| `signoff/` | Locked limits, the sign-off configurations of both steppings and of the derivative, pending items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
