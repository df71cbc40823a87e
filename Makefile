SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build
RTL ?= $(sort $(wildcard rtl/*.v))
PARTITION := barito_link
TOP := barito_er
LEVELS := $(PARTITION) $(TOP)
MODES := func bist shift

# RELEASE
# This tree is release 2.4, the 125 MHz grade: the RTL of rtl/ and the testbench of tb/, with the reset
# taken at a clock edge. Releases 2.3, 2.1 and 1.2 are built from their own commits (EARLIER RELEASES).
.DEFAULT_GOAL := all

include tools/flow.mk

# RELEASE SOURCES
# A copy of the RTL, model and testbench with the patches of eco/ applied in name order; release 2.x
# has none, so the copy equals the tree. The copy is made again when the content of a source or a
# patch changes.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
SOURCES := $(BUILD)/sources
SOURCE_FILES := $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.svh tb/models/*.v))
DESIGN_RTL := $(addprefix $(SOURCES)/,$(RTL))

$(SOURCES)/stamp: FORCE
	@mkdir -p $(@D)
	@{ sha1sum $(SOURCE_FILES) $(ECO_PATCHES); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  rm -rf $(SOURCES)/rtl $(SOURCES)/model $(SOURCES)/tb && cp -r rtl model tb $(SOURCES)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -N -r - -d $(SOURCES) < $$patch || { echo "$$patch does not apply"; rm -f $@.new; exit 1; }; \
	  done && mv $@.new $@ && echo "sources in $(SOURCES): $(words $(ECO_PATCHES)) patches applied"; fi
sources: $(SOURCES)/stamp

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all FORCE clean sources place layout pictures flat-timing ci-flow $(foreach level,$(LEVELS),synth-$(level) \
        floorplan-$(level) pdn-$(level) global-place-$(level) scan-$(level) place-$(level) cts-$(level) \
        route-$(level) eco-$(level) final-$(level) gds-$(level)) views-$(PARTITION) \
        check-targets check-targets-$(PARTITION) prove-$(PARTITION)

all: place check-targets

-include tools/sim.mk

# STAMPS
# A stage runs again when the content of its scripts, constraints or settings changes, not their dates:
# the stamp is rewritten only when the hash of its inputs differs. $(call stamp,FILES,SECTIONS) takes
# the level's settings sections by their heading, with spaces written as underscores.
define stamp
$(call stamp_of,$*,$(1),$(2))
endef

# $(call stamp_of,LEVEL,FILES,SECTIONS) is the same for a rule whose target names the level itself.
define stamp_of
@mkdir -p $(@D)
@{ sha1sum $(2); \
   $(foreach section,$(3),sed -n '/^# $(subst _, ,$(section))$$/,/^# [A-Z][A-Z ]*$$/p' flow/$(1).tcl;) \
   echo '$(TOOL_VERSIONS)'; } | sha1sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$(RTL) constraints/$*.sdc constraints/$*_flow.sdc tools/synth.tcl tools/flow.mk)
$(BUILD)/%/floorplan.stamp: FORCE
	$(call stamp,flow/common.tcl flow/floorplan_$*.tcl flow/scan_swap.tcl,FLOORPLAN)
$(BUILD)/%/pdn.stamp: FORCE
	$(call stamp,flow/common.tcl flow/pdn_$*.tcl,POWER_GRID)
$(BUILD)/%/global_place.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/global_place.tcl flow/spares.tcl constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING SPARES)
$(BUILD)/%/scan.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/scan_stitch.tcl,SCAN PLACEMENT_AND_ROUTING)
$(BUILD)/%/place.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/place.tcl constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING)
$(BUILD)/%/cts.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/cts.tcl constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING CLOCK_TREE)
$(BUILD)/%/global_route.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/global_route.tcl constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING CLOCK_TREE ROUTING)
$(BUILD)/%/guide_route.stamp: FORCE
	$(call stamp,flow/common.tcl flow/guide_route.tcl,PLACEMENT_AND_ROUTING ROUTING)
$(BUILD)/%/detail_route.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/detail_route.tcl constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING ROUTING)
$(BUILD)/%/repair.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/eco.tcl constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING ROUTING)
$(BUILD)/%/eco.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/eco.tcl $(ECO_LISTS)/$*.txt constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING ROUTING)
$(BUILD)/%/finish.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/finish.tcl constraints/$*.sdc constraints/$*_flow.sdc,FINISH)
$(BUILD)/%/gds.stamp: FORCE
	$(call stamp,flow/gds.py)
$(BUILD)/%/report.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/report.tcl $(foreach mode,$(MODES),constraints/$*_$(mode).sdc) constraints/$*.sdc)
$(BUILD)/%/views.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/abstract.tcl constraints/$*.sdc constraints/$*_func.sdc constraints/$*_shift.sdc)
$(BUILD)/%/picture.stamp: FORCE
	$(call stamp,flow/picture.tcl)
$(BUILD)/flat_timing.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha1sum flow/common.tcl $(LAYOUT_HOOKS) scripts/flat_timing.tcl constraints/$(TOP)*.sdc; echo '$(TOOL_VERSIONS)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
$(BUILD)/%/proof.stamp: FORCE
	$(call stamp,flow/common.tcl flow/proof_netlist.tcl tools/flow.mk)
$(BUILD)/outline.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha1sum flow/outline.tcl; \
	   $(foreach level,$(LEVELS),sed -n '/^# FLOORPLAN$$/,/^# [A-Z][A-Z ]*$$/p' flow/$(level).tcl;) \
	   echo '$(TOOL_VERSIONS)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi

# SYNTHESIS
BLACKBOXES_$(TOP) := $(PARTITION)

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D) && rm -rf $(@D)/stages
	$(call synthesize,$*,$(@D),constraints/$*_flow.sdc,$(BLACKBOXES_$*))
	@cat $(@D)/synth_summary.txt

# OUTLINE
# Both levels are solved together from both netlists.
$(BUILD)/outline.tcl: $(BUILD)/outline.stamp $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
	$(call layout,$(PARTITION),flow/outline.tcl,$(BUILD)/outline.log)
	@cat $(BUILD)/outline.txt

# LAYOUT
# The change lists of the ECO stage. A trial list can be given in another folder, as ECO_LISTS=FOLDER.
ECO_LISTS ?= eco
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/$(PARTITION).lef \
                   $(foreach corner,slow typ fast,$(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).lib)

# The top is laid out against the views of the routed partition.
FLOORPLAN_NEEDS_$(TOP) := $(PARTITION_VIEWS)
FINISH_NEEDS_$(TOP) := $(PARTITION_VIEWS)
REPAIR_NEEDS_$(TOP) := $(BUILD)/$(PARTITION)/$(PARTITION)_slow.lib

.SECONDEXPANSION:
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp $(BUILD)/%/1_synth.v $(BUILD)/outline.tcl $$(FLOORPLAN_NEEDS_$$*)
	$(call layout,$*,flow/floorplan_$*.tcl,$(@D)/2_floorplan.log)
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/pdn.stamp $(BUILD)/%/2_floorplan.odb
	$(call layout,$*,flow/pdn_$*.tcl,$(@D)/3_pdn.log)
$(BUILD)/%/4_gpl.odb: $(BUILD)/%/global_place.stamp $(BUILD)/%/3_pdn.odb
	$(call layout,$*,flow/global_place.tcl,$(@D)/4_gpl.log)
$(BUILD)/%/5_scan.odb: $(BUILD)/%/scan.stamp $(BUILD)/%/4_gpl.odb
	$(call layout,$*,flow/scan_stitch.tcl,$(@D)/5_scan.log)
	@grep '^scan chain' $(@D)/5_scan.log
$(BUILD)/%/6_place.odb: $(BUILD)/%/place.stamp $(BUILD)/%/5_scan.odb
	$(call layout,$*,flow/place.tcl,$(@D)/6_place.log)
$(BUILD)/%/7_cts.odb: $(BUILD)/%/cts.stamp $(BUILD)/%/6_place.odb
	$(call layout,$*,flow/cts.tcl,$(@D)/7_cts.log)
$(BUILD)/%/8_grt.odb: $(BUILD)/%/global_route.stamp $(BUILD)/%/7_cts.odb
	$(call layout,$*,flow/global_route.tcl,$(@D)/8_grt.log)
	@grep -h 'GRT-9010\|GRT-0012' $(@D)/8_grt.log | tail -2
# The guides for detailed routing: OpenROAD's global route where the level's settings ask for it, else
# the layout tool's own.
$(BUILD)/%/reports/8_route.txt: $(BUILD)/%/guide_route.stamp $(BUILD)/%/8_grt.odb
	LEVEL=$* BUILD=$(BUILD)/$* BUILD_ROOT=$(BUILD) openroad -exit -no_splash -threads $(THREADS) flow/guide_route.tcl \
	    > $(BUILD)/$*/8_guides.log 2>&1 || { tail -20 $(BUILD)/$*/8_guides.log; exit 1; }
	@cat $@; grep -h '^global route for guides' $(BUILD)/$*/8_guides.log || true
$(BUILD)/%/9_route.odb: $(BUILD)/%/detail_route.stamp $(BUILD)/%/8_grt.odb $(BUILD)/%/reports/8_route.txt
	$(call layout,$*,flow/detail_route.tcl,$(@D)/9_route.log)
$(BUILD)/%/10_eco_start.odb: $(BUILD)/%/repair.stamp $(BUILD)/%/9_route.odb $$(REPAIR_NEEDS_$$*)
	$(call layout,$*,flow/eco.tcl,$(@D)/10_eco_start.log,ECO_STEP=repair)
	@cat $(@D)/reports/10_eco_start.txt
$(BUILD)/%/10_eco.odb: $(BUILD)/%/eco.stamp $(BUILD)/%/10_eco_start.odb
	$(call layout,$*,flow/eco.tcl,$(@D)/10_eco.log,ECO_STEP=list CHANGES=$(ECO_LISTS)/$*.txt)
	@cat $(@D)/reports/10_eco.txt
$(BUILD)/%/final.odb: $(BUILD)/%/finish.stamp $(BUILD)/%/10_eco.odb $$(FINISH_NEEDS_$$*)
	$(call layout,$*,flow/finish.tcl,$(@D)/final.log)
	@cat $(@D)/reports/final_checks.txt

# REPORTS
# Each mode is timed in a session of its own, at both corners, on the parasitics of its stage.
define report_stage
$$(BUILD)/%/reports/$(1).txt: $$(BUILD)/%/report.stamp $$(BUILD)/%/$(1).odb
	@mkdir -p $$(@D)
	$$(foreach mode,$$(MODES),$$(call layout,$$*,flow/report.tcl,$$(@D)/$(1)_$$(mode).log,STAGE=$(1) MODE=$$(mode)) &&) true
	@cat $$(foreach mode,$$(MODES),$$(@D)/$(1)_$$(mode).rpt) | grep '^$$*' > $$@
	@cat $$@
endef
$(foreach stage,6_place 7_cts 8_grt final,$(eval $(call report_stage,$(stage))))

# GDS
# KLayout streams the DEF with the kit's layer map and puts the cell layouts in place of the LEF
# placeholders. The top takes the routed partition's GDS as one of them.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
BLOCK_LEFS_$(TOP) := $(BUILD)/$(PARTITION)/$(PARTITION).lef
BLOCK_GDS_$(TOP) := $(BUILD)/$(PARTITION)/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp $(BUILD)/%/final.odb $$(BLOCK_LEFS_$$*) $$(BLOCK_GDS_$$*)
	python3 flow/gds.py --def $(@D)/final.def --top $* --map $(LAYER_MAP) \
	    $(foreach lef,$(CELL_LEFS) $(BLOCK_LEFS_$*),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(BLOCK_GDS_$*),--gds $(gds)) \
	    $@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# PARTITION VIEWS
# The top is signed off against the abstract and one timing view for each corner of the routed
# partition.
$(BUILD)/$(PARTITION)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/views.stamp $(BUILD)/$(PARTITION)/final.odb
	$(call layout,$(PARTITION),flow/abstract.tcl,$(@D)/views_lef.log,VIEW=lef)
$(BUILD)/$(PARTITION)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/views.stamp $(BUILD)/$(PARTITION)/final.odb
	$(call layout,$(PARTITION),flow/abstract.tcl,$(@D)/views_$*.log,VIEW=$*)

# PICTURES
# The layout tool draws no pictures, so OpenROAD draws them from the DEF.
doc/layout_%.png: $(BUILD)/%/picture.stamp $(BUILD)/%/final.odb $$(BLOCK_LEFS_$$*)
	DEF=$(BUILD)/$*/final.def PICTURE=$@ WIDTH=900 LEFS="$(CELL_LEFS) $(BLOCK_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	    || { tail -5 $(BUILD)/$*/picture.log; exit 1; }
	@ls -l $@

# Each level's global-route use against the adjusted capacity, from the route whose guides the detailed
# router took. OpenROAD's route is made again from the stage's DEF, and must give the same guides. The
# layout tool's own route is read from the stage's database.
$(BUILD)/%/route_use/router: scripts/route_use.tcl $(BUILD)/%/8_grt.odb $(BUILD)/%/reports/8_route.txt
	rm -rf $(@D) && mkdir -p $(@D)
	@if grep -qx 'router open' $(BUILD)/$*/reports/8_route.txt; then \
	  LEVEL=$* BUILD=$(BUILD)/$* BUILD_ROOT=$(BUILD) ROUTE=open ROUTE_USE=$(@D) \
	    openroad -exit -no_splash -threads $(THREADS) scripts/route_use.tcl > $(@D)/route_use.log 2>&1 \
	    || { tail -20 $(@D)/route_use.log; exit 1; }; \
	  cmp -s $(@D)/open.guide $(BUILD)/$*/8_grt_open.guide \
	    || { echo "$*: the route made again gives other guides than the detailed router took"; exit 1; }; \
	  echo open > $@.new; \
	elif grep -qx 'router own' $(BUILD)/$*/reports/8_route.txt; then \
	  $(call layout,$*,scripts/route_use.tcl,$(@D)/route_use.log,ROUTE=stored ROUTE_USE=$(@D) PICTURE_HOOKS=$(PICTURE_HOOKS)); \
	  echo own > $@.new; \
	else echo "$*: no router named in reports/8_route.txt"; exit 1; fi
	@mv $@.new $@ && grep -h '^route use' $(@D)/route_use.log
doc/congestion_%.png: scripts/congestion_picture.py $(BUILD)/%/route_use/router $(BUILD)/%/final.odb $$(BLOCK_LEFS_$$*)
	python3 scripts/congestion_picture.py $(BUILD)/$*/final.def $(BUILD)/$*/route_use $$(cat $(BUILD)/$*/route_use/router) $@ \
	    $(CELL_LEFS) $(BLOCK_LEFS_$*)

# FLAT TIMING
# Both levels at once: the top's netlist with each partition instance's own netlist and parasitics.
$(BUILD)/flat_timing/summary.txt: $(BUILD)/flat_timing.stamp $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	@mkdir -p $(@D) && rm -f $(@D)/*.txt
	$(foreach mode,$(MODES),$(call layout,$(TOP),scripts/flat_timing.tcl,$(@D)/$(mode).log,FLAT=$(@D) MODE=$(mode)) &&) true
	@cat $(foreach mode,$(MODES),$(@D)/$(mode).txt) $(foreach mode,func bist,$(@D)/$(mode)_reset.txt) > $@
	@cat $@

# POWER BY UNIT
# The sign-off's instance power of each level summed by kind of cell and by unit. The Liberty files are
# read for pin directions and cell functions alone, so the slow corner's serve. The top takes each
# partition instance at the power of the partition's own run.
POWER_CONFIG_link ?= barito_link_lp
POWER_CONFIG_er ?= barito_er_lp
POWER_TABLE := python3 scripts/power_by_unit.py
power-table:
	@mkdir -p $(BUILD)
	$(POWER_TABLE) $(BUILD)/signoff/$(POWER_CONFIG_link) $(BUILD)/$(PARTITION)/final.v \
	    --def $(BUILD)/$(PARTITION)/final.def --liberty $(SLOW_LIBS) > $(BUILD)/power_table.txt.new
	$(POWER_TABLE) $(BUILD)/signoff/$(POWER_CONFIG_er) $(BUILD)/$(TOP)/final.v \
	    --def $(BUILD)/$(TOP)/final.def --liberty $(SLOW_LIBS) \
	    --partition $(PARTITION)=$(BUILD)/signoff/$(POWER_CONFIG_link) >> $(BUILD)/power_table.txt.new
	@mv $(BUILD)/power_table.txt.new $(BUILD)/power_table.txt
	@grep -h '^Sum ' $(BUILD)/power_table.txt

# The good case must pass, and every other case must fail with the message in its expect file.
POWER_CASES := tests/cases/power
POWER_BAD_CASES := $(notdir $(patsubst %/expect,%,$(wildcard $(POWER_CASES)/*/expect)))
power_case = $(POWER_TABLE) $(POWER_CASES)/$(1) $(POWER_CASES)/final.v --def $(POWER_CASES)/final.def \
             --liberty $(POWER_CASES)/cells.lib --partition case_link=$(POWER_CASES)/partition
