# Partition physical flow through placement

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# both partitions share one height, since the top stacks them in one row
PARTITION_HEIGHT ?= 92
PARTITIONS := pbm_bank pbm_tally

# stage sessions; the stem is the level's build folder below build/
partition_env = LEVEL=$(notdir $*) OUT_DIR=build/$* SYNTH_V=build/$*/synth.v \
  SDC_FUNC=$(or $(SDC_FUNC),constraints/$(notdir $*).func.sdc) \
  PARTITION_HEIGHT=$(PARTITION_HEIGHT) FLOW_HOME=$(FLOW_HOME)
# The tally gets eight threads, since it is three times the bank. Results repeat
# only at a fixed thread count.
STAGE_THREADS_pbm_bank := 4
STAGE_THREADS_pbm_tally := 8
STAGE_THREADS_pbm := 8
partition_stage = mkdir -p build/$*/logs && $(partition_env) STAGE_THREADS=$(STAGE_THREADS_$(notdir $*)) \
  $(OPENROAD) -exit -no_init -no_splash -threads $(STAGE_THREADS_$(notdir $*)) -log build/$*/logs/$(1).log flow/openroad/$(1).tcl

# Each stage depends on a content stamp of its scripts, so that a stage is redone
# when a script's content changes, not its date.
.PRECIOUS: build/stamps/%.hash
build/stamps/%.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/openroad/$*

FLOW_SCRIPTS := build/stamps/settings.tcl.hash build/stamps/libraries.tcl.hash
partition_files = $(foreach level,$(PARTITIONS),build/$(level)/$(1))

$(call partition_files,1_floorplan.odb): build/%/1_floorplan.odb: build/%/synth.v build/stamps/floorplan.tcl.hash $(FLOW_SCRIPTS)
	$(call partition_stage,floorplan)

$(call partition_files,2_pdn.odb): build/%/2_pdn.odb: build/%/1_floorplan.odb build/stamps/pdn.tcl.hash
	$(call partition_stage,pdn)

$(call partition_files,2_scan.odb): build/%/2_scan.odb: build/%/2_pdn.odb build/stamps/scan.tcl.hash build/stamps/scan_procs.tcl.hash
	$(call partition_stage,scan)

$(call partition_files,3_gpl.odb): build/%/3_gpl.odb: build/%/2_scan.odb build/stamps/global_place.tcl.hash build/stamps/repair_procs.tcl.hash
	$(call partition_stage,global_place)

$(call partition_files,3_spares.odb): build/%/3_spares.odb: build/%/3_gpl.odb build/stamps/spares.tcl.hash build/stamps/scan_procs.tcl.hash
	$(call partition_stage,spares)

$(call partition_files,3_place.odb): build/%/3_place.odb: build/%/3_spares.odb build/stamps/place.tcl.hash build/stamps/repair_procs.tcl.hash
	$(call partition_stage,place)

# clock tree, global and detailed routing, fill and extraction
$(call partition_files,4_cts.odb): build/%/4_cts.odb: build/%/3_place.odb build/stamps/cts.tcl.hash build/stamps/repair_procs.tcl.hash
	$(call partition_stage,cts)

$(call partition_files,5_grt.odb): build/%/5_grt.odb: build/%/4_cts.odb build/stamps/grt.tcl.hash build/stamps/repair_procs.tcl.hash
	$(call partition_stage,grt)

$(call partition_files,5_route.odb): build/%/5_route.odb: build/%/5_grt.odb build/stamps/route.tcl.hash
	$(call partition_stage,route)

# Repairs on the routed database: threshold-voltage swaps, port buffers, the
# nets that the level's list in eco/ names for a new route, dead drivers and
# spare output stubs.
# A session that stops on DRT-1231 (a pin without an access point) lists the
# nets to route again in reports/eco_retry.nets and ends with status 3; the
# stage then runs again in a fresh session, at most five times in all. Each
# stopped session's log is kept beside the last.
# $(3) is the round's tag (eco, eco2).
eco_stage = rm -f $(1)/reports/$(3)_retry.nets $(1)/logs/$(3)_stopped_*.log; \
  for attempt in 1 2 3 4 5; do \
    $(2); status=$$?; \
    [ $$status -eq 3 ] || exit $$status; \
    mv $(1)/logs/$(3).log $(1)/logs/$(3)_stopped_$$attempt.log; \
    echo "$(3): session $$attempt stopped on DRT-1231; again with the nets of $(1)/reports/$(3)_retry.nets"; \
  done; exit 1
