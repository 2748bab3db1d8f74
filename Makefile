# Build of the dwb block

DESIGN := dwb
LANES ?= 4
THREADS ?= 8
BUILD ?= build/$(DESIGN)

RTL_FILES := rtl/dwb_pkg.sv $(filter-out rtl/dwb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/dwb_func.sdc
FLOW_SETUP := flow/settings.tcl flow/setup.tcl

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place

SYNTH_NETLIST := $(SYNTH_DIR)/dwb.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/dwb.odb
PLACE_DB := $(PLACE_DIR)/dwb.odb

.PHONY: synth floorplan place clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# Stage keys
# A key holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change. Stages depend on keys, so they follow content, not
# file dates, and each one starts from the saved result of the one before.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/keys/synth: FORCE
	$(call write_key,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk,LANES=$(LANES))

$(BUILD)/keys/floorplan: $(SYNTH_NETLIST) FORCE
	$(call write_key,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl tools/flow.mk,)

$(BUILD)/keys/place: $(FLOORPLAN_DB) FORCE
	$(call write_key,$(FLOORPLAN_DB) $(FUNC_SDC) $(FLOW_SETUP) flow/place.tcl flow/report.tcl flow/picture.tcl tools/flow.mk,)

FORCE:

clean:
	rm -rf $(BUILD)

include tools/flow.mk
-include tools/sim.mk

# Checks of every landing
.PHONY: check
check:
	scripts/check.sh