check-power-table:
	@mkdir -p $(BUILD)
	@$(call power_case,good) > $(BUILD)/check_power_table.txt 2>&1 \
	    || { cat $(BUILD)/check_power_table.txt; echo "the good power case failed"; exit 1; }
	@for case in $(POWER_BAD_CASES); do \
	  if $(call power_case,$$case) > $(BUILD)/check_power_table.txt 2>&1; then \
	    echo "the power table passed on $(POWER_CASES)/$$case"; exit 1; fi; \
	  grep -qF -f $(POWER_CASES)/$$case/expect $(BUILD)/check_power_table.txt \
	    || { cat $(BUILD)/check_power_table.txt; echo "$$case failed on another fault"; exit 1; }; \
	done
	@echo "check-power-table: the good case passes and the $(words $(POWER_BAD_CASES)) bad cases fail on their own faults"

.PHONY: power-table check-power-table

# CHECKS
# The floorplan and scan targets: utilization on each floorplan with the scan netlist, the rest on the
# placed design, and the global route's overflow.
CHECK_STAGES_check-targets := $(foreach level,$(LEVELS),$(level):2_floorplan $(level):6_place $(level):8_grt)
CHECK_STAGES_check-targets-$(PARTITION) := $(PARTITION):2_floorplan $(PARTITION):5_scan
# A target that the layout misses is listed with its figure and cause, and the check fails on any other
# miss, on a listed miss that passes and on a stage that stopped without its lines.
MISSES_check-targets := tests/cases/targets/misses.txt
check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/6_place.txt $(BUILD)/$(level)/reports/8_route.txt)
check-targets-$(PARTITION): $(BUILD)/$(PARTITION)/5_scan.odb
check-targets check-targets-$(PARTITION):
	@rm -f $(BUILD)/check_targets.txt $(BUILD)/check_targets.missed
	@$(foreach pair,$(CHECK_STAGES_$@),$(call check,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(BUILD)/check_targets_$(subst :,_,$(pair)).log);)
	@cat $(BUILD)/check_targets.txt
	@for log in $(foreach pair,$(CHECK_STAGES_$@),$(BUILD)/check_targets_$(subst :,_,$(pair)).log); do \
	  if grep -q '^Error' $$log && ! grep -q 'targets of .* missed at' $$log; then \
	    echo "the target check stopped in $$log"; exit 1; fi; done
	@if [ -n "$(MISSES_$@)" ]; then python3 scripts/check_misses.py $(BUILD)/check_targets.txt $(MISSES_$@); \
	elif [ -e $(BUILD)/check_targets.missed ]; then echo "floorplan or scan targets missed"; exit 1; fi

