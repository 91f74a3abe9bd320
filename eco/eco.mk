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

.PHONY: eco-src eco-faults eco-design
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
