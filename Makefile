# Edson-PBM build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

# tools and kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 4
PYTHON := python3
export FLOW_HOME PLATFORM_DIR THREADS
export TMPDIR := /tmp
export OMP_NUM_THREADS := $(THREADS)

# Give the tools a home of their own when none is set, since some write caches there.
ifeq ($(strip $(HOME)),)
export HOME := $(CURDIR)/build/home
$(shell mkdir -p build/home)
endif

# levels
LEVELS := pbm_bank pbm_tally pbm
PARTITIONS := pbm_bank pbm_tally
BLACKBOXES_pbm := $(PARTITIONS)

# synthesis
SYNTH_VT := LVT RVT
SYNTH_FLOP_VT := LVT
SYNTH_PERIOD_PS := 888.8
SYNTH_FAST_PS := 250
BANK_CELLS := $(shell sed -n 's/.*localparam int BANK_CELLS = \([0-9]*\);.*/\1/p' rtl/pbm_pkg.sv)
TRIAL_SIZES := 1536 2560
SYNTH_SETTINGS = $(PLATFORM_DIR) $(SYNTH_VT) $(SYNTH_FLOP_VT) $(SYNTH_PERIOD_PS) $(SYNTH_FAST_PS) $(BLACKBOXES_$(2))

.PHONY: all synth trial bench place early ci signoff clean FORCE
FORCE:

all: synth

synth: $(foreach level,$(LEVELS),build/$(level)/cells.txt)

# Synthesize level $(2) into folder $(1) with package $(3). The stamp covers the
# sources that the last run read, or every RTL file before the first run.
define synth_rule
$(1)/$(2)/synth.hash: FORCE $(filter build/%,$(3))
	@$(PYTHON) scripts/stamp.py $$@ flow/yosys/synth.tcl $(3) --listed $(1)/$(2)/synth.files \
	  --otherwise 'rtl/*.sv' --text "$(call SYNTH_SETTINGS,$(1),$(2))"

$(1)/$(2)/synth.v: $(1)/$(2)/synth.hash
	@echo "synth: $(2) into $(1)/$(2)"
	@SYNTH_TOP=$(2) SYNTH_OUT=$(1)/$(2) SYNTH_PACKAGE=$(3) SYNTH_BLACKBOXES="$(BLACKBOXES_$(2))" \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_FLOP_VT=$(SYNTH_FLOP_VT) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_FAST_PS=$(SYNTH_FAST_PS) \
	  yosys -q -c flow/yosys/synth.tcl -l $(1)/$(2)/synth.log > /dev/null \
	  || { tail -20 $(1)/$(2)/synth.log; exit 1; }
	@$(PYTHON) scripts/stamp.py $(1)/$(2)/synth.hash flow/yosys/synth.tcl $(3) --listed $(1)/$(2)/synth.files \
	  --text "$(call SYNTH_SETTINGS,$(1),$(2))" 2> /dev/null
	@touch $$@
	@echo "synth: $(2): $$$$(grep -c '^Warning' $(1)/$(2)/synth_check.txt) warnings in $(1)/$(2)/synth_check.txt"

$(1)/$(2)/cells.txt: $(1)/$(2)/synth.v
	@$(PYTHON) scripts/cell_count.py summary $(1)/$(2)/synth_stat.txt $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rule,build,$(level),rtl/pbm_pkg.sv)))

# trial synthesis at both ends of the accepted BANK_CELLS range
$(foreach size,$(TRIAL_SIZES),$(foreach level,$(LEVELS),\
  $(eval $(call synth_rule,build/trial/$(size),$(level),build/trial/$(size)/pbm_pkg.sv))))

build/trial/%/pbm_pkg.sv: FORCE
	@mkdir -p $(@D)
	@sed 's/localparam int BANK_CELLS = [0-9]*;/localparam int BANK_CELLS = $*;/' rtl/pbm_pkg.sv > $@.new
	@grep -q 'BANK_CELLS = $*;' $@.new || { echo "trial: BANK_CELLS not found in rtl/pbm_pkg.sv"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

trial: build/trial/cells.txt

build/trial/cells.txt: $(foreach level,$(LEVELS),build/$(level)/synth.v \
    $(foreach size,$(TRIAL_SIZES),build/trial/$(size)/$(level)/synth.v))
	@$(PYTHON) scripts/cell_count.py table $@ $(BANK_CELLS)=build $(foreach size,$(TRIAL_SIZES),$(size)=build/trial/$(size))

# testbench, built from the top's design file
DESIGN := designs/pbm.json
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join($(1)))')
BENCH_TOP := $(call design_field,[d["bench"]["top"]])
BENCH_FILES := $(call design_field,d["files"] + ["tests/models/ICGx1_ASAP7_75t_R.sv"] + d["bench"]["files"])
BENCH_RUNS := $(call design_field,d["bench"]["plusargs"])
BENCH_PERIOD := $(call design_field,[str(d["clocks"][0]["period_ns"])])
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP)