$(BUILD)/%/proof/passed: $(BUILD)/%/proof.stamp $(BUILD)/%/5_scan.odb $(BUILD)/%/1_synth.v
	$(call prove,$*,5_scan)
	@touch $@
prove-$(PARTITION): $(BUILD)/$(PARTITION)/proof/passed

# TRACK BUDGET
# The nets that cross each routing SRAM row of the top north to south against the Metal2 and Metal4
# tracks beside the SRAM, on the database with the clock tree.
$(BUILD)/$(TOP)/reports/track_budget.txt: $(BUILD)/$(TOP)/7_cts.odb scripts/track_budget.tcl
	$(call layout,$(TOP),scripts/track_budget.tcl,$(BUILD)/$(TOP)/track_budget.log,BUDGET_STAGE=7_cts)
	@cat $@
track-budget: $(BUILD)/$(TOP)/reports/track_budget.txt

.PHONY: track-budget

# RELEASE CYCLES
# The time base of rtl/ against that of release 1.2's design of record, proved equal at its ports in
# every cycle. The script failed on a mutant of the time base.
RELEASE_1.2_RTL := 417647b
check-release-cycles: check-release-queue check-release-answers
	scripts/release_equivalence.sh $(RELEASE_1.2_RTL) $(BUILD)/release_equivalence

