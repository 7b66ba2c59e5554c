# Feijoa-CLE physical flow through placement

FLOW_HOME ?= /opt/orfs/flow
BANKS ?= 8
CORE_WIDTH ?= 207.36
CORE_HEIGHT ?= 172.80
BUILD ?= build
FLOW_BUILD := $(BUILD)/feijoa_cle
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
export FLOW_HOME BANKS CORE_WIDTH CORE_HEIGHT FLOW_BUILD RTL_FILES

# Inputs of each stage, besides the previous stage's result
synth_inputs := design.json $(RTL_FILES) flow/settings.tcl flow/synth.tcl
floorplan_steps := floorplan macros pins taps power
floorplan_inputs := $(FLOW_BUILD)/synth.v flow/settings.tcl flow/load.tcl flow/pins.csv \
	$(foreach step,$(floorplan_steps),flow/$(step).tcl)
place_steps := global_place resize detail_place
place_inputs := $(FLOW_BUILD)/floorplan.odb flow/settings.tcl flow/load.tcl constraints/func.sdc \
	$(foreach step,$(place_steps),flow/$(step).tcl)
FLOW_VARIABLES = BANKS=$(BANKS) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) FLOW_HOME=$(FLOW_HOME)

.PHONY: synth floorplan place flow-place place-images flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb
flow-place: synth floorplan place

$(FLOW_STAMPS) $(FLOW_LOGS):
	@mkdir -p $@ $(FLOW_BUILD)/reports

# Hash each stage's inputs, and touch the stamp only when the hash changes
$(FLOW_STAMPS)/%.sha: FORCE | $(FLOW_STAMPS) $(FLOW_LOGS)
	@{ echo "$(FLOW_VARIABLES)"; sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_BUILD)/synth.v
$(FLOW_STAMPS)/place.sha: $(FLOW_BUILD)/floorplan.odb

# Run a stage's scripts in order, each timed and with its own log
define run_steps
	@for step in $(2); do \
		echo "$$step: started"; \
		start=$$(date +%s); \
		if $(1) flow/$$step.tcl > $(FLOW_LOGS)/$$step.log 2>&1; then \
			echo "$$step: done in $$(( $$(date +%s) - start )) s, log $(FLOW_LOGS)/$$step.log"; \
		else \
			tail -n 30 $(FLOW_LOGS)/$$step.log; \
			rm -f $@; \
			echo "$$step: FAILED, log $(FLOW_LOGS)/$$step.log"; \
			exit 1; \
		fi; \
	done
endef

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.sha
	$(call run_steps,$(YOSYS) -c,synth)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call run_steps,$(OPENROAD),$(floorplan_steps))

$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/place.sha
	$(call run_steps,$(OPENROAD),$(place_steps))

# Pictures of the placed layout and its congestion estimate, drawn without a display
place-images: $(FLOW_BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)
