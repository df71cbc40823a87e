SIM_DIR ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 8.0
SIM_SEED ?= 1

# The release's sources, which make copies with the patches of eco/ applied (release 2.x has none, so
# the copy equals the tree). SIM_ROOT=. runs the tree itself.
SIM_ROOT ?= $(SOURCES)
BENCH_TOP = barito_er_tb
BENCH_INCLUDE = $(SIM_ROOT)/tb
BENCH_SOURCES = $(SIM_ROOT)/model/barito_model.sv $(SIM_ROOT)/tb/ahb_bench_slave.sv $(SIM_ROOT)/tb/barito_er_tb.sv
# Assertions on the design's own state, bound into the RTL. The sign-off bench may not look inside the
# design, so they are not among its files and run only here.
BENCH_CHECKS = $(SIM_ROOT)/tb/barito_queue_check.sv $(SIM_ROOT)/tb/barito_stream_idle_check.sv
BENCH_MODELS = $(SIM_ROOT)/tb/models/barito_sram_model.v \
               $(SIM_ROOT)/tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
               $(SIM_ROOT)/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
RTL_SOURCES ?= $(addprefix $(SIM_ROOT)/,$(RTL))

BENCH_RUNS = workload latency bist bist_fault bist_traffic random reset expiry starve timesync table counters
RUN_ARGS_bist_fault = +sram_short=5ac3 +sram_stuck1=3c5a
RUN_ARGS_random = +seed=$(SIM_SEED)

VERILATOR_BIN = $(SIM_DIR)/verilator/V$(BENCH_TOP)

# VERILATOR
# The testbench's run selection compiles to one C++ function of about 60 MB, which took 37 minutes at
# the default optimization and takes 3 at -O0; the twelve runs then take about 50 s instead of 7.
$(VERILATOR_BIN): $(RTL_SOURCES) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_MODELS) $(addprefix $(SIM_ROOT)/,$(wildcard tb/*.svh)) | $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -I$(BENCH_INCLUDE) -j $(SIM_THREADS) --MAKEFLAGS OPT_FAST=-O0 \
	  --Mdir $(SIM_DIR)/verilator -o V$(BENCH_TOP) \
	  $(KIT_CELLS) $(BENCH_MODELS) $(RTL_SOURCES) $(BENCH_SOURCES) $(BENCH_CHECKS) > $(SIM_DIR)/verilator.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/verilator.log; false)

$(SIM_ROOT)/%: $(if $(filter $(SOURCES),$(SIM_ROOT)),$(SOURCES)/stamp)
	@true

sim-build: $(VERILATOR_BIN)

$(SIM_DIR) $(SIM_DIR)/logs:
	mkdir -p $@

# A run fails on a non-zero exit, on any error line of the bench, of a bound check or of the simulator,
# and when its last line is not BENCH PASS. Poppy carries on past an $error and Verilator stops at it.
SIM_VERDICT := tools/sim_verdict.sh

sim-%: sim-build | $(SIM_DIR)/logs
	$(VERILATOR_BIN) +test=$* $(RUN_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/$*.log 2>&1; \
	  $(SIM_VERDICT) $(SIM_DIR)/logs/$*.log $$? || { echo "sim-$*: see $(SIM_DIR)/logs/$*.log"; false; }

sim: $(addprefix sim-,$(BENCH_RUNS))
	@echo "sim: $(words $(BENCH_RUNS)) runs passed on $(SIM_ROOT): $(BENCH_RUNS)"

# POPPY

$(SIM_DIR)/poppy.f: $(RTL_SOURCES) $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_MODELS) | $(SIM_DIR)
	printf '%s\n' +incdir+$(BENCH_INCLUDE) $(KIT_CELLS) $(BENCH_MODELS) $(RTL_SOURCES) $(BENCH_SOURCES) $(BENCH_CHECKS) > $@

poppy-%: $(SIM_DIR)/poppy.f | $(SIM_DIR)/logs
	poppy sim -f $(SIM_DIR)/poppy.f --top $(BENCH_TOP) --seed $(SIM_SEED) \
	  +test=$* $(RUN_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/poppy-$*.log 2>&1; \
	  $(SIM_VERDICT) $(SIM_DIR)/logs/poppy-$*.log $$? || { echo "poppy-$*: see $(SIM_DIR)/logs/poppy-$*.log"; false; }

# VERDICT ON A BOUND CHECK
# No one-line mutant of the queue was found that breaks the queue-order check while the testbench
# passes, so the bad input is a log. The error line of the check, taken from a mutant's run in each
# simulator, is put ahead of a passing run of the unmutated RTL, and the verdict must name it even
# though the log still ends on BENCH PASS and the exit status is 0.
VERDICT_EXCERPTS := $(wildcard tools/excerpts/queue_order_*.txt)
VERDICT_NEGATIVE := $(SIM_DIR)/verdict_negative

check-sim-verdict-negative: poppy-random
	@[ -n "$(VERDICT_EXCERPTS)" ] || { echo "no excerpt of the queue-order check"; exit 1; }
	@mkdir -p $(VERDICT_NEGATIVE)
	@for excerpt in $(VERDICT_EXCERPTS); do \
	  log=$(VERDICT_NEGATIVE)/$$(basename $$excerpt .txt).log; \
	  cat $$excerpt $(SIM_DIR)/logs/poppy-random.log > $$log; \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || { echo "$$log does not end on BENCH PASS"; exit 1; }; \
	  verdict=$$($(SIM_VERDICT) $$log 0); status=$$?; \
	  if [ $$status -ne 1 ] || [ "$$verdict" != "$$(head -1 $$excerpt)" ]; then \
	    echo "$$log: verdict \"$$verdict\" with status $$status, not the queue-order error"; exit 1; fi; \
	  echo "$$(basename $$excerpt .txt): fails on $$verdict"; \
	done

.PHONY: sim sim-build check-sim-verdict-negative

-include tools/eco_mutants.mk
