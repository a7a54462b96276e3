# STAGE INPUTS
INPUTS_10_cts := flow/cts.tcl flow/clock_balance.tcl flow/shift_hold.tcl flow/corners.tcl flow/figures.tcl \
	flow/clock_figures.tcl flow/settings.tcl $(SDC)
INPUTS_11_global_route := flow/global_route.tcl flow/clock_balance.tcl flow/corners.tcl flow/figures.tcl \
	flow/clock_figures.tcl flow/settings.tcl $(SDC)
INPUTS_12_detail_route := flow/detail_route.tcl flow/settings.tcl
INPUTS_final := flow/finish.tcl flow/gds_check.py flow/settings.tcl
INPUTS_13_eco := flow/eco_skew.tcl flow/spef_splice.py flow/eco_shift.tcl flow/eco.tcl flow/eco_route.tcl \
	flow/eco_again.tcl flow/eco_trim.tcl flow/pin_vias.py flow/eco_trim_shift.tcl flow/eco_trim_hold.tcl flow/routed_timing.tcl flow/extract.tcl flow/corners.tcl flow/figures.tcl flow/clock_figures.tcl \
	flow/settings.tcl $(SDC)
INPUTS_handoff := flow/handoff.tcl flow/settings.tcl $(SDC) views/phy_views.py sim/d2d_tx_phy.sv

PREVIOUS_10_cts := $(FLOW_DIR)/9_detail_place.sig
PREVIOUS_11_global_route := $(FLOW_DIR)/10_cts.sig
PREVIOUS_12_detail_route := $(FLOW_DIR)/11_global_route.sig
PREVIOUS_final := $(FLOW_DIR)/12_detail_route.sig
PREVIOUS_13_eco := $(FLOW_DIR)/final.sig
PREVIOUS_handoff := $(FLOW_DIR)/13_eco.sig

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
# SIGNOFF_RECORD=--record writes the run's main figures to runs/signoff.csv, which the record check compares.
SIGNOFF_RECORD ?=

.PHONY: cts global_route detail_route finish eco handoff layout-picture clock-picture signoff

# STAGES
$(FLOW_DIR)/10_cts.odb: $(FLOW_DIR)/10_cts.sig | $(FLOW_DIR)/9_detail_place.odb
	$(call stage,10_cts,$(OPENROAD) flow/cts.tcl)
	$(call stage,10_cts_shift,$(OPENROAD) flow/shift_hold.tcl)
	$(call clock_figures,10_0_tree)
	$(call clock_figures,10_cts)

$(FLOW_DIR)/11_global_route.odb: $(FLOW_DIR)/11_global_route.sig | $(FLOW_DIR)/10_cts.odb
	$(call stage,11_global_route,$(OPENROAD) flow/global_route.tcl)
	$(call clock_figures,11_global_route)

$(FLOW_DIR)/12_detail_route.odb: $(FLOW_DIR)/12_detail_route.sig | $(FLOW_DIR)/11_global_route.odb
	$(call stage,12_detail_route,$(OPENROAD) flow/detail_route.tcl)

# The first final views come from the routed database, and the ECO stage writes them again from 13_eco.odb.
# After the ECO's rounds, flow/pin_vias.py moves the V1 vias whose landing, standing out of a standard cell's pin,
# makes a gap at a short edge on M1, and writes 13_eco.odb again; the ECO's figures and 13_eco.spef are from before
# that step, which adds a few tens of nanometres of M2 and M3 to each net that it touches.
$(FLOW_DIR)/final.sig.done: $(FLOW_DIR)/final.sig | $(FLOW_DIR)/12_detail_route.odb
	$(call stage,finish,$(OPENROAD) flow/finish.tcl)
	cp $(FLOW_DIR)/final.sig $@

$(FLOW_DIR)/13_eco.odb: $(FLOW_DIR)/13_eco.sig | $(FLOW_DIR)/final.sig.done
	$(call stage,13_eco_skew,$(OPENROAD) flow/eco_skew.tcl)
	$(call stage,13_eco_shift,$(OPENROAD) flow/eco_shift.tcl)
	$(call stage,13_eco,$(OPENROAD) flow/eco.tcl)
	$(call stage,13_eco_again,$(OPENROAD) flow/eco_again.tcl)
	$(call stage,13_eco_trim,$(OPENROAD) flow/eco_trim.tcl)
	$(call stage,13_eco_pin_vias,openroad -no_init -python -exit flow/pin_vias.py)
	$(call stage,finish_eco,FINISH_FROM=13_eco $(OPENROAD) flow/finish.tcl)
	$(call clock_figures,13_eco,$(FLOW_DIR)/13_eco.spef)

# The ECO stage's clock figures also list the ten worst setup endpoints at SS.
$(FLOW_DIR)/13_eco.odb: CLOCK_FIGURES_WORST = 10

