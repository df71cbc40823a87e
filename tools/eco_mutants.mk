# ECO MUTANTS
# Mutants of the RTL lines that the release changes. Each case in tests/cases/eco_mutants/ is a sed
# script whose first line names the one file it edits, and it must change exactly one line of the
# release's RTL. The bench is built on the mutated copy, and its runs go in order until one fails.
# A survivor fails the target unless survivors.txt names it with its reason.
MUTANT_CASES := $(sort $(wildcard tests/cases/eco_mutants/*.sed))
MUTANT_NAMES := $(basename $(notdir $(MUTANT_CASES)))
MUTANT_SURVIVORS := tests/cases/eco_mutants/survivors.txt
MUTANT_DIR := $(BUILD)/eco_mutants
# Every run of the bench, in an order that reaches the changed counters and tables first.
MUTANT_RUNS := counters table random reset bist bist_fault bist_traffic timesync expiry latency workload starve
MUTANT_TIMEOUT := 300

# Poppy compiles and runs a mutant's bench in a few seconds a run, where a Verilator build took two
# minutes. The unmutated copy passes every run in both simulators.
define mutant_bench
rm -rf $(1)/logs && mkdir -p $(1)/logs
printf '%s\n' +incdir+$(SOURCES)/tb $(KIT_CELLS) $(addprefix $(SOURCES)/,$(patsubst $(SIM_ROOT)/%,%,$(BENCH_MODELS))) \
  $(1)/rtl/*.v $(SOURCES)/model/barito_model.sv $(SOURCES)/tb/ahb_bench_slave.sv $(SOURCES)/tb/barito_er_tb.sv \
  $(SOURCES)/tb/barito_queue_check.sv $(SOURCES)/tb/barito_stream_idle_check.sv > $(1)/poppy.f
endef

# $(call mutant_runs,DIR) writes SURVIVED, or the first run that fails with the first error line of the
# bench or of a bound check. The simulator compiles in the same command, so a run that fails without
# such a line (a compile error, a time-out, a missing BENCH PASS) gives NO VERDICT, which fails the check.
define mutant_runs
verdict=SURVIVED; \
for run in $(MUTANT_RUNS); do \
  case $$run in bist_fault) args="$(RUN_ARGS_bist_fault)";; *) args="";; esac; \
  timeout $(MUTANT_TIMEOUT) poppy sim -f $(1)/poppy.f --top $(BENCH_TOP) --seed $(SIM_SEED) \
    +test=$$run $$args +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(1)/logs/$$run.log 2>&1; \
  result=$$($(SIM_VERDICT) $(1)/logs/$$run.log $$?); \
  case $$? in \
    0) ;; \
    1) verdict="killed by $$run: $$(cut -c 1-110 <<< "$$result")"; break;; \
    *) verdict="NO VERDICT in $$run: $$(cut -c 1-100 <<< "$$result")"; break;; \
  esac; \
done; \
echo "$$verdict" > $(1)/verdict.new
endef

$(MUTANT_DIR)/unmutated/verdict: $(SOURCES)/stamp $(SIM_VERDICT)
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SOURCES)/rtl/*.v $(@D)/rtl/
	$(call mutant_bench,$(@D))
	@$(call mutant_runs,$(@D))
	@mv $(@D)/verdict.new $@

$(MUTANT_DIR)/%/verdict: tests/cases/eco_mutants/%.sed $(SOURCES)/stamp $(SIM_VERDICT)
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SOURCES)/rtl/*.v $(@D)/rtl/
	@file=$$(sed -n '1s/^# //p' $<); [ -f $(SOURCES)/$$file ] || { echo "$*: no file $$file"; exit 1; }; \
	  sed -f $< $(SOURCES)/$$file > $(@D)/$$file.mutated && mv $(@D)/$$file.mutated $(@D)/rtl/$$(basename $$file); \
	  changed=$$(diff $(SOURCES)/$$file $(@D)/rtl/$$(basename $$file) | grep -c '^>'); \
	  [ $$changed -eq 1 ] || { echo "$*: changes $$changed lines of $$file, not one"; exit 1; }
	$(call mutant_bench,$(@D))
	@$(call mutant_runs,$(@D))
	@mv $(@D)/verdict.new $@

# BENCH MUTANTS
# Mutants written for the survivors of the sign-off's draws, in tests/cases/bench_mutants/, judged the
# same way against their own survivor list.
BENCH_MUTANT_NAMES := $(basename $(notdir $(wildcard tests/cases/bench_mutants/*.sed)))
BENCH_MUTANT_SURVIVORS := tests/cases/bench_mutants/survivors.txt
BENCH_MUTANT_DIR := $(BUILD)/bench_mutants

$(BENCH_MUTANT_DIR)/%/verdict: tests/cases/bench_mutants/%.sed $(SOURCES)/stamp $(SIM_VERDICT)
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SOURCES)/rtl/*.v $(@D)/rtl/
	@file=$$(sed -n '1s/^# //p' $<); [ -f $(SOURCES)/$$file ] || { echo "$*: no file $$file"; exit 1; }; \
	  sed -f $< $(SOURCES)/$$file > $(@D)/mutated.v && mv $(@D)/mutated.v $(@D)/rtl/$$(basename $$file); \
	  changed=$$(diff $(SOURCES)/$$file $(@D)/rtl/$$(basename $$file) | grep -c '^>'); \
	  [ $$changed -eq 1 ] || { echo "$*: changes $$changed lines of $$file, not one"; exit 1; }
	$(call mutant_bench,$(@D))
	@$(call mutant_runs,$(@D))
	@mv $(@D)/verdict.new $@

# $(call mutant_judge,NAMES,DIR,SURVIVORS,TITLE) prints each verdict and fails on a survivor that is not
# listed, on a listed one that was killed, and on a run without a verdict. The unmutated copy must pass
# every run, or no kill means anything.
define mutant_judge
@[ "$$(cat $(MUTANT_DIR)/unmutated/verdict)" = SURVIVED ] \
  || { echo "the unmutated RTL fails: $$(cat $(MUTANT_DIR)/unmutated/verdict)"; exit 1; }
@[ -n "$(1)" ] || { echo "$(4): no mutant case"; exit 1; }
@failed=0; \
for name in $(1); do \
  verdict=$$(cat $(2)/$$name/verdict); \
  listed=$$(grep -s "^$$name " $(3) | cut -d ' ' -f 2-); \
  if [ "$${verdict#NO VERDICT}" != "$$verdict" ]; then failed=1; \
  elif [ "$$verdict" = SURVIVED ] && [ -z "$$listed" ]; then failed=1; verdict="SURVIVED, not listed"; \
  elif [ "$$verdict" = SURVIVED ]; then verdict="SURVIVED, listed: $$listed"; \
  elif [ -n "$$listed" ]; then failed=1; verdict="$$verdict, but listed as a survivor"; fi; \
  printf '%-34s %s\n' $$name "$$verdict"; \
done; \
echo "$(4): $(words $(1)) of $(words $(1)) judged, runs $(MUTANT_RUNS)"; \
[ $$failed -eq 0 ]
endef

check-eco-mutants: $(MUTANT_DIR)/unmutated/verdict $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/verdict)
	$(call mutant_judge,$(MUTANT_NAMES),$(MUTANT_DIR),$(MUTANT_SURVIVORS),eco mutants)

check-bench-mutants: $(MUTANT_DIR)/unmutated/verdict $(foreach name,$(BENCH_MUTANT_NAMES),$(BENCH_MUTANT_DIR)/$(name)/verdict)
	$(call mutant_judge,$(BENCH_MUTANT_NAMES),$(BENCH_MUTANT_DIR),$(BENCH_MUTANT_SURVIVORS),bench mutants)

# GATE MUTANTS
# Mutants of the clock gates' enables and of the flops under them, in tests/cases/gate_mutants/, judged
# against the testbench the same way, each unit's cases as the unit lands.
GATE_MUTANT_NAMES := $(basename $(notdir $(wildcard tests/cases/gate_mutants/*.sed)))
GATE_MUTANT_SURVIVORS := tests/cases/gate_mutants/survivors.txt
GATE_MUTANT_DIR := $(BUILD)/gate_mutants

$(GATE_MUTANT_DIR)/%/verdict: tests/cases/gate_mutants/%.sed $(SOURCES)/stamp $(SIM_VERDICT)
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SOURCES)/rtl/*.v $(@D)/rtl/
	@file=$$(sed -n '1s/^# //p' $<); [ -f $(SOURCES)/$$file ] || { echo "$*: no file $$file"; exit 1; }; \
	  sed -f $< $(SOURCES)/$$file > $(@D)/mutated.v && mv $(@D)/mutated.v $(@D)/rtl/$$(basename $$file); \
	  changed=$$(diff $(SOURCES)/$$file $(@D)/rtl/$$(basename $$file) | grep -c '^>'); \
	  [ $$changed -eq 1 ] || { echo "$*: changes $$changed lines of $$file, not one"; exit 1; }
	$(call mutant_bench,$(@D))
	@$(call mutant_runs,$(@D))
	@mv $(@D)/verdict.new $@

check-gate-mutants: $(MUTANT_DIR)/unmutated/verdict $(foreach name,$(GATE_MUTANT_NAMES),$(GATE_MUTANT_DIR)/$(name)/verdict)
	$(call mutant_judge,$(GATE_MUTANT_NAMES),$(GATE_MUTANT_DIR),$(GATE_MUTANT_SURVIVORS),gate mutants)

.PHONY: check-eco-mutants check-bench-mutants check-gate-mutants