build/testbench/bench.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(DESIGN) $(BENCH_FILES) --text "$(VERILATOR_FLAGS)"

build/testbench/V$(BENCH_TOP): build/testbench/bench.hash
	@echo "bench: building $(BENCH_TOP)"
	@rm -rf build/testbench/obj
	@verilator $(VERILATOR_FLAGS) -Mdir build/testbench/obj -o ../V$(BENCH_TOP) $(BENCH_FILES) \
	  > build/testbench/build.log 2>&1 || { tail -30 build/testbench/build.log; exit 1; }

bench: build/testbench/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=build/testbench/$${run#+}.log; \
	  timeout 120 build/testbench/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD) +verilator+quiet > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "bench: $$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# unit testbenches of the partitions and the ring node, and the top's link check
json_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
ICG_MODEL := tests/models/ICGx1_ASAP7_75t_R.sv
UNIT_FILES_pbm_bank_tb := $(call json_files,designs/pbm_bank.json) $(ICG_MODEL) tests/unit/pbm_bank_tb.sv
UNIT_FILES_pbm_tally_tb := $(call json_files,designs/pbm_tally.json) $(ICG_MODEL) tests/unit/pbm_tally_tb.sv
UNIT_FILES_pbm_mgmt_tb := rtl/pbm_pkg.sv rtl/pbm_icg.sv rtl/pbm_sync.sv rtl/pbm_reset_sync.sv \
  $(wildcard rtl/pbm_mgmt*.sv) $(ICG_MODEL) tests/unit/pbm_mgmt_tb.sv
UNIT_FILES_top_link_visibility_tb := $(call json_files,designs/pbm.json) $(ICG_MODEL) tests/cases/top_link_visibility_tb.sv
UNIT_TESTS := pbm_bank_tb pbm_tally_tb pbm_mgmt_tb top_link_visibility_tb

.PRECIOUS: build/unit/%.hash
build/unit/%.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(UNIT_FILES_$*) --text "$(VERILATOR_FLAGS)"

build/unit/V%: build/unit/%.hash
	@echo "unit: building $*"
	@rm -rf build/unit/obj_$*
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module $* \
	  -Mdir build/unit/obj_$* -o ../V$* $(UNIT_FILES_$*) > build/unit/$*.build.log 2>&1 \
	  || { tail -30 build/unit/$*.build.log; exit 1; }

.PHONY: unit
unit: $(foreach test,$(UNIT_TESTS),build/unit/V$(test))
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  timeout 300 build/unit/V$$test +verilator+quiet > build/unit/$$test.log 2>&1; \
	  last=$$(grep -E '^(PASS|FAIL)' build/unit/$$test.log | tail -n 1); \
	  echo "unit: $$test: $${last:-no verdict}"; \
	  case "$$last" in PASS*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# placement, floorplan check and the later stages come from the physical flow
include flow/openroad/rules.mk
include flow/openroad/b0.mk
include scripts/checks.mk
include eco/b0.mk
include flow/handoff.mk

place: $(foreach level,$(PARTITIONS),build/$(level)/3_place.odb)

# constraints and taps on each level, from its placed database where there is one
early: synth
	@for level in $(LEVELS); do \
	  input=build/$$level/synth.v; \
	  [ -f build/$$level/3_place.odb ] && input=build/$$level/3_place.odb; \
	  echo "early: $$level on $$input"; \
	  signoff run signoff/$$level.toml --early $$input || exit 1; \
	done

# CI: the sign-off command's bench and mutants beside the main partition's flow
# through placement, then --early on every level and the floorplan check
.PHONY: ci-function ci-flow
ci:
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) unit
	@echo "ci: passed"

ci-function:
	@mkdir -p build/ci
	signoff run signoff/pbm.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function > build/ci/function.log 2>&1; \
	  status=$$?; tail -n 25 build/ci/function.log; exit $$status

ci-flow: build/pbm_bank/3_place.odb build/pbm_tally/synth.v build/pbm/synth.v
	@mkdir -p build/ci
	@for run in pbm_bank:build/pbm_bank/3_place.odb pbm_tally:build/pbm_tally/synth.v pbm:build/pbm/synth.v; do \
	  level=$${run%%:*}; input=$${run#*:}; \
	  echo "early: $$level on $$input"; \
	  signoff run signoff/$$level.toml --early $$input --out build/ci/early_$$level > build/ci/early_$$level.log 2>&1; \
	  status=$$?; tail -n 1 build/ci/early_$$level.log; \
	  [ $$status -eq 0 ] || { tail -n 30 build/ci/early_$$level.log; exit 1; }; \
	done
	LEVEL=pbm_bank OUT_DIR=build/pbm_bank DB=build/pbm_bank/3_place.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > build/ci/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|chain|utilization)' build/ci/floorplan_check.log; exit $$status

