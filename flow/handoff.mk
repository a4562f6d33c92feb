# Hand-off of A0 and B0

# Views are read from HANDOFF_FROM. Only build/ has rules that make a missing
# view; any other folder must hold a finished build.
HANDOFF_FROM ?= build
HANDOFF ?= build/handoff
HANDOFF_LEVELS := $(PARTITIONS) pbm
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Items are FILE=SOURCE=STAGE: the name in the hand-off folder, the file it is
# copied from and the stage that wrote it.
handoff_sources = $(foreach item,$(1),$(word 2,$(subst =, ,$(item))))

# views of level $(2) in build folder $(1), netlist and SPEF written by stage $(3)
handoff_views = gds/$(2).gds=$(1)/$(2)/final.gds=stream \
  lef/$(2).lef=$(1)/$(2)/$(2).lef=abstract-ss \
  $(foreach corner,$(HANDOFF_CORNERS),lib/$(2)_$(corner).lib=$(1)/$(2)/$(2)_$(corner).lib=abstract-$(corner)) \
  netlist/$(2).v=$(1)/$(2)/final.v=$(3) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/$(2)_$(corner).spef=$(1)/$(2)/final.spef=$(3))

# The flow extracts once, with the kit's one rule set, so the same SPEF is
# handed over under each corner's name.
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  sdc/$(level).$(mode).sdc=constraints/$(level).$(mode).sdc=source)) \
  sdc/common.sdc=constraints/common.sdc=source sdc/pbm_crossings.sdc=constraints/pbm_crossings.sdc=source

