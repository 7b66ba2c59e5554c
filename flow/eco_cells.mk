# Feijoa-CLE cell changes on the routed block

ECO_CELLS_INPUT ?= $(FLOW_BUILD)/eco.odb
ECO_CELLS_EDITS ?=
ECO_CELLS_HOLD_TARGET ?= 10
export ECO_CELLS_INPUT ECO_CELLS_EDITS ECO_CELLS_HOLD_TARGET

# Inputs of the stage, besides the routed database
eco_cells_inputs := $(ECO_CELLS_INPUT) $(ECO_CELLS_EDITS) flow/settings.tcl constraints/func.sdc constraints/shift.sdc \
	flow/rename_cells.tcl flow/eco_cells.tcl flow/eco_cells_timing.tcl

.PHONY: eco-cells

eco-cells: $(FLOW_BUILD)/eco_cells.odb

$(FLOW_STAMPS)/eco_cells.sha: FLOW_VARIABLES += ECO_CELLS_HOLD_TARGET=$(ECO_CELLS_HOLD_TARGET)
$(FLOW_STAMPS)/eco_cells.sha: $(ECO_CELLS_INPUT)

# Run one session of the stage, timed and with its own log
define eco_cells_session
	@echo "$(1): started"; \
	start=$$(date +%s); \
	if $(2) $(OPENROAD) flow/$(3).tcl > $(FLOW_LOGS)/$(1).log 2>&1; then \
		echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(FLOW_LOGS)/$(1).log"; \
	else \
		tail -n 30 $(FLOW_LOGS)/$(1).log; \
		rm -f $@; \
		echo "$(1): FAILED, log $(FLOW_LOGS)/$(1).log"; \
		exit 1; \
	fi
endef

# Extract the input, change it, and extract the result, each in a session of its own
# Extraction rewrites the wires it reads, so the session that routes reads the input's SPEF instead.
$(FLOW_BUILD)/eco_cells.odb: $(FLOW_STAMPS)/eco_cells.sha
	$(call eco_cells_session,eco_cells_before,ECO_CELLS_PASS=before,eco_cells_timing)
	$(call eco_cells_session,eco_cells,,eco_cells)
	$(call eco_cells_session,eco_cells_after,ECO_CELLS_PASS=after,eco_cells_timing)
	$(call eco_cells_session,eco_cells_after_shift,ECO_CELLS_PASS=after ECO_CELLS_MODE=shift,eco_cells_timing)