# The configuration answer path against release 1.2's, from reset, at a cut that holds the AHB-Lite
# slave, the partitions' configuration ports and the routing tables' read registers. A flop under a
# clock gate loads only in a cycle in which its gate's enable is high, and test_mode and scan_en are
# held low. The mutant that keeps a partition's answer after its acknowledge must fail the proof on
# an output.
ANSWER_PROOF_MUTANT := tests/cases/eco_mutants/answer_held_after_ack.sed
check-release-answers:
	scripts/release_answer_proof.sh $(RELEASE_1.2_RTL) $(BUILD)/release_answer
	@if scripts/release_answer_proof.sh $(RELEASE_1.2_RTL) $(BUILD)/release_answer_mutant $(ANSWER_PROOF_MUTANT) \
	    > $(BUILD)/release_answer_mutant.txt; then \
	  echo "the answer proof passed on $(ANSWER_PROOF_MUTANT)"; exit 1; fi
	@grep -q 'NOT PROVED.*failed assertion.*gold_out' $(BUILD)/release_answer_mutant.txt \
	    || { cat $(BUILD)/release_answer_mutant.txt; echo "the mutant did not fail on an output"; exit 1; }
	@echo "check-release-answers: $(ANSWER_PROOF_MUTANT) fails, $$(grep -o 'failed assertion.*' $(BUILD)/release_answer_mutant.txt)"

