SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# SETTINGS
THREADS ?= 4
CLOCK_PERIOD_PS ?= 833
export THREADS
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

BUILD := build
SYNTH := $(BUILD)/synth
BANK := $(BUILD)/rc_bank

# Synthesis reads the clock gate's mapped view in place of its RTL.
CLOCK_GATE := flow/cells/rc_clock_gate.v
BANK_RTL ?= $(wildcard rtl/rc_bank*.sv) rtl/rc_sram_256x64.sv rtl/rc_sram_256x128.sv $(CLOCK_GATE)
TOP_RTL ?= $(filter-out rtl/rc_clock_gate.sv,$(wildcard rtl/*.sv)) $(CLOCK_GATE)
TOOLS := $(shell yosys -V 2>&1 | head -1) $(shell openroad -version 2>&1 | head -1)

YOSYS := yosys -q
OPENROAD := openroad -no_init -exit

.PHONY: all synth-bank synth-top floorplan-bank pdn-bank place-bank abstract-bank image-bank \
  ci-place-bank ci-views-bank early-bank ci ci-base ci-flow model bench coverage mutants xcheck \
  xcheck-selftest survivor-proofs survivor-proofs-selftest record clean FORCE
all: abstract-bank image-bank

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and the settings it reads. It is rewritten
# only when they change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log and wall time under the stage's folder.
define run
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(2:.log=)): running, log in $(2)"
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	echo "$(notdir $(2:.log=)) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt
endef

# SYNTHESIS
# Both levels take the RTL's parameter defaults, because the top instantiates the bank
# without overrides.
SYNTH_SCRIPT := flow/scripts/synth.tcl

$(SYNTH)/rc_bank.stamp: FORCE
	$(call stamp,$(BANK_RTL) $(SYNTH_SCRIPT),BANK_RTL CLOCK_PERIOD_PS TOOLS)

$(SYNTH)/rc_bank.v: $(SYNTH)/rc_bank.stamp
	$(call run,DESIGN=rc_bank SYNTH_DIR=$(SYNTH) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  PARAMETERS="" BLACKBOX_MODULES="" RTL_FILES="$(BANK_RTL)" \
	  $(YOSYS) -l $(SYNTH)/rc_bank.log -c $(SYNTH_SCRIPT),$(SYNTH)/logs/1_synth_bank.log)
	@grep -E "cells$$|Chip area" $(SYNTH)/rc_bank.cells.rpt

$(SYNTH)/rc_top.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(SYNTH_SCRIPT),TOP_RTL CLOCK_PERIOD_PS TOOLS)

$(SYNTH)/rc_top.v: $(SYNTH)/rc_top.stamp
	$(call run,DESIGN=rc_top SYNTH_DIR=$(SYNTH) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  PARAMETERS="" BLACKBOX_MODULES="rc_bank" RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -l $(SYNTH)/rc_top.log -c $(SYNTH_SCRIPT),$(SYNTH)/logs/1_synth_top.log)
	@grep -E "cells$$|Chip area" $(SYNTH)/rc_top.cells.rpt

synth-bank: $(SYNTH)/rc_bank.v
synth-top: $(SYNTH)/rc_top.v

# BANK FLOORPLAN AND GRID
BANK_SETTINGS := flow/settings/rc_bank.tcl
BANK_SDC := constraints/rc_bank_func.sdc constraints/rc_bank_shift.sdc constraints/scan_enable_flow.sdc

$(BANK)/2_floorplan.stamp: $(SYNTH)/rc_bank.v FORCE
	$(call stamp,$< flow/scripts/floorplan_bank.tcl flow/scripts/scan.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(BANK)/2_floorplan.odb: $(BANK)/2_floorplan.stamp
	$(call run,$(OPENROAD) flow/scripts/floorplan_bank.tcl,$(BANK)/logs/2_floorplan.log)
	@cat $(BANK)/reports/2_floorplan.rpt

$(BANK)/3_pdn.stamp: $(BANK)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/pdn_bank.tcl $(BANK_SETTINGS),TOOLS THREADS)

$(BANK)/3_pdn.odb: $(BANK)/3_pdn.stamp
	$(call run,$(OPENROAD) flow/scripts/pdn_bank.tcl,$(BANK)/logs/3_pdn.log)

floorplan-bank: $(BANK)/2_floorplan.odb
pdn-bank: $(BANK)/3_pdn.odb

# BANK PLACEMENT
$(BANK)/4_place.stamp: $(BANK)/3_pdn.odb FORCE
	$(call stamp,$< flow/scripts/place.tcl flow/scripts/scan.tcl flow/scripts/fences.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(BANK)/4_place.odb: $(BANK)/4_place.stamp
	$(call run,DESIGN=rc_bank $(OPENROAD) flow/scripts/place.tcl,$(BANK)/logs/4_place.log)

place-bank: $(BANK)/4_place.odb

# CI stops after global placement, where the flow's checks on constraints, macros and
# supplies have run, and always runs.
ci-place-bank: $(BANK)/3_pdn.odb
	$(call run,DESIGN=rc_bank PLACE_STOP=global $(OPENROAD) flow/scripts/place.tcl,$(BANK)/logs/3_gpl.log)

# EARLY SIGN-OFF
# Each level's constraints and taps by sign-off, on its placed database. CI gives the bank's
# globally placed one.
BANK_SIGNOFF ?= signoff/rc_bank.toml
EARLY_BANK_DB ?= $(BANK)/4_place.odb

early-bank:
	signoff run $(BANK_SIGNOFF) -j $(THREADS) --early $(EARLY_BANK_DB) --out $(BANK)/early

# BANK VIEWS
VIEW_CORNERS := SS TT FF

$(BANK)/views.stamp: $(BANK)/4_place.odb FORCE
	$(call stamp,$< flow/scripts/abstract_bank.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS VIEW_CORNERS THREADS)

$(BANK)/views/rc_bank_%.lib: $(BANK)/views.stamp
	$(call run,CORNER=$* $(OPENROAD) flow/scripts/abstract_bank.tcl,$(BANK)/logs/5_abstract_$*.log)

# The slow corner's run writes the LEF as well.
$(BANK)/views/rc_bank.lef: $(BANK)/views/rc_bank_SS.lib ;

abstract-bank: $(foreach corner,$(VIEW_CORNERS),$(BANK)/views/rc_bank_$(corner).lib) $(BANK)/views/rc_bank.lef

# CI times the top against views of the globally placed bank, kept apart from the real ones.
CI_BANK_VIEWS := $(BANK)/ci_views

$(CI_BANK_VIEWS)/rc_bank_%.lib: $(BANK)/3_gpl.odb flow/scripts/abstract_bank.tcl $(BANK_SETTINGS) $(BANK_SDC)
	$(call run,CORNER=$* VIEWS_DB=$< VIEWS_DIR=$(CI_BANK_VIEWS) $(OPENROAD) flow/scripts/abstract_bank.tcl,$(BANK)/logs/ci_abstract_$*.log)

$(CI_BANK_VIEWS)/rc_bank.lef: $(CI_BANK_VIEWS)/rc_bank_SS.lib ;

ci-views-bank: $(foreach corner,$(VIEW_CORNERS),$(CI_BANK_VIEWS)/rc_bank_$(corner).lib) $(CI_BANK_VIEWS)/rc_bank.lef

# PICTURE
# The layout viewer draws only with a display, so it runs under a virtual one.
$(BANK)/image.stamp: $(BANK)/4_place.odb FORCE
	$(call stamp,$<,TOOLS THREADS)

$(BANK)/reports/4_place.png: $(BANK)/image.stamp
	@mkdir -p $(@D)
	@printf '%s\n' 'read_db $(BANK)/4_place.odb' 'gui::fit' \
	  'gui::set_display_controls "Nets/Power" visible false' \
	  'gui::set_display_controls "Nets/Ground" visible false' \
	  'save_image -area [ord::get_die_area] -width 1200 $(abspath $@)' > $(BANK)/image.tcl
	$(call run,xvfb-run -a openroad -no_init -gui -exit $(BANK)/image.tcl,$(BANK)/logs/image.log)
	@test -s $@

image-bank: $(BANK)/reports/4_place.png

# MODELS AND BENCH
model:
	$(MAKE) -C model

bench:
	signoff run signoff/rc_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_top

# COVERAGE AND MUTANTS
# Each level in a folder of its own. Both checks need every bench run to pass with no mutant.
coverage:
	signoff run signoff/rc_bank.toml -j $(THREADS) --only coverage --out build/signoff/coverage_bank
	signoff run signoff/rc_top.toml -j $(THREADS) --only coverage --out build/signoff/coverage_top

mutants:
	signoff run signoff/rc_bank.toml -j $(THREADS) --only mutants --out build/signoff/mutants_bank
	signoff run signoff/rc_top.toml -j $(THREADS) --only mutants --out build/signoff/mutants_top

# FOUR-STATE RESET CHECK
# Icarus runs the top from reset through the sweep, walks, hits and a scan, and no control
# output may be unknown. Each self-test case is a bad input that the check must fail with the
# line the case names.
XCHECK := python3 scripts/xcheck.py --out $(BUILD)/xcheck
XCHECK_CASES := tests/cases/xcheck

xcheck:
	$(XCHECK)

xcheck-selftest:
	@caught=0; missed=0; \
	for case in $(XCHECK_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  args=$$(sed -n 's/^args *= *//p' $$case); \
	  expect=$$(sed -n 's/^expect *= *//p' $$case); \
	  log=$(BUILD)/xcheck/selftest_$$name.txt; \
	  if $(XCHECK) --name selftest_$$name $$args > $$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; missed=$$((missed + 1)); \
	  elif ! grep -q -F -- "$$expect" $$log; then \
	    echo "$$name: no line '$$expect' in $$log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$name: caught, $$(grep -m1 -F -- "$$expect" $$log)"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "xcheck-selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0

# SURVIVOR PROOFS
# Each proof compares a unit with one surviving mutant of it, applied to a copy, and shows
# that the unit's outputs agree wherever the units that read them sample them. Each self-test
# case is a change that does reach those outputs, which the proof must fail.
PROOF := python3 scripts/survivor_proof.py --out $(BUILD)/survivor_proof
PROOF_CASES := tests/cases/survivor_proof

survivor-proofs:
	$(PROOF) formal/lookup_port_gate.proof
	$(PROOF) formal/update_command.proof

survivor-proofs-selftest:
	@caught=0; missed=0; \
	for case in $(PROOF_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  proof=$$(sed -n 's/^proof *= *//p' $$case); \
	  by=$$(sed -n 's/^by *= *//p' $$case); \
	  expect=$$(sed -n 's/^expect *= *//p' $$case); \
	  mkdir -p $(BUILD)/survivor_proof; \
	  log=$(BUILD)/survivor_proof/selftest_$$name.txt; \
	  if $(PROOF) $$proof --by "$$by" --name selftest_$$name > $$log 2>&1; then \
	    echo "$$name: the proof passed a change that reaches the outputs"; missed=$$((missed + 1)); \
	  elif ! grep -q -F -- "$$expect" $$log; then \
	    echo "$$name: no line '$$expect' in $$log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$name: caught, $$(grep -m1 -F -- "$$expect" $$log)"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "survivor-proofs-selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0

# CI
# Everything that CI runs besides the bench: the bank through global placement with the
# flow's checks, sign-off's early checks on both levels (the top on its netlist, against views
# of the globally placed bank), and the floorplan check on the bank with the check's self-test,
# whose cases on the top read its floorplan.
CI_TOP := TOP_BANK_VIEWS=$(CI_BANK_VIEWS)

ci-flow: synth-top
	$(MAKE) ci-place-bank
	$(MAKE) early-bank EARLY_BANK_DB=$(BANK)/3_gpl.odb
	$(MAKE) check-floorplan-bank CHECK_BANK_DB=$(BANK)/3_gpl.odb
	$(MAKE) ci-views-bank
	$(MAKE) early-top EARLY_TOP_DB=$(SYNTH)/rc_top.v EARLY_TOP_VARS="-D bank_views=$(CI_BANK_VIEWS)"
	$(MAKE) floorplan-top $(CI_TOP)
	$(MAKE) check-floorplan-selftest $(CI_TOP)

ci-base: ci-flow bench coverage mutants xcheck xcheck-selftest survivor-proofs survivor-proofs-selftest \
  metal-gaps-selftest

# The final revision's rules are in eco/. CI runs two parts at a time (make -j2), listed longest
# first, which make follows where their prerequisites are ready. What both revisions read, the
# patched copies and the top's netlist, is made here and not by the parts' recursive makes, so
# that no two makes write one file.
ci: final-rtl final-tb synth-top mutants mutants-final ci-flow ci-flow-final ci-base ci-final

# RECORDS
# The pictures and report excerpts under runs/ are copies of the build's, made here.
record:
	cp $(BANK)/reports/4_place.png runs/rc_bank_place.png
	cp $(BUILD)/rc_top/reports/4_place.png runs/rc_top_place.png
	cp $(BANK)/reports/6_final.png runs/rc_bank_route.png
	cp $(BUILD)/rc_top/reports/6_final.png runs/rc_top_route.png
	cp $(BUILD)/final/rc_bank/reports/6_final.png runs/rc_bank_final_route.png
	cp $(BANK)/reports/4_place.summary.rpt runs/reports/rc_bank_4_place.summary.rpt
	cp $(BUILD)/final/rc_bank/reports/4_place.summary.rpt runs/reports/rc_bank_final_4_place.summary.rpt
	cp $(BUILD)/rc_top/reports/4_place.summary.rpt runs/reports/rc_top_4_place.summary.rpt
	head -40 $(BUILD)/final/rc_bank/reports/5_grt.summary.rpt > runs/reports/rc_bank_final_5_grt.summary.rpt
	sed -n '/group core_clk/,/group pb_clk/p' $(BUILD)/rc_top/reports/4_place.endpoints.rpt | sed -n 1,16p \
	  > runs/reports/rc_top_4_place.endpoints.rpt

clean::
	rm -rf $(SYNTH) $(BANK)

-include flow/top.mk
-include flow/backend.mk
-include flow/checks.mk
-include eco/final.mk
-include eco/final_bench.mk

# THREAD COUNTS
# The tree, global route and repair can give slightly different results at another thread count,
# so each level runs at the count of its recorded runs, whatever THREADS says, and the count is
# part of each stage's stamp. Placement runs on one thread at both levels: at four, the bank's
# optimize_mirroring flipped one flop or not from run to run on the same floorplan, and every
# later stage followed that cell. On one thread the bank's repeated, but the top's still
# flipped one buffer between two checkouts, so a rebuild can differ from a recorded run. The final bank's detailed route read the same violations
# after each iteration at four threads (F13) and at ten on the same global route, so the route
# stages take more. THREADS still sets the sign-off runs and the checks.
BANK_THREADS := 4
PLACE_THREADS := 1
TOP_THREADS := 8
ROUTE_THREADS := 8
$(BANK)/%: override THREADS := $(BANK_THREADS)
$(FINAL_BANK)/%: override THREADS := $(BANK_THREADS)
$(TOP)/%: override THREADS := $(TOP_THREADS)
$(FINAL_TOP)/%: override THREADS := $(TOP_THREADS)
$(foreach level,$(BANK) $(FINAL_BANK) $(TOP),$(level)/5_route.stamp $(level)/5_route.odb): override THREADS := $(ROUTE_THREADS)
$(foreach level,$(BANK) $(FINAL_BANK) $(TOP),$(level)/4_place.stamp $(level)/4_place.odb): override THREADS := $(PLACE_THREADS)
