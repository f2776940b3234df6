# FINAL REVISION
# The final revision is the frozen RTL with eco/final.patch applied, in a copy under build/.
FINAL := $(BUILD)/final
FINAL_PATCH := eco/final.patch
FINAL_SYNTH := $(FINAL)/synth
FINAL_BANK_RTL := $(patsubst rtl/%,$(FINAL)/rtl/%,$(BANK_RTL))

.PHONY: final-rtl synth-bank-final

$(FINAL)/rtl.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(FINAL_PATCH),)

# The copy is patched aside and moved in whole, so a failed patch leaves no half-patched tree.
$(FINAL)/rtl/.patched: $(FINAL)/rtl.stamp
	@rm -rf $(FINAL)/rtl $(FINAL)/patch
	@mkdir -p $(FINAL)/patch
	@cp -r rtl $(FINAL)/patch/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(FINAL)/patch -i $(abspath $(FINAL_PATCH))
	@mv $(FINAL)/patch/rtl $(FINAL)/rtl
	@rm -rf $(FINAL)/patch
	@touch $@

final-rtl: $(FINAL)/rtl/.patched

# SYNTHESIS
$(FINAL_SYNTH)/rc_bank.stamp: $(FINAL)/rtl/.patched FORCE
	$(call stamp,$(FINAL_BANK_RTL) $(SYNTH_SCRIPT),FINAL_BANK_RTL CLOCK_PERIOD_PS TOOLS)

$(FINAL_SYNTH)/rc_bank.v: $(FINAL_SYNTH)/rc_bank.stamp
	$(call run,DESIGN=rc_bank SYNTH_DIR=$(FINAL_SYNTH) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  PARAMETERS="" BLACKBOX_MODULES="" RTL_FILES="$(FINAL_BANK_RTL)" \
	  $(YOSYS) -l $(FINAL_SYNTH)/rc_bank.log -c $(SYNTH_SCRIPT),$(FINAL_SYNTH)/logs/1_synth_bank.log)
	@grep -E "cells$$|Chip area" $(FINAL_SYNTH)/rc_bank.cells.rpt

synth-bank-final: $(FINAL_SYNTH)/rc_bank.v

clean::
	rm -rf $(FINAL)

# FLOORPLAN AND PLACEMENT
# The final bank goes through the base's scripts and settings, into its own folder, so that
# its utilization is measured in the frozen outline.
FINAL_BANK := $(FINAL)/rc_bank
FINAL_BANK_ENV := DESIGN=rc_bank BANK_DIR=$(FINAL_BANK) BANK_NETLIST=$(FINAL_SYNTH)/rc_bank.v

$(FINAL_BANK)/2_floorplan.odb: $(FINAL_SYNTH)/rc_bank.v flow/scripts/floorplan_bank.tcl flow/scripts/scan.tcl $(BANK_SETTINGS) $(BANK_SDC)
	$(call run,$(FINAL_BANK_ENV) $(OPENROAD) flow/scripts/floorplan_bank.tcl,$(FINAL_BANK)/logs/2_floorplan.log)

$(FINAL_BANK)/3_pdn.odb: $(FINAL_BANK)/2_floorplan.odb flow/scripts/pdn_bank.tcl
	$(call run,$(FINAL_BANK_ENV) $(OPENROAD) flow/scripts/pdn_bank.tcl,$(FINAL_BANK)/logs/3_pdn.log)

$(FINAL_BANK)/4_place.odb: $(FINAL_BANK)/3_pdn.odb flow/scripts/place.tcl
	$(call run,$(FINAL_BANK_ENV) $(OPENROAD) flow/scripts/place.tcl,$(FINAL_BANK)/logs/4_place.log)
	@head -3 $(FINAL_BANK)/reports/4_place.summary.rpt

place-bank-final: $(FINAL_BANK)/4_place.odb

.PHONY: place-bank-final

# DEF COMPARISON
# The final revision must keep the base's outline, pins and macros at both levels. Standard
# cells are not compared. Both levels run, and the target fails if either differs.
COMPARE_DEF := python3 scripts/compare_def.py
COMPARE_BANK_BASE ?= $(BANK)/6_final.def
COMPARE_BANK_FINAL ?= $(FINAL_BANK)/6_final.def
COMPARE_TOP_BASE ?= $(TOP)/6_final.def
COMPARE_TOP_FINAL ?= $(FINAL)/rc_top/6_final.def

.PHONY: compare-def compare-def-bank compare-def-top compare-def-selftest

compare-def:
	@status=0; \
	$(MAKE) --no-print-directory compare-def-bank || status=1; \
	$(MAKE) --no-print-directory compare-def-top || status=1; \
	exit $$status

compare-def-bank:
	$(COMPARE_DEF) --level rc_bank $(COMPARE_BANK_BASE) $(COMPARE_BANK_FINAL)

compare-def-top:
	$(COMPARE_DEF) --level rc_top $(COMPARE_TOP_BASE) $(COMPARE_TOP_FINAL)

# Each case edits a copy of its level's placed DEF with sed, or names a final DEF of its own,
# and the check must fail on it with the line the case gives. Each good DEF must first pass
# against itself, so that a check failing on everything is not taken for one that catches.
COMPARE_CASES := tests/cases/compare_def
COMPARE_BANK_GOOD ?= $(BANK)/4_place.def
COMPARE_TOP_GOOD ?= $(TOP)/4_place.def
COMPARE_SELFTEST := $(CHECKS)/selftest/compare_def

compare-def-selftest:
	@mkdir -p $(COMPARE_SELFTEST)
	@caught=0; missed=0; \
	for level in rc_bank rc_top; do \
	  if [ $$level = rc_top ]; then good=$(COMPARE_TOP_GOOD); else good=$(COMPARE_BANK_GOOD); fi; \
	  if $(COMPARE_DEF) --level $$level $$good $$good > $(COMPARE_SELFTEST)/good_$$level.log 2>&1; then \
	    echo "good $$level: identical to itself"; \
	  else \
	    echo "good $$level: failed against itself, see $(COMPARE_SELFTEST)/good_$$level.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	for case in $(COMPARE_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  level=$$(sed -n 's/^level *= *//p' $$case); \
	  edit=$$(sed -n 's/^edit *= *//p' $$case); \
	  final=$$(sed -n 's/^final *= *//p' $$case); \
	  expect=$$(sed -n 's/^expect *= *//p' $$case); \
	  if [ "$$level" = rc_top ]; then good=$(COMPARE_TOP_GOOD); else good=$(COMPARE_BANK_GOOD); fi; \
	  log=$(COMPARE_SELFTEST)/$$name.log; \
	  if [ -z "$$final" ]; then \
	    final=$(COMPARE_SELFTEST)/$$name.def; \
	    sed -e "$$edit" $$good > $$final || { echo "$$name: the edit failed"; missed=$$((missed + 1)); continue; }; \
	    if cmp -s $$good $$final; then echo "$$name: the edit changed nothing"; missed=$$((missed + 1)); continue; fi; \
	  fi; \
	  if $(COMPARE_DEF) --level $$level $$good $$final > $$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; missed=$$((missed + 1)); \
	  elif ! grep -q -F -- "$$expect" $$log; then \
	    echo "$$name: no line '$$expect' in $$log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$name: caught, $$(grep -m1 -F -- "$$expect" $$log)"; caught=$$((caught + 1)); \
	    rm -f $(COMPARE_SELFTEST)/$$name.def; \
	  fi; \
	done; \
	echo "compare-def-selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0
