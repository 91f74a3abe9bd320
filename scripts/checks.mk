CHECKS := build/checks
CHECK_OPENROAD := openroad -no_splash -threads 4 -exit
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# databases of the flow, newest first; each can be given on the command line
FINAL_ODB := $(OUT)/final.odb
ROUTE_ODB := $(RESULTS)/5_route.odb
CTS_ODB := $(RESULTS)/4_cts.odb
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
TREE_ODB ?= $(firstword $(wildcard $(FINAL_ODB) $(ROUTE_ODB) $(CTS_ODB)) $(CTS_ODB))
SCAN_ODB ?= $(firstword $(wildcard $(FINAL_ODB) $(ROUTE_ODB) $(CTS_ODB)) $(PLACED))
LATEST_ODB ?= $(firstword $(wildcard $(FINAL_ODB) $(ROUTE_ODB) $(CTS_ODB)) $(PLACED))

# netlists: the flow's synthesis, else one of our own; MBIST runs on the final database once it exists
SYNTH_NETLIST ?= $(firstword $(wildcard $(OUT)/synth.v) $(CHECKS)/synth.v)
MBIST_SOURCE ?= $(firstword $(wildcard $(FINAL_ODB)) $(SYNTH_NETLIST))
STUCK_MACRO ?= u_snap_b2
CHECK_SDC ?= constraints/func.sdc
POWER_REPORT ?= build/signoff/aisrx/report.json
# the chain order that the shift simulation checks comes from the hand-off's tester description
TESTER_DESCRIPTION ?= $(VIEWS)/aisrx_tester.json

.PHONY: check-rc check-scan check-reset check-mbist check-clock check-hold check-chains check-utilisation check-mbist-power check-own

# cell models whose outputs settle 0.1 ns after the clock, so that no register takes a value
# that another register launched on the same edge behind a deeper clock path
$(CHECKS)/cells.v: $(KIT_CELLS)
	mkdir -p $(CHECKS)
	sed -E '/^\s*buf \(Q(_N)?, /s/buf \(/buf #(0.1) (/' $< > $@.partial
	grep -q 'buf #(0.1) (Q' $@.partial
	mv $@.partial $@

$(CHECKS)/synth.v: $(RTL_FILES) scripts/synth_netlist.tcl
	mkdir -p $(CHECKS)
	NETLIST=$@.partial yosys -q -l $(CHECKS)/synth.log -c scripts/synth_netlist.tcl
	mv $@.partial $@

check-scan: $(CHECKS)/cells.v
	scripts/check_scan.sh $(SCAN_ODB) $(CHECKS)/scan $(CHECKS)/cells.v $(TESTER_DESCRIPTION)

check-reset: $(CHECKS)/cells.v $(SYNTH_NETLIST)
	status=0; \
	scripts/check_reset.sh $(SYNTH_NETLIST) $(CHECKS)/reset_netlist $(CHECKS)/cells.v || status=1; \
	scripts/check_reset.sh rtl $(CHECKS)/reset_rtl $(CHECKS)/cells.v || status=1; \
	exit $$status

check-mbist: $(CHECKS)/cells.v $(MBIST_SOURCE)
	scripts/check_mbist.sh $(MBIST_SOURCE) $(CHECKS)/mbist $(CHECKS)/cells.v $(STUCK_MACRO)

# a routed database is judged on the sign-off's extracted parasitics of each corner
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
check-clock:
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		ODB=$(TREE_ODB) SDC=$(CHECK_SDC) CORNER=$$corner SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
			$(CHECK_OPENROAD) scripts/check_clock.tcl || status=1; \
	done; \
	exit $$status

# the flow's wire estimate against the sign-off's extraction on the final database
check-rc:
	ODB=$(FINAL_ODB) SDC=$(RESULTS)/6_final.sdc SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef OUT=$(CHECKS)/rc \
		PROJECT_DIR=$(CURDIR) $(CHECK_OPENROAD) flow/rc_correlation.tcl

check-hold:
	ODB=$(TREE_ODB) $(CHECK_OPENROAD) scripts/check_hold.tcl

check-chains:
	ODB=$(SCAN_ODB) $(CHECK_OPENROAD) scripts/check_chains.tcl

# The outline is judged against the netlist of RTL freeze, whose area the committed figures hold; make
# frozen-area writes them again from the flow's synthesis of the freeze commit's RTL in a variant of its own.
FROZEN_COMMIT := 8c8ec75
FROZEN_AREA ?= scripts/frozen_area.txt

.PHONY: frozen-area
frozen-area:
	rm -rf build/frozen
	mkdir -p build/frozen
	git archive $(FROZEN_COMMIT) rtl | tar -x -C build/frozen
	$(MAKE) synth FLOW_VARIANT=frozen RTL_FILES="$$(ls build/frozen/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')"
	ODB=$(WORK)/results/ihp-sg13g2/aisrx/frozen/1_synth.odb COMMIT=$(FROZEN_COMMIT) FIGURES=$(FROZEN_AREA) \
		$(CHECK_OPENROAD) scripts/frozen_area.tcl

# the specification's outline, 52% at 1.3 to 1
UTILISATION_TARGET_PCT ?= 52
ASPECT_TARGET ?= 1.3
UTILISATION_CHECK = FROZEN_AREA=$(FROZEN_AREA) TARGET_PCT=$(UTILISATION_TARGET_PCT) TARGET_ASPECT=$(ASPECT_TARGET) \
	$(CHECK_OPENROAD) scripts/check_utilisation.tcl