# HAND-OFF VIEWS
# The layout session writes the SPEF that the mode sessions read, and every corner's Liberty is written from the
# func SDC of the hand-off. The PHY's views are built again by their generator, which the rebuilt check compares
# with the committed ones.
$(FLOW_DIR)/handoff.sig.done: $(FLOW_DIR)/handoff.sig | $(FLOW_DIR)/13_eco.odb
	rm -rf $(FLOW_DIR)/handoff
	$(call stage,handoff,$(OPENROAD) flow/handoff.tcl)
	$(call stage,handoff_func,HANDOFF_MODE=func $(OPENROAD) flow/handoff.tcl)
	$(call stage,handoff_shift,HANDOFF_MODE=shift $(OPENROAD) flow/handoff.tcl)
	$(call stage,handoff_SS,HANDOFF_CORNER=SS $(OPENROAD) flow/handoff.tcl)
	$(call stage,handoff_TT,HANDOFF_CORNER=TT $(OPENROAD) flow/handoff.tcl)
	$(call stage,handoff_FF,HANDOFF_CORNER=FF $(OPENROAD) flow/handoff.tcl)
	python3 views/phy_views.py $(FLOW_DIR)/handoff
	cp sim/d2d_tx_phy.sv $(FLOW_DIR)/handoff/d2d_tx_phy.sv
	cp $(FLOW_DIR)/handoff.sig $@

# INTEGRATION TABLES
# The pin and clock tables of doc/integration.rst are generated from a hand-off folder; HANDOFF_RUN names its run.
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_RUN ?= the last full run
.PHONY: integration-tables
integration-tables:
	python3 scripts/handoff_tables.py $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --out doc

cts: $(FLOW_DIR)/10_cts.odb
global_route: $(FLOW_DIR)/11_global_route.odb
detail_route: $(FLOW_DIR)/12_detail_route.odb
finish: $(FLOW_DIR)/final.sig.done
eco: $(FLOW_DIR)/13_eco.odb
handoff: $(FLOW_DIR)/handoff.sig.done

# CLOCK FIGURES
# Register skew, insertion delay, clock slew, port register offsets and clock cell counts of one stage's database
# at SS, TT and FF, written to FLOW_DIR/STAGE.clock, for example after a stage:
#     $(call clock_figures,11_global_route)
# or by hand with make clock-figures CLOCK_FIGURES_STAGE=11_global_route. A routed stage needs its SPEF, one file
# for every corner or one each for SS, TT and FF, and STAGE.spef is taken where it exists. CLOCK_FIGURES_WORST=N
# also writes the N worst setup endpoints at SS to FLOW_DIR/STAGE.worst_setup.txt.
CLOCK_FIGURES_STAGE ?= 13_eco
CLOCK_FIGURES_DB ?= $(FLOW_DIR)/$(CLOCK_FIGURES_STAGE).odb
CLOCK_FIGURES_SPEF ?= $(wildcard $(FLOW_DIR)/$(CLOCK_FIGURES_STAGE).spef)
CLOCK_FIGURES_WORST ?=
define clock_figures
	$(call stage,$(1)_clock,CLOCK_FIGURES_STAGE=$(1) CLOCK_FIGURES_DB=$(or $(3),$(FLOW_DIR)/$(1).odb) \
	    CLOCK_FIGURES_SPEF="$(or $(2),$(wildcard $(FLOW_DIR)/$(1).spef))" CLOCK_FIGURES_WORST=$(CLOCK_FIGURES_WORST) \
	    $(OPENROAD) flow/clock_figures.tcl)
endef

.PHONY: clock-figures
clock-figures:
	$(call clock_figures,$(CLOCK_FIGURES_STAGE),$(CLOCK_FIGURES_SPEF),$(CLOCK_FIGURES_DB))
	@cat $(FLOW_DIR)/$(CLOCK_FIGURES_STAGE).clock

# LAYOUT PICTURE
# runs/layout.png is generated from the final GDS by this target.
layout-picture: $(FLOW_DIR)/13_eco.odb
	klayout -zz -rd gds=$(FLOW_DIR)/final.gds -rd out=runs/layout.png -r flow/layout_picture.py

# CLOCK PICTURE
# The clk tree of a database, traced from the port, over the die and the grey macros. Routed nets follow their
# wires and unrouted ones are drawn as star lines from the driver. Trunk and arms are thick dark blue, tap nets
# thinner dark blue, gated branches orange, free branches blue, SRAM feeds green, the PHY feed purple and leaf nets
# thin light blue. Trunk buffers are dark blue squares, taps the same with a yellow edge, clock gates orange
# diamonds, delay stages red squares, branch and feed buffers small squares in their net's colour, leaf buffers
# small grey-blue squares and dummy loads grey dots. The legend under the die gives the count of each.
CLOCK_PICTURE_DB ?= $(FLOW_DIR)/final.odb
CLOCK_PICTURE ?= runs/clock_tree.png
clock-picture: $(CLOCK_PICTURE_DB)
	@mkdir -p $(FLOW_DIR)
	CLOCK_PICTURE_DB=$(CLOCK_PICTURE_DB) CLOCK_PICTURE_DUMP=$(FLOW_DIR)/clock_tree.txt $(OPENROAD) flow/clock_tree.tcl
	python3 flow/clock_png.py $(FLOW_DIR)/clock_tree.txt $(CLOCK_PICTURE)

# SIGN-OFF
# Rebuilds every stage from the checkout to the ECO'd GDS and the hand-off views, then runs the whole sign-off
# and the project's own checks. The own checks run whatever the verdict, and the target fails if either failed.
signoff: $(FLOW_DIR)/13_eco.odb handoff
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=$$?; \
	$(MAKE) own-checks SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status
