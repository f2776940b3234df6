# TOP LEVEL
TOP := $(BUILD)/rc_top
TOP_SETTINGS := flow/settings/rc_top.tcl
TOP_SDC := constraints/rc_top_func.sdc constraints/rc_top_shift.sdc constraints/scan_enable_flow.sdc
TOP_NETLIST ?= $(SYNTH)/rc_top.v
TOP_BANK_VIEWS ?= $(BANK)/handoff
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
	  flow/scripts/scan.tcl $(TOP_SETTINGS),TOOLS THREADS)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/floorplan_top.tcl,$(TOP)/logs/2_floorplan.log)
	@cat $(TOP)/reports/2_floorplan.rpt

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/pdn_top.tcl $(TOP_SETTINGS),TOOLS THREADS)

# The grid stage also writes the bumps' feed points for the sign-off configuration.
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/pdn_top.tcl,$(TOP)/logs/3_pdn.log)

$(TOP)/bumps.toml: $(TOP)/3_pdn.odb ;

floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb

# TOP PLACEMENT
# Placement times against the bank's views, which the floorplan's database does not hold.
$(TOP)/4_place.stamp: $(TOP)/3_pdn.odb $(TOP_BANK_LIBS) FORCE
	$(call stamp,$< $(TOP_BANK_LIBS) flow/scripts/place.tcl flow/scripts/scan.tcl flow/scripts/fences.tcl $(TOP_SETTINGS) $(TOP_SDC),TOOLS THREADS)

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

# BANK VIEWS OF A PLACED BANK
# A placed bank has no tree, so its views give core_clk the load of the whole clock net
# (1,036 fF), which the top's tree could only drive some 400 ps late. The top's back end reads
# copies in which that pin has the input of the bank's root buffer (BUFx16f_ASAP7_75t_L), as a
# routed bank's views will have it: make cts-top TOP_BANK_VIEWS=$(TOP_PLACED_BANK_VIEWS).
TOP_PLACED_BANK_VIEWS := $(TOP)/bank_views
TOP_BANK_CLOCK_CAP := 2.25617

$(TOP_PLACED_BANK_VIEWS)/rc_bank_%.lib: $(BANK)/views/rc_bank_%.lib
	@mkdir -p $(@D)
	awk '/pin\("core_clk"\)/ {pin = 1} pin && /capacitance :/ {sub(/: [0-9.]+;/, ": $(TOP_BANK_CLOCK_CAP);"); pin = 0} {print}' $< > $@
	@grep -A3 'pin("core_clk")' $@ | grep -q 'capacitance : $(TOP_BANK_CLOCK_CAP);'

$(TOP_PLACED_BANK_VIEWS)/rc_bank.lef: $(BANK)/views/rc_bank.lef
	@mkdir -p $(@D)
	cp $< $@

# TOP CLOCK TREE
# The back-end scripts are the bank's, read with the top's settings and bank views.
.PHONY: cts-top grt-top route-top eco-top final-top gds-top image-final-top

$(TOP)/5_cts.stamp: $(TOP)/4_place.odb $(TOP_BANK_LIBS) FORCE
	$(call stamp,$< $(TOP_BANK_LIBS) flow/scripts/cts.tcl flow/scripts/scan.tcl flow/scripts/fences.tcl $(TOP_SETTINGS) $(TOP_SDC),TOOLS THREADS)

$(TOP)/5_cts.odb: $(TOP)/5_cts.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/cts.tcl,$(TOP)/logs/5_cts.log)

cts-top: $(TOP)/5_cts.odb

# TOP ROUTING
$(TOP)/5_grt.stamp: $(TOP)/5_cts.odb FORCE
	$(call stamp,$< $(TOP_BANK_LIBS) flow/scripts/grt.tcl flow/scripts/fences.tcl $(TOP_SETTINGS) $(TOP_SDC),TOOLS THREADS)

$(TOP)/5_grt.odb: $(TOP)/5_grt.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/grt.tcl,$(TOP)/logs/5_grt.log)
	@head -4 $(TOP)/reports/5_grt.summary.rpt

$(TOP)/5_route.stamp: $(TOP)/5_grt.odb FORCE
	$(call stamp,$< flow/scripts/route.tcl $(TOP_SETTINGS),TOOLS THREADS)

$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/route.tcl,$(TOP)/logs/5_route.log)
	@cat $(TOP)/reports/5_route.summary.rpt

