FLOW_VARIANT ?= base
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

WORK := build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/aisrx/$(FLOW_VARIANT)
LOGS := $(WORK)/logs/ihp-sg13g2/aisrx/$(FLOW_VARIANT)
STAMPS := $(WORK)/stamps/$(FLOW_VARIANT)
OUT := build/aisrx$(if $(filter base,$(FLOW_VARIANT)),,-$(FLOW_VARIANT))
PLACED := $(OUT)/placed.odb

ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"

# A stage reruns when the hash of its inputs and of the stage before changes, never by file dates.
# Its stamp is named by that hash and lists the input files' own hashes.
hash = $(firstword $(shell (echo $(1); sha256sum $(2)) | sha256sum))

# inputs by stage
CONSTRAINTS := $(addprefix constraints/,flow.sdc functional_rates.sdc clocks.sdc environment.sdc ports.sdc crossings.sdc)
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS := $(CONSTRAINTS) flow/strict_sdc.tcl flow/floorplan.mk flow/outline.tcl flow/scan_replace.tcl flow/pins.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/wire_rc.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl flow/clock_domain.tcl
PLACE_INPUTS := flow/place.mk flow/capture_registers.tcl flow/channel_cells.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/reset_tree.tcl flow/place_repair.tcl flow/rebuffer_chains.tcl
CTS_INPUTS := flow/cts.mk flow/clock_gates.tcl flow/rebuffer_chains.tcl flow/clock_trunk.tcl flow/cts_repair.tcl flow/clock_balance.tcl flow/clock_report.tcl flow/clock_fanout.tcl flow/clock_trim.tcl
GROUTE_INPUTS := flow/route.mk flow/route_rules.tcl flow/groute_repair.tcl flow/rebuffer_chains.tcl
ROUTE_INPUTS := flow/route.mk flow/droute_before.tcl flow/droute_after.tcl flow/spare_keepout.tcl
ECO_INPUTS := flow/eco.sh flow/eco_extract.tcl flow/eco.tcl flow/rebuffer_chains.tcl flow/clock_gates.tcl flow/clock_trim.tcl flow/fanout_misses.tcl flow/spare_keepout.tcl flow/useful_skew.tcl
FINAL_INPUTS := flow/final.mk

