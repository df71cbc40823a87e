# EXTRA BENCH
# The second testbench of barito_er (tests/extra_bench/), whose cases are written for the mutants that the
# locked bench leaves alive. check-extra-bench runs it in Poppy on the unmutated RTL, where every case
# must pass, and on one mutated copy for each sed case of tests/cases/extra_bench/ and for each case of
# tests/cases/eco_mutants/ whose survivor line says that a port shows it. Every mutant must fail a run
# unless tests/cases/extra_bench/survivors.txt lists it with its reason.
EXTRA_BENCH_TOP := barito_er_extra_tb
EXTRA_BENCH_FILE := tests/extra_bench/barito_er_extra_tb.sv
EXTRA_BENCH_CASES := take_keys held deep entry_25 bist_refusal registers
EXTRA_BENCH_DIR := $(BUILD)/extra_bench
EXTRA_BENCH_SURVIVORS := tests/cases/extra_bench/survivors.txt
EXTRA_BENCH_TIMEOUT := 120
EXTRA_OWN_NAMES := $(basename $(notdir $(wildcard tests/cases/extra_bench/*.sed)))
EXTRA_ECO_NAMES := $(shell sed -n 's/^\([a-z0-9_]*\) a port shows it.*/\1/p' $(MUTANT_SURVIVORS))
EXTRA_NAMES := $(EXTRA_OWN_NAMES) $(EXTRA_ECO_NAMES)
extra_case = $(firstword $(wildcard tests/cases/extra_bench/$(1).sed tests/cases/eco_mutants/$(1).sed))

define extra_bench_files
printf '%s\n' $(KIT_CELLS) $(addprefix $(SOURCES)/,$(patsubst $(SIM_ROOT)/%,%,$(BENCH_MODELS))) \
  $(1)/rtl/*.v $(EXTRA_BENCH_FILE) > $(1)/poppy.f
endef

# $(call extra_bench_runs,DIR) writes the first case that fails, with its first error, or SURVIVED. A run
# that ends without BENCH PASS and without an error of the bench gives NO VERDICT, which fails the check.
define extra_bench_runs
rm -rf $(1)/logs && mkdir -p $(1)/logs; \
verdict=SURVIVED; \
for name in $(EXTRA_BENCH_CASES); do \
  timeout $(EXTRA_BENCH_TIMEOUT) poppy sim -f $(1)/poppy.f --top $(EXTRA_BENCH_TOP) --seed $(SIM_SEED) \
    +case=$$name +period_ns=$(SIM_PERIOD_NS) > $(1)/logs/$$name.log 2>&1; \
  if ! grep -v '^- ' $(1)/logs/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then \
    error=$$(grep -m 1 -E 'ERROR|Error|FAIL' $(1)/logs/$$name.log | cut -c 1-130); \
    if [ -n "$$error" ]; then verdict="killed by $$name: $$error"; \
    else verdict="NO VERDICT in $$name: $$(grep -v '^- ' $(1)/logs/$$name.log | head -1 | cut -c 1-100)"; fi; \
    break; \
  fi; \
done; \
echo "$$verdict" > $(1)/verdict.new
endef

$(EXTRA_BENCH_DIR)/unmutated/verdict: $(SOURCES)/stamp $(EXTRA_BENCH_FILE)
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SOURCES)/rtl/*.v $(@D)/rtl/
	@$(call extra_bench_files,$(@D))
	@$(call extra_bench_runs,$(@D))
	@mv $(@D)/verdict.new $@

.SECONDEXPANSION:
$(EXTRA_BENCH_DIR)/%/verdict: $$(call extra_case,$$*) $(SOURCES)/stamp $(EXTRA_BENCH_FILE)
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SOURCES)/rtl/*.v $(@D)/rtl/
	@file=$$(sed -n '1s/^# //p' $<); [ -f $(SOURCES)/$$file ] || { echo "$*: no file $$file"; exit 1; }; \
	  sed -f $< $(SOURCES)/$$file > $(@D)/mutated.v && mv $(@D)/mutated.v $(@D)/rtl/$$(basename $$file); \
	  changed=$$(diff $(SOURCES)/$$file $(@D)/rtl/$$(basename $$file) | grep -c '^>'); \
	  [ $$changed -eq 1 ] || { echo "$*: changes $$changed lines of $$file, not one"; exit 1; }
	@$(call extra_bench_files,$(@D))
	@$(call extra_bench_runs,$(@D))
	@mv $(@D)/verdict.new $@

# The unmutated copy must pass every case, or no kill means anything.
check-extra-bench: $(EXTRA_BENCH_DIR)/unmutated/verdict $(foreach name,$(EXTRA_NAMES),$(EXTRA_BENCH_DIR)/$(name)/verdict)
	@[ "$$(cat $(EXTRA_BENCH_DIR)/unmutated/verdict)" = SURVIVED ] \
	  || { echo "the unmutated RTL fails: $$(cat $(EXTRA_BENCH_DIR)/unmutated/verdict)"; exit 1; }
	@[ $(words $(EXTRA_ECO_NAMES)) -gt 0 ] || { echo "no port-visible survivor in $(MUTANT_SURVIVORS)"; exit 1; }
	@failed=0; \
	for name in $(EXTRA_NAMES); do \
	  verdict=$$(cat $(EXTRA_BENCH_DIR)/$$name/verdict); \
	  listed=$$(grep -s "^$$name " $(EXTRA_BENCH_SURVIVORS) | cut -d ' ' -f 2-); \
	  if [ "$${verdict#NO VERDICT}" != "$$verdict" ]; then failed=1; \
	  elif [ "$$verdict" = SURVIVED ] && [ -z "$$listed" ]; then failed=1; verdict="SURVIVED, not listed"; \
	  elif [ "$$verdict" = SURVIVED ]; then verdict="SURVIVED, listed: $$listed"; \
	  elif [ -n "$$listed" ]; then failed=1; verdict="$$verdict, but listed as a survivor"; fi; \
	  printf '%-34s %s\n' $$name "$$verdict"; \
	done; \
	echo "extra bench: $(words $(EXTRA_NAMES)) mutants judged ($(words $(EXTRA_OWN_NAMES)) own, $(words $(EXTRA_ECO_NAMES)) eco), cases $(EXTRA_BENCH_CASES)"; \
	[ $$failed -eq 0 ]

# VERILATOR
# The sign-off builds the bench in Verilator and runs each case from the project's root with the
# period added last, so the unmutated bench is run the same way here, with unknowns started at random.
EXTRA_VERILATOR := $(EXTRA_BENCH_DIR)/verilator/V$(EXTRA_BENCH_TOP)

$(EXTRA_VERILATOR): $(DESIGN_RTL) $(EXTRA_BENCH_FILE) $(SOURCES)/stamp
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --x-assign unique --top-module $(EXTRA_BENCH_TOP) -j $(SIM_THREADS) --Mdir $(@D) -o V$(EXTRA_BENCH_TOP) \
	  $(KIT_CELLS) $(addprefix $(SOURCES)/,$(patsubst $(SIM_ROOT)/%,%,$(BENCH_MODELS))) $(DESIGN_RTL) \
	  $(EXTRA_BENCH_FILE) > $(EXTRA_BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(EXTRA_BENCH_DIR)/verilator.log; false)

check-extra-bench-verilator: $(EXTRA_VERILATOR)
	@mkdir -p $(EXTRA_BENCH_DIR)/verilator_logs
	@failed=0; \
	for name in $(EXTRA_BENCH_CASES); do \
	  timeout $(EXTRA_BENCH_TIMEOUT) $(EXTRA_VERILATOR) +verilator+seed+$(SIM_SEED) +verilator+rand+reset+2 \
	    +case=$$name +period_ns=$(SIM_PERIOD_NS) > $(EXTRA_BENCH_DIR)/verilator_logs/$$name.log 2>&1; \
	  if grep -v '^- ' $(EXTRA_BENCH_DIR)/verilator_logs/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then \
	    echo "$$name: BENCH PASS"; \
	  else failed=1; echo "$$name: $$(grep -m 1 -E 'ERROR|Error|FAIL' $(EXTRA_BENCH_DIR)/verilator_logs/$$name.log)"; fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: check-extra-bench check-extra-bench-verilator
