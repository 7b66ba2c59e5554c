# Feijoa-CLE physical flow from scan stitching to the hand-off views

VIEWS := abstract ss tt ff
VIEWS_DIR := $(FLOW_BUILD)/views
CLOCK_CHECKPOINT ?= $(FLOW_BUILD)/final.odb
CLOCK_SPEF ?= $(FLOW_BUILD)/final.spef
TARGETS_CHECKPOINT ?= $(FLOW_BUILD)/final.odb

# Scan chain order and the ECO stage that adds cells
# CHAIN_ORDER=leaf reorders the scan chains by clock leaf in the tree stage. ECO_CELLS_IN_FLOW=1 puts the ECO stage
# that adds cells between the threshold voltage ECO and the finishing stage, as in release 1.1; the flow now
# finishes the threshold voltage ECO's database, and make eco-cells runs the stage on its own. CHAIN_ORDER=stitch
# and ECO_CELLS_IN_FLOW=0 give the flow of release 1.0.
CHAIN_ORDER ?= leaf
ECO_CELLS_IN_FLOW ?= 0
export CHAIN_ORDER
ifeq ($(ECO_CELLS_IN_FLOW),1)
FINAL_INPUT := $(FLOW_BUILD)/eco_cells.odb
FLOW_ECO_CELLS := eco-cells
else
FINAL_INPUT := $(FLOW_BUILD)/eco.odb
FLOW_ECO_CELLS :=
endif
export FINAL_INPUT

# Inputs of each stage, besides the previous stage's result
stitch_inputs := $(FLOW_BUILD)/place.odb flow/settings.tcl flow/load.tcl flow/scan_stitch.tcl
cts_inputs := $(FLOW_BUILD)/stitch.odb flow/settings.tcl constraints/func.sdc flow/cts.tcl
grt_inputs := $(FLOW_BUILD)/cts.odb flow/settings.tcl constraints/func.sdc flow/global_route.tcl
drt_inputs := $(FLOW_BUILD)/grt.odb flow/settings.tcl flow/load.tcl flow/detail_route.tcl
eco_inputs := $(FLOW_BUILD)/drt.odb flow/settings.tcl constraints/func.sdc flow/rename_cells.tcl flow/eco.tcl flow/eco_apply.tcl
final_inputs := $(FINAL_INPUT) flow/settings.tcl constraints/func.sdc flow/finish.tcl
views_inputs := $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/settings.tcl constraints/func.sdc flow/views.tcl

.PHONY: stitch cts grt shift-reports drt eco final views flow-final clock-report check-targets sram-checks

stitch: $(FLOW_BUILD)/stitch.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
drt: $(FLOW_BUILD)/drt.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb
views: $(VIEWS_DIR)/feijoa_cle.lef
flow-final: flow-place stitch cts grt shift-reports drt eco $(FLOW_ECO_CELLS) final views

$(FLOW_STAMPS)/stitch.sha: $(FLOW_BUILD)/place.odb
$(FLOW_STAMPS)/cts.sha: $(FLOW_BUILD)/stitch.odb
$(FLOW_STAMPS)/cts.sha: FLOW_VARIABLES += CHAIN_ORDER=$(CHAIN_ORDER)
$(FLOW_STAMPS)/grt.sha: $(FLOW_BUILD)/cts.odb
$(FLOW_STAMPS)/drt.sha: $(FLOW_BUILD)/grt.odb
$(FLOW_STAMPS)/eco.sha: $(FLOW_BUILD)/drt.odb
$(FLOW_STAMPS)/final.sha: $(FINAL_INPUT)
$(FLOW_STAMPS)/views.sha: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/stitch.odb: $(FLOW_STAMPS)/stitch.sha
	$(call run_steps,$(OPENROAD),scan_stitch)

$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call run_steps,$(OPENROAD),cts)

$(FLOW_BUILD)/grt.odb: $(FLOW_STAMPS)/grt.sha
	$(call run_steps,$(OPENROAD),global_route)

$(FLOW_BUILD)/drt.odb: $(FLOW_STAMPS)/drt.sha
	$(call run_steps,$(OPENROAD),detail_route)

