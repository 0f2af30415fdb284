# Sardoal-CDP build

ROOT := $(CURDIR)
CDP_ROOT := $(ROOT)

# Level
# LEVEL=sardoal_cdp16 takes the layout stages to the sixteen-lane derivative, in a build folder of its own.
LEVEL ?= sardoal_cdp
ifeq ($(LEVEL),sardoal_cdp16)
DESIGN_JSON ?= design16.json
BUILD ?= build/cdp16
SDC := $(ROOT)/constraints/sardoal_cdp16.sdc
CONFIG := $(ROOT)/flow/cdp16/config.mk
SAMPLER := $(ROOT)/views/sige_sampler16
LEVEL_PLACE_SCRIPTS := $(addprefix $(ROOT)/flow/,cdp16/pre_global_place.tcl cdp16/post_global_place.tcl reset_root.tcl)
else ifeq ($(LEVEL),sardoal_cdp)
DESIGN_JSON ?= design.json
BUILD ?= build/flow
SDC := $(ROOT)/constraints/sardoal_cdp.sdc
CONFIG := $(ROOT)/flow/config.mk
SAMPLER := $(ROOT)/views/sige_sampler
else
$(error unknown LEVEL $(LEVEL))
endif
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

B := $(abspath $(BUILD))
STAMPS := $(B)/stamps
STAGE := $(ROOT)/flow/stage.sh
TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RESULTS := $(B)/orfs/results/ihp-sg13g2/$(TOP)/base
FLOOR_SCRIPTS := $(addprefix $(ROOT)/flow/,outline.tcl pins.tcl floorplan.tcl tracks.tcl routing_layers.tcl \
  macros.tcl tapcell.tcl scan_swap.tcl pdn.tcl check_supply.tcl)
PLACE_SCRIPTS := $(addprefix $(ROOT)/flow/,pre_global_place.tcl post_global_place.tcl read_flops.tcl scan_stitch.tcl place_checks.tcl) \
  $(LEVEL_PLACE_SCRIPTS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) CDP_BUILD=$(B) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $(ORFS_ARGS)
export CDP_SDC := $(SDC)

.PHONY: recorded-netlist eco-changes-case synth floorplan place flow-ci equivalence early check-floorplan bench lint test-checks ci signoff-ci merge-bench pair-bench bench-four-state xcheck mutant-proofs apb-bench queue-bound

# Synthesis
# The RTL is copied first, so that the equivalence check proves the netlist against the text it came from.
# Stages hash the tool commands they run, not the whole tool include, so a new entry there redoes nothing.
synth:
	@test -n "$(TOP)" || { echo "synth: no top in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(B)/synth
	@printf '%s\n' $(addprefix $(B)/synth/source/,$(RTL)) > $(B)/synth/files.new
	@cmp -s $(B)/synth/files.new $(B)/synth/files.f || mv $(B)/synth/files.new $(B)/synth/files.f
	@$(STAGE) $(STAMPS)/synth.sha \
	  "rm -rf $(B)/synth/source && mkdir -p $(B)/synth/source && cp --parents $(RTL) $(B)/synth/source/ && \
	   cd $(B)/synth && $(SYNTHESIZE) $(TOP) $(B)/synth $(THREADS) $(B)/synth/files.f > synth.log 2>&1 && \
	   python3 $(ROOT)/flow/size_outline.py $(B)/synth/cell_usage.txt $(CONFIG) > $(B)/synth/counts.txt && cat $(B)/synth/counts.txt && \
	   { echo \"synthesis of \$$(date -u +%FT%TZ), RTL at \$$(git -C $(ROOT) describe --always --dirty)\"; cat $(B)/synth/counts.txt; echo; } \
	   >> $(B)/synth_counts.txt" \
	  $(RTL) $(B)/synth/files.f $(ROOT)/tools/synth.tcl $(SDC) $(ROOT)/flow/size_outline.py $(CONFIG)

# Floorplan, macros, scan swap and grid
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan.sha \
	  "mkdir -p $(RESULTS) && cp $(B)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v && cp $(SDC) $(RESULTS)/1_2_yosys.sdc && \
	   $(ORFS) do-1_synth do-floorplan" \
	  $(B)/synth/$(TOP).v $(SDC) $(CONFIG) $(FLOOR_SCRIPTS)

# Placement, scan stitch, exports and the layout picture
place: floorplan
	@$(STAGE) $(STAMPS)/place.sha "$(ORFS) do-place" \
	  $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CONFIG) $(PLACE_SCRIPTS)
	@$(STAGE) $(STAMPS)/export.sha \
	  "CDP_OUT=$(B) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/export.tcl RUN_LOG_NAME_STEM=export > $(B)/export.log 2>&1 && \
	   test -s $(B)/placed.def && test -s $(B)/placed.v && \
	   python3 $(ROOT)/flow/path_summary.py $(B)/placed_paths.txt 5 > $(B)/placed_worst.md && \
	   cat $(B)/placed_wns.txt $(B)/placed_worst.md" \
	  $(RESULTS)/3_place.odb $(ROOT)/flow/export.tcl $(ROOT)/flow/path_summary.py $(SDC)
	@$(STAGE) $(STAMPS)/picture.sha \
	  "cd $(B) && QT_QPA_PLATFORM=offscreen CDP_DEF=$(B)/placed.def CDP_IMAGE=$(B)/place.png \
	   openroad -no_splash -exit $(ROOT)/flow/picture.tcl > $(B)/picture.log 2>&1" \
	  $(B)/placed.def $(ROOT)/flow/picture.tcl

