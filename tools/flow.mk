# TOOLS
SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
THREADS := 8
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | tail -1; $(EQCHECK) --version 2>&1 | head -1)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# $(call synthesize,TOP,FOLDER,SDC,BLACKBOXES)
synthesize = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) "$(4)" $(RTL) > $(2)/synth.log 2>&1 \
             || { tail -20 $(2)/synth.log; exit 1; }

# LAYOUT
# $(call layout,LEVEL,SCRIPT,LOG,VARIABLES)
LAYOUT_HOOKS := tools/layout_hooks.tcl
PICTURE_HOOKS := tools/picture_hooks.tcl
layout = LEVEL=$(1) BUILD=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(4) \
         $(PNR) -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 \
         || { grep -v '^read ' $(3) | tail -20; exit 1; }

# TARGET CHECKS
# $(call check,LEVEL,STAGE,LOG) runs on after a miss and leaves a mark, so that every check reports.
check = LEVEL=$(1) BUILD=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CHECK_STAGE=$(2) \
        $(PNR) -exit -no_splash -threads $(THREADS) scripts/check_targets.tcl > $(3) 2>&1 \
        || { grep -v '^read ' $(3) | grep -v '^check' | tail -5; touch $(BUILD)/check_targets.missed; }

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it runs in the real folder
# with its inputs one folder below. The scan outputs leave both sides, and scan_en and test_mode are
# held low: with test_mode free, the reset bypass of each synchronizer is built of gates that may pulse
# a clear when test_mode moves, which the checker's control rule refuses. The scan shift simulation
# covers test mode.
# $(call prove,LEVEL,STAGE)
define prove
rm -rf $(BUILD)/$(1)/proof && mkdir -p $(BUILD)/$(1)/proof/in
$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
    -o $(BUILD)/$(1)/proof/in/ref.v $(RTL) > $(BUILD)/$(1)/proof/ref.log 2>&1 \
    || { tail -20 $(BUILD)/$(1)/proof/ref.log; exit 1; }
$(call layout,$(1),flow/proof_netlist.tcl,$(BUILD)/$(1)/proof/netlist.log,STAGE=$(2) NETLIST=$(BUILD)/$(1)/proof/in/net.v)
cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/proof/in/st
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/st']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 900"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(BUILD)/$(1)/proof/job.yaml
cd $$(realpath $(BUILD)/$(1)/proof) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
    || { tail -30 run.log; echo "equivalence of $(1) at $(2) not proved"; exit 1; }
grep -h -o 'Verdict: [A-Z]*' $(BUILD)/$(1)/proof/run.log
endef
comma := ,
space := $(subst ,, )
