# OWN CHECKS
CHECKS_DIR := build/checks
# The database that the sign-off configuration names once it exists, the placed one before
SIGNED_DATABASE := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(CONFIG)", "rb"))["files"]["odb"])')
CHECK_DATABASE ?= $(firstword $(wildcard $(SIGNED_DATABASE)) $(FLOW_DIR)/9_detail_place.odb)
XCHECK_NETLIST ?= $(FLOW_DIR)/synth.v
# The output folder of the sign-off target when it names one, else the command's default
SIGNOFF_RUN ?= $(or $(SIGNOFF_OUT),build/signoff/lappet_mbp)
OWN_CHECKS := scan-flush reset-xcheck slvt-share phy-ir phy-slack bench-figures layout-rules

.PHONY: own-checks own-checks-faults layout-rules-faults handoff-timing $(OWN_CHECKS)

scan-flush: $(CHECK_DATABASE)
	scripts/scan_flush $(CHECK_DATABASE) $(CHECKS_DIR)/scan_flush

reset-xcheck: $(XCHECK_NETLIST)
	scripts/reset_xcheck $(XCHECK_NETLIST) $(CHECKS_DIR)/reset_xcheck

slvt-share: $(CHECK_DATABASE)
	DATABASE=$(CHECK_DATABASE) $(OPENROAD) -threads 2 scripts/slvt_share.tcl

phy-ir:
	scripts/phy_ir.py $(SIGNOFF_RUN)

phy-slack:
	scripts/phy_slack.py $(SIGNOFF_RUN)

bench-figures:
	scripts/bench_figures.py $(SIGNOFF_RUN)

# Cuts inside both metals and gaps at short edges, over the whole die of the signed GDS
SIGNED_GDS := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(CONFIG)", "rb"))["files"]["gds"])')
layout-rules: $(SIGNED_GDS)
	@mkdir -p $(CHECKS_DIR)
	klayout -b -rd gds=$(SIGNED_GDS) -rd top=lappet_mbp -rd report=$(CHECKS_DIR)/layout_rules.txt \
	    -r scripts/layout_rules.py

# The layout rules check must pass on a made-up good layout and fail on each damaged copy for its damage.
layout-rules-faults:
	scripts/layout_rules_faults $(CHECKS_DIR)/layout_rules_faults

# Worst slack of each mode at each corner, and through the PHY's link_up pin (lnk_*), read from the hand-off views
# alone, to compare with the sign-off's timing
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
handoff-timing:
	@mkdir -p $(CHECKS_DIR)/handoff_timing
	@status=0; \
	for corner in SS TT FF; do for mode in func shift; do \
	    HANDOFF=$(HANDOFF_DIR) CORNER=$$corner MODE=$$mode OUTPUT=$(CHECKS_DIR)/handoff_timing/$$corner.$$mode.txt \
	        sta -no_init -threads 2 -exit scripts/handoff_timing.tcl > $(CHECKS_DIR)/handoff_timing/$$corner.$$mode.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [[ $$status != 0 ]]; then tail -n 3 $(CHECKS_DIR)/handoff_timing/*.log; echo "handoff-timing failed"; exit 1; fi; \
	{ echo "# Worst slack (ps) from the hand-off views in $(HANDOFF_DIR), written by scripts/handoff_timing.tcl"; \
	  printf '%-6s %-6s %9s %9s %9s %9s\n' corner mode setup hold lnk_setup lnk_hold; \
	  for corner in SS TT FF; do for mode in func shift; do cat $(CHECKS_DIR)/handoff_timing/$$corner.$$mode.txt; done; done; \
	} > $(CHECKS_DIR)/handoff_timing.txt; \
	cat $(CHECKS_DIR)/handoff_timing.txt

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-faults:
	scripts/own_checks_faults $(CHECK_DATABASE) $(XCHECK_NETLIST) $(CHECKS_DIR)/faults