# Flow gates through global placement
flow-ci: place
	@$(STAGE) $(STAMPS)/gates.sha \
	  "rm -f $(B)/gates.result; CDP_OUT=$(B) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/gates.tcl RUN_LOG_NAME_STEM=gates \
	   > $(B)/gates.log 2>&1; grep -E '^gates' $(B)/gates.log; grep -qx PASS $(B)/gates.result" \
	  $(RESULTS)/3_place.odb $(SDC) $(ROOT)/flow/gates.tcl
	@$(MAKE) --no-print-directory -k equivalence early check-floorplan

# Equivalence of the placed netlist with the RTL
equivalence: place
	@$(STAGE) $(STAMPS)/equivalence.sha \
	  "$(PROVE_EQUIVALENT) $(TOP) $(B)/synth/files.f $(B)/placed.v $(B)/synth/stages $(B)/equivalence" \
	  $(B)/placed.v $(B)/synth/source $(EQUIVALENCE_FILES)

# Sign-off's early checks on the placed layout
early: place
	@$(STAGE) $(STAMPS)/early.sha \
	  "signoff run signoff/sardoal_cdp.toml --early $(B)/placed.def --out $(B)/signoff_early" \
	  $(B)/placed.def $(SDC) signoff/sardoal_cdp.toml $(DESIGN_JSON)

# Project floorplan check
check-floorplan: place
	python3 $(ROOT)/scripts/check_floorplan.py --def $(B)/placed.def --config $(CONFIG) \
	  --sampler $(SAMPLER)/$(notdir $(SAMPLER)).lef

# Checks seen to fail on bad inputs
test-checks: place
	CDP_BUILD_DIR=$(B) CDP_TOP=$(TOP) CDP_ORFS="$(ORFS)" CDP_PROVE="$(PROVE_EQUIVALENT)" bash tests/cases/run_cases.sh

# Twelve-lane netlist against the one that the signed-off layout was built from
# The production stepping's ECO, the record and the frozen checks rest on that netlist, so a change made for
# another lane count must leave it as it is. The same check must fail on a copy with one cell renamed.
recorded-netlist: synth
	python3 scripts/check_netlist.py --reference tests/netlist/sardoal_cdp.sha256 --folder $(B)/synth
	@mkdir -p $(B)/netlist_case
	sed '0,/^  sg13g2_/s/^  sg13g2_\([a-z0-9_]*\) /  sg13g2_\1 renamed_/' $(B)/synth/sardoal_cdp.v > $(B)/netlist_case/sardoal_cdp.v
	! python3 scripts/check_netlist.py --reference tests/netlist/sardoal_cdp.sha256 --folder $(B)/netlist_case \
	  > $(B)/netlist_case/check.log
	grep -q 'FAIL sardoal_cdp.v differs' $(B)/netlist_case/check.log
	@echo "netlist: the renamed cell fails as it must"

# Testbench and lint
bench:
	bash tb/run_bench.sh

lint:
	bash scripts/lint.sh

# The bench in the four-state simulator
bench-four-state:
	FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) bash tb/run_bench.sh --four-state

# No control output unknown after reset, and the same check failing with the core reset left unknown
xcheck:
	$(FOUR_STATE_CHECK)
	! $(FOUR_STATE_CHECK) --bad > /dev/null
	@echo "xcheck: the bad case fails as it must"

# Merger unit bench with a reduced coarse-time width
merge-bench:
	UNIT_SIM="$(UNIT_SIMULATE)" bash tests/merge/run_merge.sh

# APB slave unit bench: the core reset on either side of each edge of an access
APB_BUILD ?= $(ROOT)/build/apb

apb-bench:
	UNIT_SIM="$(UNIT_SIMULATE)" APB_BUILD=$(APB_BUILD) bash tests/apb/run_apb.sh

# Pair path unit bench: frame queue, coincidence buffer and histogram
# Each mutant must end in the bench's own FAIL line, not in a build error.
PAIR_BUILD ?= $(ROOT)/build/pair_path
PAIR_MUTANTS := borrow-one next-lane11

pair-bench:
	@mkdir -p $(PAIR_BUILD)
	UNIT_SIM="$(UNIT_SIMULATE)" PAIR_BUILD=$(PAIR_BUILD) bash tests/pair_path/run_pair_path.sh
	@for mutant in $(PAIR_MUTANTS); do \
	  log=$(PAIR_BUILD)/mutant_$$mutant.log; \
	  echo "pair-bench: running mutant $$mutant, which must fail"; \
	  if UNIT_SIM="$(UNIT_SIMULATE)" PAIR_BUILD=$(PAIR_BUILD) bash tests/pair_path/run_pair_path.sh --mutant $$mutant > $$log 2>&1; then \
	    echo "pair-bench: FAIL, mutant $$mutant passed"; exit 1; \
	  elif grep -q '^FAIL: [0-9]* errors' $$log; then \
	    grep -m 1 '^ERROR' $$log; grep '^FAIL' $$log; \
	    echo "pair-bench: mutant $$mutant fails, as it must"; \
	  else \
	    tail -5 $$log; echo "pair-bench: FAIL, mutant $$mutant did not run to its verdict"; exit 1; \
	  fi; \
	done

