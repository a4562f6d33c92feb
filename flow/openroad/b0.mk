# B0 metal-only revision of the partitions

# Each B0 database starts from its level's signed-off A0 database and the
# change list in eco/. The views and the stream follow the A0 rules.
B0_ECO_LEVELS := pbm_bank pbm_tally
B0_ECO_THREADS := 4

.PRECIOUS: $(foreach level,$(B0_ECO_LEVELS),build/b0/$(level)/final.odb)
$(foreach level,$(B0_ECO_LEVELS),build/b0/$(level)/final.odb): build/b0/%/final.odb: build/%/final.odb \
    build/stamps/eco/b0_%.tcl.hash build/stamps/b0_eco.tcl.hash build/stamps/b0_route.tcl.hash build/stamps/b0_access.py.hash \
    build/stamps/b0_check.tcl.hash build/stamps/wire_procs.tcl.hash build/stamps/stub_procs.tcl.hash \
    build/stamps/settings.tcl.hash build/stamps/libraries.tcl.hash
	mkdir -p build/b0/$*/logs
	LEVEL=$* A0_DIR=build/$* OUT_DIR=build/b0/$* SDC_FUNC=constraints/$*.func.sdc FLOW_HOME=$(FLOW_HOME) \
	  STAGE_THREADS=$(B0_ECO_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(B0_ECO_THREADS) \
	  -log build/b0/$*/logs/b0_eco.log flow/openroad/b0_eco.tcl > build/b0/$*/logs/b0_eco.out 2>&1 \
	  || { tail -n 30 build/b0/$*/logs/b0_eco.out; exit 1; }
	@grep -E '^FIGURE' build/b0/$*/logs/b0_eco.log

# the change lists by content, as the flow scripts
.PRECIOUS: build/stamps/eco/%.hash
build/stamps/eco/%.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ eco/$*

.PHONY: b0-layout
b0-layout: $(foreach level,$(B0_ECO_LEVELS),build/b0/$(level)/final.gds)
