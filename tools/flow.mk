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
	STAGE_INPUT=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) \
	    $(TIMED) laypnr -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -E "^outline|^M7 reserved|^scan swap|^soft blockages|utilization" $(@D)/floorplan.log

$(PLACE_DB): $(BUILD)/keys/place
	@rm -rf $(@D) && mkdir -p $(@D)
	STAGE_INPUT=$(FLOORPLAN_DB) SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) \
	    $(TIMED) laypnr -exit flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }
	PICTURE_DEF=$(@D)/dwb.def PICTURE=$(@D)/dwb.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	@head -2 $(@D)/reports/setup_ss.rpt; head -4 $(@D)/reports/forwarding_loop_ss.rpt

# Layout stages after placement, each from the database of the one before
define layout_stage
	@rm -rf $(@D) && mkdir -p $(@D)
	STAGE_INPUT=$(2) SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) \
	    $(TIMED) laypnr -exit $(1) > $(@D)/stage.log 2>&1 \
	    || { tail -20 $(@D)/stage.log; exit 1; }
endef

$(SCAN_DB): $(BUILD)/keys/scan
	$(call layout_stage,flow/scan.tcl,$(PLACE_DB))
	@grep -E "^scan chains|drives .* pins|^worst slack|^tns|^Design area" $(@D)/stage.log

$(CTS_DB): $(BUILD)/keys/cts
	$(call layout_stage,flow/cts.tcl,$(SCAN_DB))
	@head -2 $(@D)/reports/setup_ss.rpt; head -2 $(@D)/reports/hold.rpt; cat $(@D)/reports/area.rpt
	@grep -E "all registers|farthest" $(@D)/reports/clocks.rpt
	@head -4 $(@D)/reports/shift.rpt

$(GROUTE_DB): $(BUILD)/keys/groute
	$(call layout_stage,flow/global_route.tcl,$(CTS_DB))
	@grep -E "GRT-.*(overflow|Overflow)|^Total|^worst slack" $(@D)/stage.log | tail -12
	@head -2 $(@D)/reports/setup_ss.rpt; head -2 $(@D)/reports/hold.rpt; cat $(@D)/reports/area.rpt
	@head -4 $(@D)/reports/shift.rpt

$(ROUTE_DB): $(BUILD)/keys/route
	$(call layout_stage,flow/route.tcl,$(GROUTE_DB))
	@grep -E "DRT-.*violation|violations|ANT-" $(@D)/stage.log | tail -5
	@head -2 $(@D)/reports/setup_ss.rpt; head -2 $(@D)/reports/hold.rpt; cat $(@D)/reports/area.rpt
	@head -4 $(@D)/reports/shift.rpt

# Final views: the layout tool writes the database, DEF, netlist and SPEF,
# KLayout the GDS and openroad the picture
$(FINAL_DB): $(BUILD)/keys/final
	$(call layout_stage,flow/finish.tcl,$(ROUTE_DB))
	$(TIMED) -a klayout -zz -r flow/merge_gds.py -rd def_file=$(@D)/dwb.def -rd gds_file=$(@D)/dwb.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	PICTURE_DEF=$(@D)/dwb.def PICTURE=$(@D)/dwb.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/route_picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	@head -2 $(@D)/reports/setup_ss.rpt; head -2 $(@D)/reports/hold.rpt; cat $(@D)/reports/area.rpt; tail -1 $(@D)/gds.log
	@head -4 $(@D)/reports/shift.rpt; head -4 $(@D)/reports/forwarding_loop_ss.rpt $(@D)/reports/forwarding_loop_ff.rpt

$(ECO_DB): $(BUILD)/keys/eco
	$(call layout_stage,flow/eco.tcl,$(FINAL_DB))
	$(TIMED) -a klayout -zz -r flow/merge_gds.py -rd def_file=$(@D)/dwb.def -rd gds_file=$(@D)/dwb.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/reports/before.rpt; grep -E "^ECO|violations are left" $(@D)/stage.log
	@head -2 $(@D)/reports/setup_ss.rpt; head -2 $(@D)/reports/hold.rpt; cat $(@D)/reports/area.rpt
	@head -4 $(@D)/reports/shift.rpt; head -4 $(@D)/reports/forwarding_loop_ss.rpt $(@D)/reports/forwarding_loop_ff.rpt
