BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/simulate.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/ir.mk
include scripts/power.mk
include scripts/drc.mk
include flow/views.mk
include tests/excl_mon_gate/excl_mon_gate.mk

SLOW_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib fakeregfile_128x64.lib)

RTL = rtl/hbsr_pkg.sv $(filter-out rtl/hbsr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL = $(wildcard rtl/hydrus_bsr.sv rtl/hbsr_xbar*.sv rtl/hbsr_excl_mon*.sv rtl/hbsr_regs*.sv)
PORT_RTL = $(filter-out $(TOP_RTL),$(RTL))

PORT = $(BUILD)/hbsr_port
TOP = $(BUILD)/hydrus_bsr

.DEFAULT_GOAL := synth-port
.DELETE_ON_ERROR:
.PHONY: synth-port synth-top eq-port eq-port-placed floorplan-port place-port place-top FORCE

synth-port: $(PORT)/synth.v
synth-top: $(TOP)/synth.v
eq-port: $(PORT)/eq/pass
eq-port-placed: $(PORT)/eq_placed/pass
floorplan-port: hbsr_port-floorplan
place-port: hbsr_port-place
place-top: hydrus_bsr-place

# a key is rewritten only when the contents of its files or its words change, so stages follow contents, not dates
key = @mkdir -p $(@D); { echo '$(1)'; sha256sum $(2); } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PORT)/synth.key: FORCE
	$(call key,$(SYNTH_VERSION) $(SLOW_LIBS),$(PORT_RTL) constraints/hbsr_port*.sdc tools/synth.tcl)

$(PORT)/synth.v: $(PORT)/synth.key
	@echo synthesis of hbsr_port
	@$(call synthesize,hbsr_port,$(PORT),constraints/hbsr_port_func.sdc,$(PORT_RTL),)

# the partition enters the top's synthesis as its slow timing view
TOP_SYNTH_RTL = rtl/hbsr_pkg.sv rtl/hbsr_sync.sv rtl/hbsr_rst_sync.sv rtl/hbsr_clk_gate.sv rtl/hbsr_clk_ctrl.sv $(TOP_RTL)

$(TOP)/synth.key: $(PORT)/hbsr_port_SS.lib FORCE
	$(call key,$(SYNTH_VERSION) $(SLOW_LIBS),$(TOP_SYNTH_RTL) $(PORT)/hbsr_port_SS.lib constraints/hydrus_bsr*.sdc tools/synth.tcl)

$(TOP)/synth.v: $(TOP)/synth.key
	@echo synthesis of hydrus_bsr
	@$(call synthesize,hydrus_bsr,$(TOP),constraints/hydrus_bsr_func.sdc,$(TOP_SYNTH_RTL),,$(PORT)/hbsr_port_SS.lib)

$(PORT)/eq.key: $(PORT)/synth.v FORCE
	$(call key,$(EQUIV_VERSION) $(EQUIV_GOLDEN_X),$(PORT_RTL) $(PORT)/synth.v tools/equiv.sh)

$(PORT)/eq/pass: $(PORT)/eq.key
	@echo equivalence of hbsr_port
	@$(call equivalence,hbsr_port,$(PORT)/eq,$(PORT)/synth.v,$(PORT)/hints,noc_clk,$(PORT_RTL))
	@touch $@

# the placed, scan-stitched netlist against the rtl
$(PORT)/eq_placed.key: $(PORT)/placed.def FORCE
	$(call key,$(EQUIV_VERSION),$(PORT_RTL) $(PORT)/placed.v tools/equiv.sh)

$(PORT)/eq_placed/pass: $(PORT)/eq_placed.key
	@echo equivalence of the placed hbsr_port
	@$(call equivalence,hbsr_port,$(PORT)/eq_placed,$(PORT)/placed.v,$(PORT)/hints,noc_clk,$(PORT_RTL))
	@touch $@

# the checks that every landing runs
.PHONY: ci
ci:
	scripts/ci.sh

# protocol models, outside the landing checks
.PHONY: model
model:
	$(MAKE) -C formal model

# every level from synthesis to GDS, then the sign-off command and the project's own checks on the final layouts
# Flat timing, the IR maps and the workload power read the sign-off runs' netlists, parasitics and drop.
.PHONY: signoff signoff-checks signoff-checks-selftest
SIGNOFF_JOBS ?= 6
# --release adds the release bars, under which nothing may be open
SIGNOFF_FLAGS ?= --record
signoff: hbsr_port-final hydrus_bsr-final
	status=0; \
	signoff run signoff/hbsr_port.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hbsr_port || status=1; \
	signoff run signoff/hydrus_bsr.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hydrus_bsr || status=1; \
	$(MAKE) checks CHECK_STAGE=final || status=1; \
	$(MAKE) cell-classes-stages-selftest || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	for check in flat-timing ir-maps power; do $(MAKE) $$check || status=1; done; \
	exit $$status

signoff-checks-selftest: flat-timing-selftest ir-maps-selftest power-selftest
