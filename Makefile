# Build of the dwb block

DESIGN := dwb
LANES ?= 4
THREADS ?= 8
BUILD ?= build/$(DESIGN)

RTL_FILES := rtl/dwb_pkg.sv $(filter-out rtl/dwb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/dwb_func.sdc
SHIFT_SDC := constraints/dwb_shift.sdc
FLOW_SDC := constraints/dwb_flow.sdc
LAYOUT_SDC := $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SDC)
FLOW_SETUP := flow/settings.tcl flow/setup.tcl

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
SCAN_DIR := $(BUILD)/scan
CTS_DIR := $(BUILD)/cts
GROUTE_DIR := $(BUILD)/groute
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
ECO_DIR := $(BUILD)/eco

SYNTH_NETLIST := $(SYNTH_DIR)/dwb.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/dwb.odb
PLACE_DB := $(PLACE_DIR)/dwb.odb
SCAN_DB := $(SCAN_DIR)/dwb.odb
CTS_DB := $(CTS_DIR)/dwb.odb
GROUTE_DB := $(GROUTE_DIR)/dwb.odb
ROUTE_DB := $(ROUTE_DIR)/dwb.odb
FINAL_DB := $(FINAL_DIR)/dwb.odb
ECO_DB := $(ECO_DIR)/dwb.odb

.PHONY: synth floorplan place scan cts groute route final eco clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
scan: $(SCAN_DB)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)
eco: $(ECO_DB)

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
	$(call write_key,$(SYNTH_NETLIST) $(LAYOUT_SDC) $(FLOW_SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl tools/flow.mk,)

$(BUILD)/keys/place: $(FLOORPLAN_DB) FORCE
	$(call write_key,$(FLOORPLAN_DB) $(LAYOUT_SDC) $(FLOW_SETUP) flow/place.tcl flow/report.tcl flow/picture.tcl tools/flow.mk,)

$(BUILD)/keys/scan: $(PLACE_DB) FORCE
	$(call write_key,$(PLACE_DB) $(LAYOUT_SDC) $(FLOW_SETUP) flow/scan.tcl flow/scan_stitch.tcl flow/scan_record.tcl tools/flow.mk,)

$(BUILD)/keys/cts: $(SCAN_DB) FORCE
	$(call write_key,$(SCAN_DB) $(LAYOUT_SDC) $(FLOW_SETUP) flow/cts.tcl flow/clock_report.tcl flow/report.tcl flow/shift_report.tcl tools/flow.mk,)

$(BUILD)/keys/groute: $(CTS_DB) FORCE
	$(call write_key,$(CTS_DB) $(LAYOUT_SDC) $(FLOW_SETUP) flow/global_route.tcl flow/report.tcl flow/clock_report.tcl flow/shift_report.tcl tools/flow.mk,)

$(BUILD)/keys/route: $(GROUTE_DB) FORCE
	$(call write_key,$(GROUTE_DB) $(LAYOUT_SDC) $(FLOW_SETUP) flow/route.tcl flow/parasitics.tcl flow/report.tcl flow/clock_report.tcl flow/shift_report.tcl tools/flow.mk,)

$(BUILD)/keys/final: $(ROUTE_DB) FORCE
	$(call write_key,$(ROUTE_DB) $(LAYOUT_SDC) $(FLOW_SETUP) flow/finish.tcl flow/parasitics.tcl flow/scan_record.tcl flow/clock_report.tcl flow/report.tcl flow/merge_gds.py flow/route_picture.tcl flow/shift_report.tcl tools/flow.mk,)

$(BUILD)/keys/eco: $(FINAL_DB) FORCE
	$(call write_key,$(FINAL_DB) $(LAYOUT_SDC) $(FLOW_SETUP) flow/eco.tcl flow/parasitics.tcl flow/scan_record.tcl flow/clock_report.tcl flow/report.tcl flow/merge_gds.py flow/shift_report.tcl tools/flow.mk,)

# Release 1.1: a functional ECO on release 1.0's final database
# The RTL and testbench stay frozen. Their patches in eco/ are applied to a
# copy, the copy is synthesized as release 1.0 was, and the ECO stage copies
# the changed logic from that netlist into the database.
ECO11_PATCHES := eco/rtl.patch eco/tb.patch
ECO11_NEW_RTL := rtl/dwb_stall_count.sv
ECO11_SRC := $(BUILD)/eco-1.1-src
ECO11_SYNTH_DIR := $(BUILD)/eco-1.1-synth
ECO11_DIR := $(BUILD)/eco-1.1
ECO11_RTL_FILES := $(ECO11_SRC)/rtl/dwb_pkg.sv \
	$(addprefix $(ECO11_SRC)/,$(sort $(filter-out rtl/dwb_pkg.sv,$(RTL_FILES)) $(ECO11_NEW_RTL)))
ECO11_SYNTH_NETLIST := $(ECO11_SYNTH_DIR)/dwb.v
ECO11_PATCH := $(ECO11_SYNTH_DIR)/patch.tcl
ECO11_DB := $(ECO11_DIR)/dwb.odb
KIT_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
KIT_LOGIC_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

.PHONY: eco-1.1-src eco-1.1-synth eco-1.1

eco-1.1-src: $(ECO11_SRC)/applied
eco-1.1-synth: $(ECO11_SYNTH_NETLIST)
eco-1.1: $(ECO11_DB)

$(BUILD)/keys/eco-1.1-src: FORCE
	$(call write_key,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO11_PATCHES),)