# Frame queue depth against the deepest reject-mode queue inside the envelope, and the same check failing with one slot less
queue-bound:
	@mkdir -p $(B)
	python3 tests/pair_path/queue_bound.py --rtl rtl/sardoal_cdp.sv --cross-check 40
	! python3 tests/pair_path/queue_bound.py --lanes 12 --depth 16 > $(B)/queue_bound_case.log
	grep -q 'FAIL, 12 lanes: the queue has 16 slots for 17 waiting frames' $(B)/queue_bound_case.log
	@echo "queue bound: one slot less fails as it must"

# Proofs for the mutants that the benches cannot reach, and the same steps failing on a mutant that changes the ports
MUTANT_BUILD ?= $(ROOT)/build/mutants

mutant-proofs:
	MUTANT_BUILD=$(MUTANT_BUILD) MUTANT_EQUIVALENCE="$(MUTANT_EQUIVALENCE)" bash tests/mutants/run_mutants.sh

# Sign-off's function checks on the sources
# Coverage joins them from RTL freeze on.
signoff-ci:
	signoff run signoff/sardoal_cdp.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

# Continuous integration
ci: lint merge-bench pair-bench apb-bench queue-bound mutant-proofs signoff-ci flow-ci recorded-netlist test-checks eco-changes-case drc-extra-case

# The ECO's change count on the placed layout: equal to itself, and failing with one cell moved 20 um
eco-changes-case: place
	python3 scripts/eco_changes.py --base $(B)/placed.def --eco $(B)/placed.def --max-changed 0
	python3 tests/cases/apply_case.py tests/cases/eco_moved_cell.py $(B)/placed.def $(B)/placed_moved.def
	! python3 scripts/eco_changes.py --base $(B)/placed.def --eco $(B)/placed_moved.def > $(B)/placed_moved.log
	grep -q 'moved too far' $(B)/placed_moved.log
	@echo "eco changes: the moved cell fails as it must"

# Layout after placement
include tools/layout.mk
CTS_SCRIPTS := $(addprefix $(ROOT)/flow/,post_cts.tcl memory_clocks.tcl clock_report.tcl word_delays.tcl)
GRT_SCRIPTS := $(addprefix $(ROOT)/flow/,pre_global_route.tcl post_global_route.tcl port_buffers.tcl route_report.tcl clock_report.tcl)
DRT_SCRIPTS := $(addprefix $(ROOT)/flow/,post_detail_route.tcl)
FINAL_SCRIPTS := $(addprefix $(ROOT)/flow/,final_report.tcl route_report.tcl clock_report.tcl)
HANDOFF := $(B)/results

.PHONY: signoff16 congestion-map cts groute route final gds results handoff signoff hold-share word-delays scan-shift handoff-views insertion-delay eco-handoff

# Clock tree, then repair against the propagated clocks
cts: place
	@$(STAGE) $(STAMPS)/cts.sha \
	  "$(ORFS) do-cts > $(B)/run_cts.log 2>&1; status=\$$?; grep -E '^clock report|^word delays|^worst slack|^tns' $(B)/run_cts.log; exit \$$status" \
	  $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CONFIG) $(SDC) $(CTS_SCRIPTS) $(ROOT)/tools/layout.mk

# Global route with repair against the global routes
groute: cts
	@$(STAGE) $(STAMPS)/grt.sha \
	  "$(ORFS) do-5_1_grt > $(B)/run_grt.log 2>&1; status=\$$?; grep '^global route:' $(B)/run_grt.log; \
	   cat $(B)/grt_summary.txt; exit \$$status" \
	  $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(CONFIG) $(GRT_SCRIPTS)

# Global-route demand over capacity by gcell, as a picture and a table by region
congestion-map: groute
	@$(STAGE) $(STAMPS)/congestion.sha \
	  "CDP_OUT=$(B)/route_segments.txt $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/route_segments.tcl RUN_LOG_NAME_STEM=segments \
	   > $(B)/route_segments.log 2>&1 && \
	   python3 $(ROOT)/scripts/congestion_map.py --segments $(B)/route_segments.txt --picture $(B)/congestion.png \
	     --side \$$(sed -nE 's/^export CDP_SIDE \?= ([0-9.]+)/\1/p' $(CONFIG)) > $(B)/congestion.txt && cat $(B)/congestion.txt" \
	  $(RESULTS)/5_1_grt.odb $(CONFIG) $(ROOT)/flow/route_segments.tcl $(ROOT)/flow/pre_global_route.tcl \
	  $(ROOT)/flow/routing_layers.tcl $(ROOT)/scripts/congestion_map.py

