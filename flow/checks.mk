# OWN CHECKS
# Targets that sign-off does not measure, each on the final database or netlist of its level
# unless given another (OWN_STAGE=4_place, or the variables below).
CHECKS := $(BUILD)/checks
OWN_STAGE ?= 6_final
OWN_BANK_DB ?= $(BANK)/$(OWN_STAGE).odb
# The top's final stage is its last round's (build/rc_top/round5).
OWN_TOP_DIR ?= $(if $(filter 6_final,$(OWN_STAGE)),$(TOP_OUT),$(TOP))
OWN_TOP_DB ?= $(OWN_TOP_DIR)/$(OWN_STAGE).odb
OWN_BANK_NETLIST ?= $(BANK)/$(OWN_STAGE).v
OWN_TOP_NETLIST ?= $(OWN_TOP_DIR)/$(OWN_STAGE).v
OWN_BANK_SPEF ?= $(BANK)/$(OWN_STAGE).spef
OWN_TOP_SPEF ?= $(OWN_TOP_DIR)/$(OWN_STAGE).spef
CHECK_TCL := $(OPENROAD) -threads 1

.PHONY: own-checks own-checks-selftest signoff scan-sim scan-sim-bank scan-sim-top scan-sim-selftest \
  slvt-share slvt-share-bank slvt-share-top slvt-share-selftest utilization utilization-selftest \
  clock-skew clock-skew-bank clock-skew-top clock-skew-selftest channels channels-selftest \
  flat-timing flat-timing-selftest metal-gaps metal-gaps-bank metal-gaps-top metal-gaps-bank-final \
  metal-gaps-top-final metal-gaps-selftest

# SCAN SIMULATION
# Cell models come from the kit's Liberty functions, less the clock gates, whose model is
# the project's. The SRAMs take the testbench's models.
SCAN_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*)))
SCAN_MODELS := $(CHECKS)/scan_cells.v scripts/scan_sim_cells.v tb/models/fakeram_256x64.v \
  tb/models/fakeram_256x128.v tb/models/fakeram7_2048x39.v
SCAN_VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN --top-module scan_sim_tb
OWN_BANK_CHAINS ?= $(BANK)/reports/scan_chains.txt
OWN_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt
SCAN_BANK_DIR ?= $(CHECKS)/scan_sim_bank
SCAN_TOP_DIR ?= $(CHECKS)/scan_sim_top

$(CHECKS)/scan_cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)
	@test -n "$(SCAN_LIBS)" || { echo "FAIL no Liberty files under $(FLOW_HOME)"; exit 1; }
	@echo "scan_cells: models of the kit's cells from Liberty"
	@yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# One run: level, netlists (the level's first), chain reports, folder.
define scan_sim
	@rm -rf $(4) && mkdir -p $(4)
	@for file in $(2) $(3); do test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	SCAN_LEVEL=$(1) SCAN_NETLIST=$(word 1,$(2)) SCAN_BANK_NETLIST=$(word 2,$(2)) \
	  SCAN_CHAINS=$(word 1,$(3)) SCAN_BANK_CHAINS=$(word 2,$(3)) SCAN_DIR=$(4) \
	  sta -no_init -exit scripts/scan_sim.tcl > $(4)/prepare.log 2>&1 || { grep -E "^FAIL|Error" $(4)/prepare.log; exit 1; }
	@grep -E "^(scan_sim|capture|chains)" $(4)/prepare.log
	$(SCAN_VERILATOR) -I$(4) -Mdir $(4)/obj -o scan_sim $(SCAN_MODELS) $(4)/stubs.v $(2) \
	  scripts/scan_sim_tb.sv > $(4)/verilate.log 2>&1 || { tail -20 $(4)/verilate.log; exit 1; }
	$(4)/obj/scan_sim $(SCAN_PLUSARGS) | tee $(4)/scan_sim.log | grep -E "^(ok|FAIL|scan_sim)"
	@grep -q "^scan_sim: [0-9]* passed, 0 failed" $(4)/scan_sim.log