# The queue and link output register against release 1.2's, under the time base's rules. The queue is
# proved at 4 entries, below the design's 43, because the induction step did not finish within 10
# minutes at 8 entries or 15 minutes at 43. The mutant that compares key 1 with time_now + 2 must fail
# the proof on an output or lemma.
QUEUE_PROOF_DEPTH := 4
QUEUE_PROOF_MUTANT := tests/cases/eco_mutants/queue_time_plus_two.sed
check-release-queue:
	QUEUE_DEPTH=$(QUEUE_PROOF_DEPTH) scripts/release_queue_proof.sh $(RELEASE_1.2_RTL) $(BUILD)/release_queue
	@if QUEUE_DEPTH=$(QUEUE_PROOF_DEPTH) scripts/release_queue_proof.sh $(RELEASE_1.2_RTL) \
	    $(BUILD)/release_queue_mutant $(QUEUE_PROOF_MUTANT) > $(BUILD)/release_queue_mutant.txt; then \
	  echo "the queue proof passed on $(QUEUE_PROOF_MUTANT)"; exit 1; fi
	@grep -q 'NOT PROVED.*failed assertion' $(BUILD)/release_queue_mutant.txt \
	    || { cat $(BUILD)/release_queue_mutant.txt; echo "the mutant did not fail on an assertion"; exit 1; }
	@echo "check-release-queue: $(QUEUE_PROOF_MUTANT) fails, $$(grep -o 'failed assertion.*' $(BUILD)/release_queue_mutant.txt)"