$(ECO11_SRC)/applied: $(BUILD)/keys/eco-1.1-src
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(ECO11_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch > $(@D)/$$(basename $$patch .patch).log || exit 1; \
	done
	sha256sum $(ECO11_PATCHES) > $@

$(BUILD)/keys/eco-1.1-synth: $(ECO11_SRC)/applied FORCE
	$(call write_key,$(ECO11_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/eco.mk,LANES=$(LANES))

# Cells and connections of the patch, from the two synthesized netlists
$(ECO11_PATCH): $(ECO11_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --base $(SYNTH_NETLIST) --new $(ECO11_SYNTH_NETLIST) --lef $(KIT_LEF) \
	    --liberty $(KIT_LOGIC_LIBERTY) --tcl $@ --report $(ECO11_SYNTH_DIR)/cones.rpt

$(BUILD)/keys/eco-1.1: $(ECO_DB) $(ECO11_PATCH) FORCE
	$(call write_key,$(ECO_DB) $(ECO_DIR)/scan_chains.txt $(ECO11_PATCH) $(LAYOUT_SDC) $(FLOW_SETUP) flow/eco_functional.tcl \
	    flow/eco_spares.tcl flow/parasitics.tcl flow/scan_record.tcl flow/clock_report.tcl flow/report.tcl flow/merge_gds.py \
	    flow/shift_report.tcl tools/eco.mk,)

# Release 1.2: a metal-only ECO on release 1.1's spare cells
# Release 1.1's patches and those of release 1.2 are applied to a copy, the
# copy is synthesized as before, and the ECO stage wires spare cells of the
# release 1.1 database by the hand-mapped patch in eco/spares-1.2.map.
ECO12_PATCHES := $(ECO11_PATCHES) eco/rtl-1.2.patch eco/tb-1.2.patch
ECO12_MAP := eco/spares-1.2.map
# Bound on the estimated slew of a changed net. The spare cells have drive
# 1, and the nets above the timing constraints' 200 ps are the known miss of
# this change (runs/eco_1_2.rst); the bound stops a map that does worse.
ECO12_SLEW_LIMIT ?= 450
ECO12_SRC := $(BUILD)/eco-1.2-src
ECO12_SYNTH_DIR := $(BUILD)/eco-1.2-synth
ECO12_DIR := $(BUILD)/eco-1.2
ECO12_RTL_FILES := $(subst $(ECO11_SRC),$(ECO12_SRC),$(ECO11_RTL_FILES))
ECO12_SYNTH_NETLIST := $(ECO12_SYNTH_DIR)/dwb.v
ECO12_PATCH := $(ECO12_SYNTH_DIR)/patch.tcl
ECO12_DB := $(ECO12_DIR)/dwb.odb

KIT_SEQ_LIBERTY := $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: eco-1.2-src eco-1.2-synth eco-1.2-map eco-1.2

eco-1.2-src: $(ECO12_SRC)/applied
eco-1.2-synth: $(ECO12_SYNTH_NETLIST)
eco-1.2-map: $(ECO12_PATCH)
eco-1.2: $(ECO12_DB)

$(BUILD)/keys/eco-1.2-src: FORCE
	$(call write_key,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO12_PATCHES),)

$(ECO12_SRC)/applied: $(BUILD)/keys/eco-1.2-src
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(ECO12_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch > $(@D)/$$(basename $$patch .patch).log || exit 1; \
	done
	sha256sum $(ECO12_PATCHES) > $@

$(BUILD)/keys/eco-1.2-synth: $(ECO12_SRC)/applied FORCE
	$(call write_key,$(ECO12_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/eco.mk,LANES=$(LANES))

# Spare cells and connections of the patch, checked against the new netlist
$(ECO12_PATCH): $(ECO12_SYNTH_NETLIST) $(ECO11_DB) $(ECO12_MAP) scripts/eco_spare_map.py scripts/eco_cones.py
	python3 scripts/eco_spare_map.py --netlist $(ECO11_DIR)/dwb.v --def $(ECO11_DIR)/dwb.def \
	    --chains $(ECO11_DIR)/scan_chains.txt --new $(ECO12_SYNTH_NETLIST) --map $(ECO12_MAP) --lef $(KIT_LEF) \
	    --liberty $(KIT_LOGIC_LIBERTY) $(KIT_SEQ_LIBERTY) --spef $(ECO11_DIR)/dwb.spef --slew-limit $(ECO12_SLEW_LIMIT) --tcl $@ --used $(ECO12_SYNTH_DIR)/used_spares.txt \
	    --renames $(ECO12_SYNTH_DIR)/renames.txt \
	    --report $(ECO12_SYNTH_DIR)/spares.rpt

$(BUILD)/keys/eco-1.2: $(ECO11_DB) $(ECO12_PATCH) FORCE
	$(call write_key,$(ECO11_DIR)/dwb.def $(ECO12_PATCH) $(LAYOUT_SDC) $(FLOW_SETUP) flow/eco_metal.tcl flow/eco_metal_route.tcl \
	    flow/splice_routes.py flow/read_def.tcl flow/eco_metal_finish.tcl tools/route_checks.tcl scripts/gds_layer_diff.py flow/parasitics.tcl flow/scan_record.tcl flow/clock_report.tcl flow/report.tcl flow/merge_gds.py \
	    flow/shift_report.tcl tools/eco.mk,)

# Release 1.3: release 1.2's change as new cells on release 1.1's database
# Release 1.2's patches and those of release 1.3 are applied to a copy, the
# copy is synthesized as before, and the ECO stage copies the changed cones
# from that netlist into release 1.1's final database, with a spare island
# in the APB corner.
ECO13_PATCHES := $(ECO12_PATCHES) eco/rtl-1.3.patch eco/tb-1.3.patch
ECO13_SRC := $(BUILD)/eco-1.3-src
ECO13_SYNTH_DIR := $(BUILD)/eco-1.3-synth
ECO13_DIR := $(BUILD)/eco-1.3
ECO13_RTL_FILES := $(subst $(ECO11_SRC),$(ECO13_SRC),$(ECO11_RTL_FILES))
ECO13_SYNTH_NETLIST := $(ECO13_SYNTH_DIR)/dwb.v
ECO13_PATCH := $(ECO13_SYNTH_DIR)/patch.tcl
ECO13_DB := $(ECO13_DIR)/dwb.odb

.PHONY: eco-1.3-src eco-1.3-synth eco-1.3-patch eco-1.3

eco-1.3-src: $(ECO13_SRC)/applied
eco-1.3-synth: $(ECO13_SYNTH_NETLIST)
eco-1.3-patch: $(ECO13_PATCH)
eco-1.3: $(ECO13_DB)

$(BUILD)/keys/eco-1.3-src: FORCE
	$(call write_key,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO13_PATCHES),)

$(ECO13_SRC)/applied: $(BUILD)/keys/eco-1.3-src
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(ECO13_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch > $(@D)/$$(basename $$patch .patch).log || exit 1; \
	done
	sha256sum $(ECO13_PATCHES) > $@

$(BUILD)/keys/eco-1.3-synth: $(ECO13_SRC)/applied FORCE
	$(call write_key,$(ECO13_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/eco_1_3.mk,LANES=$(LANES))

# Cells and connections of the patch, against release 1.1's netlist
$(ECO13_PATCH): $(ECO13_SYNTH_NETLIST) $(ECO11_SYNTH_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --base $(ECO11_SYNTH_NETLIST) --new $(ECO13_SYNTH_NETLIST) --lef $(KIT_LEF) \
	    --liberty $(KIT_LOGIC_LIBERTY) --prefix eco13_ --tcl $@ --report $(ECO13_SYNTH_DIR)/cones.rpt

# Row gaps near the change with room under the held M2 wires
ECO13_SITES := $(ECO13_SYNTH_DIR)/sites.tcl
ECO13_SITES_ARGS := --window 0,0,232,155 --margin 0.05 --gate-tracks 2

$(BUILD)/keys/eco-1.3-sites: $(ECO11_DB) FORCE
	$(call write_key,$(ECO11_DIR)/dwb.def scripts/eco_sites.py,$(ECO13_SITES_ARGS))

$(ECO13_SITES): $(BUILD)/keys/eco-1.3-sites
	python3 scripts/eco_sites.py $(ECO11_DIR)/dwb.def $(ECO13_SITES_ARGS) --tcl $@

$(BUILD)/keys/eco-1.3: $(ECO11_DB) $(ECO13_PATCH) $(ECO13_SITES) FORCE
	$(call write_key,$(ECO11_DIR)/dwb.def $(ECO11_DIR)/scan_chains.txt $(ECO13_PATCH) $(ECO13_SITES) $(FUNC_SDC) $(SHIFT_SDC) \
	    $(FLOW_SETUP) flow/eco_cells.tcl flow/eco_cells_route.tcl flow/eco_cells_repair.tcl flow/splice_routes.py flow/read_def.tcl \
	    flow/eco_cells_finish.tcl flow/clock_clearance.tcl \
	    tools/route_checks.tcl scripts/gds_layer_diff.py flow/parasitics.tcl flow/scan_record.tcl flow/clock_report.tcl \
	    flow/report.tcl flow/merge_gds.py flow/shift_report.tcl tools/eco_1_3.mk,)

FORCE:

# A failed step leaves no result behind for the next run to take
.DELETE_ON_ERROR:

clean:
	rm -rf $(BUILD)

include tools/flow.mk
include tools/eco.mk
include tools/eco_1_3.mk
include tools/views.mk
-include tools/sim.mk
include tools/gate_sim.mk
include tools/equiv.mk
include tools/unit_sim.mk

# Checks of every landing
.PHONY: check
check:
	scripts/check.sh

# Picture of the README, drawn from the ECO stage at the README's width:
# macros by kind and the reserved M7 bands over pale routing
.PHONY: readme-picture
readme-picture: $(ECO_DB)
	klayout -zz -r flow/readme_picture.py -rd def_file=$(ECO_DIR)/dwb.def -rd png_file=$(ECO_DIR)/readme.png \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_DIR)/readme_picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/readme_picture.log; exit 1; }
	@grep -E "^macros|^M7 bands|^wrote" $(ECO_DIR)/readme_picture.log
	magick $(ECO_DIR)/readme.png -colors 64 -strip PNG8:doc/images/dwb_routed.png

# Whole sign-off of the built block, then the project's own checks. Every
# step runs, and the target fails if any of them fails.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
.PHONY: signoff
signoff: eco views
	@status=0; \
	signoff run signoff/dwb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_layout.py $(ECO_DIR) || status=1; \
	python3 scripts/check_floorplan.py $(PLACE_DIR)/dwb.def || status=1; \
	python3 scripts/check_lef.py $(VIEWS_LEF) --bands $(VIEWS_DIR)/m7_bands.txt --def $(ECO_DIR)/dwb.def || status=1; \
	$(MAKE) --no-print-directory equiv scan-shift reset-x unit-accumulator || status=1; \
	[ $$status -eq 0 ] && echo "make signoff: every step passed" || echo "make signoff: some step FAILED"; \
	exit $$status

# Release 1.1: views of the ECO stage, the whole sign-off of its
# configuration and the project's own checks on its netlist. Its models
# were released against a pessimistic bound of 20 ps.
ECO11_VIEWS_DIR := $(BUILD)/views-1.1
ECO11_GATE_RTL := $(ECO11_RTL_FILES) $(sort $(wildcard tb/models/*.sv))

.PHONY: views-1.1 signoff-1.1
views-1.1: $(ECO11_DB)
	$(MAKE) --no-print-directory views VIEWS_STAGE=$(ECO11_DIR) VIEWS_DIR=$(ECO11_VIEWS_DIR) MODEL_PESSIMISM=20.0

signoff-1.1: views-1.1
	@status=0; \
	signoff run signoff/dwb_1_1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_layout.py $(ECO11_DIR) --stage eco || status=1; \
	python3 scripts/check_floorplan.py $(PLACE_DIR)/dwb.def || status=1; \
	python3 scripts/check_spares.py $(ECO11_DIR)/dwb.def || status=1; \
	python3 scripts/check_lef.py $(ECO11_VIEWS_DIR)/dwb.lef --bands $(ECO11_VIEWS_DIR)/m7_bands.txt --def $(ECO11_DIR)/dwb.def || status=1; \
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO11_DIR)/dwb.v EQUIV_STAGES=$(ECO11_SYNTH_DIR)/stages \
	    RTL_FILES="$(ECO11_RTL_FILES)" EQUIV_BUILD=build/equiv-1.1 || status=1; \
	$(MAKE) --no-print-directory scan-shift reset-x NETLIST=$(ECO11_DIR)/dwb.v CHAINS=$(ECO11_DIR)/scan_chains.txt \
	    GATE_BUILD=build/gatesim-1.1 GATE_RTL_FILES="$(ECO11_GATE_RTL)" SCAN_OFF_CHAIN='spare_*' || status=1; \
	$(MAKE) --no-print-directory unit-accumulator || status=1; \
	[ $$status -eq 0 ] && echo "make signoff-1.1: every step passed" || echo "make signoff-1.1: some step FAILED"; \
	exit $$status

# Release 1.2: views of the metal-only ECO stage, the whole sign-off of its
# configuration and the project's own checks on its netlist. Every step
# runs, the views and their checks included, and the target fails if any
# fails. The spare flops that the patch leaves unused stay off the chains,
# and only those.
ECO12_VIEWS_DIR := $(BUILD)/views-1.2
ECO12_GATE_RTL := $(ECO12_RTL_FILES) $(sort $(wildcard tb/models/*.sv))
ECO12_USED := $(ECO12_SYNTH_DIR)/used_spares.txt

.PHONY: views-1.2 signoff-1.2
views-1.2: $(ECO12_DB)
	$(MAKE) --no-print-directory views VIEWS_STAGE=$(ECO12_DIR) VIEWS_DIR=$(ECO12_VIEWS_DIR) VIEWS_TIMING=tools/views_timing.tcl

signoff-1.2: $(ECO12_DB)
	@status=0; \
	$(MAKE) --no-print-directory views-1.2 || status=1; \
	signoff run signoff/dwb_1_2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_layout.py $(ECO12_DIR) --stage eco || status=1; \
	python3 scripts/check_floorplan.py $(PLACE_DIR)/dwb.def || status=1; \
	python3 scripts/check_spares.py $(ECO12_DIR)/dwb.def --used $(ECO12_USED) || status=1; \
	python3 scripts/check_lef.py $(ECO12_VIEWS_DIR)/dwb.lef --bands $(ECO12_VIEWS_DIR)/m7_bands.txt --def $(ECO12_DIR)/dwb.def || status=1; \
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO12_DIR)/dwb.v EQUIV_STAGES=$(ECO12_SYNTH_DIR)/stages \
	    RTL_FILES="$(ECO12_RTL_FILES)" EQUIV_BUILD=build/equiv-1.2 EQUIV_COPY="-renames $(ECO12_SYNTH_DIR)/renames.txt" \
	    || status=1; \
	unused=$$(grep -o 'spare_[0-9]*_[0-9]*_flop[0-9]*' $(ECO12_DIR)/dwb.def | sort -u | grep -vxF -f $(ECO12_USED)); \
	$(MAKE) --no-print-directory scan-shift reset-x NETLIST=$(ECO12_DIR)/dwb.v CHAINS=$(ECO12_DIR)/scan_chains.txt \
	    GATE_BUILD=build/gatesim-1.2 GATE_RTL_FILES="$(ECO12_GATE_RTL)" SCAN_OFF_CHAIN="$$unused" || status=1; \
	$(MAKE) --no-print-directory unit-accumulator || status=1; \
	[ $$status -eq 0 ] && echo "make signoff-1.2: every step passed" || echo "make signoff-1.2: some step FAILED"; \
	exit $$status

# Picture of release 1.2 for the README, with the spare islands and the
# used spare cells marked
.PHONY: readme-picture-1.2
readme-picture-1.2: $(ECO12_DB)
	klayout -zz -r flow/readme_picture.py -rd def_file=$(ECO12_DIR)/dwb.def -rd png_file=$(ECO12_DIR)/readme.png \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd used_file=$(ECO12_USED) > $(ECO12_DIR)/readme_picture.log 2>&1 \
	    || { tail -20 $(ECO12_DIR)/readme_picture.log; exit 1; }
	@grep -E "^macros|^M7 bands|^spares|^wrote" $(ECO12_DIR)/readme_picture.log
	magick $(ECO12_DIR)/readme.png -colors 64 -strip PNG8:doc/images/dwb_1_2.png

# Release 1.3: views of the base-layer ECO stage, the whole sign-off of its
# configuration and the project's own checks on its netlist. Every step
# runs and the target fails if any fails. Spare flops stay off the chains.
ECO13_VIEWS_DIR := $(BUILD)/views-1.3
ECO13_GATE_RTL := $(ECO13_RTL_FILES) $(sort $(wildcard tb/models/*.sv))
ECO13_ISLAND := spare_apb=flop:SDFHx1_ASAP7_75t_R:4,nand:NAND2x1_ASAP7_75t_R:12,nor:NOR2x1_ASAP7_75t_R:12,inv:INVx1_ASAP7_75t_R:8,mux:AO22x1_ASAP7_75t_R:4,buf:BUFx2_ASAP7_75t_R:2,buf:BUFx4_ASAP7_75t_R:2,tie:TIELOx1_ASAP7_75t_R:6,maxtie:16

.PHONY: views-1.3 signoff-1.3 island-fit-1.3 readme-picture-1.3
views-1.3: $(ECO13_DB)
	$(MAKE) --no-print-directory views VIEWS_STAGE=$(ECO13_DIR) VIEWS_DIR=$(ECO13_VIEWS_DIR) VIEWS_TIMING=tools/views_timing.tcl

# Release 1.2's gate map against the placed island of release 1.3, on paper
island-fit-1.3: $(ECO13_DB) $(ECO12_PATCH)
	python3 scripts/island_fit.py --def $(ECO13_DIR)/dwb.def --map $(ECO12_MAP) --taps $(ECO12_SYNTH_DIR)/spares.rpt \
	    --island spare_apb_ | tee $(ECO13_DIR)/reports/island_fit.rpt

signoff-1.3: $(ECO13_DB)
	@status=0; \
	$(MAKE) --no-print-directory views-1.3 || status=1; \
	$(MAKE) --no-print-directory views-selftest VIEWS_STAGE=$(ECO13_DIR) VIEWS_DIR=$(ECO13_VIEWS_DIR) \
	    VIEWS_TIMING=tools/views_timing.tcl || status=1; \
	signoff run signoff/dwb_1_3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_layout.py $(ECO13_DIR) --stage eco || status=1; \
	python3 scripts/check_floorplan.py $(PLACE_DIR)/dwb.def || status=1; \
	python3 scripts/check_spares.py $(ECO13_DIR)/dwb.def --island $(ECO13_ISLAND) || status=1; \
	$(MAKE) --no-print-directory island-fit-1.3 || status=1; \
	python3 scripts/check_lef.py $(ECO13_VIEWS_DIR)/dwb.lef --bands $(ECO13_VIEWS_DIR)/m7_bands.txt --def $(ECO13_DIR)/dwb.def || status=1; \
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO13_DIR)/dwb.v EQUIV_STAGES=$(ECO13_SYNTH_DIR)/stages \
	    RTL_FILES="$(ECO13_RTL_FILES)" EQUIV_BUILD=build/equiv-1.3 || status=1; \
	$(MAKE) --no-print-directory scan-shift reset-x NETLIST=$(ECO13_DIR)/dwb.v CHAINS=$(ECO13_DIR)/scan_chains.txt \
	    GATE_BUILD=build/gatesim-1.3 GATE_RTL_FILES="$(ECO13_GATE_RTL)" SCAN_OFF_CHAIN='spare_*' || status=1; \
	$(MAKE) --no-print-directory unit-accumulator || status=1; \
	[ $$status -eq 0 ] && echo "make signoff-1.3: every step passed" || echo "make signoff-1.3: some step FAILED"; \
	exit $$status

# Picture of release 1.3 for the README, wide enough to read the islands,
# with the new cells, the new island and the untouched spares marked
readme-picture-1.3: $(ECO13_DB)
	klayout -zz -r flow/readme_picture.py -rd def_file=$(ECO13_DIR)/dwb.def -rd png_file=$(ECO13_DIR)/readme.png \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd width=1400 -rd new_prefix=eco13_ -rd new_island=spare_apb \
	    > $(ECO13_DIR)/readme_picture.log 2>&1 || { tail -20 $(ECO13_DIR)/readme_picture.log; exit 1; }
	@grep -E "^macros|^M7 bands|^spares|^new|^wrote" $(ECO13_DIR)/readme_picture.log
	magick $(ECO13_DIR)/readme.png -colors 64 -strip PNG8:doc/images/dwb_1_3.png
