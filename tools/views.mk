# Hand-off views of the routed dwb (laypnr), from the ECO stage's results

# VIEWS_STAGE is the folder of the layout stage that the views come from,
# release 1.0's ECO stage unless a release names another.
VIEWS_STAGE ?= $(ECO_DIR)
VIEWS_DB = $(VIEWS_STAGE)/dwb.odb
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SDC := constraints/dwb_views.sdc
VIEWS_LEF = $(VIEWS_DIR)/dwb.lef
VIEWS_KEY = $(BUILD)/keys/$(notdir $(VIEWS_DIR))
VIEWS_INPUTS = $(VIEWS_DB) $(VIEWS_STAGE)/dwb.def $(VIEWS_STAGE)/dwb.spef $(VIEWS_STAGE)/dwb.v $(VIEWS_STAGE)/dwb.gds $(VIEWS_STAGE)/scan_chains.txt
# Timer settings of the model sessions. Releases 1.0 and 1.1 keep their
# models as released; release 1.2 names tools/views_timing.tcl.
VIEWS_TIMING ?=
VIEWS_CHECKS := scripts/check_sdc.tcl scripts/port_timing.tcl scripts/check_model.py
VIEWS_CORNERS := ss tt ff

# Largest difference between a model's port timing and the flat block's, in
# ps, where the model is optimistic and where it is pessimistic. Release
# 1.1's views give their own pessimistic bound.
MODEL_TOLERANCE := 8.0
MODEL_PESSIMISM ?= 8.0

.PHONY: views views-selftest

views: $(VIEWS_LEF)

$(VIEWS_KEY): $(VIEWS_DB) FORCE
	$(call write_key,$(VIEWS_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_SDC) flow/settings.tcl flow/views.tcl flow/views_sdc.tcl \
	    flow/views_lef.py scripts/check_lef.py $(VIEWS_CHECKS) $(VIEWS_TIMING) tools/views.mk,MODEL_TOLERANCE=$(MODEL_TOLERANCE) MODEL_PESSIMISM=$(MODEL_PESSIMISM))

# One session for each corner, so that no model sees another corner's delays
define views_session
	STAGE_INPUT=$(VIEWS_DB) SPEF=$(VIEWS_STAGE)/dwb.spef SDC=$(VIEWS_SDC) FUNC_SDC=$(FUNC_SDC) VIEWS_CORNER=$(1) \
	    VIEWS_TIMING=$(VIEWS_TIMING) STAGE_OUTPUT=$(@D) THREADS=$(THREADS) $(TIMED) -a laypnr -exit flow/views.tcl > $(@D)/views_$(1).log 2>&1 \
	    || { tail -20 $(@D)/views_$(1).log; exit 1; }
endef

# Shift constraints as plain SDC, like the functional ones of the SS session
define shift_sdc_session
	STAGE_INPUT=$(VIEWS_DB) SPEF=$(VIEWS_STAGE)/dwb.spef SDC=$(SHIFT_SDC) HANDOFF_SDC=$(@D)/dwb_shift.sdc \
	    THREADS=$(THREADS) $(TIMED) -a laypnr -exit flow/views_sdc.tcl > $(@D)/views_shift_sdc.log 2>&1 \
	    || { tail -20 $(@D)/views_shift_sdc.log; exit 1; }
endef

# A hand-off SDC with the hand-off netlist alone, in a fresh timing session
# $(1): SDC, $(2): log and report, without their extension
define sdc_check
	( SDC=$(1) NETLIST=$(VIEWS_DIR)/dwb.v sta -no_init -no_splash -exit scripts/check_sdc.tcl > $(2).log 2>&1; \
	    status=$$?; sed -n '/^SDC check/,$$p' $(2).log > $(2).rpt; exit $$status )
endef

# Each model against the flat block at its corner. The three timing
# sessions run side by side, on one thread each.
define model_checks
	@pids=; for corner in $(VIEWS_CORNERS); do \
	    VIEWS_CORNER=$$corner NETLIST=$(@D)/dwb.v SPEF=$(@D)/dwb.spef SDC=$(@D)/dwb_func.sdc \
	        OUTPUT=$(@D)/reports/port_timing_$$corner.tsv sta -no_init -no_splash -exit scripts/port_timing.tcl \
	        > $(@D)/port_timing_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -5 $(@D)/port_timing_*.log; exit 1; }; \
	for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/check_model.py $(@D)/dwb_$$corner.lib $(@D)/reports/port_timing_$$corner.tsv $(@D)/dwb_func.sdc \
	        --corner $$corner --tolerance $(MODEL_TOLERANCE) --pessimism $(MODEL_PESSIMISM) > $(@D)/reports/model_$$corner.rpt || status=1; \
	    sed -n '/^Worst difference/,$$p' $(@D)/reports/model_$$corner.rpt; \
	done; \
	exit $$status
endef

