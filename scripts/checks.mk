# Project checks beside the sign-off command

CHECK_LEVELS := pbm_bank pbm_tally pbm

# database stage to check; final reads the flow's final.v for the simulations
CHECK_STAGE ?= final
check_netlist = $(if $(filter final,$(CHECK_STAGE)),build/$(1)/final.v,build/$(1)/$(CHECK_STAGE).odb)
check_partitions_pbm = --partition pbm_bank=$(call check_netlist,pbm_bank) --partition pbm_tally=$(call check_netlist,pbm_tally)

CHECK_TARGETS := $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-reset-$(level) check-spares-$(level) check-outline-$(level)) \
  check-ir-sum check-ir-spread $(foreach level,$(PARTITIONS),check-b0-slack-$(level))
.PHONY: checks check-cases $(CHECK_TARGETS)

checks: $(CHECK_TARGETS)

# Scan shift through every chain, the top with its partitions' netlists, the
# four-state reset from X and from all ones, the spares and the outline. The
# rules are written out for each level, since make skips pattern rules for
# phony targets.
define check_rules
check-scan-$(1):
	$(PYTHON) scripts/scan_shift.py $(1) $(call check_netlist,$(1)) $(check_partitions_$(1)) --out build/$(1)/checks/scan_shift

check-reset-$(1):
	$(PYTHON) scripts/reset_four_state.py $(1) $(call check_netlist,$(1)) $(check_partitions_$(1)) --out build/$(1)/checks/reset_four_state

check-spares-$(1):
	$(PYTHON) scripts/check_spares.py build/$(1)/$(CHECK_STAGE).odb $(if $(filter 5_route 5_eco final,$(CHECK_STAGE)),--routed)

check-outline-$(1):
	$(PYTHON) scripts/check_outline.py build/$(1)/$(CHECK_STAGE).odb
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_rules,$(level))))

# Add the top's static IR drop to the worst partition's on each rail, from the
# sign-off runs of every level, since the command judges each level alone.
check-ir-sum:
	$(PYTHON) scripts/ir_sum.py --top build/signoff/pbm $(foreach level,$(PARTITIONS),--partition build/signoff/$(level))

# Solve the top's drop in ngspice with each partition's power spread over its
# M6 supply pins. It stands in for the command's ir check at the top, which
# puts a partition's whole current at one node (signoff/pending).
check-ir-spread:
	$(PYTHON) scripts/ir_spread.py build/pbm/final.odb --top build/signoff/pbm \
	  $(foreach level,$(PARTITIONS),--partition build/signoff/$(level)) --out build/pbm/checks/ir_spread

# Setup slack of the B0 stages on the routed partitions, at least 300 ps so
# that two gate levels on spares fit in a metal-only change.
define b0_slack_rule
check-b0-slack-$(1):
	@mkdir -p build/$(1)/checks
	LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash scripts/b0_slack.tcl \
	  > build/$(1)/checks/b0_slack.log 2>&1; status=$$$$?; grep -E '^(FIGURE|PASS|FAIL)' build/$(1)/checks/b0_slack.log; exit $$$$status
endef
$(foreach level,$(PARTITIONS),$(eval $(call b0_slack_rule,$(level))))

# Run each check on its bad input. Each must fail, and for the reason given,
# so that a crash or a missing tool does not count as the expected failure.
CHECK_CASES := \
  "scan_shift.py pbm_bank tests/cases/check_scan_enable_tied.v --out build/cases/scan_enable_tied|chain 1: .* bits wrong" \
  "reset_four_state.py pbm_bank tests/cases/check_reset_missing.v --out build/cases/reset_missing|res_valid is x" \
  "check_spares.py tests/cases/check_spares_sparse.def|FAIL: 1 tiled squares without every spare kind" \
  "check_spares.py tests/cases/check_spares_via.def|FAIL: 1 spare pins without a VIA12" \
  "check_outline.py tests/cases/check_outline_sliver.def|FAIL: 2.000 um sliver between the backs" \
  "ir_sum.py --top tests/cases/ir_sum_over/pbm --partition tests/cases/ir_sum_over/pbm_bank --partition tests/cases/ir_sum_over/pbm_tally|FAIL: VDD: 3.100% from the top's pins" \
  "ir_sum.py --top tests/cases/ir_sum_missing/pbm --partition tests/cases/ir_sum_over/pbm_bank --partition tests/cases/ir_sum_missing/pbm_tally|FAIL: pbm_tally: no drop/VSS item" \
  "ir_spread.py tests/cases/ir_spread_over/pbm.def --lef tests/cases/ir_spread_over/pbm_bank.lef --top tests/cases/ir_spread_over/pbm --partition tests/cases/ir_spread_over/pbm_bank --out build/cases/ir_spread_over|FAIL: VDD: 9.259% (64.81 mV at u_bank0" \
  "ir_spread.py tests/cases/ir_spread_over/pbm.def --lef tests/cases/ir_spread_over/pbm_bank.lef --top tests/cases/ir_spread_over/pbm --partition tests/cases/ir_spread_missing/pbm_bank --out build/cases/ir_spread_missing|FAIL: tests/cases/ir_spread_missing/pbm_bank: the report holds no power check"