.PHONY: check-release-cycles check-release-queue check-release-answers

# SURVIVOR PROOFS
# Survivors of the sign-off's mutant draws that no port shows, each proved on its unit with the
# survivor's change or, for the launch idle term, as the invariant that the survivor's reason rests
# on. Each proof must also fail on a change that breaks it: bit 11 of the older event's lateness test
# forced low, and a partition idle that ignores its receive buffers. The last must fail in the base
# case, with a trace, not only in the induction.
SURVIVOR_PROOF_DIR := $(BUILD)/survivor_proofs
OLDER_LATE_CHANGE := tests/cases/bench_mutants/input_older_late_bit5_low.sed
OLDER_LATE_BAD := tests/cases/survivor_proofs/input_older_late_bit11_low.sed
STREAM_IDLE_BAD := tests/cases/bench_mutants/link_idle_ignores_heads.sed
check-survivor-proofs:
	@mkdir -p $(SURVIVOR_PROOF_DIR)
	scripts/older_late_proof.sh $(OLDER_LATE_CHANGE) $(SURVIVOR_PROOF_DIR)/older_late
	@if scripts/older_late_proof.sh $(OLDER_LATE_BAD) $(SURVIVOR_PROOF_DIR)/older_late_bad \
	    > $(SURVIVOR_PROOF_DIR)/older_late_bad.txt; then \
	  echo "the older late proof passed on $(OLDER_LATE_BAD)"; exit 1; fi
	@grep -q 'NOT PROVED, Of those cells' $(SURVIVOR_PROOF_DIR)/older_late_bad.txt \
	    || { cat $(SURVIVOR_PROOF_DIR)/older_late_bad.txt; echo "the bad change did not leave an unproven cell"; exit 1; }
	@echo "check-survivor-proofs: $$(cat $(SURVIVOR_PROOF_DIR)/older_late_bad.txt)"
	scripts/stream_idle_proof.sh $(SURVIVOR_PROOF_DIR)/stream_idle
	@if scripts/stream_idle_proof.sh $(SURVIVOR_PROOF_DIR)/stream_idle_bad $(STREAM_IDLE_BAD) \
	    > $(SURVIVOR_PROOF_DIR)/stream_idle_bad.txt; then \
	  echo "the stream idle proof passed on $(STREAM_IDLE_BAD)"; exit 1; fi
	@grep -q 'NOT PROVED.*basecase: Assert failed' $(SURVIVOR_PROOF_DIR)/stream_idle_bad.txt \
	    || { cat $(SURVIVOR_PROOF_DIR)/stream_idle_bad.txt; echo "the bad change did not fail an assertion in the base case"; exit 1; }
	@echo "check-survivor-proofs: $$(cat $(SURVIVOR_PROOF_DIR)/stream_idle_bad.txt)"

