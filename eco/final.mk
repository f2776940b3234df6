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
# A hunk must apply exactly where it was written: a hunk that needs fuzz fails, and one that
# lands at an offset fails the rule, because either means the base RTL moved under the patch.
define apply_patch
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath $(2)) | tee $(1).log
	@if grep -E 'offset|fuzz' $(1).log; then echo "FAIL $(2) does not apply where it was written"; exit 1; fi
endef

$(FINAL)/rtl/.patched: $(FINAL)/rtl.stamp
	@rm -rf $(FINAL)/rtl $(FINAL)/patch
	@mkdir -p $(FINAL)/patch
	@cp -r rtl $(FINAL)/patch/rtl
	$(call apply_patch,$(FINAL)/patch,$(FINAL_PATCH))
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
# its utilization is measured in the frozen outline. Its stages are stamped like the base's.
FINAL_BANK := $(FINAL)/rc_bank
FINAL_BANK_NETLIST := $(FINAL_SYNTH)/rc_bank.v
FINAL_BANK_ENV := DESIGN=rc_bank BANK_DIR=$(FINAL_BANK) BANK_NETLIST=$(FINAL_BANK_NETLIST)
# From placement on the stages read eco/rc_bank_final.tcl, the base's settings with the final
# bank's own additions.
FINAL_BANK_SETTINGS := eco/rc_bank_final.tcl $(BANK_SETTINGS)
FINAL_STAGE_ENV := DESIGN=../../eco/rc_bank_final BANK_DIR=$(FINAL_BANK) BANK_NETLIST=$(FINAL_BANK_NETLIST)

.PHONY: place-bank-final cts-bank-final grt-bank-final route-bank-final eco-bank-final \
  final-bank-final gds-bank-final views-bank-final image-bank-final handoff-bank-final

$(FINAL_BANK)/2_floorplan.stamp: $(FINAL_BANK_NETLIST) FORCE
	$(call stamp,$< flow/scripts/floorplan_bank.tcl flow/scripts/scan.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(FINAL_BANK)/2_floorplan.odb: $(FINAL_BANK)/2_floorplan.stamp
	$(call run,$(FINAL_BANK_ENV) $(OPENROAD) flow/scripts/floorplan_bank.tcl,$(FINAL_BANK)/logs/2_floorplan.log)

$(FINAL_BANK)/3_pdn.stamp: $(FINAL_BANK)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/pdn_bank.tcl $(BANK_SETTINGS),TOOLS THREADS)

$(FINAL_BANK)/3_pdn.odb: $(FINAL_BANK)/3_pdn.stamp
	$(call run,$(FINAL_BANK_ENV) $(OPENROAD) flow/scripts/pdn_bank.tcl,$(FINAL_BANK)/logs/3_pdn.log)