SYNTH_HASH := $(call hash,,$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(call hash,$(SYNTH_HASH),$(FLOORPLAN_INPUTS))
PLACE_HASH := $(call hash,$(FLOORPLAN_HASH),$(PLACE_INPUTS))
CTS_HASH := $(call hash,$(PLACE_HASH),$(CTS_INPUTS))
GROUTE_HASH := $(call hash,$(CTS_HASH),$(GROUTE_INPUTS))
ROUTE_HASH := $(call hash,$(GROUTE_HASH),$(ROUTE_INPUTS))
# ECO=0 takes the routed database as it is, for a pass whose ECO stage is not to run
ECO ?= 1
ECO_HASH := $(call hash,$(ROUTE_HASH) eco=$(ECO),$(ECO_INPUTS))
FINAL_HASH := $(call hash,$(ECO_HASH),$(FINAL_INPUTS))

.PHONY: synth floorplan place cts groute route eco final handoff power-sources signoff ci ci-function ci-flow check-floorplan picture clean-flow
synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
groute: $(STAMPS)/groute.$(GROUTE_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)
final: $(STAMPS)/final.$(FINAL_HASH)
SIGNOFF_CONFIG := signoff/aisrx.toml

# stamp NAME, inputs: drop the stage's old stamps, run, then write the new one
define stamp
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/$(1).*
	sha256sum $(2) > $@.partial
	mv $@.partial $@
endef

$(STAMPS)/synth.$(SYNTH_HASH):
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(OUT)
	cp $(RESULTS)/1_2_yosys.v $(OUT)/synth.v
	$(call stamp,synth,$(SYNTH_INPUTS))

# the flow's constraints are read again here, so that a change to them needs no new synthesis
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(ORFS) do-place
	mkdir -p $(OUT)
	cp $(RESULTS)/3_place.odb $(PLACED)
	$(call stamp,place,$(PLACE_INPUTS))

$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(OUT)/cts.odb
	$(call stamp,cts,$(CTS_INPUTS))

# global routing stops on overflow, so detailed routing starts only from a clean global route
$(STAMPS)/groute.$(GROUTE_HASH): $(STAMPS)/cts.$(CTS_HASH)
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(OUT)/groute.odb
	$(call stamp,groute,$(GROUTE_INPUTS))

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/groute.$(GROUTE_HASH)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(OUT)/routed.odb
	$(call stamp,route,$(ROUTE_INPUTS))

# repair on extracted parasitics, always from the database as the router left it
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/route.$(ROUTE_HASH)
ifeq ($(ECO),1)
	ORFS='$(ORFS)' RESULTS=$(RESULTS) LOGS=$(LOGS) ROUTED=$(OUT)/routed.odb flow/eco.sh
else
	cp $(OUT)/routed.odb $(RESULTS)/5_route.odb
endif
	cp $(RESULTS)/5_route.odb $(OUT)/eco.odb
	$(call stamp,eco,$(ECO_INPUTS))

$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/eco.$(ECO_HASH)
	$(ORFS) do-finish do-gds
	mkdir -p $(OUT)
	cp $(RESULTS)/6_final.odb $(OUT)/final.odb
	cp $(RESULTS)/6_final.gds $(OUT)/final.gds
	$(call stamp,final,$(FINAL_INPUTS))

MODES := func shift capture mbist tap
OPENROAD := openroad -no_splash -threads $(NUM_CORES) -exit

# the checks that every landing must pass
ci:
	$(MAKE) -j 2 ci-function ci-flow
	signoff run signoff/aisrx.toml --early $(PLACED) --out build/signoff/early
	$(MAKE) check-floorplan

# the bench, its coverage and its mutants, beside the flow
ci-function:
	signoff run signoff/aisrx.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

ci-flow: place
	ODB=$(PLACED) $(OPENROAD) flow/check_flow.tcl
	$(MAKE) -j 6 $(addprefix check-sdc-,flow $(MODES))

# each constraint file read alone on the placed database
check-sdc-%:
	ODB=$(PLACED) SDC=constraints/$*.sdc openroad -no_splash -threads 1 -exit flow/check_constraints.tcl > $(OUT)/check-sdc-$*.log 2>&1 \
		|| { grep -A20 -E 'FAIL|Error' $(OUT)/check-sdc-$*.log; exit 1; }
	tail -1 $(OUT)/check-sdc-$*.log

check-floorplan: place
	ODB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

picture: place
	ODB=$(PLACED) IMAGE=$(CURDIR)/$(WORK)/$(FLOW_VARIANT)-placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# a later stage's database, for example picture-cts or picture-final
picture-%:
	ODB=$(OUT)/$*.odb IMAGE=$(CURDIR)/$(WORK)/$(FLOW_VARIANT)-$*.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# placement picture coloured by unit (registers keep their unit's name), for example unit-map-placed
unit-map-%:
	ODB=$(OUT)/$*.odb BOXES=$(WORK)/$(FLOW_VARIANT)-$*-units.txt $(OPENROAD) flow/unit_map.tcl > /dev/null
	python3 flow/unit_map.py $(WORK)/$(FLOW_VARIANT)-$*-units.txt $(CURDIR)/$(WORK)/$(FLOW_VARIANT)-$*-units.png

clean-flow:
	rm -rf $(WORK)/results/ihp-sg13g2/aisrx/$(FLOW_VARIANT) $(WORK)/logs/ihp-sg13g2/aisrx/$(FLOW_VARIANT) \
		$(WORK)/objects/ihp-sg13g2/aisrx/$(FLOW_VARIANT) $(WORK)/reports/ihp-sg13g2/aisrx/$(FLOW_VARIANT) $(STAMPS)

# hand-off views of the final database
VIEWS := $(OUT)/handoff
VIEW_CORNERS := slow typ fast
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
MACRO_CORNER_slow := slow_1p08V_125C
MACRO_CORNER_typ := typ_1p20V_25C
MACRO_CORNER_fast := fast_1p32V_m55C

handoff: final
	mkdir -p $(VIEWS)
	cp $(OUT)/final.gds $(VIEWS)/aisrx.gds
	ODB=$(OUT)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/handoff_extract.tcl > $(VIEWS)/extract.log 2>&1
	ODB=$(OUT)/final.odb DESCRIPTION=$(VIEWS)/aisrx_tester.json openroad -no_splash -threads 1 -exit scripts/tester_description.tcl > $(VIEWS)/tester.log 2>&1 || { tail -5 $(VIEWS)/tester.log; exit 1; }
	# slow and fast parasitics: the extraction rules' capacitance spread of 12%
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(VIEWS)/aisrx_typ.spef > $(VIEWS)/aisrx_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(VIEWS)/aisrx_typ.spef > $(VIEWS)/aisrx_fast.spef
	$(MAKE) -j $(NUM_CORES) $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),handoff-timing-$(mode)-$(corner)))
	ls -l $(VIEWS)

