# Sardoal-CDP build

ROOT := $(CURDIR)
CDP_ROOT := $(ROOT)
DESIGN_JSON ?= design.json
BUILD ?= build/flow
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

B := $(abspath $(BUILD))
STAMPS := $(B)/stamps
STAGE := $(ROOT)/flow/stage.sh
TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC := $(ROOT)/constraints/sardoal_cdp.sdc
CONFIG := $(ROOT)/flow/config.mk
RESULTS := $(B)/orfs/results/ihp-sg13g2/sardoal_cdp/base
FLOOR_SCRIPTS := $(addprefix $(ROOT)/flow/,outline.tcl pins.tcl floorplan.tcl tracks.tcl routing_layers.tcl \
  macros.tcl tapcell.tcl scan_swap.tcl pdn.tcl check_supply.tcl)
PLACE_SCRIPTS := $(addprefix $(ROOT)/flow/,post_global_place.tcl read_flops.tcl scan_stitch.tcl place_checks.tcl)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) CDP_BUILD=$(B) \
  NUM_CORES=$(THREADS) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $(ORFS_ARGS)
export CDP_SDC := $(SDC)

.PHONY: synth floorplan place flow-ci equivalence early check-floorplan bench lint test-checks ci signoff-ci merge-bench pair-bench bench-four-state xcheck

# Synthesis
# The RTL is copied first, so that the equivalence check proves the netlist against the text it came from.
synth:
	@test -n "$(TOP)" || { echo "synth: no top in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(B)/synth
	@printf '%s\n' $(addprefix $(B)/synth/source/,$(RTL)) > $(B)/synth/files.new
	@cmp -s $(B)/synth/files.new $(B)/synth/files.f || mv $(B)/synth/files.new $(B)/synth/files.f
	@$(STAGE) $(STAMPS)/synth.sha \
	  "rm -rf $(B)/synth/source && mkdir -p $(B)/synth/source && cp --parents $(RTL) $(B)/synth/source/ && \
	   cd $(B)/synth && $(SYNTHESIZE) $(TOP) $(B)/synth $(THREADS) $(B)/synth/files.f > synth.log 2>&1 && \
	   python3 $(ROOT)/flow/size_outline.py $(B)/synth/cell_usage.txt > $(B)/synth/counts.txt && cat $(B)/synth/counts.txt && \
	   { echo \"synthesis of \$$(date -u +%FT%TZ), RTL at \$$(git -C $(ROOT) describe --always --dirty)\"; cat $(B)/synth/counts.txt; echo; } \
	   >> $(B)/synth_counts.txt" \
	  $(RTL) $(B)/synth/files.f $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(SDC) $(ROOT)/flow/size_outline.py

# Floorplan, macros, scan swap and grid
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan.sha \
	  "mkdir -p $(RESULTS) && cp $(B)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v && cp $(SDC) $(RESULTS)/1_2_yosys.sdc && \
	   $(ORFS) do-1_synth do-floorplan" \
	  $(B)/synth/$(TOP).v $(SDC) $(CONFIG) $(FLOOR_SCRIPTS) $(ROOT)/tools/tools.mk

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
	  --sampler $(ROOT)/views/sige_sampler/sige_sampler.lef

# Checks seen to fail on bad inputs
test-checks: place
	CDP_BUILD_DIR=$(B) CDP_TOP=$(TOP) CDP_ORFS="$(ORFS)" CDP_PROVE="$(PROVE_EQUIVALENT)" bash tests/cases/run_cases.sh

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

# Pair path unit bench: frame queue, coincidence buffer and histogram
# The mutant must end in the bench's own FAIL line, not in a build error.
pair-bench:
	UNIT_SIM="$(UNIT_SIMULATE)" bash tests/pair_path/run_pair_path.sh
	@echo "pair-bench: running the mutant, which must fail"
	@if UNIT_SIM="$(UNIT_SIMULATE)" bash tests/pair_path/run_pair_path.sh --mutant > build/pair_path_mutant.log 2>&1; then \
	  echo "pair-bench: FAIL, the mutant passed"; exit 1; \
	elif grep -q '^FAIL: [0-9]* errors' build/pair_path_mutant.log; then \
	  echo "pair-bench: the mutant fails, as it must"; \
	else \
	  tail -5 build/pair_path_mutant.log; echo "pair-bench: FAIL, the mutant did not run to its verdict"; exit 1; \
	fi

# Sign-off's function checks on the sources
# Coverage joins them from RTL freeze on.
signoff-ci:
	signoff run signoff/sardoal_cdp.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

# Continuous integration
ci: lint merge-bench pair-bench signoff-ci flow-ci test-checks

# Layout after placement
include tools/layout.mk
CTS_SCRIPTS := $(addprefix $(ROOT)/flow/,post_cts.tcl memory_clocks.tcl clock_report.tcl)
GRT_SCRIPTS := $(addprefix $(ROOT)/flow/,pre_global_route.tcl post_global_route.tcl port_buffers.tcl route_report.tcl clock_report.tcl)
DRT_SCRIPTS := $(addprefix $(ROOT)/flow/,post_detail_route.tcl)
FINAL_SCRIPTS := $(addprefix $(ROOT)/flow/,final_report.tcl route_report.tcl clock_report.tcl)
HANDOFF := $(B)/results

.PHONY: cts groute route final gds handoff signoff hold-share scan-shift

# Clock tree, then repair against the propagated clocks
cts: place
	@$(STAGE) $(STAMPS)/cts.sha \
	  "$(ORFS) do-cts > $(B)/run_cts.log 2>&1; status=\$$?; grep -E '^clock report|^worst slack|^tns' $(B)/run_cts.log; exit \$$status" \
	  $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CONFIG) $(SDC) $(CTS_SCRIPTS) $(ROOT)/tools/layout.mk