# Sign-off: every level of both revisions to GDS, the command on each, then the
# project's own scripts. Each level's run writes build/signoff/LEVEL, which flat
# timing reads. B0's levels start from A0's signed-off databases and read the
# patched sources' synthesis.
SIGNOFF_JOBS := 4
SIGNOFF_RUNS := $(foreach level,$(LEVELS),build/signoff/$(level).done build/signoff/$(level)_b0.done)
CLOCK_INSERTION_PS := 300
CLOCK_INSERTION_TOLERANCE_PS := 15
CLOCK_SKEW_PS := 80

build/signoff/pbm_bank.done: build/pbm_bank/final.gds
build/signoff/pbm_tally.done: build/pbm_tally/final.gds
build/signoff/pbm.done: build/pbm/final.gds build/signoff/pbm_bank.done build/signoff/pbm_tally.done
build/signoff/pbm_bank_b0.done: build/b0/pbm_bank/final.gds build/b0/pbm_bank/synth.v build/signoff/pbm_bank.done
build/signoff/pbm_tally_b0.done: build/b0/pbm_tally/final.gds build/b0/pbm_tally/synth.v build/signoff/pbm_tally.done
build/signoff/pbm_b0.done: build/b0/pbm/final.gds build/b0/pbm/synth.v \
  build/signoff/pbm_bank_b0.done build/signoff/pbm_tally_b0.done
# B0 without the bank change: the top's function, equivalence, frozen and
# timing checks (signoff/pbm_b0.toml with revision b0_bank_a0)
build/signoff/pbm_b0_bank_a0.done: build/b0_bank_a0/pbm/final.gds build/b0_bank_a0/pbm/synth.v \
  build/signoff/pbm_bank.done build/signoff/pbm_tally_b0.done
	signoff run signoff/pbm_b0.toml -D revision=b0_bank_a0 --only function,equiv,frozen,timing -j $(SIGNOFF_JOBS) \
	  > build/signoff/pbm_b0_bank_a0.log 2>&1; tail -n 40 build/signoff/pbm_b0_bank_a0.log
	@tail -n 1 build/signoff/pbm_b0_bank_a0.log | grep -E 'SIGNOFF PARTIAL' | grep -qv 'failed:'
	@touch $@
SIGNOFF_RUNS += build/signoff/pbm_b0_bank_a0.done

# Each level's run records its figures; a release build runs the release bars
# instead (make -k signoff SIGNOFF_FLAGS=--release), under which nothing may be
# open. A top level's run reads its partitions' reports, not the other top's.
SIGNOFF_FLAGS ?= --record
build/signoff/%.done:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff/$*.log 2>&1; tail -n 40 build/signoff/$*.log
	@tail -n 1 build/signoff/$*.log | grep -qE 'SIGNOFF (PASS|OPEN)'
	@touch $@

.PHONY: own-checks flat-timing clock-trees
# reads the netlists and SPEF of the sign-off runs in build/signoff, and fails
# on a missing one
flat-timing:
	@status=0; for run in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  MODE=$$mode CORNER=$$corner FLOW_HOME=$(FLOW_HOME) sta -exit -no_init scripts/flat_timing.tcl \
	    > build/signoff/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL)' build/signoff/flat_$${mode}_$$corner.log; \
	done; exit $$status

clock-trees: $(foreach level,$(LEVELS),build/$(level)/final.odb)
	@status=0; for level in $(LEVELS); do for corner in ss ff; do \
	  LEVEL=$$level CORNER=$$corner FLOW_HOME=$(FLOW_HOME) SKEW_PS=$(CLOCK_SKEW_PS) \
	    INSERTION_PS=$(CLOCK_INSERTION_PS) INSERTION_TOLERANCE_PS=$(CLOCK_INSERTION_TOLERANCE_PS) \
	    openroad -exit -no_init -no_splash scripts/clock_tree.tcl > build/$$level/reports/clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL)' build/$$level/reports/clock_$$corner.log; \
	done; done; exit $$status

# placed density of the top's corridors
.PHONY: corridors
corridors: build/pbm/3_place.odb
	DB=build/pbm/3_place.odb openroad -exit -no_init -no_splash scripts/check_corridors.tcl > build/pbm/reports/corridors.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)' build/pbm/reports/corridors.log; exit $$status

own-checks: flat-timing clock-trees checks check-cases corridors xor-check

signoff: $(SIGNOFF_RUNS)
	$(MAKE) -k own-checks

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/trial build/testbench build/b0 build/b0_bank_a0 build/b0_on_a0