handoff-timing-%:
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		CELL_CORNER=$(CELL_CORNER_$(word 2,$(subst -, ,$*))) MACRO_CORNER=$(MACRO_CORNER_$(word 2,$(subst -, ,$*))) \
		ODB=$(OUT)/final.odb VIEWS=$(VIEWS) openroad -no_splash -threads 1 -exit flow/handoff_timing.tcl > $(VIEWS)/timing-$*.log 2>&1 \
		|| { tail -20 $(VIEWS)/timing-$*.log; exit 1; }

# The sign-off's supply feed points are the six TopMetal1 pins of each rail, read from the final database.
power-sources: final
	ODB=$(OUT)/final.odb $(OPENROAD) flow/power_sources.tcl > $(OUT)/power_sources.log
	python3 flow/power_sources.py $(OUT)/power_sources.log $(SIGNOFF_CONFIG)

# Every stage whose inputs changed (from a clean checkout, all of them), then the hand-off views, the sign-off and
# the project's own checks. Stages rerun by the content of their inputs, so a stage kept from an earlier run was
# built from the same files. The three parts run one after another, each at NUM_CORES, so that each holds its
# memory alone; the wire estimate and MBIST power checks read the sign-off's parasitics and power report.
SIGNOFF_OUT := build/signoff/$(notdir $(OUT))-full
# e.g. SIGNOFF_ARGS=--record to renew runs/signoff.csv from this run
SIGNOFF_ARGS ?=

signoff: power-sources
	status=0; \
	$(MAKE) handoff > $(OUT)/handoff.log 2>&1 || { echo "hand-off views failed, see $(OUT)/handoff.log"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(OUT)/signoff.log 2>&1 || status=1; \
	tail -40 $(OUT)/signoff.log; \
	$(MAKE) check-own POWER_REPORT=$(SIGNOFF_OUT)/report.json || status=1; \
	exit $$status

include scripts/checks.mk

# Design-review runs on a bench of their own, outside CI. Each target runs its row's cases from
# tests/review, which model/review_cases.py generates, on a bench that also reads the canceller's
# figures inside the block.
REVIEW := build/review
REVIEW_BENCH := $(REVIEW)/obj/review_tb
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
	core_behavioral_bm_bist.v 512x32_c2_bm_bist.v 512x16_c2_bm_bist.v 256x32_c2_bm_bist.v)
REVIEW_CASES_c2 := residual_neighbour
REVIEW_CASES_c8 := longest_slot
REVIEW_CASES_c15 := zero_energy safe_index_edge

.PHONY: review review-c2 review-c8 review-c15
review: review-c2 review-c8 review-c15

$(REVIEW_BENCH): $(RTL_FILES) tb/aisrx_port_checker.sv tests/review_tb.sv tests/review_cells.sv
	mkdir -p $(REVIEW)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module review_tb \
		--Mdir $(REVIEW)/obj -o review_tb --build-jobs 4 \
		$(SRAM_MODELS) tests/review_cells.sv $(RTL_FILES) tb/aisrx_port_checker.sv tests/review_tb.sv \
		> $(REVIEW)/build.log 2>&1 || { tail -20 $(REVIEW)/build.log; exit 1; }

# every case runs, and the target fails if any of them fails
review-c2 review-c8 review-c15: review-%: $(REVIEW_BENCH)
	status=0; \
	for name in $(REVIEW_CASES_$*); do \
		log=$(REVIEW)/$$name.log; \
		$(REVIEW_BENCH) +case=tests/review/$$name > $$log 2>&1; \
		code=$$?; \
		grep -E '^(case|message|record|cancellation|  |LOST|SLOT_CYCLES|FIGURE|NOTE|ERROR|run|BENCH)|%Error' $$log; \
		[ $$code = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE '^(ERROR|BENCH FAIL)|%Error' $$log || status=1; \
	done; \
	exit $$status