check-cases:
	@mkdir -p build/cases
	@for case in $(CHECK_CASES); do \
	  command=$${case%%|*}; expected=$${case#*|}; log=build/cases/$${command%%.py*}.log; \
	  echo "check-cases: $$command"; \
	  if $(PYTHON) scripts/$$command > $$log 2>&1; then \
	    echo "check-cases: FAIL: $$command passed its bad input"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $$log || { tail -n 20 $$log; echo "check-cases: FAIL: $$command did not fail with '$$expected'"; exit 1; }; \
	  grep '^FAIL' $$log | sed 's/^/  /'; \
	done
	@echo "check-cases: b0_slack.tcl on the bank with a 0.6 ns clock"
	@if LEVEL=pbm_bank B0_SDC=tests/cases/b0_slack_fast.sdc FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash \
	    scripts/b0_slack.tcl > build/cases/b0_slack.log 2>&1; then \
	  echo "check-cases: FAIL: b0_slack.tcl passed its bad input"; exit 1; \
	fi
	@grep -q 'FAIL: B0 stage slack' build/cases/b0_slack.log || { tail -n 20 build/cases/b0_slack.log; exit 1; }
	@grep '^FAIL' build/cases/b0_slack.log | sed 's/^/  /'
	@echo "check-cases: PASS: every check failed its bad input"

# B0 against A0 on M1 and every layer under it. The top XORs each partition
# in its own cell and the rest of the die without them, since a flat XOR of
# the whole die did not end in 25 minutes; B0 without the bank change is the
# top of build/b0_bank_a0.
XOR_LEVELS := $(B0_ECO_LEVELS) pbm
XOR_BLOCKS_pbm := $(foreach level,$(PARTITIONS),--blocks $(level))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: xor-check xor-check-case $(foreach level,$(XOR_LEVELS),xor-check-$(level)) xor-check-pbm-b0_bank_a0

xor-check: $(foreach level,$(XOR_LEVELS),xor-check-$(level)) xor-check-pbm-b0_bank_a0

define xor_rules
xor-check-$(1)$(3): build/$(1)/final.gds build/$(2)/$(1)/final.gds
	@mkdir -p build/$(2)/$(1)/reports
	$(KLAYOUT_PYTHON) scripts/xor_base_layers.py $(XOR_BLOCKS_$(1)) build/$(1)/final.gds build/$(2)/$(1)/final.gds \
	  --out build/$(2)/$(1)/reports/xor_base.gds > build/$(2)/$(1)/reports/xor_base.log 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|PASS|FAIL)' build/$(2)/$(1)/reports/xor_base.log; exit $$$$status
endef
$(foreach level,$(XOR_LEVELS),$(eval $(call xor_rules,$(level),b0,)))
$(eval $(call xor_rules,pbm,b0_bank_a0,-b0_bank_a0))

# Pass on a B0 stream that differs on V1 and M2 only, and fail on one with an
# M1 rail moved, for that reason.
check-cases: xor-check-case

xor-check-case:
	@mkdir -p build/cases
	@$(KLAYOUT_PYTHON) tests/cases/xor_streams.py build/cases/xor
	@echo "xor-check-case: b0_upper.gds"
	@$(KLAYOUT_PYTHON) scripts/xor_base_layers.py build/cases/xor/a0.gds build/cases/xor/b0_upper.gds \
	  > build/cases/xor_upper.log 2>&1 || { tail -n 20 build/cases/xor_upper.log; \
	  echo "xor-check-case: FAIL: a change on V1 and M2 only failed the XOR"; exit 1; }
	@echo "xor-check-case: b0_moved_m1.gds"
	@if $(KLAYOUT_PYTHON) scripts/xor_base_layers.py build/cases/xor/a0.gds build/cases/xor/b0_moved_m1.gds \
	    > build/cases/xor_moved_m1.log 2>&1; then \
	  echo "xor-check-case: FAIL: a moved M1 rail passed the XOR"; exit 1; \
	fi
	@grep -q 'FAIL: M1/drawing 19/0 differs: 2 XOR polygons' build/cases/xor_moved_m1.log \
	  || { tail -n 20 build/cases/xor_moved_m1.log; echo "xor-check-case: FAIL: not failed for the moved M1 rail"; exit 1; }
	@grep '^FAIL' build/cases/xor_moved_m1.log | sed 's/^/  /'
	@echo "xor-check-case: b0_moved_m1.gds with the NAND2 cell as a block"
	@if $(KLAYOUT_PYTHON) scripts/xor_base_layers.py --blocks NAND2x1_ASAP7_75t_R build/cases/xor/a0.gds \
	    build/cases/xor/b0_moved_m1.gds > build/cases/xor_moved_m1_blocks.log 2>&1; then \
	  echo "xor-check-case: FAIL: a moved M1 rail passed the XOR with a block"; exit 1; \
	fi
	@grep -q 'FAIL: M1/drawing 19/0 differs: 2 XOR polygons' build/cases/xor_moved_m1_blocks.log \
	  || { tail -n 20 build/cases/xor_moved_m1_blocks.log; echo "xor-check-case: FAIL: not failed for the moved M1 rail"; exit 1; }
	@echo "xor-check-case: PASS: the XOR passed the V1 and M2 change and failed the moved M1 rail, flat and with a block"
