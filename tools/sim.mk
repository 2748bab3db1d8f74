# Testbench runs in Poppy and in Verilator, which sign-off uses

BENCH_RUNS := workload forwarding dw_shapes specials halo_map reset \
	backpressure small_tiles errors random:1 random:2 model_cases
BENCH_FILES := -f tb/files.f -f tb/bench.f
BENCH_BUILD := build/bench
BENCH_THREADS ?= 3

# A run is NAME or NAME:SEED, with the plusargs +test=NAME [+seed=SEED].
# It passes when the simulator exits with 0 and the last line that the
# bench printed is BENCH PASS.
define bench_loop
	@mkdir -p $(2); passed=0; failed=0; \
	for run in $(BENCH_RUNS_SELECTED); do \
	  name=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  plusargs="+test=$$name"; [ "$$run" != "$$name" ] && plusargs="$$plusargs +seed=$$seed"; \
	  random_start=; [ "$$name" = reset ] && random_start=+verilator+rand+reset+2; \
	  log=$(2)/$$(echo $$run | tr : _).log; \
	  start=$$(date +%s.%N); \
	  $(1) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-26s pass  %6.1f s\n' "$$plusargs" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-26s FAIL  %6.1f s  %s\n' "$$plusargs" $$seconds \
	      "$$(grep -m1 'BENCH FAIL' $$log || grep -m1 '%Error\|ERROR' $$log || echo "exit $$status, last line: $$last")"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

BENCH_RUNS_SELECTED = $(BENCH_RUNS)

.PHONY: bench bench-verilator bench-lanes2

bench:
	$(call bench_loop,poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) $(BENCH_FILES) tb/dwb_tb.sv --top dwb_tb $$plusargs --seed $$seed,$(BENCH_BUILD)/poppy)

# The reset run starts from random registers and memories, the others
# from zero as in sign-off
$(BENCH_BUILD)/verilator/obj/dwb_tb: tb/files.f tb/bench.f tb/dwb_tb.sv $(shell cat tb/files.f tb/bench.f 2>/dev/null)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -O1 -j $(BENCH_THREADS) \
	  --top-module dwb_tb $(BENCH_FILES) tb/dwb_tb.sv \
	  --Mdir $(BENCH_BUILD)/verilator/obj -o dwb_tb > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_BUILD)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_BUILD)/verilator/obj/dwb_tb
	$(call bench_loop,$< $$plusargs $$random_start +verilator+seed+$$seed,$(BENCH_BUILD)/verilator)

bench-lanes2: BENCH_RUNS_SELECTED = lanes2
bench-lanes2:
	$(call bench_loop,poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) $(BENCH_FILES) tb/lanes2/dwb_tb_lanes2.sv --top dwb_tb_lanes2 $$plusargs --seed $$seed,$(BENCH_BUILD)/lanes2)

# Back-to-back dX tile periods (tb/period), at four and two lanes, on the
# frozen RTL and bench and on release 1.3's patched copy. Each run passes
# when every result matched and its last line is BENCH PASS; the periods
# are printed, not judged. $(PERIOD_BUILD)/periods.txt holds the PERIOD
# lines of each run and whether the two RTLs gave the same, and
# summary.txt the tables of scripts/period_table.py.
PERIOD_BUILD := build/period
PERIOD_TB := tb/period/dwb_tb_period.sv

.PHONY: dx-period

dx-period: $(ECO13_SRC)/applied
	@rm -rf $(PERIOD_BUILD) && mkdir -p $(PERIOD_BUILD)
	@sed 's|^|$(ECO13_SRC)/|' $(ECO13_SRC)/tb/files.f > $(PERIOD_BUILD)/files-1.3.f
	@sed 's|^|$(ECO13_SRC)/|' $(ECO13_SRC)/tb/bench.f > $(PERIOD_BUILD)/bench-1.3.f
	@for lanes in 4 2; do \
	    poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) $(BENCH_FILES) $(PERIOD_TB) --top dwb_tb_period \
	        -G LANES=$$lanes --seed 1 > $(PERIOD_BUILD)/lanes$$lanes.log 2>&1 & \
	    poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f $(PERIOD_BUILD)/files-1.3.f -f $(PERIOD_BUILD)/bench-1.3.f \
	        -D PERIOD_BENCH_1_1 $(PERIOD_TB) --top dwb_tb_period -G LANES=$$lanes --seed 1 > $(PERIOD_BUILD)/lanes$$lanes-1.3.log 2>&1 & \
	done; wait; \
	failed=0; for run in lanes4 lanes2 lanes4-1.3 lanes2-1.3; do \
	    log=$(PERIOD_BUILD)/$$run.log; last=$$(grep -v '^\s*$$' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && grep -q '^PERIOD ' $$log; then \
	        echo "$$run: pass, $$(grep -c '^PERIOD ' $$log) shapes"; \
	    else echo "$$run: FAIL, $$(grep -m1 'BENCH FAIL' $$log || echo "last line: $$last")"; failed=1; fi; \
	done; \
	{ for run in lanes4 lanes2 lanes4-1.3 lanes2-1.3; do echo "# $$run"; grep '^PERIOD ' $(PERIOD_BUILD)/$$run.log; done; \
	  for lanes in 4 2; do \
	    grep '^PERIOD ' $(PERIOD_BUILD)/lanes$$lanes.log > $(PERIOD_BUILD)/frozen.tmp; \
	    grep '^PERIOD ' $(PERIOD_BUILD)/lanes$$lanes-1.3.log > $(PERIOD_BUILD)/release.tmp; \
	    if [ ! -s $(PERIOD_BUILD)/frozen.tmp ] || [ ! -s $(PERIOD_BUILD)/release.tmp ]; \
	    then echo "# $$lanes lanes: a run printed no period, nothing compared"; \
	    elif cmp -s $(PERIOD_BUILD)/frozen.tmp $(PERIOD_BUILD)/release.tmp; \
	    then echo "# $$lanes lanes: release 1.3 gives the same periods"; \
	    else echo "# $$lanes lanes: release 1.3 gives other periods"; fi; \
	  done; } > $(PERIOD_BUILD)/periods.txt; \
	grep '^# .* lanes:' $(PERIOD_BUILD)/periods.txt; \
	[ $$failed -eq 0 ] && python3 scripts/period_table.py $(PERIOD_BUILD)/periods.txt > $(PERIOD_BUILD)/summary.txt \
	    && echo 'summary in $(PERIOD_BUILD)/summary.txt'
