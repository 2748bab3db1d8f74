# Gate-level checks of the routed netlist in Poppy: scan shift and reset from X

NETLIST ?= build/dwb/eco/dwb.v
CHAINS ?= build/dwb/eco/scan_chains.txt
GATE_BUILD ?= build/gatesim
GATE_THREADS ?= 3
GATE_TIMEOUT ?= 600
GATE_SEED ?= 1
SCAN_OFF_CHAIN ?=
GATE_MAKEFILE := $(lastword $(MAKEFILE_LIST))

KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := $(addprefix $(KIT_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
GATE_RTL_FILES := rtl/dwb_pkg.sv $(filter-out rtl/dwb_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.sv))

# Netlists run in four states from X with zero delays. The kit's models
# take the cells, except the clock gate, whose model is our own.
GATE_SIM := timeout $(GATE_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(GATE_THREADS)
GATE_NETLIST_SIM := $(GATE_SIM) -nospecify

# $(call gate_inputs,netlist,folder): stop unless the inputs exist, then
# write the netlist's cell models into the folder
define gate_inputs
	@for file in $(1) $(KIT_CELL_FILES) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv; do \
	  [ -f "$$file" ] || { echo "$@: FAIL, missing $$file"; exit 1; }; \
	done
	@mkdir -p $(2)
	python3 scripts/gate_cells.py --netlist $(1) --macros fakeram_256x64 fakeregfile_128x64 \
	  --output $(2)/cells.v tb/models/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_FILES)
endef

# $(call gate_run,command,log,word,label): a run passes when the simulator
# exits with 0 and the last line that the testbench printed is WORD PASS
define gate_run
	@start=$$(date +%s.%N); \
	$(1) > $(2) 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^\s*$$' $(2) | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "$(3) PASS" ]; then \
	  printf '%-28s pass  %6.1f s  %s\n' "$(4)" $$seconds $(2); \
	else \
	  printf '%-28s FAIL  %6.1f s  %s\n' "$(4)" $$seconds $(2); \
	  [ $$status -eq 124 ] && echo "  time-out after $(GATE_TIMEOUT) s"; \
	  grep -m8 '$(3) FAIL\|[Ee]rror' $(2) | sed 's/^/  /'; \
	  exit 1; \
	fi
endef

.PHONY: scan-shift reset-x gate-selftest

# Scan shift through every chain, in shift mode and with test_mode at 0
scan-shift:
	@[ -f $(CHAINS) ] || { echo "$@: FAIL, missing $(CHAINS)"; exit 1; }
	$(call gate_inputs,$(NETLIST),$(GATE_BUILD)/scan)
	python3 scripts/scan_patterns.py --chains $(CHAINS) --netlist $(NETLIST) --output $(GATE_BUILD)/scan/scan_chains.svh \
	  $(addprefix --off-chain ,$(SCAN_OFF_CHAIN))
	$(call gate_run,$(GATE_NETLIST_SIM) +incdir+$(GATE_BUILD)/scan tb/gate/dwb_scan_tb.sv \
	  $(GATE_BUILD)/scan/cells.v $(MACRO_MODELS) $(NETLIST) --top dwb_scan_tb +seed=$(GATE_SEED) --seed $(GATE_SEED),$(GATE_BUILD)/scan/scan.log,SCAN,scan shift $(NETLIST))

# Control outputs known after a minimum-length reset from X, netlist and RTL
reset-x:
	$(call gate_inputs,$(NETLIST),$(GATE_BUILD)/reset)
	$(call gate_run,$(GATE_NETLIST_SIM) tb/gate/dwb_reset_tb.sv $(GATE_BUILD)/reset/cells.v $(MACRO_MODELS) $(NETLIST) \
	  --top dwb_reset_tb $(RESET_PLUSARGS),$(GATE_BUILD)/reset/netlist.log,RESETX,reset from X $(NETLIST))
	$(call gate_run,$(GATE_SIM) $(GATE_RTL_FILES) tb/gate/dwb_reset_tb.sv --top dwb_reset_tb $(RESET_PLUSARGS),$(GATE_BUILD)/reset/rtl.log,RESETX,reset from X RTL)

# Negative tests
# Each runs a check on a broken input and passes only when that check fails
# for the expected reason, so a check that cannot run never counts as seen.
SELFTEST := $(GATE_BUILD)/selftest
SELFTESTS := selftest-swapped-record selftest-broken-netlist selftest-record-coverage selftest-no-reset

# $(call negative_run,name,make arguments): the run's output and exit status
define negative_run
	@mkdir -p $(SELFTEST)
	@$(MAKE) --no-print-directory -f $(GATE_MAKEFILE) $(2) GATE_BUILD=$(SELFTEST)/$(1) > $(SELFTEST)/$(1).log 2>&1; \
	echo $$? > $(SELFTEST)/$(1).status
endef

# $(call expect_failure,name,log,patterns): the run failed and the log holds every pattern
define expect_failure
	@status=$$(cat $(SELFTEST)/$(1).status); missing=; \
	for pattern in $(3); do grep -q -- "$$pattern" $(2) 2>/dev/null || missing="$$missing '$$pattern'"; done; \
	if [ "$$status" -ne 0 ] && [ -z "$$missing" ]; then \
	  printf '%-28s fails as expected\n' "$(1)"; \
	else \
	  printf '%-28s FAIL, exit %s, not found:%s in %s\n' "$(1)" "$$status" "$$missing" $(2); exit 1; \
	fi
endef

.PHONY: $(SELFTESTS)
.NOTPARALLEL: gate-selftest
gate-selftest: $(SELFTESTS)

# Chain record with two neighbours swapped in chain 7 and the parity of chain 11 flipped
selftest-swapped-record:
	@[ -f $(CHAINS) ] || { echo "$@: FAIL, missing $(CHAINS)"; exit 1; }
	@mkdir -p $(SELFTEST)
	python3 tb/gate/break_scan.py chains $(CHAINS) $(SELFTEST)/swapped_chains.txt --swap 7:100 --invert 11
	$(call negative_run,$@,scan-shift CHAINS=$(SELFTEST)/swapped_chains.txt)
	$(call expect_failure,$@,$(SELFTEST)/$@/scan/scan.log,\
	  'SCAN FAIL chain 7 position 10[01] ' 'SCAN FAIL chain 11 scan_out' \
	  'chain  7: .* 0 of [0-9]* bits wrong. [1-9]' 'chain 11: .* [1-9][0-9]* of [0-9]* bits wrong. 0 flop' \
	  'chain  0: .* 0 of [0-9]* bits wrong. 0 flop')

# Netlist with chain 4 one flop short and scan_out[3] not gated by test_mode
selftest-broken-netlist:
	@[ -f $(NETLIST) ] && [ -f $(CHAINS) ] || { echo "$@: FAIL, missing $(NETLIST) or $(CHAINS)"; exit 1; }
	@mkdir -p $(SELFTEST)
	python3 tb/gate/break_scan.py netlist $(NETLIST) $(CHAINS) $(SELFTEST)/broken.v --bypass 4:100 --ungate 3
	$(call negative_run,$@,scan-shift NETLIST=$(SELFTEST)/broken.v)
	$(call expect_failure,$@,$(SELFTEST)/$@/scan/scan.log,\
	  'SCAN FAIL chain 4 scan_out . after shift' 'chain  4: .* [1-9][0-9]* of [0-9]* bits wrong. [1-9]' \
	  'SCAN FAIL chain 3 scan_out 1 with test_mode 0' 'chain  5: .* 0 of [0-9]* bits wrong. 0 flop')

# Chain record that leaves one flop of the netlist out
selftest-record-coverage:
	@[ -f $(CHAINS) ] || { echo "$@: FAIL, missing $(CHAINS)"; exit 1; }
	@mkdir -p $(SELFTEST)
	python3 tb/gate/break_scan.py chains $(CHAINS) $(SELFTEST)/short_chains.txt --drop 2:50
	$(call negative_run,$@,scan-shift CHAINS=$(SELFTEST)/short_chains.txt)
	$(call expect_failure,$@,$(SELFTEST)/$@.log,\
	  'is not on any chain' ' 1 differences between the chain record and the netlist')

# Resets never asserted
selftest-no-reset:
	$(call negative_run,$@,reset-x RESET_PLUSARGS=+no_reset)
	$(call expect_failure,$@,$(SELFTEST)/$@/reset/netlist.log,\
	  'reset never asserted' 'RESETX FAIL s_axis_tready is x' 'RESETX FAIL m_axis_tvalid is x' \
	  'RESETX FAIL apb_pready is x' 'RESETX FAIL irq is x')