# The LEF is moved into place last, once it has passed its check, so that a
# failed run never leaves a target that looks up to date.
$(VIEWS_LEF): $(VIEWS_KEY)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call views_session,ss)
	$(call views_session,tt)
	$(call views_session,ff)
	$(shift_sdc_session)
	python3 flow/views_lef.py $(@D)/dwb_blocked.lef $(@D)/dwb_shapes.lef $(@D)/m7_bands.txt $(@D)/dwb_open.lef
	@rm $(@D)/dwb_blocked.lef $(@D)/dwb_shapes.lef
	python3 scripts/check_lef.py $(@D)/dwb_open.lef --bands $(@D)/m7_bands.txt --def $(VIEWS_STAGE)/dwb.def \
	    > $(@D)/reports/lef_check.rpt || { cat $(@D)/reports/lef_check.rpt; exit 1; }
	cp $(VIEWS_STAGE)/dwb.v $(VIEWS_STAGE)/dwb.spef $(VIEWS_STAGE)/dwb.gds $(VIEWS_STAGE)/scan_chains.txt $(@D)/
	$(call sdc_check,$(@D)/dwb_func.sdc,$(@D)/sdc_func) || { tail -20 $(@D)/sdc_func.log; exit 1; }
	$(call sdc_check,$(@D)/dwb_shift.sdc,$(@D)/sdc_shift) || { tail -20 $(@D)/sdc_shift.log; exit 1; }
	@mv $(@D)/sdc_func.rpt $(@D)/sdc_shift.rpt $(@D)/reports/
	$(model_checks)
	mv $(@D)/dwb_open.lef $@
	@cat $(@D)/reports/lef_check.rpt $(@D)/reports/sdc_*.rpt; grep -H . $(@D)/reports/slack_*.rpt

# The hand-off checks on broken copies of the views, each of which must fail
# for the reason given beside it. The pessimistic copy asks 14 ps more hold
# at one port, more than the 8 ps bound and less than release 1.1's 20 ps.
SELFTEST_VIEWS = $(VIEWS_DIR)/selftest
SELFTEST_PESSIMISM := 14.0

views-selftest: $(VIEWS_LEF)
	@rm -rf $(SELFTEST_VIEWS) && mkdir -p $(SELFTEST_VIEWS)
	sed 's/get_ports {s_axis_tvalid}/get_ports {s_axis_valid}/' $(VIEWS_DIR)/dwb_func.sdc > $(SELFTEST_VIEWS)/wrong_port.sdc
	{ echo "source /opt/signoff/sdc.tcl"; cat $(VIEWS_DIR)/dwb_shift.sdc; } > $(SELFTEST_VIEWS)/sourced.sdc
	python3 scripts/scale_liberty_table.py $(VIEWS_DIR)/dwb_ss.lib $(SELFTEST_VIEWS)/dwb_ss.lib \
	    --pin s_axis_tvalid --table rise_constraint --factor 0.95
	python3 scripts/scale_liberty_table.py $(VIEWS_DIR)/dwb_ss.lib $(SELFTEST_VIEWS)/dwb_ss_pessimistic.lib \
	    --pin s_axis_tvalid --table rise_constraint --add $(SELFTEST_PESSIMISM)
	@status=0; \
	for case in "wrong_port:port 's_axis_valid' not found" "sourced:'source' is no SDC command"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(call sdc_check,$(SELFTEST_VIEWS)/$$name.sdc,$(SELFTEST_VIEWS)/$$name); then \
	        echo "views self-test FAIL: $$name.sdc passed the SDC check"; status=1; \
	    elif grep -q -F "$$reason" $(SELFTEST_VIEWS)/$$name.log; then \
	        echo "views self-test pass: $$name.sdc failed the SDC check ($$reason)"; \
	    else \
	        echo "views self-test FAIL: $$name.sdc failed, but not for '$$reason'"; tail -5 $(SELFTEST_VIEWS)/$$name.log; status=1; \
	    fi; \
	done; \
	if python3 scripts/check_model.py $(SELFTEST_VIEWS)/dwb_ss.lib $(VIEWS_DIR)/reports/port_timing_ss.tsv \
	    $(VIEWS_DIR)/dwb_func.sdc --corner ss --tolerance $(MODEL_TOLERANCE) --pessimism $(MODEL_PESSIMISM) > $(SELFTEST_VIEWS)/model_ss.rpt 2>&1; then \
	    echo "views self-test FAIL: the scaled SS model passed the model check"; status=1; \
	elif grep -q -E "^s_axis_tvalid .* hold +rise .*FAIL" $(SELFTEST_VIEWS)/model_ss.rpt; then \
	    echo "views self-test pass: the scaled SS model failed the model check:"; \
	    grep -E "^s_axis_tvalid .*FAIL|figures compared" $(SELFTEST_VIEWS)/model_ss.rpt; \
	else \
	    echo "views self-test FAIL: the scaled SS model failed, but not at the hold of s_axis_tvalid"; \
	    tail -3 $(SELFTEST_VIEWS)/model_ss.rpt; status=1; \
	fi; \
	if python3 scripts/check_model.py $(SELFTEST_VIEWS)/dwb_ss_pessimistic.lib $(VIEWS_DIR)/reports/port_timing_ss.tsv \
	    $(VIEWS_DIR)/dwb_func.sdc --corner ss --tolerance $(MODEL_TOLERANCE) --pessimism $(MODEL_PESSIMISM) \
	    > $(SELFTEST_VIEWS)/model_ss_pessimistic.rpt 2>&1; then \
	    echo "views self-test FAIL: the SS model with $(SELFTEST_PESSIMISM) ps more hold passed the model check"; status=1; \
	elif grep -q -E "^s_axis_tvalid .* hold +rise .*FAIL" $(SELFTEST_VIEWS)/model_ss_pessimistic.rpt; then \
	    echo "views self-test pass: the SS model with $(SELFTEST_PESSIMISM) ps more hold failed the model check:"; \
	    grep -E "^s_axis_tvalid .*FAIL|^  pessimistic|figures compared" $(SELFTEST_VIEWS)/model_ss_pessimistic.rpt; \
	else \
	    echo "views self-test FAIL: the SS model with more hold failed, but not at the hold of s_axis_tvalid"; \
	    tail -3 $(SELFTEST_VIEWS)/model_ss_pessimistic.rpt; status=1; \
	fi; \
	exit $$status