.PHONY: check-survivor-proofs

# PENDING LISTS
# Every pending row names one failing item of a configuration of this release with its figure, or one
# of the project's own checks, so that no row covers a whole check. Each row of the bad list must fail.
check-pending:
	python3 scripts/check_pending.py signoff/pending tb/pending
	@if python3 scripts/check_pending.py tests/cases/pending/bad.txt > $(BUILD)/check_pending_bad.txt; then \
	  echo "the bad pending list passed"; exit 1; fi
	@tail -1 $(BUILD)/check_pending_bad.txt | grep -qx 'pending rows: 5, faults: 5' \
	    || { cat $(BUILD)/check_pending_bad.txt; echo "the bad pending rows were not all refused"; exit 1; }
	@echo "check-pending: the bad list fails on each of its 5 rows"
	@if python3 scripts/check_misses.py tests/cases/targets/results.txt tests/cases/targets/bad_misses.txt \
	    > $(BUILD)/check_misses_bad.txt; then echo "the bad list of target misses passed"; exit 1; fi
	@tail -1 $(BUILD)/check_misses_bad.txt | grep -qx 'target lines: 3, listed misses: 2, faults: 4' \
	    || { cat $(BUILD)/check_misses_bad.txt; echo "the bad target misses were not all refused"; exit 1; }
	@echo "check-pending: the bad list of target misses fails on each of its 4 faults"

.PHONY: check-pending

# TARGETS
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval pdn-$(level): $(BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval global-place-$(level): $(BUILD)/$(level)/4_gpl.odb))
$(foreach level,$(LEVELS),$(eval scan-$(level): $(BUILD)/$(level)/5_scan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/reports/6_place.txt))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/reports/7_cts.txt))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/reports/8_grt.txt $(BUILD)/$(level)/9_route.odb))
$(foreach level,$(LEVELS),$(eval eco-$(level): $(BUILD)/$(level)/10_eco.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/reports/final.txt))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))
views-$(PARTITION): $(PARTITION_VIEWS)
place: $(foreach level,$(LEVELS),place-$(level))
layout: $(foreach level,$(LEVELS),final-$(level) gds-$(level)) views-$(PARTITION)
pictures: $(foreach level,$(LEVELS),doc/layout_$(level).png doc/congestion_$(level).png)
flat-timing: $(BUILD)/flat_timing/summary.txt

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/outline.* $(BUILD)/check_targets* $(BUILD)/flat_timing*