$(TOP)/5_eco.stamp: $(TOP)/5_route.odb FORCE
	$(call stamp,$< $(TOP_BANK_LIBS) flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/fences.tcl $(TOP_SETTINGS) $(TOP_SDC),TOOLS THREADS)

$(TOP)/5_eco.odb: $(TOP)/5_eco.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/eco.tcl,$(TOP)/logs/5_eco.log)
	@cat $(TOP)/reports/5_eco.summary.rpt

grt-top: $(TOP)/5_grt.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb

# TOP FINISH
$(TOP)/6_final.stamp: $(TOP)/5_eco.odb FORCE
	$(call stamp,$< $(TOP_BANK_LIBS) flow/scripts/final.tcl $(TOP_SETTINGS) $(TOP_SDC),TOOLS THREADS)

$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/scripts/final.tcl,$(TOP)/logs/6_final.log)

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb ;

final-top: $(TOP)/6_final.odb

# SECOND ECO ROUND
# The first round times the nets that it changes on the global route's estimate, which reads
# them faster than their extraction (R9: +22.7 ps on the estimate, -20.4 ps extracted). The
# second round starts from the first round's final database without its fill and from its
# extraction, in a folder of its own, and estimates only the nets that it changes, from
# placement (R10).
TOP_ROUND2 := $(TOP)/round2
TOP_ROUND2_SETTINGS := flow/settings/rc_top_eco.tcl $(TOP_SETTINGS)
# The round also reads the pass-through inputs' hold reference at the fast corner.
TOP_ROUND2_SDC := $(TOP_SDC) constraints/pass_hold_reference.sdc

# A repair round: the ECO stage and the final stage on a finished round's database without fill
# and its extraction, in a folder of its own. Arguments: the round's folder, the folder it
# starts from, and the round's number for the targets.
define repair_round
.PHONY: eco$(3)-top final$(3)-top

$(1)/5_route.stamp: $(2)/6_final.odb $(2)/6_final.spef FORCE
	$$(call stamp,$(2)/6_final.odb $(2)/6_final.spef eco/start_top.tcl $$(TOP_ROUND2_SETTINGS),TOOLS THREADS)

$(1)/5_route.odb: $(1)/5_route.stamp
	$$(call run,$$(call round_env,$(1)) ECO_START_DB=$(2)/6_final.odb $$(OPENROAD) eco/start_top.tcl,$(1)/logs/5_start.log)
	cp $(2)/6_final.spef $(1)/5_route.spef

$(1)/5_route.spef: $(1)/5_route.odb ;

$(1)/5_eco.stamp: $(1)/5_route.odb $(1)/5_route.spef FORCE
	$$(call stamp,$(1)/5_route.odb $(1)/5_route.spef $$(TOP_BANK_LIBS) flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
	  flow/scripts/fences.tcl $$(TOP_ROUND2_SETTINGS) $$(TOP_ROUND2_SDC),TOOLS THREADS)

$(1)/5_eco.odb: $(1)/5_eco.stamp
	$$(call run,$$(call round_env,$(1)) $$(OPENROAD) flow/scripts/eco.tcl,$(1)/logs/5_eco.log)
	@cat $(1)/reports/5_eco.summary.rpt

$(1)/6_final.stamp: $(1)/5_eco.odb FORCE
	$$(call stamp,$$< $$(TOP_BANK_LIBS) flow/scripts/final.tcl $$(TOP_ROUND2_SETTINGS) $$(TOP_ROUND2_SDC),TOOLS THREADS)

$(1)/6_final.odb: $(1)/6_final.stamp
	$$(call run,$$(call round_env,$(1)) $$(OPENROAD) flow/scripts/final.tcl,$(1)/logs/6_final.log)

$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.odb ;

eco$(3)-top: $(1)/5_eco.odb
final$(3)-top: $(1)/6_final.odb
endef
round_env = DESIGN=rc_top_eco TOP_DIR=$(1) NETLIST=$(TOP_NETLIST) BANK_LEF=$(TOP_BANK_LEF) \
  $(foreach corner,$(VIEW_CORNERS),BANK_LIB_$(corner)=$(TOP_BANK_VIEWS)/rc_bank_$(corner).lib)

$(TOP)/6_final.spef: $(TOP)/6_final.odb ;
$(eval $(call repair_round,$(TOP_ROUND2),$(TOP),2))

