# TIMED GATE-LEVEL RUNS
# The assembled routed netlists with SDF from the sign-off's extracted parasitics, at the slow corner
# with the late delays and at the fast corner with the early ones. Every run reads the routed databases
# of $(BUILD) as they stand and fails when one is missing.
TIMED := $(BUILD)/checks/final/timed
TIMED_CORNERS := slow fast
# The runs go side by side, the two scan runs first since they take longest. A failed run shows in the
# summary, which reads every log.
TIMED_JOBS := 4
# The functional runs go at the period of func and bist, which every log names.
TIMED_PERIOD := 8.0
TIMED_TRIPLET_slow := max
TIMED_TRIPLET_fast := min
# Inputs change at the latest time that the input delays allow at the slow corner (setup), and at the
# clock arrival itself at the fast corner (hold).
TIMED_INPUT_DELAY_slow := 3.9
TIMED_INPUT_DELAY_fast := 0.0
TIMED_SHIFT_INPUT_DELAY_slow := 10.0
TIMED_SHIFT_INPUT_DELAY_fast := 0.0
TIMED_SOURCES := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(foreach corner,$(TIMED_CORNERS),$(BUILD)/$(level)/final_$(corner).spef)) \
                 $(foreach corner,$(TIMED_CORNERS),$(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).lib)
TIMED_MODELS := tb/models/barito_sram_model.v tests/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                tests/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v
TIMED_NETLISTS := $(BUILD)/$(PARTITION)/final.v $(BUILD)/$(TOP)/final.v

.PHONY: check-timed check-timed-negative timed-sdf

timed_need = for file in $(1); do [ -e $$file ] || { echo "$$file is missing: the layout has not reached final"; exit 1; }; done

# SDF
# One timer session for each level and corner.
# The files are written again at every run, so that they always follow the layout in $(BUILD).
$(TIMED)/%.sdf: FORCE
	@$(call timed_need,$(TIMED_SOURCES))
	@mkdir -p $(@D)
	$(call timer,$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*)),scripts/write_sdf.tcl,$(@D)/sdf_$*.log,CORNER=$(lastword $(subst _, ,$*)) SDF_OUT=$(abspath $@))
	@cat $(TIMED)/$*.txt
timed-sdf: $(foreach level,$(LEVELS),$(foreach corner,$(TIMED_CORNERS),$(TIMED)/$(level)_$(corner).sdf))

# $(call timed_sdf,BENCH,CORNER,TOP_SDF,PARTITION_SDF) annotates the top scope and each partition
# instance, the SRAM models as cells through their own specify blocks.
timed_sdf = -sdf_port_wires -sdf_macro none -sdf $(TIMED_TRIPLET_$(2)):$(1).dut=$(3) \
            $(foreach instance,0 1 2 3,-sdf $(TIMED_TRIPLET_$(2)):$(1).dut.u_link$(instance)=$(4))

# $(call timed_run,LIST,BENCH,CORNER,TOP_SDF,PARTITION_SDF,PLUSARGS,LOG) runs with every timing check on
# and writes the simulator's annotation report and violations beside the log.
timed_run = start=$$(date +%s); \
            $(SIMULATOR) sim -f $(1) --top $(2) --seed $(CHECK_SEED) --threads $(CHECK_THREADS) \
              $(call timed_sdf,$(2),$(3),$(4),$(5)) +neg_tchk --violations error -tchk_report $(7:.log=.tchk) \
              +clock_latency_ns=$$(awk '{print $$NF}' $(TIMED)/$(TOP)_$(3).txt) $(6) > $(7) 2>&1; \
            echo "status $$? seconds $$(( $$(date +%s) - start ))" >> $(7)

