# TOP LEVEL
TOP := $(BUILD)/rc_top
TOP_SETTINGS := flow/settings/rc_top.tcl
TOP_SDC := constraints/rc_top_func.sdc constraints/rc_top_shift.sdc constraints/scan_enable_flow.sdc
TOP_NETLIST ?= $(SYNTH)/rc_top.v
TOP_BANK_VIEWS ?= $(BANK)/views
TOP_BANK_LEF := $(TOP_BANK_VIEWS)/rc_bank.lef
TOP_BANK_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_BANK_VIEWS)/rc_bank_$(corner).lib)

# The top's scripts read the netlist and the bank's views from the environment.
TOP_ENV := DESIGN=rc_top NETLIST=$(TOP_NETLIST) BANK_LEF=$(TOP_BANK_LEF) \
  $(foreach corner,$(VIEW_CORNERS),BANK_LIB_$(corner)=$(TOP_BANK_VIEWS)/rc_bank_$(corner).lib)

.PHONY: floorplan-top pdn-top place-top ci-place-top image-top early-top check-floorplan \
  check-floorplan-bank check-floorplan-top check-floorplan-selftest signoff-bumps

# TOP FLOORPLAN AND GRID
$(TOP)/2_floorplan.stamp: $(TOP_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIBS) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIBS) flow/scripts/floorplan_top.tcl \
	  flow/scripts/scan.tcl $(TOP_SETTINGS),TOOLS)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/floorplan_top.tcl,$(TOP)/logs/2_floorplan.log)
	@cat $(TOP)/reports/2_floorplan.rpt

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/pdn_top.tcl $(TOP_SETTINGS),TOOLS)

# The grid stage also writes the bumps' feed points for the sign-off configuration.
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/pdn_top.tcl,$(TOP)/logs/3_pdn.log)

$(TOP)/bumps.toml: $(TOP)/3_pdn.odb

floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb

# TOP PLACEMENT
# Placement times against the bank's views, which the floorplan's database does not hold.
$(TOP)/4_place.stamp: $(TOP)/3_pdn.odb $(TOP_BANK_LIBS) FORCE
	$(call stamp,$< $(TOP_BANK_LIBS) flow/scripts/place.tcl flow/scripts/scan.tcl $(TOP_SETTINGS) $(TOP_SDC),TOOLS)

$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl,$(TOP)/logs/4_place.log)
	@cat $(TOP)/reports/4_place.summary.rpt

place-top: $(TOP)/4_place.odb

# As for the bank, CI stops after global placement and always runs.
ci-place-top: $(TOP)/3_pdn.odb
	$(call run,$(TOP_ENV) PLACE_STOP=global $(OPENROAD) flow/scripts/place.tcl,$(TOP)/logs/3_gpl.log)

# EARLY SIGN-OFF
# On the placed database by default; CI gives the synthesized netlist and its own bank views.
TOP_SIGNOFF ?= signoff/rc_top.toml
EARLY_TOP_DB ?= $(TOP)/4_place.odb
EARLY_TOP_VARS ?=

early-top:
	signoff run $(TOP_SIGNOFF) -j $(THREADS) $(EARLY_TOP_VARS) --early $(EARLY_TOP_DB) --out $(TOP)/early

# BUMPS
# The sign-off configuration holds the bumps' feed points as the grid stage wrote them,
# below its BUMPS heading, because it takes no file name for them.
TOP_FLOW_SIGNOFF := signoff/rc_top_flow.toml

signoff-bumps: $(TOP)/bumps.toml
	sed -i '/^# BUMPS$$/,$$d' $(TOP_FLOW_SIGNOFF)
	{ echo '# BUMPS'; echo '# Written by make signoff-bumps from the grid stage (flow/scripts/pdn_top.tcl).'; \
	  cat $<; } >> $(TOP_FLOW_SIGNOFF)

# PICTURE
$(TOP)/reports/4_place.png: $(TOP)/4_place.odb
	@mkdir -p $(@D)
	@printf '%s\n' 'read_db $<' 'gui::fit' \
	  'gui::set_display_controls "Nets/Signal" visible false' \
	  'gui::set_display_controls "Nets/Power" visible false' \
	  'gui::set_display_controls "Nets/Ground" visible false' \
	  'gui::set_display_controls "Misc/Regions" visible true' \
	  'save_image -area [ord::get_die_area] -width 1400 $(abspath $@)' > $(TOP)/image.tcl
	$(call run,xvfb-run -a openroad -no_init -gui -exit $(TOP)/image.tcl,$(TOP)/logs/image.log)
	@test -s $@

image-top: $(TOP)/reports/4_place.png

# FLOORPLAN AND SCAN CHECK
# Each level's placed database against the floorplan and scan targets and its own settings.
CHECK_FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl
CHECK_BANK_DB ?= $(BANK)/4_place.odb
CHECK_TOP_DB ?= $(TOP)/4_place.odb

check-floorplan: check-floorplan-bank check-floorplan-top

check-floorplan-bank:
	CHECK_LEVEL=rc_bank CHECK_DB=$(CHECK_BANK_DB) $(CHECK_FLOORPLAN)

check-floorplan-top:
	CHECK_LEVEL=rc_top CHECK_DB=$(CHECK_TOP_DB) $(TOP_ENV) $(CHECK_FLOORPLAN)

# The check must fail on each bad case, and with the message the case is written for.
CHECK_CASES := tests/cases/check_floorplan

check-floorplan-selftest:
	@mkdir -p $(TOP)/selftest
	@caught=0; missed=0; \
	for case in $(CHECK_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  level=$$(sed -n 's/^level *= *//p' $$case); \
	  db=$$(sed -n 's/^db *= *//p' $$case); \
	  overlay=$$(sed -n 's/^settings *= *//p' $$case); \
	  expect=$$(sed -n 's/^expect *= *//p' $$case); \
	  log=$(TOP)/selftest/$$name.log; \
	  if CHECK_LEVEL=$$level CHECK_DB=$$db CHECK_OVERLAY=$$overlay $(TOP_ENV) $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; missed=$$((missed + 1)); \
	  elif ! grep -q -F -- "$$expect" $$log; then \
	    echo "$$name: no line '$$expect' in $$log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$name: caught, $$(grep -m1 -F -- "$$expect" $$log)"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 -a $$caught -gt 0

clean::
	rm -rf $(TOP)