$(call partition_files,5_eco.odb): build/%/5_eco.odb: build/%/5_route.odb build/stamps/eco.tcl.hash build/stamps/eco_vt.tcl.hash \
    build/stamps/stub_procs.tcl.hash build/stamps/eco_procs.tcl.hash
	@$(call eco_stage,build/$*,$(call partition_stage,eco),eco)
$(foreach level,$(PARTITIONS),$(eval build/$(level)/5_eco.odb: $(wildcard eco/$(level).nets)))

# The ECO stage's second round: the first round's own route (the wires it
# took up beside moved cells) changes paths that its timing had read, so the
# second times the routed first round again and buffers the register pins
# that it left short of hold, routing those nets alone. T12's tally missed
# sign-off's hold by 0.3 ps on an input path that the first round had read
# 17.6 ps clear, whose nets the first round routed again.
$(call partition_files,5_eco2.odb): build/%/5_eco2.odb: build/%/5_eco.odb build/stamps/eco.tcl.hash build/stamps/eco_vt.tcl.hash \
    build/stamps/eco_procs.tcl.hash
	@$(call eco_stage,build/$*,mkdir -p build/$*/logs && $(partition_env) ECO_ROUND=2 STAGE_THREADS=$(STAGE_THREADS_$(notdir $*)) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(STAGE_THREADS_$(notdir $*)) -log build/$*/logs/eco2.log flow/openroad/eco.tcl,eco2)

# The tally's third round, as the top's (eco_sizing.tcl): stronger cells on
# the paths under its setup target, and the drivers of pins over the slew
# limit, scan registers among them. T18's sign-off read one pin at 327.9 ps
# of slew at SS on a lane register's net, which the first round's slew pass
# had listed and could not strengthen. The bank ends at its second round.
build/pbm_tally/5_eco3.odb: build/%/5_eco3.odb: build/%/5_eco2.odb build/stamps/eco.tcl.hash build/stamps/eco_vt.tcl.hash \
    build/stamps/eco_procs.tcl.hash build/stamps/eco_sizing.tcl.hash
	@$(call eco_stage,build/$*,mkdir -p build/$*/logs && $(partition_env) ECO_ROUND=3 STAGE_THREADS=$(STAGE_THREADS_$(notdir $*)) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(STAGE_THREADS_$(notdir $*)) -log build/$*/logs/eco3.log flow/openroad/eco.tcl,eco3)

build/pbm_bank/final.odb: build/%/final.odb: build/%/5_eco2.odb build/stamps/final.tcl.hash build/stamps/stub_procs.tcl.hash
	export FINAL_INPUT=5_eco2; $(call partition_stage,final)
build/pbm_tally/final.odb: build/%/final.odb: build/%/5_eco3.odb build/stamps/final.tcl.hash build/stamps/stub_procs.tcl.hash
	export FINAL_INPUT=5_eco3; $(call partition_stage,final)

# Stream out with the kit's cell GDS and, at the top, the partitions' own. The
# layer map's LEF paths count from the DEF's folder, so it is written there.
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
gds_inputs_pbm_bank := $(KIT_GDS)
gds_inputs_pbm_tally := $(KIT_GDS)
gds_inputs_pbm := $(KIT_GDS) $(foreach level,$(PARTITIONS),build/$(level)/final.gds)
gds_lefs_pbm := $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef)

.PRECIOUS: build/%/klayout.lyt
build/%/klayout.lyt: build/%/final.odb
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(KIT_LEFS) $(gds_lefs_$(notdir $*)) --reference-dir build/$*

build/%/final.gds: build/%/final.odb build/%/klayout.lyt
	cd build/$* && GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(notdir $*) \
	  -rd in_def=final.def -rd in_files="$(foreach file,$(gds_inputs_$(notdir $*)),$(abspath $(file)))" \
	  -rd seal_file= -rd layer_map= -rd out_file=final.tmp.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	mv build/$*/final.tmp.gds $@

