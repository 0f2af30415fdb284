# Sardoal-CDP

Sardoal-CDP is the coincidence processor of a time-of-flight PET readout chip, in IHP SG13G2 at 136 MHz. A SiGe sampler
beside the block hands over one 16-sample word per lane and cycle. The block finds the first rising edge in each lane
word, aligns the 12 lanes, tests all 66 lane pairs for coincidence within a programmable window, validates the pairs,
drives a trigger vector, and streams single records and coincidence records out through ten SRAMs. It is one flat
level, `sardoal_cdp`, of about 47,700 cells, shaped as an L around the sampler. A sixteen-lane derivative,
`sardoal_cdp16`, is laid out and signed off at its frozen outline (run 19), not yet released.

The block comes in two steppings. The first stepping is laid out from the RTL. The production
stepping is made from it by a timing ECO for the chip clock owner's revised budget (60 ps hold uncertainty, 0.75 ns
data-net transition), with the same clock tree, SRAMs, pins and function.

![Routed layout](runs/r19_route.png)

## Targets and results

Each figure names the run record under [runs/](runs/runs.rst) that made it, and that record names its commit.

| Target | Specification | First stepping | Production stepping | Run |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 7.35 ns | WNS +0.937 ns, TNS 0, in every mode | WNS +0.937 ns, TNS 0, in every mode | r19 |
| Hold, slow and fast corners | 40 ps uncertainty (first), 60 ps (production) | +0.082 ns at the fast corner, 40 ps | +0.068 ns at the fast corner, 60 ps | r19 |
| Sampler words, from the clock at the `clk` pin, every mode | input 0.0 to 3.3 ns | met in `func`, `shift` and `capture` (sign-off's port budgets) | met in every mode | r19 |
| Sampler view joined with the block's timing view (`make interface-check`) | no negative slack on any `smp_word` bit | hold +1.291 / +0.853 / +0.559 ns, setup +1.638 / +3.405 / +4.539 ns (slow, typical, fast) | hold +1.276 / +0.837 / +0.544 ns, setup as the first | r19 |
| APB clock | 20 ns | met in every mode | met in every mode | r19 |
| Data-net transition | at most 1.0 ns (first), 0.75 ns (production) | worst 0.793 ns | worst 0.703 ns | r19 |
| ECO size | at most 1,500 instances changed, moves up to 10 um | | 20 added, 13 resized, none moved (33 instances) | r19 |
| Hold buffers | under 8% of cell area | 2.04% (1,682 cells, 787 of them delay cells on the sampler words) | 2.05% (1,700 cells) | r19 |
| ECO equivalence | the ECO netlist equal to the first stepping's | | proved, registers paired, scan included | r19 |
| Lane count | 12 to 16, nearest 31,000 logic cells | 12 lanes, 31,428 logic cells at the trial synthesis | same | r01 |
| Cells | at most 62,000 | 47,676 synthesized (45,035 without buffers and ties) | same netlist plus 20 cells | r19 |
| Outline | side from 53% starting utilization over the L | S = 2,112 um, die area 4,460,544 um2, locked at RTL freeze (53.0% then); the repaired RTL fills 54.1% of the L core, where 53% would take 2,134 um (`flow/size_outline.py`) | same | r07, r19 |
| Global route | no overflow before detailed routing | no overflow, in the router's first route and after every repair | the ECO's incremental route | r19 |
| Scan | eight chains, each in one clock domain, full scan | 7 chains of 1,358 to 1,364 flip-flops and one of 83 shift clean (`make scan-shift`) | shift clean (`make eco-scan-shift`) | r19 |
| DRC, LVS, antennas, routing | clean | clean (sign-off deck, without the kit's extra rules) | clean (same) | r19 |
| DRC, kit's full deck with extra rules and density (outside sign-off) | clean | 1,668 markers, none in the block's drawing: 130 density (the block has no fill, the chip fills), 1,536 off-grid Metal1 pin shapes of the kit's single-port SRAMs, 2 M2.c1 inside the kit's dual-port SRAM cell RM_IHPSG13_2P_ROWDEC6 | the same 1,668 markers, none in the block's drawing | r19 |
| Static IR drop | 3% per rail | 0.146% on VDD, 0.180% on VSS, fed at the TopMetal1 pins | 0.146% on VDD, 0.180% on VSS | r19 |
| Power on the workload | | 56.8 mW | 56.8 mW | r19 |
| Single records a cycle, workload | at least 0.99 | 1.0000 | same RTL | r19 |
| Coincidence records a cycle with a backlog | at least 0.99 | 1.00 | same RTL | r19 |
| Records lost in the workload | 0 | 0 | same RTL | r19 |
| Trigger latency at coarse delay 0, any trim | at most 6 cycles | 6 (5 unless the trim moves the edge into the next word) | same RTL | r07, r19 |
| Bench, coverage, mutants, gate simulation | pass | pass, 99.3% lines, 98.6% branches, 29 of 30 and 18 of 20 mutants caught, survivors tested or listed in r07 | pass | r07, r19 |

## Status

The RTL of release 1.3 had three faults, which run 19 mends at every lane count (design review R20 to R22). In
reject mode the frame queue dropped frames inside the event envelope, so its depth now comes from an exhaustive bound,
17 slots at 12 lanes and 20 at 14 and 16 (`make queue-bound`). APB bin accesses cost the histogram pairs that come
every third or fourth cycle, and now cost at most one pair, and only while pairs come every second cycle. The core
reset's assertion reached the APB response and the histogram macros' controls between clock edges, and now reaches
them only through levels retimed to their own clocks.

The first stepping is laid out again from the repaired RTL at the locked outline, and the production stepping is made
from it by the same ECO. `make signoff SIGNOFF_FLAGS=--record` at commit d0a9a3e, in a clean clone whose layout stages
had been built at commit a7852ce from the same inputs, built both steppings' ECO, views and GDS in 37 minutes and
ended in SIGNOFF PASS for `sardoal_cdp` (29 checks passed) and
`sardoal_cdp_eco` (30 passed), and every own check passed (run 19). The later flow commits leave the first stepping's
final DEF bit for bit the same (SHA-256 6948e2e5). `runs/signoff.csv` holds this record, and `signoff/pending` is
empty. This is not a release. Release 1.3 (tag `v1.3`) and releases 1.2, 1.1 and 1.0 hold the layouts of runs 13, 13,
11 and 07, all of the RTL before the repair.

RTL freeze is declared at commit 14b0dcb, and the outline is locked by the specification's limits at a side of
2,112 um. Later RTL changes need a reason from a report, a review finding or a failing test, as the repairs of run 19
had. At that side the repaired RTL starts at 54.1% utilization over the L core. The design is one flat level, so flat
timing across a hierarchy does not apply.

Open items:

- The interface check takes the clock at the block's `clk` pin with no transition, because the sampler view gives its
  `clk` output none. A slow clock edge at that pin would take up to 0.14, 0.09 and 0.055 ns off the hold margins
  (slow, typical, fast), which stay positive. The check times the functional mode alone (run 15).
- The mutant `cdp_regs.sv:277` survives. It differs at the ports of `cdp_regs`, and no trace through the block's ports
  within the specified operation was found; a bounded check under the specified clocks was stopped undecided (run 07).
  `cdp_single_buf.sv:269` is proved equivalent by an open proof engine, since the equivalence tool gave no answer.
  `cdp_pair_queue.sv:238` is caught by the pair path's unit bench (run 07).
- The histogram's access and update flops still take their inputs from flops that the core reset clears
  asynchronously (the register file's bin request, the frame queue's record valid). What such a capture starts is
  cleared by the retimed reset before it reaches a bin write, provided the reset reaches both within about one cycle
  of each other. That rests on reading the RTL; no simulation shows the race, which needs skew between paths.
- Sign-off's crossing check does not judge a reset's assertion into flops that the reset does not clear, so it passed
  before and after the reset repair. The APB unit bench is the failing test for that repair.
- The frame queue's bound takes each word's events over the fewest shared buffers and lets a frame hold more pairs than
  the matrix can form, so at 14 and 16 lanes the 20 slots may be more than real traffic can fill.
- In flag mode, frames with many pairs can still be dropped inside the event envelope, as the specification states.
- The kit's full deck, every table with the extra rules, finds 1,668 markers on the first stepping's GDS and none in
  the block's own drawing: 130 density markers (the block carries no fill, so the chip's fill must add it), 1,536
  off-grid Metal1 pin shapes and two M2.c1 markers, all inside the kit's SRAMs (run 19). The production stepping's
  GDS gives the same markers.
- The IR drop is static, fed at every TopMetal1 pin.

## Sixteen-lane derivative

`sardoal_cdp16` wraps the block at `LANES` = 16 with the same port names (`smp_word[255:0]`, `trig_vec[15:0]`) and
takes all 16 sampler channels: 120 lane pairs and twelve SRAMs. It is a level of its own, with its design description
`design16.json`, constraints `constraints/sardoal_cdp16.sdc` (the twelve-lane file with 60 ps hold uncertainty and
0.75 ns transition), layout settings `flow/cdp16/config.mk`, sampler view `views/sige_sampler16/` and sign-off
configuration `signoff/sardoal_cdp16.toml`, which includes the specification's locked limits of the derivative. It
has one stepping and no ECO revision. `make LEVEL=sardoal_cdp16 <target>` takes the layout stages, views and own checks
to it in `build/cdp16/`, and `make signoff16` runs all of them with its sign-off.

Its first full pass is run 16, run 18 closed its layout, and run 19 lays it out again with the repaired RTL. The
outline is frozen at a side of 2,448 um, die area 5,992,704 um2, with the RTL and constraints of commit d0a9a3e and
the layout scripts of commit 093f813. At that side the repaired RTL starts at 53.7% utilization over the L core (52.5%
before the repair, from `flow/size_outline.py` at 53% rounded up to the router's grid). The outline is not yet in the
derivative's locked limits.

Run 17 put the coincidence stack's west side on the router's grid, kept the repairs 15% under each capacitance limit,
kept the memory clock pins off the `clk` port's net and set the TopMetal1 straps clear of the notch's east edge, all at
the derivative's level alone. Run 18 kept the memory clock pins off the clock tree's root net as well. Run 19 routes the
`clk` port's net without the tree's root rule at both lane counts, and global route ends with no gcell edge over
before detailed routing. It also seats the memory read flops on free sites in front of their pins and holds them firm
through detailed placement, which had moved 293 of them up to 427 um along their rows. `make signoff16
SIGNOFF_FLAGS=--record` from a clean checkout of commit 093f813 rebuilt the layout, views and own checks and ended in
SIGNOFF PASS for `sardoal_cdp16` in every mode (29 passed): setup +0.581 ns, hold +0.066 ns at 60 ps, worst data-net
transition 0.654 ns, static IR drop 0.205% / 0.188%, 75.5 mW, mutants 30 of 30 and 19 of 20. The interface check against `sige_sampler16` passed at three corners (hold +1.253 / +0.801 /
+0.503 ns, setup +1.585 / +3.360 / +4.493 ns at slow, typical, fast), and so did every own check. The derivative's
rows of `runs/signoff.csv` come from that run. This is not a release.

Open: the surviving mutant `cdp_single_buf.sv:197`, which no input reaches after reset; the cause inside detailed
placement of the read flops' moves was not traced, and the twelve-lane steppings, whose floorplan check passes, still
place them without seating; the kit's full DRC deck was last run on run 18's GDS (1,716 markers, none in the block's
own drawing: 178 density markers for the chip's fill, 1,536 off-grid pins and 2 M2.c1 markers inside the kit's SRAMs)
and not on this layout's.

The derivative's RTL is the twelve-lane block's at `LANES` = 16. Its frame queue has 20 slots, from the bound in the
specification (design review R20). The twelve-lane synthesized netlist stays identical to the one that run 19's layout
was built from, which `make recorded-netlist` checks in CI (design review R19).

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the merger's, the pair path's and the APB slave's unit benches with their bad cases, the frame queue's bound, the mutant proofs, sign-off's design, bench, mutant and coverage checks, the flow through global placement with its gates, the equivalence proof of the placed netlist, sign-off's early checks, the floorplan check, the comparison of the synthesized netlist with the one that run 19's layout was built from, and the bad-input cases of the project's own checks |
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
| `make apb-bench` | The APB slave's unit bench: the core reset on either side of each edge of an access, with the response flops forced to every mix of values such an edge can leave |
| `make queue-bound` | The exhaustive search for the deepest reject-mode frame queue inside the envelope at 12, 14 and 16 lanes, against the RTL's depth, and the same check failing with one slot less |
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
| `tests/` | Merger, pair path and APB slave unit benches, the frame queue's bound, mutant proofs, four-state check, scan shift bench, bad inputs of the project's own checks |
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
