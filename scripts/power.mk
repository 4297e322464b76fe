PORT_SIGNOFF ?= $(BUILD)/signoff/hbsr_port
TOP_SIGNOFF ?= $(BUILD)/signoff/hydrus_bsr
POWER_DIR = $(CHECKS_DIR)/power
POWER_NETLISTS = $(PORT_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v
POWER_SPEFS = $(PORT_SIGNOFF)/parasitics/TT.spef $(TOP_SIGNOFF)/parasitics/TT.spef

# the bench's runs by workload
POWER_RUNS = full partial idle
POWER_TEST_full = workload
POWER_TEST_partial = partial
POWER_TEST_idle = idle
power_args = $(shell grep -m1 -e '^+test=$(POWER_TEST_$(1)) ' tb/runs.txt)

.PHONY: power power-selftest power-reports power-reports-selftest
.SECONDARY: $(POWER_RUNS:%=$(POWER_DIR)/%.window) $(POWER_RUNS:%=$(POWER_DIR)/%.activity)

# the bench on both final netlists, with the RTL package for its types
POWER_BENCH = rtl/hbsr_pkg.sv $(filter-out $(GATE_MODELS),$(filter model/% tb/%,$(file < tb/hbsr_tb.f)))

$(POWER_DIR)/files.f: $(GATE_MODELS) $(POWER_NETLISTS) $(POWER_BENCH) tb/hbsr_tb.f
	@mkdir -p $(@D)
	@printf '%s\n' $(GATE_MODELS) $(POWER_NETLISTS) $(POWER_BENCH) > $@

# $(call power_sim,RUN,LOG[,SAIF,FROM PS])
power_sim = $(call simulate_activity,$(POWER_DIR)/files.f,hbsr_tb,$(2),$(call power_args,$(1)),$(3),$(4)); \
  status=$$?; grep -E '^(FIGURE $(1)_|BENCH PASS)' $(2); \
  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2) || { echo "MISS power $(1): the bench fails on the netlists"; \
    tail -20 $(2); exit 1; }

# $(call power_window,RUN,LOG)
power_window = echo $$(sed -n 's/^FIGURE $(1)_start_ns \([0-9][0-9]*\)$$/\1/p' $(2)) \
  $$(sed -n 's/^FIGURE $(1)_end_ns \([0-9][0-9]*\)$$/\1/p' $(2))

$(POWER_DIR)/%.window: $(POWER_DIR)/files.f tb/runs.txt
	@[ -n '$(call power_args,$*)' ] || { echo "MISS power $*: tb/runs.txt has no run of test $(POWER_TEST_$*)"; exit 1; }
	@echo "bench $(call power_args,$*) on the final netlists"
	@$(call power_sim,$*,$(POWER_DIR)/$*.bench.log)
	@$(call power_window,$*,$(POWER_DIR)/$*.bench.log) > $@
	@[ $$(wc -w < $@) -eq 2 ] || { echo "MISS power $*: no window in $(POWER_DIR)/$*.bench.log"; rm -f $@; exit 1; }

# The simulator records activity from a given time to the end of the run, so the same run is
# recorded from the window's start and from its end, and power.tcl takes the difference. Each
# run must pass and repeat the window, or the two do not follow one course.
$(POWER_DIR)/%.activity: $(POWER_DIR)/%.window
	@read start end < $<; \
	for edge in start end; do \
	  if [ $$edge = start ]; then from=$$start; else from=$$end; fi; \
	  $(call power_sim,$*,$(POWER_DIR)/$*.$$edge.log,$(POWER_DIR)/$*.$$edge.saif,$$((from * 1000))); \
	  [ "$$($(call power_window,$*,$(POWER_DIR)/$*.$$edge.log))" = "$$start $$end" ] || \
	    { echo "MISS power $*: the run recorded from the window's $$edge has another window"; exit 1; }; \
	done
	@touch $@

POWER_MIN_ANNOTATED ?= 0.99
POWER_PERIOD_PS = 943
POWER_MAX_OPEN_DRIVERS ?= 0.01
POWER_ENV = POWER_NETLISTS='$(POWER_NETLISTS)' POWER_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/TT.spef \
  POWER_PARTITION_SPEF=$(PORT_SIGNOFF)/parasitics/TT.spef POWER_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
  POWER_SRAM_LIB=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib POWER_SRAM_CELL=fakeregfile_128x64 \
  POWER_TOP=hydrus_bsr POWER_PARTITION=hbsr_port POWER_SDC=constraints/hydrus_bsr_func.sdc \
  POWER_CLOCK=noc_clk POWER_PERIOD=$(POWER_PERIOD_PS) POWER_SCOPE=hbsr_tb/dut POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
  POWER_MAX_OPEN_DRIVERS=$(POWER_MAX_OPEN_DRIVERS)

