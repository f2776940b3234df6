# BANK CLOCK TREE
.PHONY: cts-bank grt-bank route-bank eco-bank final-bank gds-bank views-bank image-final-bank handoff-bank

$(BANK)/5_cts.stamp: $(BANK)/4_place.odb FORCE
	$(call stamp,$< flow/scripts/cts.tcl flow/scripts/fences.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(BANK)/5_cts.odb: $(BANK)/5_cts.stamp
	$(call run,DESIGN=rc_bank $(OPENROAD) flow/scripts/cts.tcl,$(BANK)/logs/5_cts.log)

cts-bank: $(BANK)/5_cts.odb

# BANK ROUTING
# Global routing and its repair are a stage of their own, to judge congestion and timing
# before the detailed router's long run.
$(BANK)/5_grt.stamp: $(BANK)/5_cts.odb FORCE
	$(call stamp,$< flow/scripts/grt.tcl flow/scripts/fences.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(BANK)/5_grt.odb: $(BANK)/5_grt.stamp
	$(call run,DESIGN=rc_bank $(OPENROAD) flow/scripts/grt.tcl,$(BANK)/logs/5_grt.log)
	@head -4 $(BANK)/reports/5_grt.summary.rpt

$(BANK)/5_route.stamp: $(BANK)/5_grt.odb FORCE
	$(call stamp,$< flow/scripts/route.tcl $(BANK_SETTINGS),TOOLS THREADS)

$(BANK)/5_route.odb: $(BANK)/5_route.stamp
	$(call run,DESIGN=rc_bank $(OPENROAD) flow/scripts/route.tcl,$(BANK)/logs/5_route.log)
	@cat $(BANK)/reports/5_route.summary.rpt

# Timing repair on the extracted routing, with an incremental route of the nets it changed.
$(BANK)/5_eco.stamp: $(BANK)/5_route.odb FORCE
	$(call stamp,$< flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/fences.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(BANK)/5_eco.odb: $(BANK)/5_eco.stamp
	$(call run,DESIGN=rc_bank $(OPENROAD) flow/scripts/eco.tcl,$(BANK)/logs/5_eco.log)
	@cat $(BANK)/reports/5_eco.summary.rpt

grt-bank: $(BANK)/5_grt.odb
route-bank: $(BANK)/5_route.odb
eco-bank: $(BANK)/5_eco.odb

# BANK FINISH
$(BANK)/6_final.stamp: $(BANK)/5_eco.odb FORCE
	$(call stamp,$< flow/scripts/final.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS THREADS)

$(BANK)/6_final.odb: $(BANK)/6_final.stamp
	$(call run,DESIGN=rc_bank $(OPENROAD) flow/scripts/final.tcl,$(BANK)/logs/6_final.log)

$(BANK)/6_final.def $(BANK)/6_final.v: $(BANK)/6_final.odb ;

final-bank: $(BANK)/6_final.odb

# BANK GDS
# The layout is streamed from the DEF with the kit's cell layouts. The technology file lists its
# LEFs relative to the DEF's folder, where KLayout looks for them. The SRAMs have no layout in
# the kit and stay empty cells.
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef
KIT_GDS := $(foreach flavor,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(BANK)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(BANK) --lef-files $(KIT_LEFS)

$(BANK)/6_final.gds: $(BANK)/6_final.def $(BANK)/klayout.lyt
	$(call run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rc_bank -rd in_def=$(BANK)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(BANK)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(BANK)/logs/6_gds.log)

gds-bank: $(BANK)/6_final.gds

# BANK HAND-OFF VIEWS
# Written from the routed bank, one corner for each run of the tool, beside the placed bank's
# views in $(BANK)/views. The top reads them with TOP_BANK_VIEWS=$(BANK_HANDOFF).
BANK_HANDOFF := $(BANK)/handoff

$(BANK)/handoff.stamp: $(BANK)/6_final.odb FORCE
	$(call stamp,$< flow/scripts/abstract_bank.tcl $(BANK_SETTINGS) $(BANK_SDC),TOOLS VIEW_CORNERS THREADS)

$(BANK_HANDOFF)/rc_bank_%.lib: $(BANK)/handoff.stamp
	$(call run,CORNER=$* VIEWS_DB=$(BANK)/6_final.odb VIEWS_DIR=$(BANK_HANDOFF) $(OPENROAD) \
	  flow/scripts/abstract_bank.tcl,$(BANK)/logs/6_abstract_$*.log)

$(BANK_HANDOFF)/rc_bank.lef $(BANK_HANDOFF)/rc_bank.v: $(BANK_HANDOFF)/rc_bank_SS.lib ;

views-bank: $(foreach corner,$(VIEW_CORNERS),$(BANK_HANDOFF)/rc_bank_$(corner).lib) $(BANK_HANDOFF)/rc_bank.lef

# BANK FINAL PICTURE
$(BANK)/reports/6_final.png: $(BANK)/6_final.odb
	@mkdir -p $(@D)
	@printf '%s\n' 'read_db $<' 'gui::fit' \
	  'gui::set_display_controls "Nets/Power" visible false' \
	  'gui::set_display_controls "Nets/Ground" visible false' \
	  'save_image -area [ord::get_die_area] -width 1200 $(abspath $@)' > $(BANK)/image_final.tcl
	$(call run,xvfb-run -a openroad -no_init -gui -exit $(BANK)/image_final.tcl,$(BANK)/logs/image_final.log)
	@test -s $@

image-final-bank: $(BANK)/reports/6_final.png

handoff-bank: gds-bank views-bank image-final-bank
