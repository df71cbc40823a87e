# ECO MUTANTS
# Mutants of the RTL lines that release 1.2 changes. Each case in tests/cases/eco_mutants/ is a sed
# script whose first line names the one file it edits, and it must change exactly one line of the
# release's RTL. The bench is built on the mutated copy, and its runs go in order until one fails.
# A survivor fails the target unless survivors.txt names it with the reason that no port shows it.
MUTANT_CASES := $(sort $(wildcard tests/cases/eco_mutants/*.sed))
MUTANT_NAMES := $(basename $(notdir $(MUTANT_CASES)))
MUTANT_SURVIVORS := tests/cases/eco_mutants/survivors.txt
MUTANT_DIR := $(BUILD)/eco_mutants
MUTANT_RUNS := counters table random reset expiry timesync latency workload starve
MUTANT_THREADS ?= 4
MUTANT_TIMEOUT := 300

# The mutant benches are built without optimization, which takes a quarter of the build time and
# runs the bench in seconds.
define mutant_bench
rm -rf $(1)/verilator && mkdir -p $(1)/verilator $(1)/logs
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(BENCH_TOP) -I$(SOURCES)/tb -j $(MUTANT_THREADS) \
  --Mdir $(1)/verilator -o V$(BENCH_TOP) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $(KIT_CELLS) $(addprefix $(SOURCES)/,$(patsubst $(SIM_ROOT)/%,%,$(BENCH_MODELS))) $(1)/rtl/*.v \
  $(SOURCES)/model/barito_model.sv $(SOURCES)/tb/ahb_bench_slave.sv $(SOURCES)/tb/barito_er_tb.sv \
  $(SOURCES)/tb/barito_queue_check.sv > $(1)/verilator.log 2>&1 || { tail -20 $(1)/verilator.log; exit 1; }
endef

# $(call mutant_runs,DIR) writes the first run that fails, with its first error, or SURVIVED.
define mutant_runs
verdict=SURVIVED; \
for run in $(MUTANT_RUNS); do \
  timeout $(MUTANT_TIMEOUT) $(1)/verilator/V$(BENCH_TOP) +test=$$run +seed=$(SIM_SEED) \
    +period_ns=$(SIM_PERIOD_NS) > $(1)/logs/$$run.log 2>&1; \
  if ! grep -v '^- ' $(1)/logs/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
    verdict="killed by $$run: $$(grep -m 1 -E 'ERROR|Error|FAIL' $(1)/logs/$$run.log | cut -c 1-110)"; break; \
  fi; \
done; \
echo "$$verdict" > $(1)/verdict.new
endef

$(MUTANT_DIR)/unmutated/verdict: $(SOURCES)/stamp
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SOURCES)/rtl/*.v $(@D)/rtl/
	$(call mutant_bench,$(@D))
	@$(call mutant_runs,$(@D))
	@rm -rf $(@D)/verilator && mv $(@D)/verdict.new $@

$(MUTANT_DIR)/%/verdict: tests/cases/eco_mutants/%.sed $(SOURCES)/stamp
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SOURCES)/rtl/*.v $(@D)/rtl/
	@file=$$(sed -n '1s/^# //p' $<); [ -f $(SOURCES)/$$file ] || { echo "$*: no file $$file"; exit 1; }; \
	  sed -f $< $(SOURCES)/$$file > $(@D)/$$file.mutated && mv $(@D)/$$file.mutated $(@D)/rtl/$$(basename $$file); \
	  changed=$$(diff $(SOURCES)/$$file $(@D)/rtl/$$(basename $$file) | grep -c '^>'); \
	  [ $$changed -eq 1 ] || { echo "$*: changes $$changed lines of $$file, not one"; exit 1; }
	$(call mutant_bench,$(@D))
	@$(call mutant_runs,$(@D))
	@rm -rf $(@D)/verilator && mv $(@D)/verdict.new $@

# The unmutated copy must pass every run, or no kill means anything.
check-eco-mutants: $(MUTANT_DIR)/unmutated/verdict $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/verdict)
	@[ "$$(cat $(MUTANT_DIR)/unmutated/verdict)" = SURVIVED ] \
	  || { echo "the unmutated RTL fails: $$(cat $(MUTANT_DIR)/unmutated/verdict)"; exit 1; }
	@[ -n "$(MUTANT_NAMES)" ] || { echo "no mutant in tests/cases/eco_mutants"; exit 1; }
	@failed=0; \
	for name in $(MUTANT_NAMES); do \
	  verdict=$$(cat $(MUTANT_DIR)/$$name/verdict); \
	  listed=$$(grep -s "^$$name " $(MUTANT_SURVIVORS) | cut -d ' ' -f 2-); \
	  if [ "$$verdict" = SURVIVED ] && [ -z "$$listed" ]; then failed=1; verdict="SURVIVED, not listed"; \
	  elif [ "$$verdict" = SURVIVED ]; then verdict="SURVIVED, listed: $$listed"; \
	  elif [ -n "$$listed" ]; then failed=1; verdict="$$verdict, but listed as a survivor"; fi; \
	  printf '%-32s %s\n' $$name "$$verdict"; \
	done; \
	echo "eco mutants: $(words $(MUTANT_NAMES)) of $(words $(MUTANT_NAMES)) judged, runs $(MUTANT_RUNS)"; \
	[ $$failed -eq 0 ]

.PHONY: check-eco-mutants