# Detailed route with antenna repair, then fill cells
route: groute
	@$(STAGE) $(STAMPS)/drt.sha \
	  "$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(B)/run_drt.log 2>&1; status=\$$?; \
	   cat $(B)/drt_summary.txt; exit \$$status" \
	  $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(CONFIG) $(DRT_SCRIPTS) $(ROOT)/tools/layout.mk $(ROOT)/tools/routed_repair.tcl

# Final database, DEF, netlist and parasitics
final: route
	@$(STAGE) $(STAMPS)/final.sha \
	  "$(ORFS) do-finish > $(B)/run_final.log 2>&1; status=\$$?; cat $(B)/final_summary.txt; exit \$$status" \
	  $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(CONFIG) $(FINAL_SCRIPTS)

# GDS with the memories merged
gds: final
	@$(STAGE) $(STAMPS)/gds.sha \
	  "$(ORFS) do-gds > $(B)/run_gds.log 2>&1" \
	  $(RESULTS)/6_final.def $(CONFIG)

# Routed results and the routed picture
results: gds
	@$(STAGE) $(STAMPS)/handoff.sha \
	  "mkdir -p $(HANDOFF) && cp $(addprefix $(RESULTS)/6_final.,def gds v sdc spef odb) $(HANDOFF)/ && \
	   cd $(B) && QT_QPA_PLATFORM=offscreen CDP_DEF=$(HANDOFF)/6_final.def CDP_IMAGE=$(B)/route.png \
	   openroad -no_splash -exit $(ROOT)/flow/picture.tcl > $(B)/picture_route.log 2>&1" \
	  $(addprefix $(RESULTS)/6_final.,def gds v sdc spef odb) $(ROOT)/flow/picture.tcl

# Hand-off views of the first stepping
handoff: results
	$(call revision_views,$(HANDOFF),$(SDC),base)

# Hold buffers' share of cell area on the routed layout, and the same check failing under a limit below the figure
hold-share: results
	python3 scripts/check_hold_share.py --def $(HANDOFF)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	! python3 scripts/check_hold_share.py --def $(HANDOFF)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --max-percent 0.5 > /dev/null
	@echo "hold share: the bad case fails as it must"

# Delay cells on the sampler words beside their pin registers, and the same check failing with one cell moved 100 um
# or swapped for an inverter
# Five of the largest delay cells side by side span 21.6 um, so 40 um leaves the legalizer the neighbouring rows.
word-delays: results
	python3 scripts/check_word_delays.py --def $(HANDOFF)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --list $(B)/word_delays.txt
	python3 tests/cases/apply_case.py tests/cases/word_delay_far.py $(HANDOFF)/6_final.def $(B)/word_delay_far.def
	! python3 scripts/check_word_delays.py --def $(B)/word_delay_far.def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef > $(B)/word_delay_far.log
	grep -q 'FAIL.*too far' $(B)/word_delay_far.log
	@echo "word delays: the moved cell fails as it must"
	python3 tests/cases/apply_case.py tests/cases/word_delay_inverter.py $(HANDOFF)/6_final.def $(B)/word_delay_inverter.def
	! python3 scripts/check_word_delays.py --def $(B)/word_delay_inverter.def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef > $(B)/word_delay_inverter.log
	grep -q 'FAIL.*through 1 inverters' $(B)/word_delay_inverter.log
	@echo "word delays: the bit through one inverter fails as it must"

# Scan shift through every chain of the routed netlist, and the same simulation failing with one chain cut
scan-shift: results
	$(SCAN_SHIFT) $(HANDOFF)/6_final.v $(HANDOFF)/6_final.def
	! $(SCAN_SHIFT) $(HANDOFF)/6_final.v $(HANDOFF)/6_final.def --bad > /dev/null
	@echo "scan: the cut chain fails as it must"

# Production stepping
# An ECO on the routed first stepping, in a layout folder of its own. The final stage then
# writes the stepping's database, netlist and parasitics, and the GDS stage merges the memories.
ECO_B := $(B)/eco
ECO_LAYOUT := $(ECO_B)/orfs/results/ihp-sg13g2/sardoal_cdp/base
ECO_HANDOFF := $(ECO_B)/results
ECO_SDC := $(ROOT)/eco/sardoal_cdp_eco.sdc
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) CDP_BUILD=$(ECO_B) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) $(ORFS_ARGS)
ECO_SCRIPTS := $(addprefix $(ROOT)/eco/,eco.tcl eco_figures.tcl sardoal_cdp_eco.sdc)

.PHONY: eco eco-parasitics eco-checks eco-equivalence eco-changes eco-hold-share eco-word-delays eco-scan-shift

# The sign-off's own parasitics of the routed base, at each corner, for the ECO to start from
ECO_PARASITICS := $(B)/eco_parasitics

eco-parasitics: results
	@$(STAGE) $(STAMPS)/eco_parasitics.sha \
	  "signoff run signoff/sardoal_cdp.toml --only parasitics --out $(ECO_PARASITICS) > $(B)/eco_parasitics.log 2>&1; \
	   grep -E '^(PASS|FAIL)' $(B)/eco_parasitics.log; \
	   test -s $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef && test -s $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef" \
	  $(addprefix $(HANDOFF)/6_final.,def gds) signoff/sardoal_cdp.toml signoff/sardoal_cdp.limits.toml

