# Feijoa-CLE hand-off and the checks of its views

HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_OUT ?= $(BUILD)/signoff/feijoa_cle
RUN ?= $(notdir $(abspath $(BUILD)))
MODES := func shift
PYTHON ?= python3
ABSTRACT_LEF ?= $(HANDOFF_DIR)/feijoa_cle.lef
LIBERTY_DIR ?= $(HANDOFF_DIR)
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)

.PHONY: handoff mode-views check-abstract check-liberty check-handoff-sdc

# Write each mode's constraints and record its worst slack, the two modes side by side
# The databases are not make prerequisites here, so that the hand-off never starts the flow again.
mode-views: | $(FLOW_LOGS)
	@start=$$(date +%s); \
	for mode in $(MODES); do \
		echo "views $$mode: started"; \
		{ VIEW=$$mode $(OPENROAD) flow/views.tcl > $(FLOW_LOGS)/views_$$mode.log 2>&1; \
			echo $$? > $(FLOW_LOGS)/views_$$mode.status; } & \
	done; wait; \
	status=0; for mode in $(MODES); do \
		if [ "$$(cat $(FLOW_LOGS)/views_$$mode.status)" = 0 ]; then \
			echo "views $$mode: done in $$(( $$(date +%s) - start )) s, log $(FLOW_LOGS)/views_$$mode.log"; \
		else \
			tail -n 30 $(FLOW_LOGS)/views_$$mode.log; \
			echo "views $$mode: FAILED, log $(FLOW_LOGS)/views_$$mode.log"; \
			status=1; \
		fi; \
	done; exit $$status

# Collect the views and reports of one run
handoff: mode-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/reports
	CELLS_REPORT=$(HANDOFF_DIR)/reports/cells.txt $(OPENROAD) scripts/handoff_cells.tcl > $(FLOW_LOGS)/handoff_cells.log 2>&1 \
		|| { tail -n 20 $(FLOW_LOGS)/handoff_cells.log; echo "handoff: FAILED, cell counts"; exit 1; }
	$(PYTHON) scripts/handoff.py --build $(FLOW_BUILD) --signoff $(SIGNOFF_OUT) --out $(HANDOFF_DIR) --run $(RUN)

# Checks of the hand-off views
check-abstract:
	$(PYTHON) scripts/check_abstract.py $(ABSTRACT_LEF) $(FLOW_BUILD)/final.def $(HANDOFF_DIR)/feijoa_cle.v flow/settings.tcl \
		flow/pins.csv

# Each check runs its sessions side by side and reports every one of them
check-liberty: | $(FLOW_LOGS)
	@for corner in ss ff; do \
		{ LIBERTY=$(LIBERTY_DIR)/feijoa_cle_$$corner.lib CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
			MODEL_SDC=$(VIEWS_DIR)/func_undriven.sdc $(OPENROAD) scripts/check_liberty.tcl \
			> $(FLOW_LOGS)/check_liberty_$$corner.log 2>&1; echo $$? > $(FLOW_LOGS)/check_liberty_$$corner.status; } & \
	done; wait; \
	status=0; for corner in ss ff; do \
		grep '^check-liberty' $(FLOW_LOGS)/check_liberty_$$corner.log || tail -n 20 $(FLOW_LOGS)/check_liberty_$$corner.log; \
		[ "$$(cat $(FLOW_LOGS)/check_liberty_$$corner.status)" = 0 ] || status=1; \
	done; exit $$status

check-handoff-sdc: | $(FLOW_LOGS)
	@for mode in $(MODES); do \
		{ MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/feijoa_cle_$$mode.sdc $(OPENROAD) scripts/check_handoff_sdc.tcl \
			> $(FLOW_LOGS)/check_handoff_sdc_$$mode.log 2>&1; echo $$? > $(FLOW_LOGS)/check_handoff_sdc_$$mode.status; } & \
	done; wait; \
	status=0; for mode in $(MODES); do \
		grep '^check-handoff-sdc' $(FLOW_LOGS)/check_handoff_sdc_$$mode.log || tail -n 20 $(FLOW_LOGS)/check_handoff_sdc_$$mode.log; \
		[ "$$(cat $(FLOW_LOGS)/check_handoff_sdc_$$mode.status)" = 0 ] || status=1; \
	done; exit $$status