# $(call power_analysis,RUN,OUT,ACTIVITY,WINDOW FILE[,SETTINGS]), ACTIVITY without .start.saif and .end.saif
power_analysis = $(POWER_ENV) POWER_WORKLOAD=$(1) POWER_OUT=$(2) POWER_START_ACTIVITY=$(3).start.saif \
  POWER_END_ACTIVITY=$(3).end.saif POWER_WINDOW_NS="$$(cat $(4))" $(5) $(PNR) scripts/power.tcl > $(2).power.log 2>&1; \
  status=$$?; grep -E '^(parasitics|annotation|MISS)' $(2).power.log; \
  [ $$status -eq 0 ] || { grep -q '^MISS' $(2).power.log || tail -20 $(2).power.log; exit 1; }

$(POWER_DIR)/%.summary: $(POWER_DIR)/%.activity $(POWER_SPEFS) scripts/power.tcl scripts/power_design.tcl constraints/hydrus_bsr*.sdc
	@$(call power_analysis,$*,$(POWER_DIR)/$*,$(POWER_DIR)/$*,$(POWER_DIR)/$*.window)

# $(call power_budget,IDLE SUMMARY)
power_budget = $(PYTHON) scripts/power_budget.py --full $(POWER_DIR)/full.summary \
  --partial $(POWER_DIR)/partial.summary --idle $(1)

power: $(POWER_RUNS:%=$(POWER_DIR)/%.summary)
	@$(call power_budget,$(POWER_DIR)/idle.summary) > $(POWER_DIR)/budget.txt; \
	status=$$?; cat $(POWER_DIR)/budget.txt; exit $$status

# full-load activity in place of the idle run, activity whose partitions the design does not have,
# and the partition's parasitics cut after 20,000 nets
POWER_SWAPPED = $(POWER_DIR)/full_as_idle
POWER_RENAMED = $(POWER_DIR)/renamed_partitions
POWER_CUT = $(POWER_DIR)/spef_cut

power-selftest: $(POWER_DIR)/full.activity $(POWER_DIR)/full.summary $(POWER_DIR)/partial.summary
	@rm -rf $(POWER_SWAPPED) && mkdir -p $(POWER_SWAPPED)
	@$(call must_fail,power budget with the full-load activity as the idle run,$(POWER_SWAPPED).log,MISS power idle: standard-cell power,\
	  $(call power_analysis,idle,$(POWER_SWAPPED)/idle,$(POWER_DIR)/full,$(POWER_DIR)/full.window) && \
	  $(call power_budget,$(POWER_SWAPPED)/idle.summary))
	@rm -rf $(POWER_RENAMED) && mkdir -p $(POWER_RENAMED)
	@for edge in start end; do \
	  sed 's/^(INSTANCE u_port\([0-9]\)$$/(INSTANCE other_port\1/' $(POWER_DIR)/full.$$edge.saif > $(POWER_RENAMED)/full.$$edge.saif; \
	done
	@$(call must_fail,power with the partition activity under other names,$(POWER_RENAMED).log,MISS power full: .* annotated from the simulation. below,\
	  $(call power_analysis,full,$(POWER_RENAMED)/full,$(POWER_RENAMED)/full,$(POWER_DIR)/full.window))
	@rm -rf $(POWER_CUT) && mkdir -p $(POWER_CUT)
	@awk '/^\*D_NET / && ++nets > 20000 { exit } { print }' $(PORT_SIGNOFF)/parasitics/TT.spef > $(POWER_CUT)/TT.spef
	@$(call must_fail,power with the partition parasitics cut short,$(POWER_CUT).log,MISS power full: .* without full parasitics. above,\
	  $(call power_analysis,full,$(POWER_CUT)/full,$(POWER_DIR)/full,$(POWER_DIR)/full.window,POWER_PARTITION_SPEF=$(POWER_CUT)/TT.spef))

# reports of the three runs, from the summaries above
POWER_REPORT_DIR ?= runs/power
POWER_RUN ?=
power_sim_version = $(shell $(SIM) --version)

# power by class of an earlier release for the before-and-after tables, none with POWER_BEFORE empty
POWER_BEFORE ?= runs/power/classes_1.2.txt
POWER_BEFORE_NAME ?= 1.2
power_before = $(if $(strip $(1)),--before '$(strip $(1))' --before-name '$(POWER_BEFORE_NAME)')