# CI runs the partition through global placement and the scan stitch, holds it to its floorplan and
# scan targets, and proves the stitched netlist equal to the RTL.
ci-flow: check-targets-$(PARTITION) prove-$(PARTITION)

include ci.mk
-include tools/checks.mk
-include tools/timed.mk
-include tools/power.mk

# POWER ESTIMATE
# A level's power at a layout stage with the workload's activity of that stage's netlist, at the
# typical corner, read by OpenROAD from the stage's DEF. Before the tree the clocks are ideal, so the
# placed estimate leaves out the tree and serves to compare the placements of two designs.
define power_estimate_rule
$$(BUILD)/%/reports/power_$(1).txt: scripts/power_estimate.tcl $$(BUILD)/%/activity/$(1).saif $$(BLOCK_LEFS_$$$$*)
	@mkdir -p $$(@D)
	LEVEL=$$* BUILD=$$(BUILD)/$$* BUILD_ROOT=$$(BUILD) STAGE=$(1) ACTIVITY=$$(BUILD)/$$*/activity/$(1).saif \
	    ACTIVITY_SCOPE=$$(subst .,/,$$(ACTIVITY_SCOPE_$$*)) openroad -exit -no_splash -threads $$(THREADS) \
	    scripts/power_estimate.tcl > $$(BUILD)/$$*/power_$(1).log 2>&1 || { tail -20 $$(BUILD)/$$*/power_$(1).log; exit 1; }
	@sed -n '/^Group/,/^power estimate: $$* /p' $$(BUILD)/$$*/power_$(1).log > $$@
	@grep '^power estimate' $$(BUILD)/$$*/power_$(1).log
endef
$(foreach stage,$(ACTIVITY_STAGES),$(eval $(call power_estimate_rule,$(stage))))
$(foreach level,$(LEVELS),$(foreach stage,$(ACTIVITY_STAGES),$(eval power-$(level)-$(stage): $(BUILD)/$(level)/reports/power_$(stage).txt)))

.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(ACTIVITY_STAGES),power-$(level)-$(stage)))


# EARLIER RELEASES
# An earlier release is built from its own commit, whose sources, flow and settings a checkout of the
# repository holds in its history: make takes the commit's tree into the build folder and runs its layout
# there at its own thread count, then compares each level's DEF and GDS with those of the run that
# released it.
RELEASE_1.2_COMMIT := 34527f4
RELEASE_1.2_SUMS := runs/r16_layout.sha1
RELEASE_2.1_COMMIT := 293bbd7
RELEASE_2.1_SUMS := runs/r26_layout.sha1
RELEASE_2.3_COMMIT := 843aaf9
RELEASE_2.3_SUMS := runs/r32_layout.sha1
RELEASES := 1.2 2.1 2.3

define release_rule
$$(BUILD)/release_$(1)/tree/Makefile:
	rm -rf $$(@D) && mkdir -p $$(@D)
	git cat-file -e $$(RELEASE_$(1)_COMMIT)^{commit} || { echo "commit $$(RELEASE_$(1)_COMMIT) of release $(1) is not in this checkout"; exit 1; }
	git archive $$(RELEASE_$(1)_COMMIT) | tar -x -C $$(@D)
release-$(1): $$(BUILD)/release_$(1)/tree/Makefile
	$$(MAKE) -C $$(BUILD)/release_$(1)/tree layout BUILD=$$(abspath $$(BUILD)/release_$(1))/build > $$(BUILD)/release_$(1)/layout.log 2>&1 \
	    || { tail -20 $$(BUILD)/release_$(1)/layout.log; exit 1; }
	cd $$(BUILD)/release_$(1)/build && sha1sum --check --strict $$(abspath $$(RELEASE_$(1)_SUMS))
	@echo "release $(1) rebuilt from commit $$(RELEASE_$(1)_COMMIT): DEF and GDS of both levels equal to $$(RELEASE_$(1)_SUMS)"
endef
$(foreach release,$(RELEASES),$(eval $(call release_rule,$(release))))

.PHONY: $(addprefix release-,$(RELEASES))
