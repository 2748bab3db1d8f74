# Equivalence of a netlist with the RTL (gatesyn ref, eqcheck)

NETLIST ?= $(BUILD)/eco/dwb.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900
EQUIV_BUILD := build/equiv

# Libraries as in synthesis
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQUIV_LIB_DIR)/fakeram_256x64.lib \
	$(EQUIV_LIB_DIR)/fakeregfile_128x64.lib
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
EQUIV_LIBERTY = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(EQUIV_LIBS)))

# Reference findings that the job covers: names, the x that the reference
# writes for the hold branch of an enabled register, and warnings. Any other kind, such as undriven or z,
# stops the run, because golden_x: dont_care would hide it.
EQUIV_FINDINGS_KNOWN := wire memory module file box warning x

# One check in a folder of its own: NAME, options of the netlist copy
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved scratch folder with its inputs in in/.
define equiv_run
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@mkdir -p $(EQUIV_BUILD)
	@work=$$(realpath $(EQUIV_BUILD))/$(1); \
	rm -rf $$work && mkdir -p $$work/in && \
	gatesyn ref --top $(DESIGN) -G LANES=$(LANES) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_FILES) \
	    > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	awk 'BEGIN { split("$(EQUIV_FINDINGS_KNOWN)", kinds, " "); for (i in kinds) known[kinds[i]] = 1 } \
	    !($$1 in known) { print "reference finding not covered by the job: " $$0; bad = 1 } \
	    END { exit bad }' $$work/in/ref.findings || exit 1; \
	cp -r $(EQUIV_STAGES) $$work/in/stages && \
	tclsh tools/equiv/copy_netlist.tcl $(NETLIST) $$work/in/net.v -top $(DESIGN) -remove scan_out \
	    -drop 'FILLER\w*|DECAP\w*|TAPCELL\w*' $(2) > $$work/copy.log && \
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@LIBERTY@|$(EQUIV_LIBERTY)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv/job.yaml > $$work/job.yaml && \
	cd $$work && { /usr/bin/time -f "%e s wall, %M kB peak" -o time.log eqcheck --config job.yaml > run.log 2>&1; \
	echo $$? > exit_code; }
endef

.PHONY: equiv equiv-selftest

# Only exit 0 is a pass. Exit 2 is no answer, which a real fault can end in.
EQUIV_COPY ?=

equiv:
	$(call equiv_run,netlist,$(EQUIV_COPY))
	@work=$(EQUIV_BUILD)/netlist; \
	echo "$(NETLIST)"; sed 's/^/  /' $$work/copy.log; \
	grep -h -o "Verdict: .*" $$work/run.log; cat $$work/time.log; \
	code=$$(cat $$work/exit_code); \
	if [ "$$code" = 0 ]; then echo "equivalence pass"; \
	else echo "equivalence FAIL, exit $$code, see $$work/run.log"; exit 1; fi

# A copy with its first XOR turned into an XNOR must be found unequal (exit
# 1). Any other end fails the self-test.
equiv-selftest:
	$(call equiv_run,selftest,-swap 'XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R')
	@work=$(EQUIV_BUILD)/selftest; \
	echo "$(NETLIST)"; sed 's/^/  /' $$work/copy.log; \
	grep -h -o -E "Found difference for .*|Verdict: .*" $$work/run.log; cat $$work/time.log; \
	code=$$(cat $$work/exit_code); \
	if [ "$$code" = 1 ]; then echo "equivalence self-test pass, the changed cell was found"; \
	else echo "equivalence self-test FAIL, exit $$code where 1 was due, see $$work/run.log"; exit 1; fi
