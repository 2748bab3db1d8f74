# Release 1.3 (gatesyn, laypnr): the patched RTL through the same synthesis,
# and the base-layer ECO stage on release 1.1's database. The supply layers
# above M7 must come out as release 1.1 left them.
$(ECO13_SYNTH_NETLIST): $(BUILD)/keys/eco-1.3-synth
	@rm -rf $(@D) && mkdir -p $(@D)
	$(TIMED) gatesyn tools/synth.tcl $(@D) $(LANES) $(THREADS) $(FUNC_SDC) $(ECO13_RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log; cat $(@D)/vt_share.rpt

# Four rounds, each routed and checked: the change itself into first/,
# then three repairs of the nets over the slew bound, the pins near the hold
# bar and the cells at routing faults that the last route shows, into
# second/, third/ and the stage's folder
define eco13_route
	STAGE_OUTPUT=$(1) TIGHT_NETS=$(@D)/first/reports/tight_nets.txt THREADS=$(THREADS) \
	    $(TIMED) -a laypnr -exit flow/eco_cells_route.tcl > $(1)/route.log 2>&1 || { tail -20 $(1)/route.log; exit 1; }
	python3 flow/splice_routes.py --patched $(1)/patched.def --routed $(1)/routed_nets.def \
	    --changed $(1)/reports/changed_nets.txt --out $(1)/spliced.def
	DEF_INPUT=$(1)/spliced.def DB_OUTPUT=$(1)/spliced.odb laypnr -exit flow/read_def.tcl > $(1)/read_def.log 2>&1 \
	    || { tail -20 $(1)/read_def.log; exit 1; }
	STAGE_INPUT=$(1)/spliced.odb SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) STAGE_OUTPUT=$(1) THREADS=$(THREADS) \
	    ECO_PATCH=$(ECO13_PATCH) GAINED=$(@D)/first/reports/gained_loads.rpt ROUTE_CHECKS=tools/route_checks.tcl $(2) \
	    $(TIMED) -a laypnr -exit flow/eco_cells_finish.tcl > $(1)/finish.log 2>&1 || { tail -20 $(1)/finish.log; exit 1; }
endef

define eco13_repair
	STAGE_INPUT=$(1)/dwb.odb SPEF=$(1)/dwb.spef SDC=$(FUNC_SDC) STAGE_OUTPUT=$(2) THREADS=$(THREADS) \
	    NEW_CELLS=$(1)/reports/new_cells.txt HOLD_PINS=$(1)/reports/hold_pins.txt FAULTS=$(1)/reports/check_drc.rpt \
	    ECO_SITES=$(ECO13_SITES) \
	    $(TIMED) -a laypnr -exit flow/eco_cells_repair.tcl > $(2)/stage.log 2>&1 || { tail -20 $(2)/stage.log; exit 1; }
	$(call eco13_route,$(2),$(3))
endef

$(ECO13_DB): $(BUILD)/keys/eco-1.3
	@rm -rf $(@D) && mkdir -p $(@D)/reports $(@D)/first/reports $(@D)/second/reports $(@D)/third/reports
	STAGE_INPUT=$(ECO11_DB) SDC=$(FUNC_SDC) STAGE_OUTPUT=$(@D)/first THREADS=$(THREADS) ECO_PATCH=$(ECO13_PATCH) \
	    SCAN_RECORD=$(ECO11_DIR)/scan_chains.txt ECO_SITES=$(ECO13_SITES) \
	    $(TIMED) laypnr -exit flow/eco_cells.tcl > $(@D)/first/stage.log 2>&1 || { tail -20 $(@D)/first/stage.log; exit 1; }
	$(call eco13_route,$(@D)/first,NEXT_ROUND=1)
	$(call eco13_repair,$(@D)/first,$(@D)/second,NEXT_ROUND=1)
	$(call eco13_repair,$(@D)/second,$(@D)/third,NEXT_ROUND=1)
	$(call eco13_repair,$(@D)/third,$(@D))
	$(TIMED) -a klayout -zz -r flow/merge_gds.py -rd def_file=$(@D)/dwb.def -rd gds_file=$(@D)/dwb.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	python3 scripts/gds_layer_diff.py $(ECO11_DIR)/dwb.gds $(@D)/dwb.gds --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    --report $(@D)/reports/gds_layers.rpt > $(@D)/gds_layers.log 2>&1 || { tail -5 $(@D)/gds_layers.log; exit 1; }
	@if grep -E "^changed (75|80|85|90)/" $(@D)/reports/gds_layers.rpt; then echo "eco-1.3: a supply layer changed"; exit 1; fi
	STAGE_INPUT=$(@D)/dwb.odb REPORT=$(@D)/reports/clock_clearance.rpt \
	    CHANGED="$(foreach round,first second third,$(@D)/$(round)/reports/changed_nets.txt) $(@D)/reports/changed_nets.txt" \
	    $(TIMED) -a laypnr -exit flow/clock_clearance.tcl > $(@D)/clock_clearance.log 2>&1 || { tail -5 $(@D)/clock_clearance.log; exit 1; }
	@grep -E "^ECO" $(@D)/first/*.log $(@D)/second/*.log $(@D)/third/*.log $(@D)/*.log
	@head -2 $(@D)/first/reports/before.rpt; head -2 $(@D)/reports/setup_ss.rpt; head -2 $(@D)/reports/hold.rpt
	@grep -c VIOLATED $(@D)/first/reports/electrical_ss.rpt $(@D)/second/reports/electrical_ss.rpt $(@D)/third/reports/electrical_ss.rpt $(@D)/reports/electrical_ss.rpt || true
	@cat $(@D)/first/reports/new_clocks.rpt $(@D)/first/reports/new_scan.rpt
	@head -4 $(@D)/reports/shift.rpt
	@head -2 $(@D)/reports/clock_clearance.rpt