# CLOCK ROUND
# A third round starts from the second round's final database and extraction, moves the pb_clk
# port registers towards their mean by the delay stages of the tree's chains and routes the slow
# pass-through inputs again (eco/clock_top.tcl), and then runs the ECO stage and the final stage
# in a folder of its own. On the extracted arrivals of the second round it resizes core_clk's late
# gate feeds, balances both clocks by the tree's delay stages, checked at SS and FF, and takes
# out hold cells whose registers' clock comes earlier (R11 to R13).
TOP_ROUND3 := $(TOP)/round3
TOP_ROUND3_SETTINGS := flow/settings/rc_top_clock.tcl $(TOP_ROUND2_SETTINGS)
TOP_ROUND3_ENV := DESIGN=rc_top_clock TOP_DIR=$(TOP_ROUND3) NETLIST=$(TOP_NETLIST) BANK_LEF=$(TOP_BANK_LEF) \
  $(foreach corner,$(VIEW_CORNERS),BANK_LIB_$(corner)=$(TOP_BANK_VIEWS)/rc_bank_$(corner).lib)

.PHONY: clock3-top eco3-top final3-top

$(TOP_ROUND3)/5_route.stamp: $(TOP_ROUND2)/6_final.odb $(TOP_ROUND2)/6_final.spef FORCE
	$(call stamp,$(TOP_ROUND2)/6_final.odb $(TOP_ROUND2)/6_final.spef $(TOP_BANK_LIBS) eco/clock_top.tcl \
	  $(TOP_ROUND3_SETTINGS) $(TOP_SDC),TOOLS THREADS)

$(TOP_ROUND3)/5_route.odb: $(TOP_ROUND3)/5_route.stamp
	$(call run,$(TOP_ROUND3_ENV) ECO_START_DB=$(TOP_ROUND2)/6_final.odb ECO_START_SPEF=$(TOP_ROUND2)/6_final.spef \
	  $(OPENROAD) eco/clock_top.tcl,$(TOP_ROUND3)/logs/5_clock.log)
	@cat $(TOP_ROUND3)/reports/5_clock_moves.rpt

$(TOP_ROUND3)/5_route.spef: $(TOP_ROUND3)/5_route.odb ;

$(TOP_ROUND3)/5_eco.stamp: $(TOP_ROUND3)/5_route.odb $(TOP_ROUND3)/5_route.spef FORCE
	$(call stamp,$(TOP_ROUND3)/5_route.odb $(TOP_ROUND3)/5_route.spef $(TOP_BANK_LIBS) flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
	  flow/scripts/fences.tcl $(TOP_ROUND3_SETTINGS) $(TOP_ROUND2_SDC),TOOLS THREADS)

$(TOP_ROUND3)/5_eco.odb: $(TOP_ROUND3)/5_eco.stamp
	$(call run,$(TOP_ROUND3_ENV) $(OPENROAD) flow/scripts/eco.tcl,$(TOP_ROUND3)/logs/5_eco.log)
	@cat $(TOP_ROUND3)/reports/5_eco.summary.rpt

$(TOP_ROUND3)/6_final.stamp: $(TOP_ROUND3)/5_eco.odb FORCE
	$(call stamp,$< $(TOP_BANK_LIBS) flow/scripts/final.tcl $(TOP_ROUND3_SETTINGS) $(TOP_ROUND2_SDC),TOOLS THREADS)

$(TOP_ROUND3)/6_final.odb: $(TOP_ROUND3)/6_final.stamp
	$(call run,$(TOP_ROUND3_ENV) $(OPENROAD) flow/scripts/final.tcl,$(TOP_ROUND3)/logs/6_final.log)

$(TOP_ROUND3)/6_final.def $(TOP_ROUND3)/6_final.v $(TOP_ROUND3)/6_final.spef: $(TOP_ROUND3)/6_final.odb ;

clock3-top: $(TOP_ROUND3)/5_route.odb
eco3-top: $(TOP_ROUND3)/5_eco.odb
final3-top: $(TOP_ROUND3)/6_final.odb

# REPAIR ROUND AFTER THE CLOCK ROUND
# The clock round's ECO stage times the nets that it changed on placement estimates, so a
# fourth round repairs on its extraction, as the second round does on the first's (R13: setup
# -4.0 ps and hold -14.8 ps after the clock round's final stage).
TOP_ROUND4 := $(TOP)/round4
$(eval $(call repair_round,$(TOP_ROUND4),$(TOP_ROUND3),4))

