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
