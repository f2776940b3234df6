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
