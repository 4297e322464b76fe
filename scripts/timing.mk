PORT_SIGNOFF ?= $(BUILD)/signoff/hbsr_port
TOP_SIGNOFF ?= $(BUILD)/signoff/hydrus_bsr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_CORNERS = SS FF
FLAT_SDC = constraints/hydrus_bsr_func.sdc

.PHONY: flat-timing flat-timing-selftest

# both levels' final netlists and parasitics in one timing run, one corner a run
# $(call flat_timing,CORNER,OUT,PARTITION SIGNOFF,TOP SIGNOFF)
flat_timing = mkdir -p $(2) && \
  FLAT_CORNER=$(1) PORT_SIGNOFF=$(abspath $(3)) TOP_SIGNOFF=$(abspath $(4)) SDC=$(abspath $(FLAT_SDC)) \
  PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(abspath $(2)) $(PNR) scripts/flat_timing.tcl > $(2)/flat_$(1).log 2>&1; \
  status=$$?; grep -E '^(link|annotation|flat|figures|MISS)' $(2)/flat_$(1).log; \
  [ $$status -eq 0 ] || { grep -q '^MISS' $(2)/flat_$(1).log || tail -20 $(2)/flat_$(1).log; exit 1; }

flat-timing:
	@status=0; for corner in $(FLAT_CORNERS); do \
	  ( $(call flat_timing,$$corner,$(FLAT_DIR),$(PORT_SIGNOFF),$(TOP_SIGNOFF)) ) || status=1; \
	done; exit $$status

# the partition's parasitics cut after 20,000 of its nets, in every copy
FLAT_CUT = $(FLAT_DIR)/spef_cut

flat-timing-selftest:
	@rm -rf $(FLAT_CUT) && mkdir -p $(FLAT_CUT)/hbsr_port/layout $(FLAT_CUT)/hbsr_port/parasitics
	@ln -s $(abspath $(PORT_SIGNOFF))/layout/final.v $(FLAT_CUT)/hbsr_port/layout/final.v
	@awk '/^\*D_NET / && ++nets > 20000 { exit } { print }' $(PORT_SIGNOFF)/parasitics/SS.spef \
	  > $(FLAT_CUT)/hbsr_port/parasitics/SS.spef
	@$(call must_fail,flat timing with the partition's parasitics cut short,$(FLAT_CUT).log,MISS flat timing SS: incompletely,\
	  $(call flat_timing,SS,$(FLAT_CUT),$(FLAT_CUT)/hbsr_port,$(TOP_SIGNOFF)))
