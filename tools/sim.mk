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