eco: eco-parasitics
	@$(STAGE) $(STAMPS)/eco.sha \
	  "rm -rf $(ECO_B) && mkdir -p $(ECO_B) && \
	   CDP_ECO_BASE=$(RESULTS)/6_final.odb CDP_ECO_SDC=$(ECO_SDC) CDP_ECO_OUT=$(ECO_B) \
	   CDP_ECO_PARASITICS=$(ECO_PARASITICS)/parasitics \
	   $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=eco > $(ECO_B)/run_eco.log 2>&1 && \
	   test -s $(ECO_LAYOUT)/6_1_fill.odb && cat $(ECO_B)/eco_figures.txt | grep -v '^ ' && \
	   $(ECO_ORFS) do-6_report > $(ECO_B)/run_final.log 2>&1 && cp $(ECO_LAYOUT)/6_1_fill.sdc $(ECO_LAYOUT)/6_final.sdc && \
	   $(ECO_ORFS) do-gds > $(ECO_B)/run_gds.log 2>&1 && \
	   mkdir -p $(ECO_HANDOFF) && cp $(addprefix $(ECO_LAYOUT)/6_final.,def gds v sdc spef odb) $(ECO_HANDOFF)/ && \
	   cd $(ECO_B) && QT_QPA_PLATFORM=offscreen CDP_DEF=$(ECO_HANDOFF)/6_final.def CDP_IMAGE=$(ECO_B)/route.png \
	   openroad -no_splash -exit $(ROOT)/flow/picture.tcl > $(ECO_B)/picture_route.log 2>&1" \
	  $(addprefix $(RESULTS)/6_final.,odb def) $(addprefix $(ECO_PARASITICS)/parasitics/,slow_1p08V_125C.spef fast_1p32V_m40C.spef) \
	  $(SDC) $(ECO_SCRIPTS) $(CONFIG) $(FINAL_SCRIPTS)

# Instances that the ECO changed, against 1,500 and a 10 um move, and the same check failing under a lower count
eco-changes: eco results
	python3 scripts/eco_changes.py --base $(HANDOFF)/6_final.def --eco $(ECO_HANDOFF)/6_final.def --list $(ECO_B)/changes.txt
	! python3 scripts/eco_changes.py --base $(HANDOFF)/6_final.def --eco $(ECO_HANDOFF)/6_final.def --max-changed 0 > /dev/null
	python3 tests/cases/apply_case.py tests/cases/eco_moved_cell.py $(ECO_HANDOFF)/6_final.def $(ECO_B)/moved_cell.def
	! python3 scripts/eco_changes.py --base $(HANDOFF)/6_final.def --eco $(ECO_B)/moved_cell.def > $(ECO_B)/moved_cell.log
	grep -q 'moved too far' $(ECO_B)/moved_cell.log
	@echo "eco changes: the bad cases fail as they must"

# Hold buffers of the production stepping, under 8% of cell area
eco-hold-share: eco
	python3 scripts/check_hold_share.py --def $(ECO_HANDOFF)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	! python3 scripts/check_hold_share.py --def $(ECO_HANDOFF)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --max-percent 0.5 > /dev/null
	@echo "hold share: the bad case fails as it must"

# Equivalence of the ECO netlist with the base netlist, and the same proof failing on a changed gate
eco-equivalence: eco results
	$(PROVE_ECO) $(HANDOFF)/6_final.v $(ECO_HANDOFF)/6_final.v $(ECO_B)/equivalence
	python3 tests/cases/apply_case.py tests/cases/equivalence_bad_netlist.py $(ECO_HANDOFF)/6_final.v $(ECO_B)/bad_netlist.v
	! $(PROVE_ECO) $(HANDOFF)/6_final.v $(ECO_B)/bad_netlist.v $(ECO_B)/equivalence_bad > /dev/null
	@echo "eco equivalence: the changed gate fails as it must"

# Delay cells on the sampler words of the production stepping
eco-word-delays: eco
	python3 scripts/check_word_delays.py --def $(ECO_HANDOFF)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --list $(ECO_B)/word_delays.txt

# Scan shift through every chain of the production stepping's netlist
eco-scan-shift: eco
	$(SCAN_SHIFT) $(ECO_HANDOFF)/6_final.v $(ECO_HANDOFF)/6_final.def

eco-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	$(MAKE) --no-print-directory eco-hold-share || status=1; \
	$(MAKE) --no-print-directory eco-word-delays || status=1; \
	exit $$status

# The kit's full DRC deck on each stepping's GDS, extra rules and density included
# A release leaves the extra rules out above 10,000 cells, so these runs stand outside the sign-off.
# Each takes over an hour. The bad case, a narrow Metal1 wire, must show its marker, and the extra-rule
# table, split into partial decks, must find exactly the markers of the kit's own deck on a second bad cell.
.PHONY: drc-extra drc-extra-base drc-extra-eco drc-extra-case

drc-extra: drc-extra-case drc-extra-base drc-extra-eco