# A0: every level as the flow builds it, and the post-route ECO stage
HANDOFF_ITEMS_a0 := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(HANDOFF_FROM),$(level),final)) \
  $(HANDOFF_SDC) \
  $(foreach script,eco.tcl eco_vt.tcl eco_procs.tcl stub_procs.tcl,eco/$(script)=flow/openroad/$(script)=source) \
  $(foreach nets,$(wildcard eco/*.nets),eco/$(notdir $(nets))=$(nets)=source)
HANDOFF_STAGES_a0 := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FROM)/$(level)/final.odb $(HANDOFF_FROM)/$(level)/abstract.done)

# B0: the partitions from the metal-only stage, the top's own netlist and SPEF
# from A0, and the change lists and patches
HANDOFF_ITEMS_b0 := $(foreach level,$(PARTITIONS),$(call handoff_views,$(HANDOFF_FROM)/b0,$(level),b0_eco)) \
  gds/pbm.gds=$(HANDOFF_FROM)/b0/pbm/final.gds=stream \
  lef/pbm.lef=$(HANDOFF_FROM)/b0/pbm/pbm.lef=abstract-ss \
  $(foreach corner,$(HANDOFF_CORNERS),lib/pbm_$(corner).lib=$(HANDOFF_FROM)/b0/pbm/pbm_$(corner).lib=abstract-$(corner)) \
  netlist/pbm.v=$(HANDOFF_FROM)/pbm/final.v=final \
  $(foreach corner,$(HANDOFF_CORNERS),spef/pbm_$(corner).spef=$(HANDOFF_FROM)/pbm/final.spef=final) \
  $(HANDOFF_SDC) \
  $(foreach script,b0_eco.tcl b0_route.tcl b0_access.py b0_check.tcl wire_procs.tcl,eco/$(script)=flow/openroad/$(script)=source) \
  $(foreach file,$(wildcard eco/b0_*.tcl eco/b0_*.patch),eco/$(notdir $(file))=$(file)=source)
HANDOFF_STAGES_b0 := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FROM)/b0/$(level)/final.odb $(HANDOFF_FROM)/b0/$(level)/abstract.done) \
  $(HANDOFF_FROM)/pbm/final.odb

.PHONY: handoff handoff-a0 handoff-b0
handoff: handoff-a0 handoff-b0

# Gather each revision anew whenever a stage or source is newer than its manifest.
define handoff_rule
handoff-$(1): $(HANDOFF)/$(1)/manifest.tsv

$(HANDOFF)/$(1)/manifest.tsv: $(HANDOFF_STAGES_$(1)) $(call handoff_sources,$(HANDOFF_ITEMS_$(1))) scripts/handoff.py
	@echo "handoff: gathering $(1) from $(HANDOFF_FROM)"
	@$(PYTHON) scripts/handoff.py $(HANDOFF)/$(1) $(HANDOFF_ITEMS_$(1))
endef
$(foreach revision,a0 b0,$(eval $(call handoff_rule,$(revision))))

# A stage writes the netlist, SPEF and views beside the file that make tracks.
# Such a file is remade through its stage when the stage is stale, and a file
# missing beside an up-to-date stage stops the hand-off by name.
define handoff_beside
$(1): | $(2)
	@test -f $$@ || { echo "handoff: FAIL: $$@ is missing beside $(2); remove $(2) to run its stage again"; exit 1; }
endef
$(foreach stage,$(addprefix $(HANDOFF_FROM)/,$(HANDOFF_LEVELS) $(addprefix b0/,$(PARTITIONS))),\
  $(foreach view,final.v final.spef,$(eval $(call handoff_beside,$(stage)/$(view),$(stage)/final.odb))))
$(foreach stage,$(addprefix $(HANDOFF_FROM)/,$(HANDOFF_LEVELS) $(addprefix b0/,$(HANDOFF_LEVELS))),\
  $(foreach view,$(notdir $(stage)).lef $(foreach corner,$(HANDOFF_CORNERS),$(notdir $(stage))_$(corner).lib),\
    $(eval $(call handoff_beside,$(stage)/$(view),$(stage)/abstract.done))))

# The top's stream merges the partitions' streams, so it follows them.
build/pbm/final.gds: $(foreach level,$(PARTITIONS),build/$(level)/final.gds)

# B0 partitions' abstract and timing views, one corner a session as for A0
$(foreach level,$(B0_ECO_LEVELS),build/b0/$(level)/abstract.done): build/%/abstract.done: build/%/final.odb build/stamps/abstract.tcl.hash
	for corner in $(HANDOFF_CORNERS); do \
	  $(partition_env) CORNERS=$$corner STAGE_THREADS=4 $(OPENROAD) -exit -no_init -no_splash -threads 4 \
	    -log build/$*/logs/abstract_$$corner.log flow/openroad/abstract.tcl || exit 1; \
	done
	touch $@

# The B0 top is A0's top layout over the B0 partitions: flow/openroad/b0_top.tcl
# reads A0's top DEF over the B0 partitions' abstracts and writes its database.
# A0's layout fits B0 only while the B0 abstracts equal A0's, so a difference
# stops here.
b0_top_db = mkdir -p $(dir $@)logs && VIEWS_pbm_bank=$(1) VIEWS_pbm_tally=$(2) A0_DEF=build/pbm/final.def OUT_ODB=$@ \
  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(dir $@)logs/b0_top.log flow/openroad/b0_top.tcl
build/b0/pbm/final.odb: build/pbm/final.odb build/stamps/b0_top.tcl.hash $(foreach level,$(PARTITIONS),build/$(level)/abstract.done build/b0/$(level)/abstract.done)
	@for level in $(PARTITIONS); do \
	  cmp -s build/$$level/$$level.lef build/b0/$$level/$$level.lef \
	    || { echo "handoff: FAIL: the B0 abstract of $$level differs from A0's, so A0's top layout does not fit B0"; exit 1; }; \
	done
	mkdir -p build/b0/pbm/logs
	cp build/pbm/final.def build/pbm/final.spef build/b0/pbm/
	$(call b0_top_db,build/b0/pbm_bank,build/b0/pbm_tally)

# stream the B0 top with the B0 partitions' LEF and GDS
build/b0/pbm/klayout.lyt: gds_lefs_pbm = $(foreach level,$(PARTITIONS),build/b0/$(level)/$(level).lef)
build/b0/pbm/final.gds: gds_inputs_pbm = $(KIT_GDS) $(foreach level,$(PARTITIONS),build/b0/$(level)/final.gds)
build/b0/pbm/final.gds: $(foreach level,$(PARTITIONS),build/b0/$(level)/final.gds)

# the B0 top's timing views over the B0 partitions' views
build/b0/pbm/abstract.done: build/b0/pbm/final.odb build/stamps/abstract.tcl.hash
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=pbm OUT_DIR=build/b0/pbm SDC_FUNC=constraints/pbm.func.sdc FLOW_HOME=$(FLOW_HOME) \
	    VIEWS_pbm_bank=build/b0/pbm_bank VIEWS_pbm_tally=build/b0/pbm_tally CORNERS=$$corner STAGE_THREADS=4 \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 -log build/b0/pbm/logs/abstract_$$corner.log flow/openroad/abstract.tcl \
	    || exit 1; \
	done
	touch $@

# B0 without the bank change (B0_BANK=a0): A0's top layout over the A0 banks
# and the B0 tally, in build/b0_bank_a0/pbm.
build/b0_bank_a0/pbm/final.odb: build/pbm/final.odb build/stamps/b0_top.tcl.hash build/pbm_tally/abstract.done build/b0/pbm_tally/abstract.done
	@cmp -s build/pbm_tally/pbm_tally.lef build/b0/pbm_tally/pbm_tally.lef \
	  || { echo "handoff: FAIL: the B0 abstract of pbm_tally differs from A0's, so A0's top layout does not fit B0"; exit 1; }
	mkdir -p build/b0_bank_a0/pbm/logs
	cp build/pbm/final.def build/pbm/final.spef build/b0_bank_a0/pbm/
	$(call b0_top_db,build/pbm_bank,build/b0/pbm_tally)
build/b0_bank_a0/pbm/klayout.lyt: gds_lefs_pbm = build/pbm_bank/pbm_bank.lef build/b0/pbm_tally/pbm_tally.lef
build/b0_bank_a0/pbm/final.gds: gds_inputs_pbm = $(KIT_GDS) build/pbm_bank/final.gds build/b0/pbm_tally/final.gds
build/b0_bank_a0/pbm/final.gds: build/pbm_bank/final.gds build/b0/pbm_tally/final.gds

# its synthesis from the copy patched without the bank change, by make with
# B0_BANK=a0, which has the rule itself
ifneq ($(B0_VARIANT),b0_bank_a0)
.PHONY: build/b0_bank_a0/pbm/synth.v
build/b0_bank_a0/pbm/synth.v:
	$(MAKE) B0_BANK=a0 b0-synth
endif

# hand-off of stand-in files, whole and then without one SPEF
.PHONY: handoff-case
check-cases: handoff-case
handoff-case:
	@$(PYTHON) tests/cases/handoff_missing.py build/cases/handoff