$(FINAL_BANK)/4_place.stamp: $(FINAL_BANK)/3_pdn.odb FORCE
	$(call stamp,$< flow/scripts/place.tcl flow/scripts/scan.tcl flow/scripts/fences.tcl $(FINAL_BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(FINAL_BANK)/4_place.odb: $(FINAL_BANK)/4_place.stamp
	$(call run,$(FINAL_STAGE_ENV) $(OPENROAD) flow/scripts/place.tcl,$(FINAL_BANK)/logs/4_place.log)
	@head -3 $(FINAL_BANK)/reports/4_place.summary.rpt

place-bank-final: $(FINAL_BANK)/4_place.odb

# BANK BACK END
# The base's back-end stages, each rerun when the content of its inputs changes.
$(FINAL_BANK)/5_cts.stamp: $(FINAL_BANK)/4_place.odb FORCE
	$(call stamp,$< flow/scripts/cts.tcl flow/scripts/scan.tcl flow/scripts/fences.tcl $(FINAL_BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(FINAL_BANK)/5_cts.odb: $(FINAL_BANK)/5_cts.stamp
	$(call run,$(FINAL_STAGE_ENV) $(OPENROAD) flow/scripts/cts.tcl,$(FINAL_BANK)/logs/5_cts.log)

$(FINAL_BANK)/5_grt.stamp: $(FINAL_BANK)/5_cts.odb FORCE
	$(call stamp,$< flow/scripts/grt.tcl flow/scripts/fences.tcl $(FINAL_BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(FINAL_BANK)/5_grt.odb: $(FINAL_BANK)/5_grt.stamp
	$(call run,$(FINAL_STAGE_ENV) $(OPENROAD) flow/scripts/grt.tcl,$(FINAL_BANK)/logs/5_grt.log)
	@head -4 $(FINAL_BANK)/reports/5_grt.summary.rpt

# Detailed route and the ECO stage read settings files of their own, with the router's last iteration.
FINAL_ROUTE_SETTINGS := eco/rc_bank_final_route.tcl $(FINAL_BANK_SETTINGS)
FINAL_ROUTE_ENV := DESIGN=../../eco/rc_bank_final_route BANK_DIR=$(FINAL_BANK) BANK_NETLIST=$(FINAL_BANK_NETLIST)
FINAL_ECO_SETTINGS := eco/rc_bank_final_eco.tcl $(FINAL_BANK_SETTINGS)
FINAL_ECO_ENV := DESIGN=../../eco/rc_bank_final_eco BANK_DIR=$(FINAL_BANK) BANK_NETLIST=$(FINAL_BANK_NETLIST)

$(FINAL_BANK)/5_route.stamp: $(FINAL_BANK)/5_grt.odb FORCE
	$(call stamp,$< flow/scripts/route.tcl $(FINAL_ROUTE_SETTINGS),TOOLS THREADS)

$(FINAL_BANK)/5_route.odb: $(FINAL_BANK)/5_route.stamp
	$(call run,$(FINAL_ROUTE_ENV) $(OPENROAD) flow/scripts/route.tcl,$(FINAL_BANK)/logs/5_route.log)
	@cat $(FINAL_BANK)/reports/5_route.summary.rpt

# On K1's route the final bank's ECO stage left 25,777 router violations against the route's
# 2,363, and setup at -1,567 ps against -222 ps before it (K2), because the band and the slots'
# corner have no room for the nets that it routes again. So by default the final stage takes
# the detailed route's database as it is, and FINAL_BANK_ECO=1 runs the ECO stage.
FINAL_BANK_ECO ?= 0

$(FINAL_BANK)/5_eco.stamp: $(FINAL_BANK)/5_route.odb FORCE
	$(call stamp,$< flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/fences.tcl $(FINAL_ECO_SETTINGS) $(BANK_SDC),TOOLS THREADS FINAL_BANK_ECO)

$(FINAL_BANK)/5_eco.odb: $(FINAL_BANK)/5_eco.stamp
ifeq ($(FINAL_BANK_ECO),1)
	$(call run,$(FINAL_ECO_ENV) $(OPENROAD) flow/scripts/eco.tcl,$(FINAL_BANK)/logs/5_eco.log)
	@cat $(FINAL_BANK)/reports/5_eco.summary.rpt
else
	cp $(FINAL_BANK)/5_route.odb $@
	@echo "no ECO stage: the detailed route's database (FINAL_BANK_ECO=0)" | tee $(FINAL_BANK)/reports/5_eco.summary.rpt
endif

$(FINAL_BANK)/6_final.stamp: $(FINAL_BANK)/5_eco.odb FORCE
	$(call stamp,$< flow/scripts/final.tcl $(FINAL_BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(FINAL_BANK)/6_final.odb: $(FINAL_BANK)/6_final.stamp
	$(call run,$(FINAL_STAGE_ENV) $(OPENROAD) flow/scripts/final.tcl,$(FINAL_BANK)/logs/6_final.log)

$(FINAL_BANK)/6_final.def $(FINAL_BANK)/6_final.v $(FINAL_BANK)/6_final.spef: $(FINAL_BANK)/6_final.odb ;

cts-bank-final: $(FINAL_BANK)/5_cts.odb
grt-bank-final: $(FINAL_BANK)/5_grt.odb
route-bank-final: $(FINAL_BANK)/5_route.odb
eco-bank-final: $(FINAL_BANK)/5_eco.odb
final-bank-final: $(FINAL_BANK)/6_final.odb

# BANK GDS
$(FINAL_BANK)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(FINAL_BANK) --lef-files $(KIT_LEFS)

$(FINAL_BANK)/6_final.gds: $(FINAL_BANK)/6_final.def $(FINAL_BANK)/klayout.lyt
	$(call run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rc_bank -rd in_def=$(FINAL_BANK)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(FINAL_BANK)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(FINAL_BANK)/logs/6_gds.log)

gds-bank-final: $(FINAL_BANK)/6_final.gds

# BANK HAND-OFF VIEWS
# One corner for each run of the tool, from the functional and scan-enable constraints without
# the driving cell, as for the base. Each corner's folder also gets the shift constraints,
# likewise without it.
FINAL_BANK_VIEWS := $(FINAL_BANK)/handoff

$(FINAL_BANK)/handoff.stamp: $(FINAL_BANK)/6_final.odb FORCE
	$(call stamp,$< flow/scripts/abstract_bank.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS VIEW_CORNERS THREADS)

$(FINAL_BANK_VIEWS)/rc_bank_%.lib: $(FINAL_BANK)/handoff.stamp
	$(call run,$(FINAL_BANK_ENV) CORNER=$* VIEWS_DB=$(FINAL_BANK)/6_final.odb VIEWS_DIR=$(FINAL_BANK_VIEWS) \
	  $(OPENROAD) flow/scripts/abstract_bank.tcl,$(FINAL_BANK)/logs/6_abstract_$*.log)

$(FINAL_BANK_VIEWS)/rc_bank.lef $(FINAL_BANK_VIEWS)/rc_bank.v: $(FINAL_BANK_VIEWS)/rc_bank_SS.lib ;

# The pattern matches abstract_bank.tcl's own filter of the functional constraints.
BANK_SHIFT_SDCS := $(foreach views,$(BANK_HANDOFF) $(FINAL_BANK_VIEWS),\
  $(foreach corner,$(VIEW_CORNERS),$(views)/rc_bank_shift_$(corner).sdc))

$(BANK_SHIFT_SDCS): constraints/rc_bank_shift.sdc
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell([^[:alnum:]_]|$$)' $< > $@

views-bank-final: $(foreach corner,$(VIEW_CORNERS),$(FINAL_BANK_VIEWS)/rc_bank_$(corner).lib \
  $(FINAL_BANK_VIEWS)/rc_bank_shift_$(corner).sdc) $(FINAL_BANK_VIEWS)/rc_bank.lef

# BANK PICTURE
$(FINAL_BANK)/reports/6_final.png: $(FINAL_BANK)/6_final.odb
	@mkdir -p $(@D)
	@printf '%s\n' 'read_db $<' 'gui::fit' \
	  'gui::set_display_controls "Nets/Power" visible false' \
	  'gui::set_display_controls "Nets/Ground" visible false' \
	  'save_image -area [ord::get_die_area] -width 1200 $(abspath $@)' > $(FINAL_BANK)/image_final.tcl
	$(call run,xvfb-run -a openroad -no_init -gui -exit $(FINAL_BANK)/image_final.tcl,$(FINAL_BANK)/logs/image_final.log)
	@test -s $@

image-bank-final: $(FINAL_BANK)/reports/6_final.png

handoff-bank-final: gds-bank-final views-bank-final image-bank-final

# CI
# The final revision as CI checks the base: the final bank through global placement with the
# flow's checks, and sign-off's early checks on both final levels, the top on its netlist against
# views of the globally placed final bank. The bench, coverage and mutants follow in
# eco/final_bench.mk.
CI_FINAL_BANK_VIEWS := $(FINAL_BANK)/ci_views

.PHONY: ci-place-bank-final ci-views-bank-final early-bank-final early-top-final ci-flow-final ci-final

ci-place-bank-final: $(FINAL_BANK)/3_pdn.odb
	$(call run,$(FINAL_STAGE_ENV) PLACE_STOP=global $(OPENROAD) flow/scripts/place.tcl,$(FINAL_BANK)/logs/3_gpl.log)

$(CI_FINAL_BANK_VIEWS)/rc_bank_%.lib: $(FINAL_BANK)/3_gpl.odb flow/scripts/abstract_bank.tcl $(BANK_SETTINGS) $(BANK_SDC)
	$(call run,$(FINAL_BANK_ENV) CORNER=$* VIEWS_DB=$< VIEWS_DIR=$(CI_FINAL_BANK_VIEWS) \
	  $(OPENROAD) flow/scripts/abstract_bank.tcl,$(FINAL_BANK)/logs/ci_abstract_$*.log)

$(CI_FINAL_BANK_VIEWS)/rc_bank.lef: $(CI_FINAL_BANK_VIEWS)/rc_bank_SS.lib ;

ci-views-bank-final: $(foreach corner,$(VIEW_CORNERS),$(CI_FINAL_BANK_VIEWS)/rc_bank_$(corner).lib) $(CI_FINAL_BANK_VIEWS)/rc_bank.lef

EARLY_FINAL_BANK_DB ?= $(FINAL_BANK)/3_gpl.odb
EARLY_FINAL_TOP_DB ?= $(SYNTH)/rc_top.v
EARLY_FINAL_TOP_VARS ?= -D bank_views=$(CI_FINAL_BANK_VIEWS)

early-bank-final:
	signoff run signoff/rc_bank_final.toml -j $(THREADS) --early $(EARLY_FINAL_BANK_DB) --out $(FINAL_BANK)/early

early-top-final:
	signoff run signoff/rc_top_final.toml -j $(THREADS) $(EARLY_FINAL_TOP_VARS) --early $(EARLY_FINAL_TOP_DB) --out $(FINAL_TOP)/early

ci-flow-final: final-rtl final-tb synth-top
	$(MAKE) ci-place-bank-final
	$(MAKE) early-bank-final
	$(MAKE) ci-views-bank-final
	$(MAKE) early-top-final

ci-final: ci-flow-final bench-final coverage-final mutants-final

# TOP ECO
# The final top is the base's routed top, timed and repaired against the final bank's views by
# the base's ECO and final stages. Those scripts read their database from their settings'
# folder, which the top's settings fix at build/rc_top, and they find the settings by DESIGN:
# eco/rc_top_final.tcl reads flow/settings/rc_top_eco.tcl, which moves the folder to TOP_DIR,
# as for the base's second round.
FINAL_TOP := $(FINAL)/rc_top
FINAL_TOP_START ?= $(TOP_OUT)/6_final.odb
FINAL_TOP_START_SPEF ?= $(TOP_OUT)/6_final.spef
FINAL_TOP_BANK_VIEWS ?= $(FINAL_BANK_VIEWS)
FINAL_TOP_BANK_LEF := $(FINAL_TOP_BANK_VIEWS)/rc_bank.lef
FINAL_TOP_BANK_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_TOP_BANK_VIEWS)/rc_bank_$(corner).lib)
FINAL_TOP_BANK_GDS ?= $(FINAL_BANK)/6_final.gds
FINAL_TOP_SETTINGS := eco/rc_top_final.tcl flow/settings/rc_top_eco.tcl $(TOP_SETTINGS)
FINAL_TOP_ENV := DESIGN=../../eco/rc_top_final TOP_DIR=$(FINAL_TOP) NETLIST=$(TOP_NETLIST) BANK_LEF=$(FINAL_TOP_BANK_LEF) \
  $(foreach corner,$(VIEW_CORNERS),BANK_LIB_$(corner)=$(FINAL_TOP_BANK_VIEWS)/rc_bank_$(corner).lib)

.PHONY: eco-top-final final-top-final gds-top-final

# The ECO stage reads 5_route.odb and 5_route.spef from its folder. Here they are the base's
# final database without its fill and the base's own extraction of the same wires.
$(FINAL_TOP)/5_route.stamp: $(FINAL_TOP_START) $(FINAL_TOP_START_SPEF) FORCE
	$(call stamp,$(FINAL_TOP_START) $(FINAL_TOP_START_SPEF) eco/start_top.tcl $(FINAL_TOP_SETTINGS),TOOLS THREADS)

$(FINAL_TOP)/5_route.odb: $(FINAL_TOP)/5_route.stamp
	$(call run,$(FINAL_TOP_ENV) ECO_START_DB=$(FINAL_TOP_START) $(OPENROAD) eco/start_top.tcl,$(FINAL_TOP)/logs/5_start.log)
	cp $(FINAL_TOP_START_SPEF) $(FINAL_TOP)/5_route.spef

$(FINAL_TOP)/5_route.spef: $(FINAL_TOP)/5_route.odb ;

$(FINAL_TOP)/5_eco.stamp: $(FINAL_TOP)/5_route.odb $(FINAL_TOP)/5_route.spef $(FINAL_TOP_BANK_LEF) $(FINAL_TOP_BANK_LIBS) FORCE
	$(call stamp,$(FINAL_TOP)/5_route.odb $(FINAL_TOP)/5_route.spef $(FINAL_TOP_BANK_LEF) $(FINAL_TOP_BANK_LIBS) \
	  flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/fences.tcl $(FINAL_TOP_SETTINGS) $(TOP_ROUND2_SDC),TOOLS THREADS)

$(FINAL_TOP)/5_eco.odb: $(FINAL_TOP)/5_eco.stamp
	$(call run,$(FINAL_TOP_ENV) $(OPENROAD) flow/scripts/eco.tcl,$(FINAL_TOP)/logs/5_eco.log)
	@cat $(FINAL_TOP)/reports/5_eco.summary.rpt

$(FINAL_TOP)/6_final.stamp: $(FINAL_TOP)/5_eco.odb FORCE
	$(call stamp,$< $(FINAL_TOP_BANK_LEF) $(FINAL_TOP_BANK_LIBS) flow/scripts/final.tcl $(FINAL_TOP_SETTINGS) $(TOP_ROUND2_SDC),TOOLS THREADS)

$(FINAL_TOP)/6_final.odb: $(FINAL_TOP)/6_final.stamp
	$(call run,$(FINAL_TOP_ENV) $(OPENROAD) flow/scripts/final.tcl,$(FINAL_TOP)/logs/6_final.log)

$(FINAL_TOP)/6_final.def $(FINAL_TOP)/6_final.v $(FINAL_TOP)/6_final.spef: $(FINAL_TOP)/6_final.odb ;

eco-top-final: $(FINAL_TOP)/5_eco.odb
final-top-final: $(FINAL_TOP)/6_final.odb

# TOP GDS
# The final bank's layout is a prerequisite, and only the SRAMs may stay empty cells.
FINAL_TOP_LEFS := $(filter-out $(abspath $(TOP_BANK_LEF)),$(TOP_KIT_LEFS)) $(abspath $(FINAL_TOP_BANK_LEF))

$(FINAL_TOP)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(FINAL_TOP_BANK_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(FINAL_TOP) --lef-files $(FINAL_TOP_LEFS)

$(FINAL_TOP)/6_final.gds: $(FINAL_TOP)/6_final.def $(FINAL_TOP)/klayout.lyt $(FINAL_TOP_BANK_GDS)
	$(call run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rc_top -rd in_def=$(FINAL_TOP)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(FINAL_TOP_BANK_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(FINAL_TOP)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(FINAL_TOP)/logs/6_gds.log)

gds-top-final: $(FINAL_TOP)/6_final.gds

# HAND-OFF
# Each revision's folder holds the top's GDS with the banks merged, the bank's abstract and
# Liberty, both netlists, SPEF by corner (the kit has one set of extraction rules, so the
# corners of a level hold the same extraction) and the constraints of each mode. The top's
# functional file is the functional constraints followed by scan_enable_flow.sdc, as sign-off
# reads them. The bank's are those its views were written from: the functional constraints
# without the driving cell, followed by scan_enable_flow.sdc.
HANDOFF := $(BUILD)/handoff
HANDOFF_NAMES := rc_top.gds rc_top.v rc_top_func.sdc rc_top_shift.sdc rc_bank.lef rc_bank.v \
  $(foreach corner,$(VIEW_CORNERS),rc_top_$(corner).spef rc_bank_$(corner).lib rc_bank_$(corner).spef \
  rc_bank_func_$(corner).sdc rc_bank_shift_$(corner).sdc)
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# Rules of one revision: its name, its top's folder and its bank's views.
define handoff_rules
$(HANDOFF)/$(1)/rc_top.gds: $(2)/6_final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/rc_top.v: $(2)/6_final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/rc_top_%.spef: $(2)/6_final.spef
	$$(handoff_copy)

$(HANDOFF)/$(1)/rc_top_func.sdc: constraints/rc_top_func.sdc constraints/scan_enable_flow.sdc
	@mkdir -p $$(@D)
	cat $$^ > $$@

$(HANDOFF)/$(1)/rc_top_shift.sdc: constraints/rc_top_shift.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/rc_bank.lef: $(3)/rc_bank.lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/rc_bank.v: $(3)/rc_bank.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/rc_bank_%.lib: $(3)/rc_bank_%.lib
	$$(handoff_copy)

$(HANDOFF)/$(1)/rc_bank_%.spef: $(3)/rc_bank_%.lib
	@mkdir -p $$(@D)
	cp $(3)/rc_bank_$$*.spef $$@

$(HANDOFF)/$(1)/rc_bank_func_%.sdc: $(3)/rc_bank_%.lib
	@mkdir -p $$(@D)
	cp $(3)/rc_bank_$$*.sdc $$@

$(HANDOFF)/$(1)/rc_bank_shift_%.sdc: $(3)/rc_bank_shift_%.sdc
	$$(handoff_copy)
endef

$(eval $(call handoff_rules,base,$(TOP_OUT),$(BANK_HANDOFF)))
$(eval $(call handoff_rules,final,$(FINAL_TOP),$(FINAL_BANK_VIEWS)))

.PHONY: handoff handoff-base handoff-final check-handoff-gds

# The revisions one after the other, because the final top starts from the base's.
handoff:
	$(MAKE) --no-print-directory handoff-base
	$(MAKE) --no-print-directory handoff-final

# The base top's stream merges the bank's GDS only if it exists when make reads top.mk, so
# the bank's GDS is built by a make of its own first.
handoff-base:
	$(MAKE) --no-print-directory gds-bank
	$(MAKE) --no-print-directory $(addprefix $(HANDOFF)/base/,$(HANDOFF_NAMES))
	$(MAKE) --no-print-directory check-handoff-gds GDS_LOG=$(TOP_OUT)/logs/6_gds.log

handoff-final: $(addprefix $(HANDOFF)/final/,$(HANDOFF_NAMES))
	$(MAKE) --no-print-directory check-handoff-gds GDS_LOG=$(FINAL_TOP)/logs/6_gds.log

# The stream's log names every bank master that it left empty, whether it was allowed to or
# not. This also catches a base top streamed in the same make as the bank's GDS.
GDS_LOG ?= $(TOP_OUT)/logs/6_gds.log

check-handoff-gds:
	@test -f $(GDS_LOG) || { echo "FAIL $(GDS_LOG) is missing"; exit 1; }
	@if grep -F "LEF Cell 'rc_bank'" $(GDS_LOG); then echo "FAIL the stream left the banks empty ($(GDS_LOG))"; exit 1; fi
	@echo "check-handoff-gds: the banks' layout is merged ($(GDS_LOG))"

clean::
	rm -rf $(HANDOFF)

# DEF COMPARISON
# The final revision must keep the base's outline, pins and macros at both levels. Standard
# cells are not compared. Both levels run, and the target fails if either differs.
COMPARE_DEF := python3 scripts/compare_def.py
COMPARE_BANK_BASE ?= $(BANK)/6_final.def
COMPARE_BANK_FINAL ?= $(FINAL_BANK)/6_final.def
COMPARE_TOP_BASE ?= $(TOP_OUT)/6_final.def
COMPARE_TOP_FINAL ?= $(FINAL_TOP)/6_final.def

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
