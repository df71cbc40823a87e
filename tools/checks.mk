# OWN CHECKS
# Scan shift, four-state reset, BIST on the assembled netlist and the memory paths, at the stage given
# as STAGE. Without it they take the routed netlists once a level has one, so sign-off names
# STAGE=final to fail on a missing routed netlist instead of checking an older one.
BUILD ?= build
TOP ?= barito_er
PARTITION ?= barito_link
RTL ?= $(sort $(wildcard rtl/*.v))
PNR ?= laypnr
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
STAGE ?= $(if $(wildcard $(BUILD)/*/final.v),final,6_place)
CHECKS := $(BUILD)/checks/$(STAGE)
CHECK_THREADS := 4
CHECK_SEED := 1

.PHONY: check-own check-scan check-xprop check-gate-bist check-memory-paths \
        check-own-negative check-scan-negative check-xprop-negative check-gate-bist-negative \
        check-memory-paths-negative

check-own: check-scan check-xprop check-gate-bist check-memory-paths
check-own-negative: check-scan-negative check-xprop-negative check-gate-bist-negative check-memory-paths-negative \
                    check-sim-verdict-negative

# SIMULATION
SIMULATOR := poppy
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := tb/models/barito_sram_model.v tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
               tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v
NETLISTS := $(BUILD)/$(PARTITION)/$(STAGE).v $(BUILD)/$(TOP)/$(STAGE).v
DATABASES := $(BUILD)/$(PARTITION)/$(STAGE).odb $(BUILD)/$(TOP)/$(STAGE).odb

# The checks take the layout as it stands and never start the flow, so a missing stage fails here.
need = for file in $(1); do [ -e $$file ] || { echo "$$file is missing: the layout has not reached $(STAGE)"; exit 1; }; done

# $(call file_list,FILE,SOURCES) writes the simulator's list of sources. The netlists run on the
# kit's cell models without timing.
file_list = mkdir -p $(dir $(1)) && printf '%s\n' +incdir+tests -nospecify $(CELL_MODELS) $(SRAM_MODELS) $(2) > $(1)

# $(call simulate,LIST,BENCH,PLUSARGS,LOG,PASS) passes when the simulator exits 0, no line reports an
# error and the log holds the bench's line of success. The scan bench prints its capture after that
# line, so it need not be the last.
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(CHECK_SEED) --threads $(CHECK_THREADS) $(3) > $(4) 2>&1; \
           $(SIM_VERDICT) -a -p '$(5)' $(4) $$? || { echo "$(2) failed, see $(4)"; exit 1; }

# $(call expect_failure,LIST,BENCH,PLUSARGS,LOG,PATTERN) passes when the run fails on an error line of
# the bench and its log holds the expected reason.
expect_failure = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(CHECK_SEED) --threads $(CHECK_THREADS) $(3) > $(4) 2>&1; \
                 verdict=$$($(SIM_VERDICT) -a $(4) $$?); \
                 [ $$? -eq 1 ] || { echo "$(2) $(3) must fail on an error line of the bench: $${verdict:-passed}"; exit 1; }; \
                 grep -E -q '$(5)' $(4) || { tail -20 $(4); echo "$(2) $(3) failed for another reason"; exit 1; }; \
                 grep -E -m 3 '$(5)' $(4)

# SCAN SHIFT
check-scan:
	@$(call need,$(NETLISTS))
	@mkdir -p $(CHECKS)/scan
	tclsh scripts/scan_shift.tcl $(BUILD)/$(TOP)/$(STAGE).v $(BUILD)/$(PARTITION)/$(STAGE).v $(CHECKS)/scan/chains.args \
	  | tee $(CHECKS)/scan/chains.txt
	@$(call file_list,$(CHECKS)/scan/netlist.f,$(NETLISTS) tests/scan_shift_tb.sv)
	@$(call simulate,$(CHECKS)/scan/netlist.f,scan_shift_tb,$$(cat $(CHECKS)/scan/chains.args),$(CHECKS)/scan/shift.log,SCAN SHIFT PASS)
	@grep '^chain' $(CHECKS)/scan/shift.log

# A partition netlist with the first scan input tied low cuts one chain in every partition, and an
# expected length one flop too long must fail on a sound netlist.
check-scan-negative: check-scan
	@mkdir -p $(CHECKS)/scan/negative
	sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $(BUILD)/$(PARTITION)/$(STAGE).v > $(CHECKS)/scan/negative/$(PARTITION).v
	@$(call file_list,$(CHECKS)/scan/negative/cut.f,$(CHECKS)/scan/negative/$(PARTITION).v $(BUILD)/$(TOP)/$(STAGE).v tests/scan_shift_tb.sv)
	@$(call expect_failure,$(CHECKS)/scan/negative/cut.f,scan_shift_tb,$$(cat $(CHECKS)/scan/chains.args),$(CHECKS)/scan/negative/cut.log,^FAIL chain)
	awk -F= '$$1 == "+length3" { $$0 = $$1 "=" $$2 + 1 } 1' $(CHECKS)/scan/chains.args > $(CHECKS)/scan/negative/longer.args
	@$(call expect_failure,$(CHECKS)/scan/netlist.f,scan_shift_tb,$$(cat $(CHECKS)/scan/negative/longer.args),$(CHECKS)/scan/negative/longer.log,^FAIL chain 3)
	@echo "check-scan fails on a cut chain and on a wrong length"