$(call partition_files,reports/timing.rpt): build/%/reports/timing.rpt: build/%/3_place.odb build/stamps/report.tcl.hash build/stamps/repair_procs.tcl.hash
	$(call partition_stage,report)

$(call partition_files,place.png): build/%/place.png: build/%/reports/timing.rpt build/stamps/picture.py.hash
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) flow/openroad/picture.py build/$*/3_place.def $@

# floorplan, utilization, Vt and scan checks of a placed partition
$(call partition_files,reports/checks.rpt): build/%/reports/checks.rpt: build/%/reports/timing.rpt scripts/check_util_vt.py scripts/check_floorplan.tcl
	$(PYTHON) scripts/check_util_vt.py build/$*/reports/instances.tsv > $@.tmp || { cat $@.tmp; exit 1; }
	$(partition_env) $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl >> $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: floorplan-check place-pictures
floorplan-check: $(foreach level,$(PARTITIONS),build/$(level)/reports/checks.rpt)
	@cat $^ | grep -E '^(FIGURE|PASS|FAIL)'

place-pictures: $(foreach level,$(PARTITIONS),build/$(level)/place.png)

# keep every stage's database for the next stage and for debugging
.PRECIOUS: $(foreach stage,1_floorplan 2_pdn 2_scan 3_gpl 3_spares 3_place 4_cts 5_grt 5_route 5_eco 5_eco2 final,$(call partition_files,$(stage).odb) build/pbm_tally/5_eco3.odb)

# abstract and timing views for the top, one corner a session
$(call partition_files,abstract.done): build/%/abstract.done: build/%/final.odb build/stamps/abstract.tcl.hash
	for corner in ss tt ff; do \
	  $(partition_env) CORNERS=$$corner STAGE_THREADS=4 $(OPENROAD) -exit -no_init -no_splash -threads 4 \
	    -log build/$*/logs/abstract_$$corner.log flow/openroad/abstract.tcl || exit 1; \
	done
	touch $@

# A content stamp of the partitions' final LEF and Liberty, so that the top is
# rebuilt when a view changes and not when it is only written again.
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
  $(foreach corner,ss tt ff,build/$(level)/$(level)_$(corner).lib))
build/pbm/views.hash: FORCE $(foreach level,$(PARTITIONS),build/$(level)/abstract.done)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(PARTITION_VIEWS)

# top floorplan from the partitions' final views
build/pbm/1_floorplan.odb: build/pbm/synth.v build/stamps/top_floorplan.tcl.hash $(FLOW_SCRIPTS) build/pbm/views.hash
	mkdir -p build/pbm/logs && LEVEL=pbm OUT_DIR=build/pbm SYNTH_V=build/pbm/synth.v FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 -log build/pbm/logs/floorplan.log flow/openroad/top_floorplan.tcl

build/pbm/floorplan.png: build/pbm/1_floorplan.odb build/stamps/picture.py.hash
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) flow/openroad/picture.py build/pbm/1_floorplan.def $@ \
	  $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef)

# top power grid, scan, placement and report
top_env = LEVEL=pbm OUT_DIR=build/pbm SYNTH_V=build/pbm/synth.v SDC_FUNC=constraints/pbm.func.sdc FLOW_HOME=$(FLOW_HOME) STAGE_THREADS=$(STAGE_THREADS_pbm)
top_stage = $(top_env) $(OPENROAD) -exit -no_init -no_splash -threads $(STAGE_THREADS_pbm) -log build/pbm/logs/$(1).log flow/openroad/$(2).tcl

build/pbm/2_pdn.odb: build/pbm/1_floorplan.odb build/stamps/top_pdn.tcl.hash
	$(call top_stage,pdn,top_pdn)

build/pbm/2_scan.odb: build/pbm/2_pdn.odb build/stamps/top_scan.tcl.hash build/stamps/scan_procs.tcl.hash
	$(call top_stage,scan,top_scan)

build/pbm/3_gpl.odb: build/pbm/2_scan.odb build/stamps/top_global_place.tcl.hash build/stamps/top_libraries.tcl.hash
	$(call top_stage,global_place,top_global_place)