drc-extra-case:
	@mkdir -p $(B)/drc_extra
	python3 tests/cases/drc_narrow_metal1.py $(B)/drc_extra/narrow_metal1.gds
	! python3 scripts/drc_extra.py --gds $(B)/drc_extra/narrow_metal1.gds --top narrow_metal1 \
	  --out $(B)/drc_extra/case --table metal1 --parts 1 > $(B)/drc_extra/case.log
	grep -q '^drc extra: M1.a 1$$' $(B)/drc_extra/case.log
	@echo "drc extra: the narrow wire fails as it must"
	python3 tests/cases/drc_extra_rules.py $(B)/drc_extra/extra_rules.gds
	! python3 scripts/drc_extra.py --gds $(B)/drc_extra/extra_rules.gds --top extra_rules --table sg13g2_maximal \
	  --maximal-parts 0 --out $(B)/drc_extra/case_whole --markers $(B)/drc_extra/case_whole.txt > $(B)/drc_extra/case_whole.log
	! python3 scripts/drc_extra.py --gds $(B)/drc_extra/extra_rules.gds --top extra_rules --table sg13g2_maximal \
	  --maximal-parts 4 --out $(B)/drc_extra/case_split --markers $(B)/drc_extra/case_split.txt > $(B)/drc_extra/case_split.log
	grep -q '^drc extra: LU.a 1$$' $(B)/drc_extra/case_split.log
	grep -q '^drc extra: M1.d 1$$' $(B)/drc_extra/case_split.log
	cmp $(B)/drc_extra/case_whole.txt $(B)/drc_extra/case_split.txt
	@echo "drc extra: the split extra-rule table finds the markers of the kit's own deck"

drc-extra-base: results
	@mkdir -p $(B)/drc_extra
	python3 scripts/drc_extra.py --gds $(HANDOFF)/6_final.gds --top $(TOP) --out $(B)/drc_extra/base \
	  > $(B)/drc_extra/base.txt; status=$$?; cat $(B)/drc_extra/base.txt; exit $$status

drc-extra-eco: eco
	@mkdir -p $(B)/drc_extra
	python3 scripts/drc_extra.py --gds $(ECO_HANDOFF)/6_final.gds --top sardoal_cdp --out $(B)/drc_extra/eco \
	  > $(B)/drc_extra/eco.txt; status=$$?; cat $(B)/drc_extra/eco.txt; exit $$status

# Full sign-off of both steppings
# The first stepping's sign-off runs while its views and the production stepping are built, and the
# production stepping's sign-off follows. The project's own checks run after them, and every one of
# them runs whatever the verdicts. SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
signoff: results
	status=0; \
	{ signoff run signoff/sardoal_cdp.toml --out build/signoff_full $(SIGNOFF_FLAGS); echo $$? > build/signoff_full.status; } & \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	wait; test "$$(cat build/signoff_full.status)" = 0 || status=1; \
	signoff run signoff/sardoal_cdp_eco.toml --out build/signoff_eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory hold-share || status=1; \
	$(MAKE) --no-print-directory word-delays || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory interface-check || status=1; \
	$(MAKE) --no-print-directory eco-interface-check || status=1; \
	exit $$status

# Sixteen-lane derivative
# Its layout, views, sign-off run and own checks, each run whatever the others give. The twelve-lane
# steppings stay with make signoff.
signoff16:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=sardoal_cdp16 results || status=1; \
	signoff run signoff/sardoal_cdp16.toml --out build/signoff16 $(SIGNOFF_FLAGS) || status=1; \
	for target in handoff interface-check hold-share word-delays scan-shift check-floorplan congestion-map; do \
	  $(MAKE) --no-print-directory LEVEL=sardoal_cdp16 $$target || status=1; \
	done; \
	exit $$status

# Hand-off views of a revision
# $(call revision_views,RESULTS,SDC,NAME) reads RESULTS/6_final.* and the revision's constraint file, and writes
# the views into $(B)/handoff/NAME, with logs and reports in $(B)/handoff/work/NAME. Each step is a stage of its own.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture
VIEW_SETUP := $(ROOT)/flow/handoff_setup.tcl
view_dir = $(B)/handoff/$(1)
view_work = $(B)/handoff/work/$(1)

# Level of the views and checks
# The views' scripts and the scan shift read the level's top, sampler view and layout settings from these.
export CDP_TOP := $(TOP)
export CDP_SAMPLER := $(SAMPLER)
export CDP_CONFIG := $(CONFIG)

# Files read beyond the level's own
# The sixteen-lane constraints source the twelve-lane file, and the interface check's bad case runs the
# sampler's generator from the twelve-lane view's folder.
SDC_FILES := $(sort $(SDC) $(ROOT)/constraints/sardoal_cdp.sdc)
SAMPLER_FILES := $(strip $(SAMPLER) $(filter-out $(SAMPLER)/%,$(ROOT)/views/sige_sampler/generate.py))

# GDS with the memories merged, and the netlist
define views_copy
	@mkdir -p $(call view_dir,$(2)) $(call view_work,$(2))
	@$(STAGE) $(STAMPS)/views_$(2)_copy.sha \
	  "cp $(1)/6_final.gds $(call view_dir,$(2))/$(TOP).gds && cp $(1)/6_final.v $(call view_dir,$(2))/$(TOP).v" \
	  $(1)/6_final.gds $(1)/6_final.v
endef