$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco.sha
	$(call run_steps,$(OPENROAD),eco eco_apply)

$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/final.sha
	$(call run_steps,$(OPENROAD),finish)

# Write each view in a session of its own
$(VIEWS_DIR)/feijoa_cle.lef: $(FLOW_STAMPS)/views.sha
	@for view in $(VIEWS); do \
		echo "views $$view: started"; \
		start=$$(date +%s); \
		if VIEW=$$view $(OPENROAD) flow/views.tcl > $(FLOW_LOGS)/views_$$view.log 2>&1; then \
			echo "views $$view: done in $$(( $$(date +%s) - start )) s, log $(FLOW_LOGS)/views_$$view.log"; \
		else \
			tail -n 30 $(FLOW_LOGS)/views_$$view.log; \
			rm -f $@; \
			echo "views $$view: FAILED, log $(FLOW_LOGS)/views_$$view.log"; \
			exit 1; \
		fi; \
	done

# Time shift mode after the tree and after global routing
# The stages repair with the functional constraints only, so a miss in shift shows here before sign-off.
shift-reports: $(FLOW_BUILD)/reports/cts_shift.rpt $(FLOW_BUILD)/reports/grt_shift.rpt

$(FLOW_BUILD)/reports/cts_shift.rpt: $(FLOW_BUILD)/cts.odb constraints/shift.sdc scripts/mode_timing.tcl
	STAGE=cts MODE=shift PARASITICS=placement $(OPENROAD) scripts/mode_timing.tcl > $(FLOW_LOGS)/cts_shift.log 2>&1 || \
		{ tail -n 30 $(FLOW_LOGS)/cts_shift.log; rm -f $@; exit 1; }
	@tail -n 1 $@

$(FLOW_BUILD)/reports/grt_shift.rpt: $(FLOW_BUILD)/grt.odb constraints/shift.sdc scripts/mode_timing.tcl
	STAGE=grt MODE=shift PARASITICS=global_routing $(OPENROAD) scripts/mode_timing.tcl > $(FLOW_LOGS)/grt_shift.log 2>&1 || \
		{ tail -n 30 $(FLOW_LOGS)/grt_shift.log; rm -f $@; exit 1; }
	@tail -n 1 $@

# Checks of the clock targets and of the outline, utilization and threshold voltage mix
clock-report: | $(FLOW_LOGS)
	CHECKPOINT=$(CLOCK_CHECKPOINT) SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_LOGS)/clock_report.log; \
		exit $${PIPESTATUS[0]}

check-targets: | $(FLOW_LOGS)
	CHECKPOINT=$(TARGETS_CHECKPOINT) $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(FLOW_LOGS)/check_targets.log; \
		exit $${PIPESTATUS[0]}

# Worst setup and hold slack at the SRAM inputs, each mode and corner in a session of its own
SRAM_CHECKPOINT ?= $(FLOW_BUILD)/final.odb
SRAM_SPEF ?= $(FLOW_BUILD)/final.spef
sram-checks: | $(FLOW_LOGS)
	@status=0; \
	for mode in func shift; do for corner in ss tt ff; do \
		{ MODE=$$mode CORNER=$$corner CHECKPOINT=$(SRAM_CHECKPOINT) SPEF=$(SRAM_SPEF) $(OPENROAD) scripts/sram_checks.tcl \
			> $(FLOW_LOGS)/sram_checks_$${mode}_$$corner.log 2>&1; echo $$? > $(FLOW_LOGS)/sram_checks_$${mode}_$$corner.status; } & \
	done; done; wait; \
	for mode in func shift; do for corner in ss tt ff; do \
		log=$(FLOW_LOGS)/sram_checks_$${mode}_$$corner.log; \
		grep "^$$mode [A-Z]* \(setup\|hold\):" $$log || tail -n 20 $$log; \
		[ "$$(cat $(FLOW_LOGS)/sram_checks_$${mode}_$$corner.status)" = 0 ] || { echo "sram-checks: $$mode at $$corner FAILED"; status=1; }; \
	done; done; \
	exit $$status