# $(call timed_verdict,NAME,CORNER,LOG,PASS,CYCLES) appends the run's line to the summary. A run passes
# when the simulator exits 0, the bench prints its line of success, no line reports an error, all five
# SDF files report every cell matched, every path and check applied and no wire unresolved, and no
# check is violated.
timed_verdict = error=$$($(SIM_VERDICT) -a -p '$(4)' $(3) "$$(sed -n 's/^status \([0-9]*\) .*/\1/p' $(3))"); \
    awk -v name=$(1) -v corner=$(2) -v pass='$(4)' -v cycles='$(5)' -v tchk=$(3:.log=.tchk) -v error="$$error" ' \
    /^\[sdf\]/ { files++; \
      if (match($$0, /cells [0-9]+\/[0-9]+ matched \(0 not found, 0 CELLTYPE mismatch\)/)) { split(substr($$0, RSTART + 6), c, /[\/ ]/); cells += c[1]; if (c[1] != c[2]) bad = bad " cells" } else bad = bad " cells"; \
      if (match($$0, /IOPATH [0-9]+ \([0-9]+ applied\)/)) { split(substr($$0, RSTART), p, /[ (]+/); paths += p[3]; if (p[2] != p[3]) bad = bad " paths" } else bad = bad " paths"; \
      if (match($$0, /TIMINGCHECK [0-9]+ \([0-9]+ applied\)/)) { split(substr($$0, RSTART), t, /[ (]+/); checks += t[3]; if (t[2] != t[3]) bad = bad " checks" } else bad = bad " checks"; \
      if (match($$0, /INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied, [0-9]+ unresolved\)/)) { split(substr($$0, RSTART), w, /[ (,]+/); wires += w[3]; if (w[5] != 0) bad = bad " wires" } else bad = bad " wires"; \
      if ($$0 !~ / 0 infeasible/) infeasible = 1 } \
    /entries were not applied|cannot read|cannot open|No such file/ { bad = bad " unapplied" } \
    /^\[tchk\]/ { split($$0, v, /: /); split(v[2], n, / /); violations = n[1] } \
    $$0 ~ pass { passed = 1 } \
    cycles != "" && $$0 ~ cycles { seen = $$0; sub(/.* after /, "", seen); sub(/ cycles.*/, "", seen) } \
    /^status / { status = $$2; seconds = $$4 } \
    END { if (files != 5) bad = bad " sdf_files=" files + 0; \
      while ((getline row < tchk) > 0) rows++; if (rows == 0) bad = bad " no_violation_list"; else if (rows > 1) bad = bad " listed_violations"; \
      if (violations == "") bad = bad " no_tchk_report"; else if (violations != 0) bad = bad " violations"; \
      if (status != 0) bad = bad " exit=" status; if (!passed) bad = bad " bench"; if (error != "") bad = bad " errors"; \
      printf "%-12s %-4s %-6s cycles %-6s cells %d paths %d wires %d checks %d violations %s seconds %s%s%s\n", \
        name, corner, bad == "" ? "passed" : "FAILED", seen == "" ? "-" : seen, cells, paths, wires, checks, \
        violations == "" ? "-" : violations, seconds, infeasible ? " (some negative check windows infeasible)" : "", \
        bad == "" ? "" : " (" substr(bad, 2) ")" }' $(3) | tee -a $(TIMED)/summary.txt