# $(call power_report,POWER FOLDER,OUT,RUN NAME[,BEFORE FILE])
power_report = $(PYTHON) scripts/power_report.py --power-dir $(1) --out $(2) --run '$(3)' \
  $(call power_before,$(or $(4),$(POWER_BEFORE))) \
  $(foreach run,$(POWER_RUNS),--bench '$(run)=$(call power_args,$(run))') \
  --simulator '$(wordlist 2,$(words $(power_sim_version)),$(power_sim_version))' \
  --partition-netlist $(PORT_SIGNOFF)/layout/final.v --top-netlist $(TOP_SIGNOFF)/layout/final.v \
  --partition-spef $(PORT_SIGNOFF)/parasitics/TT.spef --top-spef $(TOP_SIGNOFF)/parasitics/TT.spef \
  --period-ps $(POWER_PERIOD_PS) --build $(BUILD)

power-reports: $(POWER_RUNS:%=$(POWER_DIR)/%.summary)
	@$(call power_report,$(POWER_DIR),$(POWER_REPORT_DIR),$(POWER_RUN))

# the same inputs with one partition's idle power garbled, without the idle bench log, and against
# a before-file whose full-load data logic at the top is 1 mW more than its standard-cell row allows
POWER_GARBLED = $(POWER_DIR)/garbled_idle
POWER_NO_LOG = $(POWER_DIR)/no_idle_log
POWER_BEFORE_GARBLED = $(POWER_DIR)/garbled_before
power_report_inputs = rm -rf $(1) && mkdir -p $(1) && for run in $(POWER_RUNS); do \
  for file in summary window bench.log start.log end.log start.saif end.saif; do \
    ln -s $(abspath $(POWER_DIR))/$$run.$$file $(1)/$$run.$$file; done; done
power_report_none = [ -z "$$(ls -A $(1)/reports 2>/dev/null)" ] || { echo "power reports written from a bad input"; exit 1; }