check-utilisation:
	status=0; \
	ODB=$(FLOORPLAN_ODB) STAGE=floorplan $(UTILISATION_CHECK) || status=1; \
	ODB=$(LATEST_ODB) STAGE=latest $(UTILISATION_CHECK) || status=1; \
	exit $$status

check-mbist-power:
	ODB=$(LATEST_ODB) TOP_RTL=rtl/aisrx.sv POWER_REPORT=$(POWER_REPORT) $(CHECK_OPENROAD) scripts/check_mbist_power.tcl

# every check whose input the flow has built; the clock and hold checks need the clock tree
OWN_CHECKS := check-reset check-mbist
OWN_CHECKS += $(if $(wildcard $(SCAN_ODB)),check-scan check-chains check-mbist-power)
OWN_CHECKS += $(if $(wildcard $(FLOORPLAN_ODB)),check-utilisation)
OWN_CHECKS += $(if $(wildcard $(TREE_ODB)),check-clock check-hold)
OWN_CHECKS += $(if $(wildcard $(FINAL_ODB)),check-rc)

# three checks at a time, each with its own log, shown in order once all have ended; the files that
# several checks build are built first, since two checks building one file at once broke it in run signoff-4
OWN_SKIP ?=
check-own: $(CHECKS)/cells.v $(SYNTH_NETLIST)
	mkdir -p $(CHECKS)/own
	rm -f $(CHECKS)/own/*.status
	printf '%s\n' $(filter-out $(OWN_SKIP),$(OWN_CHECKS)) | xargs -P 3 -I {} sh -c \
		'$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) {} > $(CHECKS)/own/{}.log 2>&1; echo $$? > $(CHECKS)/own/{}.status'
	status=0; \
	for check in $(filter-out $(OWN_SKIP),$(OWN_CHECKS)); do \
		echo "== $$check"; \
		cat $(CHECKS)/own/$$check.log; \
		[ "$$(cat $(CHECKS)/own/$$check.status 2>/dev/null)" = 0 ] || { echo "CHECK FAIL $$check"; status=1; }; \
	done; \
	echo "not built yet: $(filter-out $(OWN_CHECKS),check-scan check-reset check-mbist check-clock check-hold check-chains check-utilisation check-mbist-power check-rc check-abstracts)"; \
	echo "left out: $(or $(OWN_SKIP),none)"; \
	exit $$status

# Each mode's Liberty abstract at slow and fast against the block's own timing on its netlist and SPEF,
# the resets by their slack under the mode's own constraints.
ABSTRACT_VIEWS ?= $(VIEWS)
ABSTRACT_LIMIT_PS ?= 20
CHECK_STA := sta -no_splash -threads 2 -exit
OWN_CHECKS += $(if $(wildcard $(ABSTRACT_VIEWS)/aisrx_func_slow.lib),check-abstracts)

.PHONY: check-abstracts
check-abstracts:
	mkdir -p $(CHECKS)/abstracts
	status=0; \
	for mode in $(MODES); do \
		for corner in slow fast; do \
			run=$(CHECKS)/abstracts/$${mode}_$$corner; \
			rm -f $$run.figures; \
			MODE=$$mode CORNER=$$corner VIEWS=$(ABSTRACT_VIEWS) FIGURES=$$run.figures \
				$(CHECK_STA) flow/compare_abstracts.tcl > $$run.block.log 2>&1 \
				|| { tail -5 $$run.block.log; echo "FAIL $$mode at $$corner: the block was not timed"; status=1; continue; }; \
			MODE=$$mode CORNER=$$corner VIEWS=$(ABSTRACT_VIEWS) FIGURES=$$run.figures \
				ABSTRACT=$(ABSTRACT_VIEWS)/aisrx_$${mode}_$$corner.lib LIMIT_PS=$(ABSTRACT_LIMIT_PS) \
				$(CHECK_STA) flow/compare_abstracts.tcl > $$run.log 2>&1 || status=1; \
			grep -E '^(FIGURE|MISS|PASS|FAIL|Error)' $$run.log || status=1; \
			grep -q '^PASS' $$run.log || status=1; \
		done; \
	done; \
	exit $$status

# Detailed-router access to every spare cell's pin: a trial route of the spare nets on a routed database
# in memory, past every other net held in place. It is left out of check-own and the sign-off, since it routes.
SPARE_ODB ?= $(FINAL_ODB)
SPARE_ROUTING_LAYERS ?= Metal1-Metal3

.PHONY: check-spare-access
# The router can stop or crash while it stores the access points, after its report is written, so the
# report's violations at spare nets are counted here as well.
check-spare-access:
	mkdir -p $(CHECKS)/spare-access
	status=0; \
	ODB=$(SPARE_ODB) OUT=$(CHECKS)/spare-access SPARE_ROUTING_LAYERS=$(SPARE_ROUTING_LAYERS) \
		$(CHECK_OPENROAD) scripts/check_spare_access.tcl > $(CHECKS)/spare-access/trial.log 2>&1 || status=1; \
	grep -E '^(FAIL|spare access)' $(CHECKS)/spare-access/trial.log; \
	if [ $$status != 0 ] && ! grep -q '^spare access check:' $(CHECKS)/spare-access/trial.log; then \
		echo "FAIL the trial stopped: $$(grep -m1 -E 'ERROR|Error|Segmentation' $(CHECKS)/spare-access/trial.log)"; \
		echo "FAIL $$(grep -c -E 'srcs:.*net:(spare_[0-9]+_(low|high|held)|trial_spare_)' $(CHECKS)/spare-access/trial.drc) violations at spare nets in $(CHECKS)/spare-access/trial.drc"; \
	fi; \
	exit $$status
