# Unit testbench of one accumulator bank in Poppy, and in Verilator

UNIT_BUILD := build/unit
UNIT_SEEDS ?= 1 2 3 4
UNIT_CYCLES ?= 100000
UNIT_ACCUMULATOR := dwb_accumulator.sv dwb_accumulator_prepare.sv dwb_accumulator_add.sv dwb_accumulator_round.sv
UNIT_COMMON := rtl/dwb_pkg.sv rtl/dwb_clock_gate.sv rtl/dwb_sram_1r1w_128x64.sv \
	tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
UNIT_BENCH := tb/unit/dwb_accumulator_tb.sv
UNIT_MUTANTS := tb/unit/accumulator_mutants.txt
UNIT_POPPY := timeout 60 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 --top dwb_accumulator_tb

# Shell helpers for the recipes.
# unit_vectors SEED: writes the seed's vectors and prints its distance histogram.
# unit_poppy DIR VECTORS LOG: runs the bench on the accumulator files in DIR.
# unit_passed LOG STATUS: a run passes when the simulator exits with 0 and the
# last line that the bench printed is UNIT PASS.
define UNIT_SHELL
unit_vectors() { \
  python3 scripts/accumulator_vectors.py --seed $$1 --cycles $(UNIT_CYCLES) \
    --out $(UNIT_BUILD)/vectors/seed_$$1.vec > $(UNIT_BUILD)/vectors/seed_$$1.txt 2>&1; \
  status=$$?; cat $(UNIT_BUILD)/vectors/seed_$$1.txt; return $$status; }; \
unit_poppy() { \
  $(UNIT_POPPY) $(UNIT_COMMON) $(addprefix $$1/,$(UNIT_ACCUMULATOR)) $(UNIT_BENCH) +vectors=$$2 > $$3 2>&1; }; \
unit_passed() { \
  last=$$(grep -v '^- ' $$1 | grep -v '^\s*$$' | tail -1); \
  [ $$2 -eq 0 ] && [ "$$last" = "UNIT PASS" ] && ! grep -q 'UNIT FAIL' $$1; }; \
unit_first_fault() { \
  grep -m1 'MISMATCH\|VECTOR FAULT\|UNIT FAIL\|%Error\|ERROR' $$1 || echo "no report, last line: $$(tail -1 $$1)"; }
endef

.PHONY: unit-accumulator unit-accumulator-verilator unit-selftest

unit-accumulator:
	@mkdir -p $(UNIT_BUILD)/vectors $(UNIT_BUILD)/poppy; $(UNIT_SHELL); \
	passed=0; failed=0; \
	for seed in $(UNIT_SEEDS); do \
	  log=$(UNIT_BUILD)/poppy/seed_$$seed.log; \
	  if ! unit_vectors $$seed; then \
	    failed=$$((failed + 1)); echo "seed $$seed: FAIL, no vectors"; continue; \
	  fi; \
	  start=$$(date +%s.%N); \
	  unit_poppy rtl $(UNIT_BUILD)/vectors/seed_$$seed.vec $$log; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if unit_passed $$log $$status; then \
	    passed=$$((passed + 1)); printf 'seed %s: pass  %5.1f s  %s\n' $$seed $$seconds "$$(grep -m1 '^vectors' $$log)"; \
	  else \
	    failed=$$((failed + 1)); printf 'seed %s: FAIL  %5.1f s  exit %s  %s\n' $$seed $$seconds $$status "$$(unit_first_fault $$log)"; \
	  fi; \
	done; \
	echo "unit-accumulator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

$(UNIT_BUILD)/verilator/obj/dwb_accumulator_tb: $(UNIT_COMMON) $(addprefix rtl/,$(UNIT_ACCUMULATOR)) $(UNIT_BENCH)
	mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -O1 -j 2 --top-module dwb_accumulator_tb $^ \
	  --Mdir $(UNIT_BUILD)/verilator/obj -o dwb_accumulator_tb > $(UNIT_BUILD)/verilator/build.log 2>&1 \
	  || { grep -m5 '%Error' $(UNIT_BUILD)/verilator/build.log; exit 1; }

unit-accumulator-verilator: $(UNIT_BUILD)/verilator/obj/dwb_accumulator_tb
	@mkdir -p $(UNIT_BUILD)/vectors; $(UNIT_SHELL); \
	passed=0; failed=0; \
	for seed in $(UNIT_SEEDS); do \
	  log=$(UNIT_BUILD)/verilator/seed_$$seed.log; \
	  if ! unit_vectors $$seed > /dev/null; then \
	    failed=$$((failed + 1)); echo "seed $$seed: FAIL, no vectors"; continue; \
	  fi; \
	  timeout 60 $< +vectors=$(UNIT_BUILD)/vectors/seed_$$seed.vec +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
	  if unit_passed $$log $$status; then \
	    passed=$$((passed + 1)); echo "seed $$seed: pass  $$(grep -m1 '^vectors' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "seed $$seed: FAIL  exit $$status  $$(unit_first_fault $$log)"; \
	  fi; \
	done; \
	echo "unit-accumulator-verilator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The bench must pass the clean seed 1 and then reject each broken input:
