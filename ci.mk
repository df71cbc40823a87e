# CONTINUOUS INTEGRATION
# Every step runs, and the last line counts them, so that one failure does not hide another.
SIGNOFF := signoff
CI_OUT := $(BUILD)/ci
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# Each level's sign-off configuration of release 2.2, the 125 MHz grade with its power goal.
CONFIG_$(PARTITION) := signoff/$(PARTITION)_lp.toml
CONFIG_$(TOP) := signoff/$(TOP)_lp.toml
SIGNOFF_RUN_$(PARTITION) := $(BUILD)/signoff/$(basename $(notdir $(CONFIG_$(PARTITION))))
SIGNOFF_RUN_$(TOP) := $(BUILD)/signoff/$(basename $(notdir $(CONFIG_$(TOP))))

CI_STEPS := pending verdict proofs function-$(PARTITION) function-$(TOP) flow targets early-$(PARTITION) early-$(TOP)

$(foreach level,$(LEVELS),ci-function-$(level)): ci-function-%: $(SOURCES)/stamp
	$(SIGNOFF) run $(CONFIG_$*) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_$*
ci-flow-step: ci-flow
ci-targets: check-targets
ci-pending: check-pending check-power-table
ci-verdict: check-sim-verdict-negative
ci-proofs: check-survivor-proofs
ci-early-$(PARTITION): $(BUILD)/$(PARTITION)/5_scan.def
	$(SIGNOFF) run $(CONFIG_$(PARTITION)) --early $<