build/pbm/3_spares.odb: build/pbm/3_gpl.odb build/stamps/spares.tcl.hash build/stamps/scan_procs.tcl.hash
	$(call top_stage,spares,spares)

build/pbm/3_place.odb: build/pbm/3_spares.odb build/stamps/top_place.tcl.hash
	$(call top_stage,place,top_place)

build/pbm/4_cts.odb: build/pbm/3_place.odb build/stamps/top_cts.tcl.hash build/stamps/clock_procs.tcl.hash build/stamps/repair_procs.tcl.hash
	$(call top_stage,cts,top_cts)

build/pbm/5_grt.odb: build/pbm/4_cts.odb build/stamps/top_grt.tcl.hash build/stamps/clock_procs.tcl.hash build/stamps/repair_procs.tcl.hash
	$(call top_stage,grt,top_grt)

build/pbm/5_route.odb: build/pbm/5_grt.odb build/stamps/route.tcl.hash
	$(call top_stage,route,route)

build/pbm/5_eco.odb: build/pbm/5_route.odb build/stamps/eco.tcl.hash build/stamps/eco_vt.tcl.hash build/stamps/stub_procs.tcl.hash build/stamps/eco_procs.tcl.hash \
    build/stamps/clock_procs.tcl.hash \
    $(wildcard eco/pbm.nets)
	@$(call eco_stage,build/pbm,$(call top_stage,eco,eco),eco)

build/pbm/5_eco2.odb: build/pbm/5_eco.odb build/stamps/eco.tcl.hash build/stamps/eco_vt.tcl.hash build/stamps/eco_procs.tcl.hash
	@$(call eco_stage,build/pbm,ECO_ROUND=2 $(call top_stage,eco2,eco),eco2)

# The top's third round: faster register flavours at the last setup misses,
# stronger cells on the paths still short and on pins over the slew limit
# (eco_sizing.tcl; P13: the credit counter's path at -21.8 ps after its
# register swaps, with three pins at 324.6 ps of slew), and clock pins moved
# off a branch net (P9: the credit counter's path at -1.8 ps, and a
# ring-clock register at 80.5 ps of clock slew at TT).
build/pbm/5_eco3.odb: build/pbm/5_eco2.odb build/stamps/eco.tcl.hash build/stamps/eco_vt.tcl.hash build/stamps/eco_procs.tcl.hash \
    build/stamps/eco_sizing.tcl.hash
	@$(call eco_stage,build/pbm,ECO_ROUND=3 $(call top_stage,eco3,eco),eco3)

build/pbm/final.odb: build/pbm/5_eco3.odb build/stamps/final.tcl.hash build/stamps/stub_procs.tcl.hash
	export FINAL_INPUT=5_eco3; $(call top_stage,final,final)

build/pbm/reports/timing.rpt: build/pbm/3_place.odb build/stamps/report.tcl.hash build/stamps/repair_procs.tcl.hash
	$(call top_stage,report,report)

build/pbm/place.png: build/pbm/reports/timing.rpt build/stamps/picture.py.hash
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) flow/openroad/picture.py build/pbm/3_place.def $@ \
	  $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef)

.PRECIOUS: $(foreach stage,1_floorplan 2_pdn 2_scan 3_gpl 3_spares 3_place 4_cts 5_grt 5_route 5_eco 5_eco2 5_eco3 final,build/pbm/$(stage).odb)

# routed layout pictures
$(call partition_files,final.png): build/%/final.png: build/%/final.odb build/stamps/picture.py.hash
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) flow/openroad/picture.py build/$*/final.def $@

build/pbm/final.png: build/pbm/final.odb build/stamps/picture.py.hash
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) flow/openroad/picture.py build/pbm/final.def $@ \
	  $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef)

# the top's own abstract and timing views, for the hand-off
build/pbm/abstract.done: build/pbm/final.odb build/stamps/abstract.tcl.hash
	for corner in ss tt ff; do \
	  $(top_env) CORNERS=$$corner STAGE_THREADS=4 $(OPENROAD) -exit -no_init -no_splash -threads 4 \
	    -log build/pbm/logs/abstract_$$corner.log flow/openroad/abstract.tcl || exit 1; \
	done
	touch $@