# FOUR-STATE RESET
check-xprop: $(SOURCES)/stamp
	@$(call need,$(NETLISTS))
	@$(call file_list,$(CHECKS)/xprop/rtl.f,$(DESIGN_RTL) tests/xprop_tb.sv)
	@$(call file_list,$(CHECKS)/xprop/netlist.f,$(NETLISTS) tests/xprop_tb.sv)
	@$(call simulate,$(CHECKS)/xprop/rtl.f,xprop_tb,,$(CHECKS)/xprop/rtl.log,XPROP PASS)
	@$(call simulate,$(CHECKS)/xprop/netlist.f,xprop_tb,,$(CHECKS)/xprop/netlist.log,XPROP PASS)
	@echo "RTL: $$(grep '^XPROP' $(CHECKS)/xprop/rtl.log)"
	@echo "$(STAGE) netlists: $$(grep '^XPROP' $(CHECKS)/xprop/netlist.log)"

check-xprop-negative: check-xprop
	@$(call expect_failure,$(CHECKS)/xprop/rtl.f,xprop_tb,+no_reset,$(CHECKS)/xprop/rtl_no_reset.log,^FAIL cycle [0-9]* .*unknown)
	@$(call expect_failure,$(CHECKS)/xprop/netlist.f,xprop_tb,+no_reset,$(CHECKS)/xprop/netlist_no_reset.log,^FAIL cycle [0-9]* .*unknown)
	@echo "check-xprop fails without a reset"

# BIST ON THE ASSEMBLED NETLIST
check-gate-bist:
	@$(call need,$(NETLISTS))
	@$(call file_list,$(CHECKS)/bist/netlist.f,$(NETLISTS) tests/gate_bist_tb.sv)
	@$(call simulate,$(CHECKS)/bist/netlist.f,gate_bist_tb,,$(CHECKS)/bist/bist.log,GATE BIST PASS)
	@grep '^run from' $(CHECKS)/bist/bist.log

# A stuck bit in translation SRAM 1 of link 1 must fail the run and be reported for that macro alone.
check-gate-bist-negative: check-gate-bist
	@$(call expect_failure,$(CHECKS)/bist/netlist.f,gate_bist_tb,+fault_macro=7 +sram_stuck1=3c5a,$(CHECKS)/bist/stuck.log,failing macros: u_link1.u_xlat1.u_macro$$)
	@echo "check-gate-bist fails on a stuck SRAM bit"

# MEMORY PATHS
# $(call memory_paths,LEVEL,VARIABLES,LOG)
memory_paths = LEVEL=$(1) BUILD=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS) STAGE=$(STAGE) $(2) \
               $(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/memory_paths.tcl > $(3) 2>&1

check-memory-paths:
	@$(call need,$(DATABASES))
	@mkdir -p $(CHECKS)/memory_paths && rm -f $(CHECKS)/memory_paths/*.rpt
	@status=0; for level in $(PARTITION) $(TOP); do for mode in func bist; do \
	  $(call memory_paths,$$level,MODE=$$mode OUT=$(CHECKS)/memory_paths,$(CHECKS)/memory_paths/$${level}_$$mode.log) || status=1; \
	  cat $(CHECKS)/memory_paths/$${level}_$(STAGE)_$$mode.rpt 2>/dev/null || { tail -20 $(CHECKS)/memory_paths/$${level}_$$mode.log; status=1; }; \
	done; done; exit $$status

# A test gate on one read data bit, a period the read data cannot meet and a hold uncertainty that no
# path meets must each fail, the period in both modes.
check-memory-paths-negative:
	@$(call need,$(BUILD)/$(PARTITION)/$(STAGE).odb)
	@mkdir -p $(CHECKS)/memory_paths/negative
	@for case in func:test_gate:'test cell on .*negative_test_gate' func:period:'setup slack into and out of the SRAMs -' \
	             bist:period:'setup slack into and out of the SRAMs -' func:hold:'hold slack into and out of the SRAMs -'; do \
	  mode=$${case%%:*}; rest=$${case#*:}; name=$${rest%%:*}; pattern=$${rest#*:}; \
	  log=$(CHECKS)/memory_paths/negative/$${mode}_$$name.log; \
	  if $(call memory_paths,$(PARTITION),MODE=$$mode OUT=$(CHECKS)/memory_paths/negative NEGATIVE=$$name,$$log); then \
	    echo "memory paths in $$mode with $$name passed, but must fail"; exit 1; fi; \
	  grep -E -q "$$pattern" $$log || { tail -20 $$log; echo "memory paths in $$mode with $$name failed for another reason"; exit 1; }; \
	  grep -E 'negative test|test cell on|slack into' $$log; \
	done
	@echo "check-memory-paths fails on a test gate, on an impossible period and on an impossible hold uncertainty"
