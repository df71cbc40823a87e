# WORKLOAD ACTIVITY
# The workload run of the testbench on one level's netlist of a layout stage, with the other level as
# RTL, writes that level's switching activity for the power estimate. A run that does not end in
# BENCH PASS gives no activity.
SIMULATOR := poppy
ACTIVITY_SCOPE_$(PARTITION) := barito_er_tb.dut.u_link0
ACTIVITY_SCOPE_$(TOP) := barito_er_tb.dut
ACTIVITY_RTL_$(PARTITION) := $(filter-out $(SOURCES)/rtl/$(PARTITION)%,$(DESIGN_RTL))
ACTIVITY_RTL_$(TOP) := $(filter-out $(SOURCES)/rtl/$(TOP)%,$(DESIGN_RTL))
ACTIVITY_STAGES := 6_place final

define activity_rule
$$(BUILD)/$(1)/activity/$(2).saif: $$(BUILD)/$(1)/$(2).odb $$(SOURCES)/stamp
	@mkdir -p $$(@D)
	printf '%s\n' +incdir+$$(SOURCES)/tb $$(KIT_CELLS) $$(addprefix $$(SOURCES)/,$$(patsubst $$(SIM_ROOT)/%,%,$$(BENCH_MODELS))) \
	  $$(BUILD)/$(1)/$(2).v $$(ACTIVITY_RTL_$(1)) $$(SOURCES)/model/barito_model.sv $$(SOURCES)/tb/ahb_bench_slave.sv \
	  $$(SOURCES)/tb/barito_er_tb.sv > $$(@D)/$(2).f
	$$(SIMULATOR) sim -f $$(@D)/$(2).f --top $$(BENCH_TOP) --seed 1 -nospecify +test=workload +period_ns=$$(SIM_PERIOD_NS) \
	  --activity $$@.new --activity-scope $$(ACTIVITY_SCOPE_$(1)) > $$(@D)/$(2).log 2>&1 \
	  || { tail -20 $$(@D)/$(2).log; exit 1; }
	@grep -v '^- ' $$(@D)/$(2).log | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $$(@D)/$(2).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(foreach stage,$(ACTIVITY_STAGES),$(eval $(call activity_rule,$(level),$(stage)))))
