# Synthesis (gatesyn), layout (laypnr) and pictures (openroad) of the dwb stages
# Each stage logs its run time and peak memory in its folder's time.log.

TIMED = /usr/bin/time -f "%e s wall, %M kB peak" -o $(@D)/time.log

$(SYNTH_NETLIST): $(BUILD)/keys/synth
	@rm -rf $(@D) && mkdir -p $(@D)
	$(TIMED) gatesyn tools/synth.tcl $(@D) $(LANES) $(THREADS) $(FUNC_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log; cat $(@D)/vt_share.rpt

$(FLOORPLAN_DB): $(BUILD)/keys/floorplan
	@rm -rf $(@D) && mkdir -p $(@D)
	STAGE_INPUT=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) \
	    $(TIMED) laypnr -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -E "^outline|^M7 reserved|^scan swap|^soft blockages|utilization" $(@D)/floorplan.log

$(PLACE_DB): $(BUILD)/keys/place
	@rm -rf $(@D) && mkdir -p $(@D)
	STAGE_INPUT=$(FLOORPLAN_DB) SDC=$(FUNC_SDC) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) \
	    $(TIMED) laypnr -exit flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }
	PICTURE_DEF=$(@D)/dwb.def PICTURE=$(@D)/dwb.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	@head -2 $(@D)/reports/setup_ss.rpt; head -4 $(@D)/reports/forwarding_loop_ss.rpt