# Global route with repair against the global routes
groute: cts
	@$(STAGE) $(STAMPS)/grt.sha \
	  "$(ORFS) do-5_1_grt > $(B)/run_grt.log 2>&1; status=\$$?; cat $(B)/grt_summary.txt; exit \$$status" \
	  $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(CONFIG) $(GRT_SCRIPTS)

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

# Hand-off files and the routed picture
handoff: gds
	@$(STAGE) $(STAMPS)/handoff.sha \
	  "mkdir -p $(HANDOFF) && cp $(addprefix $(RESULTS)/6_final.,def gds v sdc spef odb) $(HANDOFF)/ && \
	   cd $(B) && QT_QPA_PLATFORM=offscreen CDP_DEF=$(HANDOFF)/6_final.def CDP_IMAGE=$(B)/route.png \
	   openroad -no_splash -exit $(ROOT)/flow/picture.tcl > $(B)/picture_route.log 2>&1" \
	  $(addprefix $(RESULTS)/6_final.,def gds v sdc spef odb) $(ROOT)/flow/picture.tcl

# Hold buffers' share of cell area on the routed layout, and the same check failing under a limit below the figure
hold-share: handoff
	python3 scripts/check_hold_share.py --def $(HANDOFF)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	! python3 scripts/check_hold_share.py --def $(HANDOFF)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --max-percent 0.5 > /dev/null
	@echo "hold share: the bad case fails as it must"

# Scan shift through every chain of the routed netlist, and the same simulation failing with one chain cut
scan-shift: handoff
	$(SCAN_SHIFT) $(HANDOFF)/6_final.v $(HANDOFF)/6_final.def
	! $(SCAN_SHIFT) $(HANDOFF)/6_final.v $(HANDOFF)/6_final.def --bad > /dev/null
	@echo "scan: the cut chain fails as it must"

# Full sign-off on the hand-off files
# The project's own checks run after it, and every one of them runs whatever the verdict.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
signoff: handoff
	status=0; \
	signoff run signoff/sardoal_cdp.toml --out build/signoff_full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory hold-share || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status
