# Project checks beside the sign-off command

CHECK_LEVELS := pbm_bank pbm_tally pbm

# database stage to check; final reads the flow's final.v for the simulations
CHECK_STAGE ?= final
check_netlist = $(if $(filter final,$(CHECK_STAGE)),build/$(1)/final.v,build/$(1)/$(CHECK_STAGE).odb)
check_partitions_pbm = --partition pbm_bank=$(call check_netlist,pbm_bank) --partition pbm_tally=$(call check_netlist,pbm_tally)

CHECK_TARGETS := $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-reset-$(level) check-spares-$(level) check-outline-$(level))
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
	$(PYTHON) scripts/check_spares.py build/$(1)/$(CHECK_STAGE).odb

check-outline-$(1):
	$(PYTHON) scripts/check_outline.py build/$(1)/$(CHECK_STAGE).odb
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_rules,$(level))))

# Run each check on its bad input. Each must fail, and for the reason given,
# so that a crash or a missing tool does not count as the expected failure.
CHECK_CASES := \
  "scan_shift.py pbm_bank tests/cases/check_scan_enable_tied.v --out build/cases/scan_enable_tied|chain 1: .* bits wrong" \
  "reset_four_state.py pbm_bank tests/cases/check_reset_missing.v --out build/cases/reset_missing|res_valid is x" \
  "check_spares.py tests/cases/check_spares_sparse.def|FAIL: 1 tiled squares without every spare kind" \
  "check_outline.py tests/cases/check_outline_sliver.def|FAIL: 2.000 um sliver between the backs"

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
	@echo "check-cases: PASS: every check failed its bad input"

# B0 against A0 on M1 and every layer under it
XOR_LEVELS := $(B0_ECO_LEVELS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: xor-check xor-check-case $(foreach level,$(XOR_LEVELS),xor-check-$(level))

xor-check: $(foreach level,$(XOR_LEVELS),xor-check-$(level))

define xor_rules
xor-check-$(1): build/$(1)/final.gds build/b0/$(1)/final.gds
	@mkdir -p build/b0/$(1)/reports
	$(KLAYOUT_PYTHON) scripts/xor_base_layers.py build/$(1)/final.gds build/b0/$(1)/final.gds \
	  --out build/b0/$(1)/reports/xor_base.gds > build/b0/$(1)/reports/xor_base.log 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|PASS|FAIL)' build/b0/$(1)/reports/xor_base.log; exit $$$$status
endef
$(foreach level,$(XOR_LEVELS),$(eval $(call xor_rules,$(level))))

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
	@echo "xor-check-case: PASS: the XOR passed the V1 and M2 change and failed the moved M1 rail"
