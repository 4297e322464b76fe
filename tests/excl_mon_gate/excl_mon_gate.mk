EXCL_MON_GATE_DIR = $(BUILD)/excl_mon_gate
EXCL_MON_GATE_SEEDS ?= 1 2 3 4
EXCL_MON_GATE_CYCLES ?= 500000
EXCL_MON_GATE_TB = tests/excl_mon_gate/excl_mon_gate_tb.sv
EXCL_MON_GATE_RTL = rtl/hbsr_pkg.sv sim/ICGx1_ASAP7_75t_L.sv rtl/hbsr_clk_gate.sv rtl/hbsr_clk_ctrl.sv

.PHONY: excl-mon-gate excl-mon-gate-selftest
excl-mon-gate excl-mon-gate-selftest: THREADS = 2

# $(call excl_mon_gate,NAME,MONITOR,SEED[,PLUSARGS])
excl_mon_gate = mkdir -p $(EXCL_MON_GATE_DIR) && \
  printf '%s\n' $(EXCL_MON_GATE_RTL) $(2) $(EXCL_MON_GATE_TB) +seed=$(3) +cycles=$(EXCL_MON_GATE_CYCLES) $(4) \
    > $(EXCL_MON_GATE_DIR)/$(1).f && \
  { $(call simulate,$(EXCL_MON_GATE_DIR)/$(1).f,excl_mon_gate_tb,$(EXCL_MON_GATE_DIR)/$(1).log); status=$$?; \
    grep -E '^excl_mon_gate|^MISMATCH|EXCL_MON_GATE' $(EXCL_MON_GATE_DIR)/$(1).log | head -8; \
    [ $$status -eq 0 ] || { grep -q EXCL_MON_GATE $(EXCL_MON_GATE_DIR)/$(1).log || tail -20 $(EXCL_MON_GATE_DIR)/$(1).log; exit 1; }; \
    grep -q 'EXCL_MON_GATE PASS' $(EXCL_MON_GATE_DIR)/$(1).log; }

excl-mon-gate: $(EXCL_MON_GATE_RTL) rtl/hbsr_excl_mon.sv $(EXCL_MON_GATE_TB)
	@status=0; \
	for seed in $(EXCL_MON_GATE_SEEDS); do \
	  ( $(call excl_mon_gate,seed$$seed,rtl/hbsr_excl_mon.sv,$$seed) ) || status=1; \
	done; \
	exit $$status

# a grant that never waited, and a monitor whose wake misses the drain
excl-mon-gate-selftest: $(EXCL_MON_GATE_RTL) rtl/hbsr_excl_mon.sv $(EXCL_MON_GATE_TB)
	@mkdir -p $(EXCL_MON_GATE_DIR)
	@sed 's/^\( *\)| cfg_drain;$$/\1;/' rtl/hbsr_excl_mon.sv > $(EXCL_MON_GATE_DIR)/hbsr_excl_mon.sv
	@! cmp -s rtl/hbsr_excl_mon.sv $(EXCL_MON_GATE_DIR)/hbsr_excl_mon.sv || { echo "the case no longer changes the rtl"; exit 1; }
	@$(call must_fail,monitor gate check with an unflagged write,$(EXCL_MON_GATE_DIR)/selftest_unflagged_aw.log,^MISMATCH,\
	  $(call excl_mon_gate,unflagged_aw,rtl/hbsr_excl_mon.sv,1,+unflagged_aw))
	@$(call must_fail,monitor gate check without the drain wake,$(EXCL_MON_GATE_DIR)/selftest_no_drain_wake.log,^MISMATCH,\
	  $(call excl_mon_gate,no_drain_wake,$(EXCL_MON_GATE_DIR)/hbsr_excl_mon.sv,1))
