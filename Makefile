SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build
RTL ?= $(sort $(wildcard rtl/*.v))
PARTITION := barito_link
TOP := barito_er
LEVELS := $(PARTITION) $(TOP)
MODES := func bist shift

include tools/flow.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all FORCE clean place ci-flow $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) \
        global-place-$(level) scan-$(level) place-$(level)) views-$(PARTITION) \
        check-targets check-targets-$(PARTITION) prove-$(PARTITION)

all: place check-targets

-include tools/sim.mk

# STAMPS
# A stage runs again when the content of its scripts, constraints or settings changes, not their dates:
# the stamp is rewritten only when the hash of its inputs differs. $(call stamp,FILES,SECTIONS) takes
# the level's settings sections by their heading, with spaces written as underscores.
define stamp
@mkdir -p $(@D)
@{ sha1sum $(1); \
   $(foreach section,$(2),sed -n '/^# $(subst _, ,$(section))$$/,/^# [A-Z][A-Z ]*$$/p' flow/$*.tcl;) \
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
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/global_place.tcl constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING)
$(BUILD)/%/scan.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/scan_stitch.tcl,SCAN PLACEMENT_AND_ROUTING)
$(BUILD)/%/place.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/place.tcl constraints/$*.sdc constraints/$*_flow.sdc,PLACEMENT_AND_ROUTING)
$(BUILD)/%/report.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/report_place.tcl $(foreach mode,$(MODES),constraints/$*_$(mode).sdc) constraints/$*.sdc)
$(BUILD)/%/views.stamp: FORCE
	$(call stamp,flow/common.tcl $(LAYOUT_HOOKS) flow/abstract.tcl constraints/$*.sdc constraints/$*_func.sdc)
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
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/$(PARTITION).lef $(BUILD)/$(PARTITION)/$(PARTITION)_slow.lib \
                   $(BUILD)/$(PARTITION)/$(PARTITION)_fast.lib
FLOORPLAN_NEEDS_$(TOP) := $(PARTITION_VIEWS)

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
$(BUILD)/%/reports/6_place.txt: $(BUILD)/%/report.stamp $(BUILD)/%/6_place.odb
	@mkdir -p $(@D)
	$(foreach mode,$(MODES),$(call layout,$*,flow/report_place.tcl,$(@D)/6_place_$(mode).log,MODE=$(mode)) &&) true
	@cat $(foreach mode,$(MODES),$(@D)/6_place_$(mode).rpt) | grep '^$*' > $@
	@cat $@

# PARTITION VIEWS
# The top is placed against an abstract and one timing view for each corner of the placed partition.
$(BUILD)/$(PARTITION)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/views.stamp $(BUILD)/$(PARTITION)/6_place.odb
	$(call layout,$(PARTITION),flow/abstract.tcl,$(@D)/views_lef.log,VIEW=lef)
$(BUILD)/$(PARTITION)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/views.stamp $(BUILD)/$(PARTITION)/6_place.odb
	$(call layout,$(PARTITION),flow/abstract.tcl,$(@D)/views_$*.log,VIEW=$*)

# CHECKS
# The floorplan and scan targets: utilization on each floorplan with the scan netlist, and the rest on
# the placed design.
CHECK_STAGES_check-targets := $(foreach level,$(LEVELS),$(level):2_floorplan $(level):6_place)
CHECK_STAGES_check-targets-$(PARTITION) := $(PARTITION):2_floorplan $(PARTITION):5_scan
check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/6_place.txt)
check-targets-$(PARTITION): $(BUILD)/$(PARTITION)/5_scan.odb
check-targets check-targets-$(PARTITION):
	@rm -f $(BUILD)/check_targets.txt $(BUILD)/check_targets.missed
	@$(foreach pair,$(CHECK_STAGES_$@),$(call check,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(BUILD)/check_targets_$(subst :,_,$(pair)).log);)
	@cat $(BUILD)/check_targets.txt
	@if [ -e $(BUILD)/check_targets.missed ]; then echo "floorplan or scan targets missed"; exit 1; fi

$(BUILD)/%/proof/passed: $(BUILD)/%/proof.stamp $(BUILD)/%/5_scan.odb $(BUILD)/%/1_synth.v
	$(call prove,$*,5_scan)
	@touch $@
prove-$(PARTITION): $(BUILD)/$(PARTITION)/proof/passed

# TARGETS
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval pdn-$(level): $(BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval global-place-$(level): $(BUILD)/$(level)/4_gpl.odb))
$(foreach level,$(LEVELS),$(eval scan-$(level): $(BUILD)/$(level)/5_scan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/reports/6_place.txt))
views-$(PARTITION): $(PARTITION_VIEWS)
place: $(foreach level,$(LEVELS),place-$(level))

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/outline.* $(BUILD)/check_targets*

# CI runs the partition through global placement and the scan stitch, holds it to its floorplan and
# scan targets, and proves the stitched netlist equal to the RTL.
ci-flow: check-targets-$(PARTITION) prove-$(PARTITION)

include ci.mk
-include tools/checks.mk