# Parasitics at the three corners
define views_parasitics
	@mkdir -p $(call view_dir,$(2)) $(call view_work,$(2))
	@$(STAGE) $(STAMPS)/views_$(2)_parasitics.sha \
	  "CDP_DEF=$(1)/6_final.def CDP_OUT=$(call view_dir,$(2)) openroad -no_splash -threads $(THREADS) -exit \
	   $(ROOT)/flow/handoff_parasitics.tcl > $(call view_work,$(2))/parasitics.log 2>&1 && \
	   for corner in $(VIEW_CORNERS); do grep -q '^\*D_NET' $(call view_dir,$(2))/$(TOP)_\$$corner.spef || \
	   { echo \"parasitics: no net in \$$corner\"; exit 1; }; done" \
	  $(1)/6_final.def $(ROOT)/flow/handoff_parasitics.tcl $(VIEW_SETUP)
endef

# Constraints of each mode with the clock references resolved, and the timing views' copy without driving cells
# The revision's own file must fail the plain reading, because it calls the sign-off helper.
define views_constraints
	@$(STAGE) $(STAMPS)/views_$(2)_constraints.sha \
	  "for mode in $(VIEW_MODES); do \
	     CDP_DEF=$(1)/6_final.def CDP_PARASITICS=$(call view_dir,$(2)) CDP_SDC=$(3) CDP_ROOT=$(ROOT) CDP_MODE=\$$mode \
	     CDP_OUT=$(call view_work,$(2))/written_\$$mode.sdc openroad -no_splash -threads $(THREADS) -exit \
	     $(ROOT)/flow/handoff_constraints.tcl > $(call view_work,$(2))/constraints_\$$mode.log 2>&1 && \
	     python3 $(ROOT)/scripts/handoff_sdc.py $(call view_work,$(2))/written_\$$mode.sdc \
	       $(call view_dir,$(2))/$(TOP)_\$$mode.sdc \
	       --title \"Constraints of $(TOP), mode \$$mode, $(2) revision; generated by flow/handoff_constraints.tcl\" \
	     || exit 1; \
	   done && \
	   python3 $(ROOT)/scripts/handoff_sdc.py $(call view_work,$(2))/written_func.sdc $(call view_work,$(2))/timing_views.sdc \
	     --title \"Constraints of the timing views, mode func, $(2) revision\" --no-driving-cell && \
	   bash $(ROOT)/scripts/check_plain_sdc.sh $(call view_dir,$(2))/$(TOP).v $(call view_work,$(2)) \
	     $(foreach mode,$(VIEW_MODES),$(call view_dir,$(2))/$(TOP)_$(mode).sdc) && \
	   ! bash $(ROOT)/scripts/check_plain_sdc.sh $(call view_dir,$(2))/$(TOP).v $(call view_work,$(2))/bad $(3) > /dev/null && \
	   echo 'plain constraints: the revision file fails as it must'" \
	  $(1)/6_final.def $(3) $(SDC_FILES) $(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(2))/$(TOP)_$(corner).spef) \
	  $(call view_dir,$(2))/$(TOP).v $(VIEW_SETUP) $(ROOT)/flow/handoff_constraints.tcl \
	  $(addprefix $(ROOT)/scripts/,handoff_sdc.py check_plain_sdc.sh read_plain_sdc.tcl)
endef

# Timing views, one session a corner
define views_timing
	@$(STAGE) $(STAMPS)/views_$(2)_timing.sha \
	  "for corner in $(VIEW_CORNERS); do \
	     CDP_CORNER=\$$corner CDP_ODB=$(1)/6_final.odb CDP_SPEF=$(call view_dir,$(2))/$(TOP)_\$$corner.spef \
	     CDP_SDC=$(call view_work,$(2))/timing_views.sdc CDP_OUT=$(call view_dir,$(2))/$(TOP)_\$$corner.lib \
	     $(PNR) -threads $(THREADS) $(ROOT)/flow/handoff_timing.tcl > $(call view_work,$(2))/timing_\$$corner.log 2>&1 && \
	     grep -q 'cell (.$(TOP).)' $(call view_dir,$(2))/$(TOP)_\$$corner.lib && \
	     echo \"timing view: \$$corner written\" || exit 1; \
	   done" \
	  $(1)/6_final.odb $(call view_work,$(2))/timing_views.sdc \
	  $(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(2))/$(TOP)_$(corner).spef) $(VIEW_SETUP) $(ROOT)/flow/handoff_timing.tcl
endef

# Abstract of the L
define views_abstract
	@$(STAGE) $(STAMPS)/views_$(2)_abstract.sha \
	  "CDP_ODB=$(1)/6_final.odb CDP_OUT=$(call view_work,$(2))/abstract.lef $(PNR) $(ROOT)/flow/handoff_abstract.tcl \
	     > $(call view_work,$(2))/abstract.log 2>&1 && \
	   python3 $(ROOT)/scripts/abstract_lef.py --lef $(call view_work,$(2))/abstract.lef --def $(1)/6_final.def \
	     --tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(call view_dir,$(2))/$(TOP).lef \
	     --note 'Abstract of $(TOP), $(2) revision; generated by flow/handoff_abstract.tcl and scripts/abstract_lef.py'" \
	  $(1)/6_final.odb $(1)/6_final.def $(ROOT)/flow/handoff_abstract.tcl $(ROOT)/scripts/abstract_lef.py