endef

scan-sim: scan-sim-bank scan-sim-top

scan-sim-bank: $(CHECKS)/scan_cells.v
	$(call scan_sim,rc_bank,$(OWN_BANK_NETLIST),$(OWN_BANK_CHAINS),$(SCAN_BANK_DIR))

scan-sim-top: $(CHECKS)/scan_cells.v
	$(call scan_sim,rc_top,$(OWN_TOP_NETLIST) $(OWN_BANK_NETLIST),$(OWN_TOP_CHAINS) $(OWN_BANK_CHAINS),$(SCAN_TOP_DIR))

# A case edits the placed bank's database and writes the bad netlist that the run then reads,
# or gives a bad chain report for the placed netlist.
SCAN_CASES := tests/cases/scan_sim

scan-sim-selftest: $(CHECKS)/scan_cells.v
	@caught=0; missed=0; \
	for case in $(SCAN_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  db=$$(sed -n 's/^db *= *//p' $$case); \
	  edit=$$(sed -n 's/^edit *= *//p' $$case); \
	  chains=$$(sed -n 's/^chains *= *//p' $$case); \
	  plusargs=$$(sed -n 's/^plusargs *= *//p' $$case); \
	  expect=$$(sed -n 's/^expect *= *//p' $$case); \
	  folder=$(CHECKS)/selftest/scan_sim_$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  netlist=$(BANK)/4_place.v; \
	  if [ -n "$$edit" ]; then \
	    netlist=$$folder/bad.v; \
	    printf '%s\n' "read_db $$db" "source $$edit" "write_verilog $$netlist" > $$folder/edit.tcl; \
	    $(CHECK_TCL) $$folder/edit.tcl > $$folder/edit.log 2>&1 || { echo "$$name: the edit failed, see $$folder/edit.log"; missed=$$((missed + 1)); continue; }; \
	  fi; \
	  if $(MAKE) --no-print-directory scan-sim-bank OWN_BANK_NETLIST=$$netlist OWN_BANK_CHAINS=$${chains:-$(BANK)/reports/scan_chains.txt} \
	      SCAN_BANK_DIR=$$folder/run SCAN_PLUSARGS="$$plusargs" > $$folder/run.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; missed=$$((missed + 1)); \
	  elif ! grep -q -F -- "$$expect" $$folder/run.log; then \
	    echo "$$name: no line '$$expect' in $$folder/run.log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$name: caught, $$(grep -m1 -F -- "$$expect" $$folder/run.log)"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "scan-sim-selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0

# SELF-TEST OF A DATABASE CHECK
# Each case names a level, a database, an edit that makes it a bad input, and the line that
# the check must print when it fails on it.
define check_selftest
	@mkdir -p $(CHECKS)/selftest
	@caught=0; missed=0; \
	for case in $(2)/*.case; do \
	  name=$$(basename $$case .case); \
	  level=$$(sed -n 's/^level *= *//p' $$case); \
	  db=$$(sed -n 's/^db *= *//p' $$case); \
	  edit=$$(sed -n 's/^edit *= *//p' $$case); \
	  expect=$$(sed -n 's/^expect *= *//p' $$case); \
	  log=$(CHECKS)/selftest/$(notdir $(2))_$$name.log; \
	  if CHECK_LEVEL=$$level CHECK_DB=$$db CHECK_EDIT=$$edit $(TOP_ENV) $(CHECK_TCL) $(1) > $$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; missed=$$((missed + 1)); \
	  elif ! grep -q -F -- "$$expect" $$log; then \
	    echo "$$name: no line '$$expect' in $$log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$name: caught, $$(grep -m1 -F -- "$$expect" $$log)"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "$(notdir $(2)) selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0
endef

# SLVT SHARE
slvt-share: slvt-share-bank slvt-share-top

slvt-share-bank:
	CHECK_LEVEL=rc_bank CHECK_DB=$(OWN_BANK_DB) $(CHECK_TCL) scripts/check_slvt.tcl

slvt-share-top:
	CHECK_LEVEL=rc_top CHECK_DB=$(OWN_TOP_DB) $(CHECK_TCL) scripts/check_slvt.tcl

slvt-share-selftest:
	$(call check_selftest,scripts/check_slvt.tcl,tests/cases/slvt_share)

# PARTITION UTILIZATION
utilization:
	CHECK_LEVEL=rc_bank CHECK_DB=$(OWN_BANK_DB) $(CHECK_TCL) scripts/check_utilization.tcl

utilization-selftest:
	$(call check_selftest,scripts/check_utilization.tcl,tests/cases/utilization)

# CHANNELS
channels:
	CHECK_LEVEL=rc_top CHECK_DB=$(OWN_TOP_DB) $(TOP_ENV) $(CHECK_TCL) scripts/check_channels.tcl

channels-selftest:
	$(call check_selftest,scripts/check_channels.tcl,tests/cases/channels)

# METAL GAPS
# Every gap on M1 to M7 under the kit's smallest spacing on that layer, between any two edges
# and over the whole die of each level's stream, marked by the own deck that sign-off's drc
# runs (signoff/rules/metal_gaps.drc), here in KLayout's batch mode while a level is built.
# The flow's deck for the kit, as sign-off runs it, reads a large die in sampled windows and
# leaves out the gaps on M1 to M3 where an edge is 36 nm or shorter; this deck reads them all.
# The top's stream holds the banks' layout merged in.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
METAL_GAPS := $(KLAYOUT_PYTHON) scripts/check_metal_gaps.py
METAL_GAPS_CASES := $(CHECKS)/selftest/metal_gaps

metal-gaps: metal-gaps-bank metal-gaps-top metal-gaps-bank-final metal-gaps-top-final

metal-gaps-bank:
	$(METAL_GAPS) rc_bank $(BANK)/6_final.gds
metal-gaps-top:
	$(METAL_GAPS) rc_top $(TOP_OUT)/6_final.gds
metal-gaps-bank-final:
	$(METAL_GAPS) rc_bank_final $(FINAL_BANK)/6_final.gds
metal-gaps-top-final:
	$(METAL_GAPS) rc_top_final $(FINAL_TOP)/6_final.gds

# Each case is a small generated stream with one gap or none; the deck, run by the check, must
# exit with the case's code and print its line.
metal-gaps-selftest:
	@rm -rf $(METAL_GAPS_CASES) && mkdir -p $(METAL_GAPS_CASES)
	$(KLAYOUT_PYTHON) tests/cases/metal_gaps/cases.py $(METAL_GAPS_CASES)
	@caught=0; missed=0; \
	while IFS='|' read -r name code expect; do \
	  log=$(METAL_GAPS_CASES)/$$name.log; \
	  got=0; $(METAL_GAPS) case $(METAL_GAPS_CASES)/$$name.gds > $$log 2>&1 || got=$$?; \
	  if [ $$got -ne $$code ]; then echo "$$name: exit $$got, expected $$code"; missed=$$((missed + 1)); \
	  elif ! grep -q -F -- "$$expect" $$log; then echo "$$name: no line '$$expect' in $$log"; missed=$$((missed + 1)); \
	  else echo "$$name: exit $$got, $$(grep -m1 -F -- "$$expect" $$log)"; caught=$$((caught + 1)); fi; \
	done < $(METAL_GAPS_CASES)/cases.txt; \
	echo "metal_gaps selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0

# CLOCK SKEW
# After the tree, on each level's own parasitics when given (OWN_BANK_SPEF, OWN_TOP_SPEF exist),
# else on placement estimates. The top reads the bank's slow view for its insertion.
clock-skew: clock-skew-bank clock-skew-top

clock-skew-bank:
	CHECK_LEVEL=rc_bank CHECK_DB=$(OWN_BANK_DB) CHECK_SPEF=$(wildcard $(OWN_BANK_SPEF)) \
	  $(CHECK_TCL) scripts/check_clock_skew.tcl

clock-skew-top:
	CHECK_LEVEL=rc_top CHECK_DB=$(OWN_TOP_DB) CHECK_SPEF=$(wildcard $(OWN_TOP_SPEF)) $(TOP_ENV) \
	  $(CHECK_TCL) scripts/check_clock_skew.tcl

clock-skew-selftest:
	$(call check_selftest,scripts/check_clock_skew.tcl,tests/cases/clock_skew)

# FLAT TIMING
# Setup at SS and hold at FF in both modes, with both levels' netlists in one timer. Placed
# netlists (OWN_STAGE=4_place) are timed on placement estimates of the parasitics.
FLAT := $(CHECKS)/flat_timing
FLAT_ESTIMATED ?= $(if $(filter 3_gpl 4_place,$(OWN_STAGE)),1,0)
FLAT_BANK_SPEF := $(if $(filter 1,$(FLAT_ESTIMATED)),$(FLAT)/rc_bank_$(OWN_STAGE).spef,$(OWN_BANK_SPEF))
FLAT_TOP_SPEF := $(if $(filter 1,$(FLAT_ESTIMATED)),$(FLAT)/rc_top_$(OWN_STAGE).spef,$(OWN_TOP_SPEF))
FLAT_RUNS := func_SS shift_SS func_FF shift_FF

$(FLAT)/rc_bank_%.spef: $(BANK)/%.odb
	@mkdir -p $(@D)
	CHECK_LEVEL=rc_bank CHECK_DB=$< CHECK_SPEF=$@ $(CHECK_TCL) scripts/estimate_spef.tcl > $(FLAT)/rc_bank_$*.log 2>&1

$(FLAT)/rc_top_%.spef: $(TOP)/%.odb
	@mkdir -p $(@D)
	CHECK_LEVEL=rc_top CHECK_DB=$< CHECK_SPEF=$@ $(TOP_ENV) $(CHECK_TCL) scripts/estimate_spef.tcl > $(FLAT)/rc_top_$*.log 2>&1

# One run a mode and corner, such as flat-timing-func_SS, with its log in $(FLAT).
flat-timing-%:
	@mkdir -p $(FLAT)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); status=0; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ESTIMATED=$(FLAT_ESTIMATED) \
	  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_BANK_NETLIST=$(OWN_BANK_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1 || status=$$?; \
	grep -E "^(flat_timing|parasitics|clocks|worst|ok|FAIL)|^ +-?[0-9.]+ ps " $(FLAT)/$*.log; exit $$status

flat-timing: $(if $(filter 1,$(FLAT_ESTIMATED)),$(FLAT_BANK_SPEF) $(FLAT_TOP_SPEF))
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run || status=1; done; exit $$status

# A bank netlist with a slow path from an input pin, timed with the placed parasitics.
FLAT_CASES := tests/cases/flat_timing

flat-timing-selftest: $(FLAT)/rc_bank_4_place.spef $(FLAT)/rc_top_4_place.spef
	@caught=0; missed=0; \
	for case in $(FLAT_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  db=$$(sed -n 's/^db *= *//p' $$case); \
	  edit=$$(sed -n 's/^edit *= *//p' $$case); \
	  run=$$(sed -n 's/^run *= *//p' $$case); \
	  expect=$$(sed -n 's/^expect *= *//p' $$case); \
	  folder=$(CHECKS)/selftest/flat_timing_$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  printf '%s\n' "read_db $$db" "source $$edit" "write_verilog $$folder/bad.v" > $$folder/edit.tcl; \
	  $(CHECK_TCL) $$folder/edit.tcl > $$folder/edit.log 2>&1 || { echo "$$name: the edit failed, see $$folder/edit.log"; missed=$$((missed + 1)); continue; }; \
	  if $(MAKE) --no-print-directory flat-timing-$$run FLAT=$$folder OWN_STAGE=4_place OWN_BANK_NETLIST=$$folder/bad.v \
	      FLAT_BANK_SPEF=$(FLAT)/rc_bank_4_place.spef FLAT_TOP_SPEF=$(FLAT)/rc_top_4_place.spef > $$folder/run.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; missed=$$((missed + 1)); \
	  elif ! grep -q -F -- "$$expect" $$folder/$$run.log; then \
	    echo "$$name: no line '$$expect' in $$folder/$$run.log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$name: caught, $$(grep -m1 -F -- "$$expect" $$folder/$$run.log)"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "flat-timing-selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0

# ALL OWN CHECKS
# Every check runs, and the target fails if any of them failed.
OWN_CHECKS := scan-sim-bank scan-sim-top slvt-share-bank slvt-share-top utilization channels \
  clock-skew-bank clock-skew-top flat-timing xcheck metal-gaps-bank metal-gaps-top
OWN_SELFTESTS := scan-sim-selftest slvt-share-selftest utilization-selftest channels-selftest \
  clock-skew-selftest flat-timing-selftest xcheck-selftest metal-gaps-selftest

OWN_SUMMARY := ^(ok|FAIL|scan_sim|capture|chains|check_|flat_timing|parasitics|clocks|clock |bank |worst|cells|core |no channel|check_metal_gaps)|^ +-?[0-9.]+ ps

own-checks:
	@mkdir -p $(CHECKS)
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E "$(OWN_SUMMARY)" $(CHECKS)/$$check.log || tail -5 $(CHECKS)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

own-checks-selftest:
	@failed=""; for check in $(OWN_SELFTESTS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi

# SIGN-OFF
# Each part starts as soon as what it judges is built, so that with make -j2 the bank's sign-off
# runs beside the top's build, and the final top's ECO beside the base's sign-off. A part keeps
# its result in build/signoff/status and passes itself, so that every part runs. A level counts
# only with SIGNOFF PASS: SIGNOFF OPEN exits 0, so the verdict is read from the run's last line.
# make signoff then fails if any part did. The final top starts from the base top's last round,
# and the final revision's runs read its patched RTL and bench under build/final.
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_LEVELS := rc_bank rc_top rc_bank_final rc_top_final
SIGNOFF_PARTS := $(SIGNOFF_LEVELS) own-checks compare-def

define signoff_level
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1)
	@{ signoff run signoff/$(1).toml -j $(THREADS) 2>&1 || true; } | tee $(SIGNOFF_STATUS)/$(1).log
	@verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_STATUS)/$(1).log | tail -1); \
	echo "$${verdict:-no verdict}" > $(SIGNOFF_STATUS)/$(1)
endef

define signoff_check
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1)
	@if $(MAKE) --no-print-directory $(1); then echo pass > $(SIGNOFF_STATUS)/$(1); else echo fail > $(SIGNOFF_STATUS)/$(1); fi
endef

.PHONY: $(addprefix signoff-,$(SIGNOFF_PARTS))
signoff-rc_bank: handoff-bank
	$(call signoff_level,rc_bank)
signoff-rc_top: handoff-bank gds-top
	$(call signoff_level,rc_top)
signoff-own-checks: handoff-bank gds-top
	$(call signoff_check,own-checks)
signoff-rc_bank_final: handoff-bank-final final-rtl final-tb
	$(call signoff_level,rc_bank_final)
signoff-rc_top_final: handoff-final final-rtl final-tb
	$(call signoff_level,rc_top_final)
signoff-compare-def: handoff-bank-final handoff-final
	$(call signoff_check,compare-def)

signoff: $(addprefix signoff-,$(SIGNOFF_PARTS))
	@failed=""; for part in $(SIGNOFF_PARTS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  echo "$$part: $$result"; \
	  case "$$result" in pass|"SIGNOFF PASS") ;; *) failed="$$failed $$part" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

clean::
	rm -rf $(CHECKS)
