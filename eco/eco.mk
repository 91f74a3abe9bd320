# patched copy of the frozen sources
PATCHED := build/eco/src
PATCHED_STAMPS := build/eco/stamps
PATCHED_INPUTS := eco/window_phase.patch eco/eco.mk \
	$(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.sv tests/cases/*/* tests/faults/*.patch))
PATCHED_HASH := $(call hash,,$(PATCHED_INPUTS))
FAULT_INPUTS := eco/eco.mk $(sort $(wildcard tests/faults/*.patch))
FAULT_HASH := $(call hash,,$(FAULT_INPUTS))

# The bench allows twelve runs, so the WINDOW_PHASE reset run goes after the delays run, which
# already holds the window edge case. Its case comes from the patched model.
PATCHED_RUN := +test=delays
PATCHED_PLUSARGS := +window_reset +cases=$(PATCHED)/tests/cases

.PHONY: eco-src eco-faults eco-design window-c12-frozen
eco-src: $(PATCHED_STAMPS)/src.$(PATCHED_HASH)
eco-faults: $(PATCHED_STAMPS)/faults.$(FAULT_HASH)

# the flow's stamp macro, in a folder of its own
$(PATCHED_STAMPS)/src.$(PATCHED_HASH) $(PATCHED_STAMPS)/faults.$(FAULT_HASH): STAMPS := $(PATCHED_STAMPS)

# frozen sources, patched, and the case that needs the new reset value
$(PATCHED_STAMPS)/src.$(PATCHED_HASH):
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)
	rsync -a --exclude __pycache__ rtl tb model tests $(PATCHED)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(PATCHED) < eco/window_phase.patch
	cd $(PATCHED) && PYTHONDONTWRITEBYTECODE=1 python3 model/make_cases.py --output tests/cases --only window_edge_reset
	$(call stamp,src,$(PATCHED_INPUTS))

# the fault patches of tests/faults, aimed at the patched copy
$(PATCHED_STAMPS)/faults.$(FAULT_HASH):
	rm -rf build/eco/faults
	mkdir -p build/eco/faults
	for fault in tests/faults/*.patch; do \
		sed -E 's,^(---|\+\+\+) ([ab])/,\1 \2/$(PATCHED)/,' $$fault > build/eco/faults/$$(basename $$fault) || exit 1; \
	done
	$(call stamp,faults,$(FAULT_INPUTS))

# the ECO's design description, committed
eco-design:
	jq --arg copy $(PATCHED) --arg run '$(PATCHED_RUN)' --arg more '$(PATCHED_PLUSARGS)' -f eco/design.jq design.json > eco/design.json.partial
	grep -qF -- '$(PATCHED_RUN) $(PATCHED_PLUSARGS)' eco/design.json.partial
	mv eco/design.json.partial eco/design.json

# The window edge case of the reset phase on the frozen RTL, with the patched bench. At the old
# reset value the window ends too early for both messages, so the run must fail.
C12_FROZEN := build/eco/c12-frozen
window-c12-frozen: eco-src
	rm -rf $(C12_FROZEN)
	mkdir -p $(C12_FROZEN)
	jq --arg copy $(PATCHED) \
		'.bench.files |= map($$copy + "/" + .) | .bench.data = [$$copy + "/tests/cases"] | .bench.plusargs = ["+test=window_edge_reset +cases=" + $$copy + "/tests/cases"]' \
		design.json > $(C12_FROZEN)/design.json
	sed 's,^design = .*,design = "$(C12_FROZEN)/design.json",' signoff/aisrx.toml > $(C12_FROZEN)/c12_frozen.toml
	signoff run $(C12_FROZEN)/c12_frozen.toml --only bench --out $(C12_FROZEN)/signoff > $(C12_FROZEN)/signoff.log 2>&1; \
		status=$$?; \
		tail -3 $(C12_FROZEN)/signoff.log; \
		cp $(C12_FROZEN)/signoff/bench/run.*.log $(C12_FROZEN)/run.log; \
		grep -E '^(ERROR|BENCH|case|LOST|SLOT_CYCLES)' $(C12_FROZEN)/run.log; \
		test $$status -eq 1 && grep -q 'expected message 0 (a_471) not read' $(C12_FROZEN)/run.log \
			&& grep -q 'expected message 1 (b_470) not read' $(C12_FROZEN)/run.log
