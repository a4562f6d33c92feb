# B0 revision: sources, synthesis and testbench

# B0 is A0's frozen RTL and testbench with the patches below, applied to a
# copy under build/. B0_BANK=a0 leaves out the bank arbiter change, which
# gives the A0 banks with the B0 tally in build/b0_bank_a0.
B0_BANK ?= b0
ifeq ($(B0_BANK),b0)
B0_VARIANT := b0
B0_PATCHES := eco/b0_bank_arbiter.patch eco/b0_tally_compare.patch
B0_DIRECTED := reclaim small_queue
else ifeq ($(B0_BANK),a0)
B0_VARIANT := b0_bank_a0
B0_PATCHES := eco/b0_tally_compare.patch
B0_DIRECTED := small_queue
else
$(error B0_BANK must be a0 or b0, not $(B0_BANK))
endif
B0_PATCHES += eco/b0_model.patch eco/b0_bench.patch
# the bank change's directed runs, which fail on A0's banks
ifeq ($(B0_BANK),b0)
B0_PATCHES += eco/b0_bench_reclaim.patch
endif
B0_DIR := build/$(B0_VARIANT)
B0_SOURCES := $(wildcard rtl/*.sv tb/*.sv)

.PHONY: b0-src b0-synth b0-bench b0-directed b0-gates

b0-src: $(B0_DIR)/src/sources.hash

# Copy the frozen sources and patch the copy. patch runs without fuzz, so a
# patch that no longer fits the frozen sources stops the build.
$(B0_DIR)/src.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(B0_SOURCES) $(B0_PATCHES) --text "$(B0_PATCHES)"

$(B0_DIR)/src/sources.hash: $(B0_DIR)/src.hash
	@echo "b0: patching a copy of rtl/ and tb/ into $(B0_DIR)/src"
	@rm -rf $(B0_DIR)/src.new
	@mkdir -p $(B0_DIR)/src.new/rtl $(B0_DIR)/src.new/tb
	@cp $(filter rtl/%,$(B0_SOURCES)) $(B0_DIR)/src.new/rtl/
	@cp $(filter tb/%,$(B0_SOURCES)) $(B0_DIR)/src.new/tb/
	@for patch in $(B0_PATCHES); do \
	  echo "b0: applying $$patch"; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(B0_DIR)/src.new < $$patch || exit 1; \
	done
	@rm -rf $(B0_DIR)/src
	@mv $(B0_DIR)/src.new $(B0_DIR)/src
	@cp $< $@

# Synthesize each level from the patched copy with the project's script,
# which reads rtl/ below its working folder.
B0_LEVELS := pbm_bank pbm_tally pbm
b0-synth: $(foreach level,$(B0_LEVELS),$(B0_DIR)/$(level)/cells.txt)

# Synthesize top $(2) of the patched copy into folder $(1)
define b0_synth_rule
$(1)/$(2)/synth.hash: $(B0_DIR)/src/sources.hash FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/yosys/synth.tcl $(B0_DIR)/src/sources.hash --text "$(call SYNTH_SETTINGS,$(1),$(2))"

$(1)/$(2)/synth.v: $(1)/$(2)/synth.hash
	@echo "synth: $(2) into $(1)/$(2)"
	@cd $(B0_DIR)/src && SYNTH_TOP=$(2) SYNTH_OUT=$(CURDIR)/$(1)/$(2) SYNTH_PACKAGE=rtl/pbm_pkg.sv \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_$(2))" SYNTH_VT="$(SYNTH_VT)" SYNTH_FLOP_VT=$(SYNTH_FLOP_VT) \
	  SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_FAST_PS=$(SYNTH_FAST_PS) \
	  yosys -q -c $(CURDIR)/flow/yosys/synth.tcl -l $(CURDIR)/$(1)/$(2)/synth.log > /dev/null \
	  || { tail -20 $(CURDIR)/$(1)/$(2)/synth.log; exit 1; }
	@touch $$@
	@echo "synth: $(2): $$$$(grep -c '^Warning' $(1)/$(2)/synth_check.txt) warnings in $(1)/$(2)/synth_check.txt"

$(1)/$(2)/cells.txt: $(1)/$(2)/synth.v
	@$(PYTHON) scripts/cell_count.py summary $(1)/$(2)/synth_stat.txt $$@
endef
$(foreach level,$(B0_LEVELS),$(eval $(call b0_synth_rule,$(B0_DIR),$(level))))

# Cells that each change adds. The flow maps the bank arbiter and the tally's
# verdict compare each as a module of its own before it flattens the level, so
# each module synthesized alone is what its partition holds.
B0_GATES_A0 := build/b0_gates
B0_GATE_MODULES := pbm_bank_arbiter pbm_tally_compare
$(foreach module,$(B0_GATE_MODULES),$(eval $(call synth_rule,$(B0_GATES_A0),$(module),rtl/pbm_pkg.sv)))
$(foreach module,$(B0_GATE_MODULES),$(eval $(call b0_synth_rule,$(B0_DIR)/gates,$(module))))

b0-gates: $(foreach module,$(B0_GATE_MODULES),$(B0_GATES_A0)/$(module)/synth.v $(B0_DIR)/gates/$(module)/synth.v)
	@$(PYTHON) scripts/b0_gates.py bank_arbiter $(B0_GATES_A0)/pbm_bank_arbiter/synth_stat.txt $(B0_DIR)/gates/pbm_bank_arbiter/synth_stat.txt
	@$(PYTHON) scripts/b0_gates.py tally_compare $(B0_GATES_A0)/pbm_tally_compare/synth_stat.txt $(B0_DIR)/gates/pbm_tally_compare/synth_stat.txt

# testbench of B0, from its design file
B0_DESIGN := designs/pbm_$(B0_VARIANT).json
b0_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(B0_DESIGN)")); print(" ".join($(1)))')
B0_BENCH_FILES = $(call b0_field,d["files"] + ["$(ICG_MODEL)"] + d["bench"]["files"])
B0_BENCH_RUNS = $(call b0_field,d["bench"]["plusargs"])

$(B0_DIR)/testbench/bench.hash: $(B0_DIR)/src/sources.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $(B0_DESIGN) $(B0_BENCH_FILES) --text "$(VERILATOR_FLAGS)"

$(B0_DIR)/testbench/V$(BENCH_TOP): $(B0_DIR)/testbench/bench.hash
	@echo "bench: building $(BENCH_TOP) of $(B0_VARIANT)"
	@rm -rf $(B0_DIR)/testbench/obj
	@verilator $(VERILATOR_FLAGS) -Mdir $(B0_DIR)/testbench/obj -o ../V$(BENCH_TOP) $(B0_BENCH_FILES) \
	  > $(B0_DIR)/testbench/build.log 2>&1 || { tail -30 $(B0_DIR)/testbench/build.log; exit 1; }

b0-bench: $(B0_DIR)/testbench/V$(BENCH_TOP)
	@failed=0; \
	for run in $(B0_BENCH_RUNS); do \
	  log=$(B0_DIR)/testbench/$${run#+}.log; \
	  timeout 120 $(B0_DIR)/testbench/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD) +verilator+quiet > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "bench: $(B0_VARIANT) $$run: $$last"; \
	  grep '^FIGURE' $$log | grep -v '^FIGURE cycles' | sed 's/^/bench:   /'; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# The B0 testbench around A0's RTL, so that each directed run of B0 is seen
# to fail on A0 and pass on B0
B0_ON_A0 := build/b0_on_a0
B0_ON_A0_FILES = $(patsubst $(B0_DIR)/src/rtl/%,rtl/%,$(B0_BENCH_FILES))

$(B0_ON_A0)/bench.hash: $(B0_DIR)/src/sources.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $(B0_DESIGN) $(B0_ON_A0_FILES) --text "$(VERILATOR_FLAGS)"

$(B0_ON_A0)/V$(BENCH_TOP): $(B0_ON_A0)/bench.hash
	@echo "bench: building $(BENCH_TOP) of $(B0_VARIANT) around the A0 RTL"
	@rm -rf $(B0_ON_A0)/obj
	@verilator $(VERILATOR_FLAGS) -Mdir $(B0_ON_A0)/obj -o ../V$(BENCH_TOP) $(B0_ON_A0_FILES) \
	  > $(B0_ON_A0)/build.log 2>&1 || { tail -30 $(B0_ON_A0)/build.log; exit 1; }

b0-directed: $(B0_DIR)/testbench/V$(BENCH_TOP) $(B0_ON_A0)/V$(BENCH_TOP)
	@failed=0; \
	for run in $(B0_DIRECTED); do \
	  for rtl in a0:$(B0_ON_A0) $(B0_VARIANT):$(B0_DIR)/testbench; do \
	    name=$${rtl%%:*}; folder=$${rtl#*:}; log=$$folder/directed_$$run.log; \
	    timeout 120 $$folder/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) +verilator+quiet > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    echo "directed: $$run on $$name: $$last"; \
	    grep '^FIGURE' $$log | grep -v '^FIGURE cycles' | sed 's/^/directed:   /'; \
	    case "$$name:$$last" in \
	      a0:BENCH\ FAIL*) ;; \
	      a0:*) echo "directed: $$run passed on A0, so it does not tell B0 apart"; failed=1 ;; \
	      *:BENCH\ PASS) ;; \
	      *) failed=1 ;; \
	    esac; \
	  done; \
	done; \
	exit $$failed