# THRESHOLD SWAPS AFTER THE FOURTH ROUND
# The last setup misses are mended by swapping cells on the failing paths to SLVT in place
# (eco/swap_top.tcl): the kit's flavours share their footprints, so the fourth round's wires
# stand and its extraction still holds, and the final stage then fills and extracts again.
# Its final database is the top's result (R15).
TOP_ROUND5 := $(TOP)/round5
TOP_OUT := $(TOP_ROUND5)
TOP_ROUND5_SETTINGS := flow/settings/rc_top_swap.tcl $(TOP_ROUND2_SETTINGS)
TOP_ROUND5_ENV := DESIGN=rc_top_swap TOP_DIR=$(TOP_ROUND5) NETLIST=$(TOP_NETLIST) BANK_LEF=$(TOP_BANK_LEF) \
  $(foreach corner,$(VIEW_CORNERS),BANK_LIB_$(corner)=$(TOP_BANK_VIEWS)/rc_bank_$(corner).lib)

.PHONY: swap5-top final5-top

$(TOP_ROUND5)/5_eco.stamp: $(TOP_ROUND4)/5_eco.odb $(TOP_ROUND4)/6_final.spef FORCE
	$(call stamp,$(TOP_ROUND4)/5_eco.odb $(TOP_ROUND4)/6_final.spef $(TOP_BANK_LIBS) eco/swap_top.tcl \
	  $(TOP_ROUND5_SETTINGS) $(TOP_ROUND2_SDC),TOOLS THREADS)

$(TOP_ROUND5)/5_eco.odb: $(TOP_ROUND5)/5_eco.stamp
	$(call run,$(TOP_ROUND5_ENV) SWAP_START_DB=$(TOP_ROUND4)/5_eco.odb SWAP_START_SPEF=$(TOP_ROUND4)/6_final.spef \
	  $(OPENROAD) eco/swap_top.tcl,$(TOP_ROUND5)/logs/5_swap.log)
	@cat $(TOP_ROUND5)/reports/5_swap.rpt

$(TOP_ROUND5)/6_final.stamp: $(TOP_ROUND5)/5_eco.odb FORCE
	$(call stamp,$< $(TOP_BANK_LIBS) flow/scripts/final.tcl $(TOP_ROUND5_SETTINGS) $(TOP_ROUND2_SDC),TOOLS THREADS)

$(TOP_ROUND5)/6_final.odb: $(TOP_ROUND5)/6_final.stamp
	$(call run,$(TOP_ROUND5_ENV) $(OPENROAD) flow/scripts/final.tcl,$(TOP_ROUND5)/logs/6_final.log)

$(TOP_ROUND5)/6_final.def $(TOP_ROUND5)/6_final.v $(TOP_ROUND5)/6_final.spef: $(TOP_ROUND5)/6_final.odb ;

swap5-top: $(TOP_ROUND5)/5_eco.odb
final5-top: $(TOP_ROUND5)/6_final.odb

# TOP GDS
# The bank's layout is merged when its GDS exists. Without it the banks stay empty cells, like
# the SRAMs, and the stream says so in its log.
TOP_BANK_GDS ?= $(BANK)/6_final.gds
TOP_KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram_256x64.lef $(abspath $(TOP_BANK_LEF))
TOP_GDS_EMPTY := $(if $(wildcard $(TOP_BANK_GDS)),fakeram.*,fakeram.*|rc_bank)

$(TOP_OUT)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(TOP_BANK_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(TOP_OUT) --lef-files $(TOP_KIT_LEFS)

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.def $(TOP_OUT)/klayout.lyt $(wildcard $(TOP_BANK_GDS))
	$(call run,GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=rc_top -rd in_def=$(TOP_OUT)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(wildcard $(TOP_BANK_GDS))" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TOP_OUT)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(TOP_OUT)/logs/6_gds.log)

gds-top: $(TOP_OUT)/6_final.gds

# TOP FINAL PICTURE
$(TOP)/reports/6_final.png: $(TOP_OUT)/6_final.odb
	@mkdir -p $(@D)
	@printf '%s\n' 'read_db $<' 'gui::fit' \
	  'gui::set_display_controls "Nets/Power" visible false' \
	  'gui::set_display_controls "Nets/Ground" visible false' \
	  'save_image -area [ord::get_die_area] -width 1400 $(abspath $@)' > $(TOP)/image_final.tcl
	$(call run,xvfb-run -a openroad -no_init -gui -exit $(TOP)/image_final.tcl,$(TOP)/logs/image_final.log)
	@test -s $@

image-final-top: $(TOP)/reports/6_final.png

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