# vectors with one expected value changed, and copies of the RTL from the
# mutant list, each of which must fail on at least one seed.
unit-selftest:
	@mkdir -p $(UNIT_BUILD)/vectors $(UNIT_BUILD)/selftest; $(UNIT_SHELL); \
	problems=0; \
	for seed in $(UNIT_SEEDS); do \
	  unit_vectors $$seed > /dev/null || { echo "seed $$seed: no vectors"; exit 1; }; \
	done; \
	first=$$(echo $(UNIT_SEEDS) | cut -d' ' -f1); \
	vectors=$(UNIT_BUILD)/vectors/seed_$$first.vec; \
	log=$(UNIT_BUILD)/selftest/clean.log; \
	unit_poppy rtl $$vectors $$log; status=$$?; \
	if unit_passed $$log $$status; then echo "clean seed $$first: pass"; \
	else echo "clean seed $$first: FAIL, $$(unit_first_fault $$log)"; exit 1; fi; \
	awk -v field=11 -v kind=9 -f tb/unit/change_digit.awk $$vectors > $(UNIT_BUILD)/selftest/drain_value.vec; \
	awk -v field=7 -v kind=3 -f tb/unit/change_digit.awk $$vectors > $(UNIT_BUILD)/selftest/write_value.vec; \
	for name in drain_value write_value; do \
	  bad=$(UNIT_BUILD)/selftest/$$name.vec; log=$(UNIT_BUILD)/selftest/$$name.log; \
	  if cmp -s $$vectors $$bad; then echo "$$name: FAIL, the vectors did not change"; problems=$$((problems + 1)); continue; fi; \
	  echo "$$name: changed $$(diff $$vectors $$bad | grep '^>' | cut -c3-)"; \
	  unit_poppy rtl $$bad $$log; status=$$?; \
	  if grep -q '^UNIT FAIL' $$log && grep -q '^MISMATCH' $$log; then \
	    echo "$$name: rejected as it must be, $$(grep -m1 '^MISMATCH' $$log)"; \
	  else \
	    echo "$$name: FAIL, the bench did not reject it (exit $$status, $$(unit_first_fault $$log))"; problems=$$((problems + 1)); \
	  fi; \
	done; \
	grep -v '^#' $(UNIT_MUTANTS) | grep -v '^\s*$$' > $(UNIT_BUILD)/selftest/mutants.list; \
	[ -s $(UNIT_BUILD)/selftest/mutants.list ] || { echo "no mutants listed in $(UNIT_MUTANTS)"; exit 1; }; \
	while IFS='|' read -r name file text replacement; do \
	  name=$$(echo $$name); file=$$(echo $$file); \
	  text=$$(echo "$$text" | sed 's/^ *//; s/ *$$//'); replacement=$$(echo "$$replacement" | sed 's/^ *//; s/ *$$//'); \
	  dir=$(UNIT_BUILD)/selftest/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  cp $(addprefix rtl/,$(UNIT_ACCUMULATOR)) $$dir/; \
	  TEXT="$$text" REPLACEMENT="$$replacement" awk '{ at = index($$0, ENVIRON["TEXT"]); \
	    if (at) { $$0 = substr($$0, 1, at - 1) ENVIRON["REPLACEMENT"] substr($$0, at + length(ENVIRON["TEXT"])); changed++ } print } \
	    END { exit changed == 1 ? 0 : 1 }' rtl/$$file > $$dir/$$file; \
	  if [ $$? -ne 0 ] || cmp -s rtl/$$file $$dir/$$file; then \
	    echo "$$name: FAIL, the change did not apply once to $$file"; problems=$$((problems + 1)); continue; \
	  fi; \
	  rejected=0; results=; \
	  for seed in $(UNIT_SEEDS); do \
	    log=$$dir/seed_$$seed.log; \
	    unit_poppy $$dir $(UNIT_BUILD)/vectors/seed_$$seed.vec $$log < /dev/null; status=$$?; \
	    if grep -q '^UNIT FAIL' $$log && grep -q '^MISMATCH' $$log; then \
	      rejected=$$((rejected + 1)); results="$$results $$seed:fail"; \
	    elif unit_passed $$log $$status; then results="$$results $$seed:pass"; \
	    else results="$$results $$seed:error"; fi; \
	  done; \
	  if [ $$rejected -gt 0 ]; then \
	    echo "$$name: rejected on $$rejected seeds ($$results ), $$(grep -m1 '^MISMATCH' $$dir/seed_*.log | head -1 | sed 's/^[^:]*://')"; \
	  else \
	    echo "$$name: FAIL, the bench accepted it ($$results )"; problems=$$((problems + 1)); \
	  fi; \
	done < $(UNIT_BUILD)/selftest/mutants.list; \
	echo "unit-selftest: $$problems problems"; \
	[ $$problems -eq 0 ]
