# Project checks beside the sign-off command

CHECK_LEVELS := pbm_bank pbm_tally pbm

# database stage to check; final reads the flow's final.v for the simulations
CHECK_STAGE ?= final
check_netlist = $(if $(filter final,$(CHECK_STAGE)),build/$(1)/final.v,build/$(1)/$(CHECK_STAGE).odb)
check_partitions_pbm = --partition pbm_bank=$(call check_netlist,pbm_bank) --partition pbm_tally=$(call check_netlist,pbm_tally)

.PHONY: checks check-cases $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-reset-$(level) check-spares-$(level) check-outline-$(level))

checks: $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-reset-$(level) check-spares-$(level) check-outline-$(level))

# scan shift through every chain, the top with its partitions' netlists
check-scan-%:
	$(PYTHON) scripts/scan_shift.py $* $(call check_netlist,$*) $(check_partitions_$*) --out build/$*/checks/scan_shift

# four-state reset from X and from all ones
check-reset-%:
	$(PYTHON) scripts/reset_four_state.py $* $(call check_netlist,$*) $(check_partitions_$*) --out build/$*/checks/reset_four_state

check-spares-%:
	$(PYTHON) scripts/check_spares.py build/$*/$(CHECK_STAGE).odb

check-outline-%:
	$(PYTHON) scripts/check_outline.py build/$*/$(CHECK_STAGE).odb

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
