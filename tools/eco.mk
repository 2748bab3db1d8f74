# Release 1.1 (gatesyn, laypnr): the patched RTL through the same synthesis,
# and the functional ECO stage on release 1.0's final database
$(ECO11_SYNTH_NETLIST): $(BUILD)/keys/eco-1.1-synth
	@rm -rf $(@D) && mkdir -p $(@D)
	$(TIMED) gatesyn tools/synth.tcl $(@D) $(LANES) $(THREADS) $(FUNC_SDC) $(ECO11_RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log; cat $(@D)/vt_share.rpt

$(ECO11_DB): $(BUILD)/keys/eco-1.1
	@rm -rf $(@D) && mkdir -p $(@D)
	STAGE_INPUT=$(ECO_DB) SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) \
	    ECO_PATCH=$(ECO11_PATCH) SCAN_RECORD=$(ECO_DIR)/scan_chains.txt \
	    $(TIMED) laypnr -exit flow/eco_functional.tcl > $(@D)/stage.log 2>&1 \
	    || { tail -20 $(@D)/stage.log; exit 1; }
	$(TIMED) -a klayout -zz -r flow/merge_gds.py -rd def_file=$(@D)/dwb.def -rd gds_file=$(@D)/dwb.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/reports/before.rpt; grep -E "^ECO|^spares|violations are left" $(@D)/stage.log
	@head -2 $(@D)/reports/setup_ss.rpt; head -2 $(@D)/reports/hold.rpt; cat $(@D)/reports/area.rpt
	@head -4 $(@D)/reports/shift.rpt; head -4 $(@D)/reports/forwarding_loop_ss.rpt $(@D)/reports/forwarding_loop_ff.rpt

# Release 1.2 (gatesyn, laypnr): the patched RTL through the same synthesis,
# and the metal-only ECO stage on release 1.1's database
$(ECO12_SYNTH_NETLIST): $(BUILD)/keys/eco-1.2-synth
	@rm -rf $(@D) && mkdir -p $(@D)
	$(TIMED) gatesyn tools/synth.tcl $(@D) $(LANES) $(THREADS) $(FUNC_SDC) $(ECO12_RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log; cat $(@D)/vt_share.rpt

$(ECO12_DB): $(BUILD)/keys/eco-1.2
	@rm -rf $(@D) && mkdir -p $(@D)/reports
	STAGE_INPUT=$(ECO11_DB) SDC=$(FLOW_SDC) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) ECO_PATCH=$(ECO12_PATCH) \
	    $(TIMED) laypnr -exit flow/eco_metal.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	STAGE_OUTPUT=$(@D) THREADS=$(THREADS) \
	    $(TIMED) -a laypnr -exit flow/eco_metal_route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	python3 flow/splice_routes.py --patched $(@D)/patched.def --routed $(@D)/routed_nets.def \
	    --changed $(@D)/reports/changed_nets.txt --out $(@D)/spliced.def
	DEF_INPUT=$(@D)/spliced.def DB_OUTPUT=$(@D)/spliced.odb laypnr -exit flow/read_def.tcl > $(@D)/read_def.log 2>&1 \
	    || { tail -20 $(@D)/read_def.log; exit 1; }
	STAGE_INPUT=$(@D)/spliced.odb SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) \
	    ECO_PATCH=$(ECO12_PATCH) ROUTE_CHECKS=tools/route_checks.tcl $(TIMED) -a laypnr -exit flow/eco_metal_finish.tcl > $(@D)/finish.log 2>&1 \
	    || { tail -20 $(@D)/finish.log; exit 1; }
	$(TIMED) -a klayout -zz -r flow/merge_gds.py -rd def_file=$(@D)/dwb.def -rd gds_file=$(@D)/dwb.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	python3 scripts/gds_layer_diff.py $(ECO11_DIR)/dwb.gds $(@D)/dwb.gds --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    --report $(@D)/reports/gds_layers.rpt > $(@D)/gds_layers.log 2>&1 || { tail -5 $(@D)/gds_layers.log; exit 1; }
	@cat $(@D)/reports/before.rpt | head -4; grep -E "^ECO" $(@D)/stage.log $(@D)/route.log $(@D)/finish.log
	@grep -c "^changed" $(@D)/reports/gds_layers.rpt | sed 's/$$/ GDS layers changed/'
	@head -2 $(@D)/reports/setup_ss.rpt; head -2 $(@D)/reports/hold.rpt; cat $(@D)/reports/patch_clock.rpt
	@head -4 $(@D)/reports/shift.rpt