endef

# Clock insertion delay at each corner, and the same run failing without parasitics
define views_insertion
	@$(STAGE) $(STAMPS)/views_$(2)_insertion.sha \
	  "THREADS=$(THREADS) bash $(ROOT)/scripts/insertion_delay.sh $(1)/6_final.def $(call view_dir,$(2)) \
	     $(call view_work,$(2))/timing_views.sdc $(call view_work,$(2)) && \
	   ! THREADS=$(THREADS) bash $(ROOT)/scripts/insertion_delay.sh $(1)/6_final.def $(call view_dir,$(2)) \
	     $(call view_work,$(2))/timing_views.sdc $(call view_work,$(2)) --bad > /dev/null && \
	   echo 'insertion delay: the session without parasitics fails as it must'" \
	  $(1)/6_final.def $(call view_work,$(2))/timing_views.sdc \
	  $(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(2))/$(TOP)_$(corner).spef) $(VIEW_SETUP) \
	  $(ROOT)/flow/insertion_delay.tcl $(addprefix $(ROOT)/scripts/,insertion_delay.sh insertion_table.py)
endef

# Abstract, timing views and GDS read as a chip would, and the same reading failing on an abstract without one pin
define views_read
	@$(STAGE) $(STAMPS)/views_$(2)_read.sha \
	  "bash $(ROOT)/scripts/read_views.sh $(call view_dir,$(2)) $(call view_work,$(2)) && \
	   ! bash $(ROOT)/scripts/read_views.sh $(call view_dir,$(2)) $(call view_work,$(2)) --bad > /dev/null && \
	   ! python3 $(ROOT)/scripts/gds_memories.py $(call view_dir,$(2))/$(TOP).gds --top $(TOP) --bad > /dev/null && \
	   echo 'read views: the abstract without a pin and the GDS with an empty memory fail as they must'" \
	  $(addprefix $(call view_dir,$(2))/$(TOP),.lef .gds $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)) \
	  $(addprefix $(ROOT)/scripts/,read_views.sh read_views.tcl gds_memories.py) $(VIEW_SETUP) $(SAMPLER)
endef

define revision_views
	$(call views_copy,$(1),$(3))
	$(call views_parasitics,$(1),$(3))
	$(call views_constraints,$(1),$(3),$(2))
	$(call views_timing,$(1),$(3))
	$(call views_abstract,$(1),$(3))
	$(call views_insertion,$(1),$(3))
	$(call views_read,$(1),$(3))
endef

# Views of one revision from results already routed, without the layout stages
# REVISION=eco takes the production stepping, and VIEW_RESULTS names another folder of 6_final.* files.
REVISION ?= base
VIEW_RESULTS ?= $(if $(filter eco,$(REVISION)),$(ECO_HANDOFF),$(HANDOFF))
VIEW_SDC ?= $(if $(filter eco,$(REVISION)),$(ECO_SDC),$(SDC))

handoff-views:
	$(call revision_views,$(VIEW_RESULTS),$(VIEW_SDC),$(REVISION))

# Clock insertion delay of one revision, as for handoff-views
insertion-delay:
	$(call views_copy,$(VIEW_RESULTS),$(REVISION))
	$(call views_parasitics,$(VIEW_RESULTS),$(REVISION))
	$(call views_constraints,$(VIEW_RESULTS),$(REVISION),$(VIEW_SDC))
	$(call views_insertion,$(VIEW_RESULTS),$(REVISION))

# Production stepping, made by the ECO on the routed base
eco-handoff: eco $(ECO_HANDOFF)/6_final.odb
	$(call revision_views,$(ECO_HANDOFF),$(ECO_SDC),eco)

# Sampler words across the notch
# Each revision's timing views against the sampler's view at every corner, and the same check failing with the
# sampler's early launch moved 2 ns earlier. The production stepping's constraint file sources the base file.
.PHONY: interface-check eco-interface-check

define interface_check
	@mkdir -p $(call view_work,$(1))
	@$(STAGE) $(STAMPS)/views_$(1)_interface.sha \
	  "bash $(ROOT)/scripts/interface_check.sh $(call view_dir,$(1)) $(call view_work,$(1)) $(2) && \
	   ! bash $(ROOT)/scripts/interface_check.sh $(call view_dir,$(1)) $(call view_work,$(1)) $(2) --bad > /dev/null && \
	   grep -q '^interface check: FAIL .*: hold slack below zero' $(call view_work,$(1))/bad/interface_check.txt && \
	   echo 'interface check: the early launch moved 2 ns earlier fails hold as it must'" \
	  $(addprefix $(call view_dir,$(1))/$(TOP),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)) $(2) $(SDC_FILES) \
	  $(SAMPLER_FILES) $(addprefix $(ROOT)/scripts/,interface_check.sh interface_check.tcl) $(VIEW_SETUP)
endef

interface-check: handoff
	$(call interface_check,base,$(SDC))

eco-interface-check: eco-handoff
	$(call interface_check,eco,$(ECO_SDC))