# BIST
$(TIMED)/bist.f: $(TIMED_NETLISTS) tests/gate_bist_tb.sv tests/barito_er_harness.svh $(TIMED_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' +incdir+tests $(CELL_MODELS) $(TIMED_MODELS) $(TIMED_NETLISTS) tests/gate_bist_tb.sv > $@

TIMED_SDFS = $(TIMED)/$(TOP)_$(1).sdf $(TIMED)/$(PARTITION)_$(1).sdf

check-timed: timed-sdf $(TIMED)/bist.f $(TIMED)/scan.f $(TIMED)/chains.args $(TIMED)/workload.f
	@$(call timed_need,$(TIMED_SOURCES))
	@rm -f $(TIMED)/bist_* $(TIMED)/scan_*.log $(TIMED)/scan_*.tchk $(TIMED)/workload_*.log $(TIMED)/workload_*.tchk $(TIMED)/capture_*.txt $(TIMED)/events_*.txt
	@$(MAKE) --no-print-directory -k -j $(TIMED_JOBS) $(foreach run,scan bist workload,$(foreach corner,$(TIMED_CORNERS),timed-$(run)-$(corner))) \
	  timed-scan-reference timed-workload-reference || true
	@$(MAKE) --no-print-directory timed-summary

# SUMMARY
# One line for each run and corner, read from the logs, and one for each comparison with the untimed
# or RTL run. A missing log or file fails its line. The workload's outbound events and its counter reads
# are compared apart, since the two are written by separate processes whose lines of one time step the
# simulators order differently.
timed-summary:
	@echo "timed runs of $(BUILD) at commit $$(git describe --always --dirty)" > $(TIMED)/summary.txt
	@for corner in $(TIMED_CORNERS); do \
	  $(call timed_verdict,bist,$$corner,$(TIMED)/bist_$$corner.log,^GATE BIST PASS,^run from pin: bist_done after) > /dev/null; \
	done
	@for corner in $(TIMED_CORNERS); do \
	  $(call timed_verdict,scan,$$corner,$(TIMED)/scan_$$corner.log,^SCAN SHIFT PASS,) > /dev/null; \
	  if [ -s $(TIMED)/capture_$$corner.txt ] && cmp -s $(TIMED)/capture_$$corner.txt $(TIMED)/capture_untimed.txt; then \
	    echo "capture      $$corner passed, $$(grep -c '^chain' $(TIMED)/capture_$$corner.txt) chains equal to the untimed run, $$(tr -cd x < $(TIMED)/capture_$$corner.txt | wc -c) bits unknown in both"; \
	  else echo "capture      $$corner FAILED, the captured bits differ from the untimed run or are missing"; fi >> $(TIMED)/summary.txt; \
	done
	@for corner in $(TIMED_CORNERS); do \
	  $(call timed_verdict,workload,$$corner,$(TIMED)/workload_$$corner.log,^WORKLOAD DONE,) > /dev/null; \
	  if [ -s $(TIMED)/events_$$corner.txt ] && grep -q '^counter' $(TIMED)/events_$$corner.txt \
	     && cmp -s <(grep '^link' $(TIMED)/events_$$corner.txt) <(grep '^link' $(TIMED)/events_rtl.txt) \
	     && cmp -s <(grep '^counter' $(TIMED)/events_$$corner.txt) <(grep '^counter' $(TIMED)/events_rtl.txt); then \
	    echo "events       $$corner passed, $$(grep -c '^link' $(TIMED)/events_$$corner.txt) outbound events and $$(grep -c '^counter' $(TIMED)/events_$$corner.txt) counter reads equal to the RTL run, link by link in order"; \
	  else echo "events       $$corner FAILED, the outbound events or counter reads differ from the RTL run or are missing"; fi >> $(TIMED)/summary.txt; \
	done
	@cat $(TIMED)/summary.txt
	@! grep -q FAILED $(TIMED)/summary.txt
	@[ $$(grep -c ' passed' $(TIMED)/summary.txt) -eq 10 ] || { echo "check-timed: the summary lacks some of its 10 runs"; exit 1; }

timed-bist-%:
	@$(call timed_run,$(TIMED)/bist.f,gate_bist_tb,$*,$(TIMED)/$(TOP)_$*.sdf,$(TIMED)/$(PARTITION)_$*.sdf,+input_delay_ns=$(TIMED_INPUT_DELAY_$*) +pin_only +period_ns=$(TIMED_PERIOD),$(TIMED)/bist_$*.log)

# SCAN
# The chains are traced on the routed netlists for their lengths. The untimed run of the same pattern
# and capture gives the reference for the captured bits.
$(TIMED)/chains.args: $(TIMED_NETLISTS) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_shift.tcl $(BUILD)/$(TOP)/final.v $(BUILD)/$(PARTITION)/final.v $@ $(TIMED)/chain_order.txt > $(TIMED)/chains.txt \
	  || { cat $(TIMED)/chains.txt; exit 1; }
$(TIMED)/scan.f: $(TIMED_NETLISTS) tests/scan_shift_tb.sv $(TIMED_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(TIMED_MODELS) $(TIMED_NETLISTS) tests/scan_shift_tb.sv > $@
$(TIMED)/scan_untimed.f: $(TIMED_NETLISTS) tests/scan_shift_tb.sv
	@$(call file_list,$@,$(TIMED_NETLISTS) tests/scan_shift_tb.sv)

timed-scan-reference: $(TIMED)/chains.args $(TIMED)/scan_untimed.f
	@$(call simulate,$(TIMED)/scan_untimed.f,scan_shift_tb,$$(cat $(TIMED)/chains.args) +capture_file=$(TIMED)/capture_untimed.txt,$(TIMED)/scan_untimed.log,SCAN SHIFT PASS)

timed-scan-%: $(TIMED)/chains.args $(TIMED)/scan.f
	@$(call timed_run,$(TIMED)/scan.f,scan_shift_tb,$*,$(TIMED)/$(TOP)_$*.sdf,$(TIMED)/$(PARTITION)_$*.sdf,$$(cat $(TIMED)/chains.args) +input_delay_ns=$(TIMED_SHIFT_INPUT_DELAY_$*) +capture_file=$(TIMED)/capture_$*.txt,$(TIMED)/scan_$*.log)

# UNKNOWN CAPTURED BITS
# Each flop whose captured bit is unknown in the untimed run, counted by register from the chains'
# order. It runs apart from check-timed, whose verdict it does not change. It was seen to fail on a
# capture with one bit cut from chain 2, a chain missing from the capture or from the order, and a line
# it could not read.
timed-capture-registers: timed-scan-reference
	tclsh scripts/capture_unknowns.tcl $(TIMED)/chain_order.txt $(TIMED)/capture_untimed.txt > $(TIMED)/capture_registers.txt \
	  || { cat $(TIMED)/capture_registers.txt; exit 1; }
	@cat $(TIMED)/capture_registers.txt

# WORKLOAD
# The release's RTL with the project's SRAM models gives the outbound events of the same stimulus.
$(TIMED)/workload.f: $(TIMED_NETLISTS) tests/workload_tb.sv tests/barito_er_harness.svh $(TIMED_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' +incdir+tests $(CELL_MODELS) $(TIMED_MODELS) $(TIMED_NETLISTS) tests/workload_tb.sv > $@
$(TIMED)/workload_rtl.f: $(DESIGN_RTL) tests/workload_tb.sv tests/barito_er_harness.svh
	@$(call file_list,$@,$(DESIGN_RTL) tests/workload_tb.sv)

timed-workload-reference: $(TIMED)/workload_rtl.f
	@$(call simulate,$(TIMED)/workload_rtl.f,workload_tb,+events_file=$(TIMED)/events_rtl.txt,$(TIMED)/workload_rtl.log,WORKLOAD DONE)

timed-workload-%: $(TIMED)/workload.f
	@$(call timed_run,$(TIMED)/workload.f,workload_tb,$*,$(TIMED)/$(TOP)_$*.sdf,$(TIMED)/$(PARTITION)_$*.sdf,+input_delay_ns=$(TIMED_INPUT_DELAY_$*) +period_ns=$(TIMED_PERIOD) +events_file=$(TIMED)/events_$*.txt,$(TIMED)/workload_$*.log)

# RESET CUT
# rst_n falls at points from one period before the edge at which an SRAM access reaches its macro to
# RESET_CUT_AFTER past it, RESET_CUT_STEP apart, in four scenarios. The SDF gives the macro pins
# windows of 100 ps (a bit of A_ADDR or A_DIN) to 820 ps (A_MEN), so a 50 ps step puts two points or
# more into each and seven or more into those of the enables. Each corner takes about five minutes.
# The pin limits and the window of the first synchronizer stage come from the corner's SDF, and the
# probes of that flop from the netlist. They are written again at every run, after the SDF files.
RESET_CUT := $(TIMED)/reset_cut
RESET_CUT_STEP := 0.05
RESET_CUT_AFTER := 1.0

$(RESET_CUT)/%/sync_window.txt: $(BUILD)/$(TOP)/final.v scripts/reset_cut_limits.tcl
	@mkdir -p $(@D)
	tclsh scripts/reset_cut_limits.tcl $(BUILD)/$(TOP)/final.v $(TIMED)/$(TOP)_$*.sdf $(TIMED)/$(PARTITION)_$*.sdf \
	  $(TIMED_TRIPLET_$*) $(@D) > $(@D)/limits.log || { cat $(@D)/limits.log; exit 1; }
$(RESET_CUT)/%/cut.f: $(TIMED_NETLISTS) tests/reset_cut_tb.sv tests/reset_cut_pins.sv tests/barito_er_harness.svh $(TIMED_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' +incdir+tests +incdir+$(@D) $(CELL_MODELS) $(TIMED_MODELS) $(TIMED_NETLISTS) tests/reset_cut_pins.sv \
	  tests/reset_cut_tb.sv > $@

reset_cut_sync = $$(awk '{ print "+sync_setup_ns=" $$4, "+sync_hold_ns=" $$6, "+sync_margin_ns=" $$8 }' $(RESET_CUT)/$(1)/sync_window.txt)

timed-reset-cut-%: $(RESET_CUT)/%/sync_window.txt $(RESET_CUT)/%/cut.f
	@$(call timed_run,$(RESET_CUT)/$*/cut.f,reset_cut_tb,$*,$(TIMED)/$(TOP)_$*.sdf,$(TIMED)/$(PARTITION)_$*.sdf,+input_delay_ns=$(TIMED_INPUT_DELAY_$*) +period_ns=$(TIMED_PERIOD) +step_ns=$(RESET_CUT_STEP) +after_ns=$(RESET_CUT_AFTER) +sram_windows=$(RESET_CUT)/$*/sram_windows.txt $(call reset_cut_sync,$*),$(RESET_CUT)/$*.log)

# Both corners run side by side on four threads each.
check-reset-cut: timed-sdf
	@$(call timed_need,$(TIMED_SOURCES))
	@rm -f $(RESET_CUT)/*.log $(RESET_CUT)/*.tchk $(RESET_CUT)/*.txt $(RESET_CUT)/*/sync_window.txt
	@$(MAKE) --no-print-directory -k -j 2 $(foreach corner,$(TIMED_CORNERS),timed-reset-cut-$(corner)) || true
	@$(MAKE) --no-print-directory reset-cut-summary

# One line for the table load and one for each scenario and corner. Each violation in the simulator's
# report and each finding of the bench belongs to the point in whose time span it lies, and every
# point that fails is listed with them in failures.txt. A skipped point is listed there and not judged.
reset-cut-summary:
	@echo "reset cut runs of $(BUILD) at commit $$(git describe --always --dirty), step $(RESET_CUT_STEP) ns" > $(RESET_CUT)/summary.txt
	@: > $(RESET_CUT)/failures.txt
	@expected=$$(awk -v period=$(TIMED_PERIOD) -v after=$(RESET_CUT_AFTER) -v step=$(RESET_CUT_STEP) \
	  'BEGIN { print int((period + after) / step + 0.5) + 1 }'); \
	for corner in $(TIMED_CORNERS); do \
	  log=$(RESET_CUT)/$$corner.log; tchk=$(RESET_CUT)/$$corner.tchk; \
	  if [ ! -s $$log ]; then echo "reset_cut    $$corner FAILED (no log)" >> $(RESET_CUT)/summary.txt; continue; fi; \
	  [ -e $$tchk ] || tchk=/dev/null; \
	  error=$$($(SIM_VERDICT) -a -p '^RESET CUT DONE' $$log "$$(sed -n 's/^status \([0-9]*\) .*/\1/p' $$log)"); \
	  awk -v corner=$$corner -v error="$$error" -v expected=$$expected -v details=$(RESET_CUT)/failures.txt -f tools/reset_cut_summary.awk \
	    $$log $$tchk >> $(RESET_CUT)/summary.txt || echo "reset_cut    $$corner FAILED (summary)" >> $(RESET_CUT)/summary.txt; \
	  sed -n "s/^SKIP /$$corner /p" $$log; \
	done
	@cat $(RESET_CUT)/summary.txt
	@! grep -q FAILED $(RESET_CUT)/summary.txt
	@[ $$(grep -c ' passed ' $(RESET_CUT)/summary.txt) -eq 10 ] || { echo "check-reset-cut: the summary lacks some of its 10 lines"; exit 1; }

# NEGATIVE
# Each case must fail, for the reason given: a stuck SRAM bit seen by BIST at either corner, a
# period below the slow corner's worst path, the partition's SDF applied to the top scope, a missing
# SDF file, and outputs that a 5.5 ns clock leaves changing after their output delay. All but the
# first end after 20 us.
TIMED_NEGATIVE := $(TIMED)/negative
TIMED_SHORT := -timeout 20000000

check-timed-negative: timed-sdf $(TIMED)/bist.f $(TIMED)/workload.f
	@mkdir -p $(TIMED_NEGATIVE) && rm -f $(TIMED_NEGATIVE)/summary.txt
	@$(call timed_run,$(TIMED)/bist.f,gate_bist_tb,slow,$(TIMED)/$(TOP)_slow.sdf,$(TIMED)/$(PARTITION)_slow.sdf,+input_delay_ns=3.9 +pin_only +fault_macro=7 +sram_stuck1=3c5a,$(TIMED_NEGATIVE)/stuck.log)
	@$(call timed_run,$(TIMED)/bist.f,gate_bist_tb,fast,$(TIMED)/$(TOP)_fast.sdf,$(TIMED)/$(PARTITION)_fast.sdf,+input_delay_ns=0.0 +pin_only +fault_macro=7 +sram_stuck1=3c5a,$(TIMED_NEGATIVE)/stuck_fast.log)
	@$(call timed_run,$(TIMED)/bist.f,gate_bist_tb,slow,$(TIMED)/$(TOP)_slow.sdf,$(TIMED)/$(PARTITION)_slow.sdf,+input_delay_ns=3.0 +pin_only +period_ns=6.5 $(TIMED_SHORT),$(TIMED_NEGATIVE)/period.log)
	@$(call timed_run,$(TIMED)/bist.f,gate_bist_tb,slow,$(TIMED)/$(PARTITION)_fast.sdf,$(TIMED)/$(PARTITION)_slow.sdf,+input_delay_ns=3.9 +pin_only $(TIMED_SHORT),$(TIMED_NEGATIVE)/scope.log)
	@$(call timed_run,$(TIMED)/bist.f,gate_bist_tb,slow,$(TIMED)/$(TOP)_slow.sdf,$(TIMED_NEGATIVE)/missing.sdf,+input_delay_ns=3.9 +pin_only $(TIMED_SHORT),$(TIMED_NEGATIVE)/missing.log)
	@$(call timed_run,$(TIMED)/workload.f,workload_tb,slow,$(TIMED)/$(TOP)_slow.sdf,$(TIMED)/$(PARTITION)_slow.sdf,+input_delay_ns=1.0 +period_ns=5.5 +events_file=$(TIMED_NEGATIVE)/events.txt $(TIMED_SHORT),$(TIMED_NEGATIVE)/window.log)
	@$(MAKE) --no-print-directory timed-negative-verdicts
	@cat $(TIMED_NEGATIVE)/summary.txt
	@! grep -q 'MISSED' $(TIMED_NEGATIVE)/summary.txt

# $(call timed_expect,CASE,REASON[,CORNER]) passes when the run's verdict is FAILED and names the reason.
timed_expect = line=$$($(subst $(TIMED)/summary.txt,$(TIMED_NEGATIVE)/verdicts.txt,$(call timed_verdict,$(1),$(if $(3),$(3),slow),$(TIMED_NEGATIVE)/$(1).log,^GATE BIST PASS,^run from pin: bist_done after))); \
               if echo "$$line" | grep -q ' FAILED .*$(2)'; then echo "$(1): failed as it must ($(2)): $$line"; \
               else echo "$(1): MISSED, the run did not fail for $(2): $$line"; fi >> $(TIMED_NEGATIVE)/summary.txt

timed-negative-verdicts:
	@$(call timed_expect,stuck,bench)
	@grep -q 'failing macros: u_link1.u_xlat1.u_macro$$' $(TIMED_NEGATIVE)/stuck.log \
	  && grep -q 'bist_fail 1' $(TIMED_NEGATIVE)/stuck.log \
	  && echo "stuck: BIST_STATUS names u_link1.u_xlat1.u_macro alone and bist_fail is 1" >> $(TIMED_NEGATIVE)/summary.txt \
	  || echo "stuck: MISSED, the fail bit or bist_fail is not that of the faulty macro" >> $(TIMED_NEGATIVE)/summary.txt
	@$(call timed_expect,stuck_fast,bench,fast)
	@grep -q 'failing macros: u_link1.u_xlat1.u_macro$$' $(TIMED_NEGATIVE)/stuck_fast.log \
	  && grep -q 'bist_fail 1' $(TIMED_NEGATIVE)/stuck_fast.log \
	  && echo "stuck_fast: BIST_STATUS names u_link1.u_xlat1.u_macro alone and bist_fail is 1" >> $(TIMED_NEGATIVE)/summary.txt \
	  || echo "stuck_fast: MISSED, the fail bit or bist_fail is not that of the faulty macro" >> $(TIMED_NEGATIVE)/summary.txt
	@$(call timed_expect,period,violations)
	@grep -q '^FAIL .* changed at .* later than' $(TIMED_NEGATIVE)/window.log \
	  && echo "window: failed as it must: $$(grep -m 1 '^FAIL .* changed at' $(TIMED_NEGATIVE)/window.log)" >> $(TIMED_NEGATIVE)/summary.txt \
	  || echo "window: MISSED, no output changed outside its window" >> $(TIMED_NEGATIVE)/summary.txt
	@$(call timed_expect,scope,cells)
	@$(call timed_expect,missing,sdf_files)

.PHONY: timed-summary timed-scan-reference timed-capture-registers timed-workload-reference timed-negative-verdicts \
        check-reset-cut reset-cut-summary
