SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
LIB_DIR := $(FLOW_DIR)/lib
THREADS ?= 8
CLOCK_PERIOD_PS := 889
export FLOW_HOME FLOW_DIR LIB_DIR THREADS CLOCK_PERIOD_PS

CONFIG := signoff/lappet_mbp.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2[12]*.lib*)
PHY_VIEWS := views/d2d_tx_phy.lef views/d2d_tx_phy_SS.lib views/d2d_tx_phy_TT.lib views/d2d_tx_phy_FF.lib
SDC := constraints/lappet_mbp_func.sdc constraints/lappet_mbp_shift.sdc
OPENROAD := openroad -no_init -exit

.PHONY: all flow ci synth floorplan macros pins pdn taps scan global_place detail_place \
	check-floorplan check-floorplan-faults early signoff-front model-check ci-flow views clean-flow FORCE

all: flow

# STAGE INPUTS
# A stage reruns when the content of its scripts, its views or the stage before it changes.
INPUTS_1_synth := flow/synth.tcl $(RTL_FILES) $(PHY_VIEWS)
INPUTS_2_floorplan := flow/floorplan.tcl flow/settings.tcl
INPUTS_3_macros := flow/macros.tcl flow/settings.tcl
INPUTS_4_pins := flow/pins.tcl flow/settings.tcl
INPUTS_5_pdn := flow/pdn.tcl flow/settings.tcl
INPUTS_6_taps := flow/taps.tcl flow/settings.tcl
INPUTS_7_scan := flow/scan.tcl flow/settings.tcl
INPUTS_8_global_place := flow/global_place.tcl flow/stitch.tcl flow/settings.tcl $(SDC)
INPUTS_9_detail_place := flow/detail_place.tcl flow/path_report.tcl flow/settings.tcl $(SDC)

PREVIOUS_2_floorplan := $(FLOW_DIR)/1_synth.sig
PREVIOUS_3_macros := $(FLOW_DIR)/2_floorplan.sig
PREVIOUS_4_pins := $(FLOW_DIR)/3_macros.sig
PREVIOUS_5_pdn := $(FLOW_DIR)/4_pins.sig
PREVIOUS_6_taps := $(FLOW_DIR)/5_pdn.sig
PREVIOUS_7_scan := $(FLOW_DIR)/6_taps.sig
PREVIOUS_8_global_place := $(FLOW_DIR)/7_scan.sig
PREVIOUS_9_detail_place := $(FLOW_DIR)/8_global_place.sig

.SECONDEXPANSION:
$(FLOW_DIR)/%.sig: FORCE $$(PREVIOUS_$$*)
	@scripts/stage_signature $@ $(INPUTS_$*) $(PREVIOUS_$*)

FORCE:

# LIBERTY
# OpenROAD reads the kit's gzipped Liberty, but ABC does not, so every corner is unpacked once.
$(LIB_DIR)/.unpacked: $(PLATFORM_LIBS)
	@mkdir -p $(LIB_DIR)
	@for lib in $(PLATFORM_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    if [[ $$lib == *.gz ]]; then zcat $$lib > $(LIB_DIR)/$$name; else cp $$lib $(LIB_DIR)/$$name; fi; \
	done
	touch $@

# STAGES
define stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; echo "stage $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.txt
endef

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/1_synth.sig | $(LIB_DIR)/.unpacked
	$(call stage,1_synth,RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sig | $(FLOW_DIR)/synth.v
	$(call stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/3_macros.sig | $(FLOW_DIR)/2_floorplan.odb
	$(call stage,3_macros,$(OPENROAD) flow/macros.tcl)

$(FLOW_DIR)/4_pins.odb: $(FLOW_DIR)/4_pins.sig | $(FLOW_DIR)/3_macros.odb
	$(call stage,4_pins,$(OPENROAD) flow/pins.tcl)

$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/5_pdn.sig | $(FLOW_DIR)/4_pins.odb
	$(call stage,5_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/6_taps.odb: $(FLOW_DIR)/6_taps.sig | $(FLOW_DIR)/5_pdn.odb
	$(call stage,6_taps,$(OPENROAD) flow/taps.tcl)

$(FLOW_DIR)/7_scan.odb: $(FLOW_DIR)/7_scan.sig | $(FLOW_DIR)/6_taps.odb
	$(call stage,7_scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/8_global_place.odb: $(FLOW_DIR)/8_global_place.sig | $(FLOW_DIR)/7_scan.odb
	$(call stage,8_global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_DIR)/9_detail_place.odb: $(FLOW_DIR)/9_detail_place.sig | $(FLOW_DIR)/8_global_place.odb
	$(call stage,9_detail_place,$(OPENROAD) flow/detail_place.tcl)

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
macros: $(FLOW_DIR)/3_macros.odb
pins: $(FLOW_DIR)/4_pins.odb
pdn: $(FLOW_DIR)/5_pdn.odb
taps: $(FLOW_DIR)/6_taps.odb
scan: $(FLOW_DIR)/7_scan.odb
global_place: $(FLOW_DIR)/8_global_place.odb
detail_place: $(FLOW_DIR)/9_detail_place.odb
flow: detail_place

# CHECKS
check-floorplan: $(FLOW_DIR)/9_detail_place.odb
	DATABASE=$(FLOW_DIR)/9_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Each damaged copy of the placed database must make the floorplan check fail.
check-floorplan-faults: $(FLOW_DIR)/9_detail_place.odb
	scripts/check_floorplan_faults $(FLOW_DIR)/9_detail_place.odb $(FLOW_DIR)/faults

early: $(FLOW_DIR)/9_detail_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/9_detail_place.odb

SIGNOFF_JOBS ?= 12

# Coverage and mutants run on every change since RTL freeze.
signoff-front:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/front

# REFERENCE MODEL
# The committed cases must be what the model writes, and the model's own checks must pass.
model-check:
	python3 model/test_mbp_model.py
	python3 model/gen_cases.py --check

# CI
# The mutants check in signoff-front is the longest job. Its one Verilator build holds a C++ function of about 60 MB,
# which g++ compiles in some 20 minutes on a single core. The flow and its checks run at a lower priority to keep
# that compile from waiting for a core.
CI_CHECKS := early check-floorplan check-floorplan-faults scan-flush reset-xcheck slvt-share
ci: model-check layout-rules-faults signoff-front ci-flow

ci-flow:
	nice -n 10 $(MAKE) --no-print-directory --output-sync=target detail_place $(CI_CHECKS)

# VIEWS
views:
	python3 views/phy_views.py views

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.sig $(FLOW_DIR)/synth.v $(FLOW_DIR)/logs

include scripts/checks.mk

# BACK END
include flow/backend.mk

# PLACEMENT PICTURE
# runs/layout.png drawn from a placed database: macros grey, flops coloured by unit, other cells light grey.
PICTURE_DB ?= $(FLOW_DIR)/10_cts.odb
placement-picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(FLOW_DIR)/picture_boxes.txt $(OPENROAD) flow/picture_boxes.tcl
	python3 flow/layout_png.py $(FLOW_DIR)/picture_boxes.txt runs/layout.png
