# Hand-off views of the routed dwb (laypnr), from the ECO stage's results

VIEWS_DIR := $(BUILD)/views
VIEWS_SDC := constraints/dwb_views.sdc
VIEWS_LEF := $(VIEWS_DIR)/dwb.lef
VIEWS_INPUTS := $(ECO_DB) $(ECO_DIR)/dwb.def $(ECO_DIR)/dwb.spef $(ECO_DIR)/dwb.v $(ECO_DIR)/dwb.gds $(ECO_DIR)/scan_chains.txt

.PHONY: views

views: $(VIEWS_LEF)

$(BUILD)/keys/views: $(ECO_DB) FORCE
	$(call write_key,$(VIEWS_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_SDC) flow/settings.tcl flow/views.tcl flow/views_lef.py scripts/check_lef.py tools/views.mk,)

# One session for each corner, so that no model sees another corner's delays
define views_session
	STAGE_INPUT=$(ECO_DB) SPEF=$(ECO_DIR)/dwb.spef SDC=$(VIEWS_SDC) FUNC_SDC=$(FUNC_SDC) VIEWS_CORNER=$(1) \
	    STAGE_OUTPUT=$(@D) THREADS=$(THREADS) $(TIMED) -a laypnr -exit flow/views.tcl > $(@D)/views_$(1).log 2>&1 \
	    || { tail -20 $(@D)/views_$(1).log; exit 1; }
endef

# The LEF is moved into place last, once it has passed its check, so that a
# failed run never leaves a target that looks up to date.
$(VIEWS_LEF): $(BUILD)/keys/views
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call views_session,ss)
	$(call views_session,tt)
	$(call views_session,ff)
	python3 flow/views_lef.py $(@D)/dwb_blocked.lef $(@D)/dwb_shapes.lef $(@D)/m7_bands.txt $(@D)/dwb_open.lef
	@rm $(@D)/dwb_blocked.lef $(@D)/dwb_shapes.lef
	python3 scripts/check_lef.py $(@D)/dwb_open.lef --bands $(@D)/m7_bands.txt --def $(ECO_DIR)/dwb.def \
	    > $(@D)/reports/lef_check.rpt || { cat $(@D)/reports/lef_check.rpt; exit 1; }
	cp $(ECO_DIR)/dwb.v $(ECO_DIR)/dwb.spef $(ECO_DIR)/dwb.gds $(ECO_DIR)/scan_chains.txt $(SHIFT_SDC) $(@D)/
	mv $(@D)/dwb_open.lef $@
	@cat $(@D)/reports/lef_check.rpt; grep -H . $(@D)/reports/slack_*.rpt