ci-early-$(TOP): $(BUILD)/$(TOP)/1_synth.v $(PARTITION_VIEWS)
	$(SIGNOFF) run $(CONFIG_$(TOP)) --early $<

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  target=ci-$$step; [ $$step = flow ] && target=ci-flow-step; \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$target > $(CI_OUT)/$$step.log 2>&1 \
	     && ! grep -q 'Nothing to be done' $(CI_OUT)/$$step.log; then \
	    passed=$$((passed + 1)); tail -3 $(CI_OUT)/$$step.log; echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); tail -25 $(CI_OUT)/$$step.log; echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci ci-flow-step ci-targets $(foreach step,$(CI_STEPS),ci-$(step))

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each level (the partition first,
# since the top's levels check reads its verdict), then the project's own checks on the routed design.
SIGNOFF_STEPS := $(PARTITION) $(TOP) flat assembly own targets timed

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, as is done once after a change
# that moves them.
SIGNOFF_FLAGS ?=
signoff-$(PARTITION) signoff-$(TOP): signoff-%: layout flat-timing $(SOURCES)/stamp
	$(SIGNOFF) run $(CONFIG_$*) $(SIGNOFF_FLAGS)
signoff-flat: flat-timing port-clocks
	@cat $(BUILD)/flat_timing/summary.txt $(BUILD)/flat_timing/port_clocks_*.txt

# Clock arrival at the port registers of both levels together, which each level's own sign-off
# cannot see. PORT_SKEW_BOUND=0.05 shows the check failing.
port-clocks: flat-timing
	$(call layout,$(TOP),scripts/port_clocks.tcl,$(BUILD)/flat_timing/port_partition.log,FLAT=$(BUILD)/flat_timing PORT_STEP=partition)
	$(foreach corner,slow fast,$(call layout,$(TOP),scripts/port_clocks.tcl,$(BUILD)/flat_timing/port_$(corner).log,FLAT=$(BUILD)/flat_timing PORT_STEP=flat PORT_CORNER=$(corner)) &&) true
	@cat $(BUILD)/flat_timing/port_clocks_*.txt

# Static drop of a partition fed only where the top's TopMetal2 straps cross its TopMetal1 straps, added
# to the top's own drop, against the specification's 3% at the slow supply. It takes the cell power and
# the top's figure from both levels' sign-off runs on the present layout. IR_ASSEMBLY_BOUND=0.1 shows
# the check failing.
IR_OUT := $(BUILD)/partition_ir
IR_RUN_$(PARTITION) ?= $(SIGNOFF_RUN_$(PARTITION))
IR_RUN_$(TOP) ?= $(SIGNOFF_RUN_$(TOP))
.PHONY: ir-assembly
ir-assembly: layout
	@mkdir -p $(IR_OUT) && rm -f $(IR_OUT)/*
	$(call layout,$(TOP),scripts/partition_ir.tcl,$(IR_OUT)/feeds.log,IR_OUT=$(IR_OUT) IR_STEP=feeds IR_SIGNOFF_RUN=$(IR_RUN_$(TOP)))
	$(call layout,$(PARTITION),scripts/partition_ir.tcl,$(IR_OUT)/partition.log,IR_OUT=$(IR_OUT) IR_STEP=partition IR_SIGNOFF_RUN=$(IR_RUN_$(PARTITION)))
	@cat $(IR_OUT)/partition_ir.txt
signoff-assembly: ir-assembly
signoff-own: layout
	$(MAKE) --no-print-directory check-own STAGE=final
	$(MAKE) --no-print-directory sim
signoff-targets: layout check-targets
# Timed gate-level runs of BIST, scan shift and capture and a workload at both corners, on SDF written
# from the routed databases, and the reset cut sweeps around four SRAM accesses. check-timed-negative
# shows each of the first checks failing, and release 2.3's layout fails the sweeps.
signoff-timed: layout
	$(MAKE) --no-print-directory check-timed
	$(MAKE) --no-print-directory check-reset-cut

signoff:
	@mkdir -p $(BUILD)/signoff
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory signoff-$$step > $(BUILD)/signoff/$$step.log 2>&1 \
	     && ! grep -q 'Nothing to be done' $(BUILD)/signoff/$$step.log; then \
	    passed=$$((passed + 1)); tail -4 $(BUILD)/signoff/$$step.log; \
	  else \
	    failed=$$((failed + 1)); tail -30 $(BUILD)/signoff/$$step.log; echo "signoff: $$step FAILED"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# HAND-OFF VIEWS
# The top's abstract and timing views for the die, written like the partition's, one corner a session.
TOP_VIEWS := $(BUILD)/$(TOP)/$(TOP).lef $(foreach corner,slow typ fast,$(BUILD)/$(TOP)/$(TOP)_$(corner).lib)

# Shift-mode views let the die time its scan connections at 25 MHz. bist shares the func constraints,
# so the func views serve it.
SHIFT_VIEWS := $(foreach level,$(LEVELS),$(foreach corner,slow typ fast,$(BUILD)/$(level)/$(level)_shift_$(corner).lib))
$(BUILD)/$(TOP)/$(TOP).lef: $(BUILD)/$(TOP)/views.stamp $(BUILD)/$(TOP)/final.odb
	$(call layout,$(TOP),flow/abstract.tcl,$(@D)/views_lef.log,VIEW=lef)
$(BUILD)/$(TOP)/$(TOP)_%.lib: $(BUILD)/$(TOP)/views.stamp $(BUILD)/$(TOP)/final.odb
	$(call layout,$(TOP),flow/abstract.tcl,$(@D)/views_$*.log,VIEW=$*)

HANDOFF := $(BUILD)/handoff
handoff: layout $(TOP_VIEWS) $(SHIFT_VIEWS)
	@mkdir -p $(HANDOFF) && rm -f $(HANDOFF)/*.lib
	cp $(BUILD)/$(PARTITION)/final.gds $(HANDOFF)/$(PARTITION).gds
	cp $(BUILD)/$(TOP)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(PARTITION_VIEWS) $(TOP_VIEWS) $(SHIFT_VIEWS) $(HANDOFF)/
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/final.v $(HANDOFF)/$(level).v &&) true
	$(foreach level,$(LEVELS),$(foreach corner,slow typ fast,cp $(BUILD)/$(level)/final_$(corner).spef $(HANDOFF)/$(level)_$(corner).spef &&)) true
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(call timer,$(level),scripts/handoff_sdc.tcl,$(BUILD)/$(level)/handoff_sdc_$(mode).log,MODE=$(mode) HANDOFF_SDC=$(abspath $(HANDOFF))/$(level)_$(mode).sdc) &&)) true
	$(foreach level,$(LEVELS),python3 scripts/pin_order.py $(BUILD)/$(level)/final.def $(HANDOFF)/$(level)_pins.csv &&) true
	@ls $(HANDOFF)
	$(readback)

# READ-BACK
# Each view is read by the tool that a die team uses it with: the abstracts and timing views by the
# layout tool and the timer, and each corner's parasitics and each mode's constraints with the routed
# netlists by the timer. The GDS is held to the netlist by the sign-off's LVS at each level. Every
# read runs, and a miss in any fails the target at the end. HANDOFF=DIR reads another copy, which is
# how a copy with one LEF pin, one SPEF net and one SDC name broken and a fast view made from the
# slow one was seen to fail.
READBACK := $(BUILD)/readback
READBACK_RUNS := $(foreach level,$(LEVELS),views_$(level)_layout views_$(level)_timer views_$(level)_timer_shift \
                 $(foreach corner,slow typ fast,parasitics_$(level)_$(corner)) \
                 $(foreach mode,$(MODES),constraints_$(level)_$(mode)))

# $(call timer,LEVEL,SCRIPT,LOG,VARIABLES)
timer = LEVEL=$(1) BUILD=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) $(4) sta -no_init -no_splash -exit $(2) > $(3) 2>&1 \
        || { tail -5 $(3); exit 1; }

define readback
@rm -rf $(READBACK) && mkdir -p $(READBACK)
@$(foreach level,$(LEVELS), \
    ($(call layout,$(level),scripts/readback_views.tcl,$(READBACK)/views_$(level)_layout.log,HANDOFF=$(HANDOFF) READBACK=$(READBACK))) \
        || touch $(READBACK)/missed; \
    ($(call timer,$(level),scripts/readback_views.tcl,$(READBACK)/views_$(level)_timer.log,HANDOFF=$(HANDOFF) READBACK=$(READBACK))) \
        || touch $(READBACK)/missed; \
    ($(call timer,$(level),scripts/readback_views.tcl,$(READBACK)/views_$(level)_timer_shift.log,HANDOFF=$(HANDOFF) READBACK=$(READBACK) VIEW_MODE=shift)) \
        || touch $(READBACK)/missed; \
    $(foreach corner,slow typ fast, \
        ($(call timer,$(level),scripts/readback_netlist.tcl,$(READBACK)/parasitics_$(level)_$(corner).log,HANDOFF=$(HANDOFF) READBACK=$(READBACK) READBACK_STEP=parasitics CORNER=$(corner))) \
            || touch $(READBACK)/missed;) \
    $(foreach mode,$(MODES), \
        ($(call timer,$(level),scripts/readback_netlist.tcl,$(READBACK)/constraints_$(level)_$(mode).log,HANDOFF=$(HANDOFF) READBACK=$(READBACK) READBACK_STEP=constraints MODE=$(mode))) \
            || touch $(READBACK)/missed;)) true
@{ echo "read-back of $(HANDOFF), commit $$(git describe --always --dirty)"; \
   for run in $(READBACK_RUNS); do \
     if [ -s $(READBACK)/$$run.txt ]; then cat $(READBACK)/$$run.txt; \
     else echo "$$run: no result, see $(READBACK)/$$run.log MISS"; touch $(READBACK)/missed; fi; \
   done; } > $(HANDOFF)/readback.txt
@cat $(HANDOFF)/readback.txt
@if [ -e $(READBACK)/missed ]; then echo "read-back of the hand-off views failed"; exit 1; fi
endef

readback:
	$(readback)

.PHONY: readback

.PHONY: port-clocks signoff handoff $(foreach step,$(SIGNOFF_STEPS),signoff-$(step))