power-reports-selftest: $(POWER_RUNS:%=$(POWER_DIR)/%.summary)
	@$(call power_report_inputs,$(POWER_GARBLED))
	@rm $(POWER_GARBLED)/idle.summary && sed -f tests/cases/power_idle_summary_nan.sed $(POWER_DIR)/idle.summary \
	  > $(POWER_GARBLED)/idle.summary
	@$(call must_fail,power reports with one partition's idle power not a number,$(POWER_GARBLED).log,MISS power report: .*not a power,\
	  $(call power_report,$(POWER_GARBLED),$(POWER_GARBLED)/reports,selftest))
	@$(call power_report_none,$(POWER_GARBLED))
	@$(call power_report_inputs,$(POWER_NO_LOG))
	@rm $(POWER_NO_LOG)/idle.bench.log
	@$(call must_fail,power reports without the idle bench log,$(POWER_NO_LOG).log,MISS power report: .*idle.bench.log: No such,\
	  $(call power_report,$(POWER_NO_LOG),$(POWER_NO_LOG)/reports,selftest))
	@$(call power_report_none,$(POWER_NO_LOG))
	@[ -f '$(POWER_BEFORE)' ] || { echo "MISS power reports selftest: no before-file to garble in POWER_BEFORE ('$(POWER_BEFORE)')"; exit 1; }
	@$(call power_report_inputs,$(POWER_BEFORE_GARBLED))
	@awk -F '  +' -v OFS='  ' '$$1 == "full" && $$2 == "top" && $$3 == "data logic" { $$5 += 1; $$8 += 1 } { print }' \
	  $(POWER_BEFORE) > $(POWER_BEFORE_GARBLED)/classes.txt
	@! cmp -s $(POWER_BEFORE) $(POWER_BEFORE_GARBLED)/classes.txt || { echo "no full-load data logic row in $(POWER_BEFORE)"; exit 1; }
	@$(call must_fail,power reports against a garbled before-file,$(POWER_BEFORE_GARBLED).log,MISS power report: .*classes.txt: the classes of the full,\
	  $(call power_report,$(POWER_BEFORE_GARBLED),$(POWER_BEFORE_GARBLED)/reports,selftest,$(POWER_BEFORE_GARBLED)/classes.txt))
	@$(call power_report_none,$(POWER_BEFORE_GARBLED))

# power by class and unit, from the window activity and summaries of make power
POWER_COMMIT ?= $(shell git rev-parse --short HEAD)

# $(call power_breakdown,RUN,OUT,ACTIVITY[,SETTINGS])
power_breakdown = mkdir -p $(dir $(2)) && $(POWER_ENV) POWER_WORKLOAD=$(1) POWER_OUT=$(2) POWER_ACTIVITY=$(3) \
  POWER_SUMMARY=$(POWER_DIR)/$(1).summary $(4) $(PNR) scripts/power_breakdown.tcl > $(2).log 2>&1; \
  status=$$?; grep -E '^(annotation|breakdown|MISS)' $(2).log; \
  [ $$status -eq 0 ] || { grep -q '^MISS' $(2).log || tail -20 $(2).log; exit 1; }

.PHONY: power-breakdown power-breakdown-selftest

power_breakdown_tables = $(foreach run,$(POWER_RUNS),--$(run) $(POWER_DIR)/$(run).breakdown.txt) \
  --run '$(POWER_RUN)' --commit '$(POWER_COMMIT)'

power-breakdown:
	@for run in $(POWER_RUNS); do \
	  $(call power_breakdown,$$run,$(POWER_DIR)/$$run.breakdown,$(POWER_DIR)/$$run.saif); \
	done
	@$(PYTHON) scripts/power_breakdown.py $(power_breakdown_tables) --out $(POWER_REPORT_DIR)/power_breakdown.rst \
	  $(call power_before,$(POWER_BEFORE))

# power by class of a release from the tables of make power-breakdown, kept for later comparisons
POWER_CLASSES_NAME ?=

.PHONY: power-classes

power-classes:
	@$(PYTHON) scripts/power_breakdown.py $(power_breakdown_tables) \
	  --classes $(POWER_REPORT_DIR)/classes_$(POWER_CLASSES_NAME).txt --classes-name '$(POWER_CLASSES_NAME)'

# the full run's activity cut in half, the partition's root clock gate without its output,
# and a summary whose total is a tenth too high
POWER_BREAKDOWN_CUT = $(POWER_DIR)/breakdown_saif_cut
POWER_BREAKDOWN_GATE = $(POWER_DIR)/breakdown_gate_cut
POWER_BREAKDOWN_TOTAL = $(POWER_DIR)/breakdown_total

power-breakdown-selftest:
	@rm -rf $(POWER_BREAKDOWN_CUT) && mkdir -p $(POWER_BREAKDOWN_CUT)
	@lines=$$(wc -l < $(POWER_DIR)/full.saif) && head -n $$((lines / 2)) $(POWER_DIR)/full.saif > $(POWER_BREAKDOWN_CUT)/full.saif
	@$(call must_fail,power breakdown with the activity cut short,$(POWER_BREAKDOWN_CUT).log,MISS breakdown full: .*unreadable,\
	  $(call power_breakdown,full,$(POWER_BREAKDOWN_CUT)/full,$(POWER_BREAKDOWN_CUT)/full.saif))
	@rm -rf $(POWER_BREAKDOWN_GATE) && mkdir -p $(POWER_BREAKDOWN_GATE)
	@sed '/u_clk_ctrl\.u_gate\.u_icg /,/;/ s/\.GCLK([^)]*)/.GCLK()/' $(PORT_SIGNOFF)/layout/final.v > $(POWER_BREAKDOWN_GATE)/final.v
	@! cmp -s $(PORT_SIGNOFF)/layout/final.v $(POWER_BREAKDOWN_GATE)/final.v || { echo "the root clock gate is not in the partition netlist"; exit 1; }
	@$(call must_fail,power breakdown with the root clock gate's output open,$(POWER_BREAKDOWN_GATE).log,MISS breakdown full: .*unclassified,\
	  $(call power_breakdown,full,$(POWER_BREAKDOWN_GATE)/full,$(POWER_DIR)/full.saif,\
	    POWER_NETLISTS='$(POWER_BREAKDOWN_GATE)/final.v $(TOP_SIGNOFF)/layout/final.v'))
	@rm -rf $(POWER_BREAKDOWN_TOTAL) && mkdir -p $(POWER_BREAKDOWN_TOTAL)
	@awk '/^design / { $$2 = sprintf("%.6e", 1.1 * $$2) } { print }' $(POWER_DIR)/full.summary > $(POWER_BREAKDOWN_TOTAL)/full.summary
	@$(call must_fail,power breakdown against a total a tenth too high,$(POWER_BREAKDOWN_TOTAL).log,MISS breakdown full: the classes sum,\
	  $(call power_breakdown,full,$(POWER_BREAKDOWN_TOTAL)/full,$(POWER_DIR)/full.saif,POWER_SUMMARY=$(POWER_BREAKDOWN_TOTAL)/full.summary))
