CHECKS_DIR = $(BUILD)/checks
CHECK_STAGE ?= placed
PORT_NETLIST ?= $(PORT_DIR)/$(CHECK_STAGE).v
TOP_NETLIST ?= $(TOP_DIR)/$(CHECK_STAGE).v
PORT_LAYOUT ?= $(PORT_DIR)/$(CHECK_STAGE).def
TOP_LAYOUT ?= $(TOP_DIR)/$(CHECK_STAGE).def

.PHONY: checks checks-selftest scan-shift-port scan-shift-top scan-shift-selftest xcheck-port xcheck-top xcheck-selftest
.PHONY: vt-mix-port vt-mix-top vt-mix-selftest partition-check partition-check-selftest
.PHONY: cell-classes-port cell-classes-top cell-classes-selftest

checks: scan-shift-port scan-shift-top xcheck-port xcheck-top vt-mix-port vt-mix-top partition-check \
  cell-classes-port cell-classes-top
checks-selftest: scan-shift-selftest xcheck-selftest vt-mix-selftest partition-check-selftest cell-classes-selftest

# $(call must_fail,WHAT,LOG,EXPECTED LINE,COMMAND)
must_fail = if ( $(4) ) > $(2) 2>&1; then echo "$(1) passed a bad input"; exit 1; \
  elif grep -q '$(3)' $(2); then echo "$(1) failed the bad input, as it must:"; grep '$(3)' $(2) | head -5; \
  else echo "$(1) failed, but not on the bad input:"; tail -20 $(2); exit 1; fi

# scan shift through every chain
# The kit's models are typical RVT only, and the flavors differ in timing alone, so each
# flavor gets a renamed copy of them.
KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
GATE_MODELS = tb/hbsr_sram_probe_pkg.sv sim/fakeregfile_128x64.sv $(KIT_MODELS) $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v

$(CHECKS_DIR)/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(call scan_shift,NAME,NETLIST,TOP,CHAINS,CLOCKS,BLOCK NETLISTS[,MORE OPTIONS])
scan_shift = rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1) && \
  $(PYTHON) scripts/scan_shift.py --netlist $(2) --top $(3) --chains $(4) $(addprefix --clock ,$(5)) \
    $(if $(6),--block hbsr_port=$(6)) $(7) --bench $(CHECKS_DIR)/$(1)/scan_shift_tb.sv && \
  printf '%s\n' $(GATE_MODELS) $(6) $(2) $(CHECKS_DIR)/$(1)/scan_shift_tb.sv > $(CHECKS_DIR)/$(1)/files.f && \
  { $(call simulate_gates,$(CHECKS_DIR)/$(1)/files.f,scan_shift_tb,$(CHECKS_DIR)/$(1)/sim.log); status=$$?; \
    grep -E '^chain|SCAN' $(CHECKS_DIR)/$(1)/sim.log; \
    [ $$status -eq 0 ] || { grep -q SCAN $(CHECKS_DIR)/$(1)/sim.log || tail -20 $(CHECKS_DIR)/$(1)/sim.log; exit 1; }; }

scan-shift-port: $(PORT_NETLIST) $(PORT_LAYOUT) $(GATE_MODELS)
	@$(call scan_shift,scan_port,$(PORT_NETLIST),hbsr_port,4,noc_clk)

scan-shift-top: $(TOP_NETLIST) $(TOP_LAYOUT) $(PORT_NETLIST) $(GATE_MODELS)
	@$(call scan_shift,scan_top,$(TOP_NETLIST),hydrus_bsr,31,noc_clk pclk,$(PORT_NETLIST),--balance 0.10)

scan-shift-selftest: $(PORT_NETLIST) $(PORT_LAYOUT) $(GATE_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/hbsr_port_scan_si_cut.sed $(PORT_NETLIST) > $(CHECKS_DIR)/scan_si_cut.v
	@$(call must_fail,scan shift with one SI cut,$(CHECKS_DIR)/scan_si_cut.log,reaches 0 chain elements,\
	  $(call scan_shift,scan_si_cut,$(CHECKS_DIR)/scan_si_cut.v,hbsr_port,4,noc_clk))
	@sed -f tests/cases/hbsr_port_scan_se_low.sed $(PORT_NETLIST) > $(CHECKS_DIR)/scan_se_low.v
	@$(call must_fail,scan shift with one SE low,$(CHECKS_DIR)/scan_se_low.log,[1-9][0-9]* wrong,\
	  $(call scan_shift,scan_se_low,$(CHECKS_DIR)/scan_se_low.v,hbsr_port,4,noc_clk))

# no unknown control output after reset, on the rtl
RTL_MODELS = tb/hbsr_sram_probe_pkg.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv sim/AO22x1_ASAP7_75t_L.sv
CONTROL_OUTPUTS = '*valid' '*ready' '*last'

# $(call xcheck,NAME,DESIGN,RESETS,OUTPUTS[,REPLACED FILES])
xcheck = rm -rf $(CHECKS_DIR)/$(1) && \
  $(PYTHON) scripts/xcheck_bench.py --design $(2) $(addprefix --reset ,$(3)) $(addprefix --watch ,$(4)) \
    $(addprefix --model ,$(RTL_MODELS)) $(addprefix --replace ,$(5)) --out $(CHECKS_DIR)/$(1) && \
  { $(call simulate,$(CHECKS_DIR)/$(1)/files.f,xcheck_tb,$(CHECKS_DIR)/$(1)/sim.log); status=$$?; \
    grep -E 'is [xz]|XCHECK|control outputs' $(CHECKS_DIR)/$(1)/sim.log | tail -12; \
    [ $$status -eq 0 ] || { grep -q XCHECK $(CHECKS_DIR)/$(1)/sim.log || tail -20 $(CHECKS_DIR)/$(1)/sim.log; exit 1; }; }

xcheck-port: designs/hbsr_port.json $(RTL) $(RTL_MODELS)
	@$(call xcheck,xcheck_port,$<,noc_rst_n=noc_clk:16,$(CONTROL_OUTPUTS) 'sts_*')

xcheck-top: designs/hydrus_bsr.json $(RTL) $(RTL_MODELS)
	@$(call xcheck,xcheck_top,$<,noc_rst_n=noc_clk:16 presetn=pclk:4,$(CONTROL_OUTPUTS) apb_pready apb_pslverr)

xcheck-selftest: designs/hbsr_port.json $(RTL) $(RTL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/hbsr_b_merge_bvalid_without_reset.sed rtl/hbsr_b_merge.sv > $(CHECKS_DIR)/hbsr_b_merge.sv
	@! cmp -s rtl/hbsr_b_merge.sv $(CHECKS_DIR)/hbsr_b_merge.sv || { echo "the case no longer changes the rtl"; exit 1; }
	@$(call must_fail,unknown check with a reset removed,$(CHECKS_DIR)/xcheck_no_reset.log,s_axi_bvalid is x,\
	  $(call xcheck,xcheck_no_reset,$<,noc_rst_n=noc_clk:16,$(CONTROL_OUTPUTS),rtl/hbsr_b_merge.sv=$(CHECKS_DIR)/hbsr_b_merge.sv))

# share of slvt cells, blocks counted in the top
vt-mix-port: $(PORT_LAYOUT)
	@$(PYTHON) scripts/vt_mix.py $<

vt-mix-top: $(TOP_LAYOUT) $(PORT_LAYOUT)
	@$(PYTHON) scripts/vt_mix.py $< --block hbsr_port=$(PORT_LAYOUT)

vt-mix-selftest: $(PORT_NETLIST) $(PORT_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/hbsr_port_slvt_logic.sed $< > $(CHECKS_DIR)/slvt_logic.v
	@$(call must_fail,vt mix with logic in slvt,$(CHECKS_DIR)/slvt_logic.log,MISS vt mix,\
	  $(PYTHON) scripts/vt_mix.py $(CHECKS_DIR)/slvt_logic.v)

# partition utilization and the channels between partitions
PARTITION_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

partition-check: $(TOP_LAYOUT) $(PORT_LAYOUT)
	@$(PYTHON) scripts/check_partitions.py --top $< --partition $(PORT_LAYOUT) $(addprefix --lef ,$(PARTITION_LEFS))

partition-check-selftest: $(TOP_LAYOUT) $(PORT_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/hydrus_bsr_partition_moved_east.sed $< > $(CHECKS_DIR)/partition_moved_east.def
	@$(call must_fail,partition check with u_port1 moved,$(CHECKS_DIR)/partition_moved_east.log,MISS channel u_port0 to u_port1,\
	  $(PYTHON) scripts/check_partitions.py --top $(CHECKS_DIR)/partition_moved_east.def --partition $(PORT_LAYOUT) \
	    $(addprefix --lef ,$(PARTITION_LEFS)))

# cells added from synthesis to the netlist of the stage, by the step that added them
# On the final netlists the hold cells are also counted by the stage that added them, from
# the netlist of each stage that repairs hold, and by their cell.
PORT_HOLD_STAGES = cts grt route
TOP_HOLD_STAGES = cts grt route eco
ifeq ($(CHECK_STAGE),final)
PORT_STAGE_NETLISTS = $(foreach stage,$(PORT_HOLD_STAGES),$(PORT_DIR)/stages/$(stage).v)
TOP_STAGE_NETLISTS = $(foreach stage,$(TOP_HOLD_STAGES),$(TOP_DIR)/stages/$(stage).v)
endif

$(PORT_DIR)/stages/%.v: $(PORT_DIR)/%.odb scripts/stage_netlist.tcl
	@mkdir -p $(@D)
	@OUT_DIR=$(abspath $(PORT_DIR)) STAGE=$* $(PNR) scripts/stage_netlist.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(TOP_DIR)/stages/%.v: $(TOP_DIR)/%.odb scripts/stage_netlist.tcl
	@mkdir -p $(@D)
	@OUT_DIR=$(abspath $(TOP_DIR)) STAGE=$* $(PNR) scripts/stage_netlist.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

cell-classes-port: $(PORT_DIR)/synth.v $(PORT_NETLIST) $(PORT_STAGE_NETLISTS)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/cell_classes.py $(PORT_DIR)/synth.v $(PORT_NETLIST) --level hbsr_port \
	  $(foreach stage,$(PORT_STAGE_NETLISTS),--stage $(basename $(notdir $(stage)))=$(stage)) \
	  --out $(CHECKS_DIR)/cell_classes_hbsr_port_$(CHECK_STAGE).txt

cell-classes-top: $(TOP_DIR)/synth.v $(TOP_NETLIST) $(TOP_STAGE_NETLISTS)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/cell_classes.py $(TOP_DIR)/synth.v $(TOP_NETLIST) --level hydrus_bsr \
	  $(foreach stage,$(TOP_STAGE_NETLISTS),--stage $(basename $(notdir $(stage)))=$(stage)) \
	  --out $(CHECKS_DIR)/cell_classes_hydrus_bsr_$(CHECK_STAGE).txt

# the stages' attribution on the final netlist, with the last stage that repairs hold left out
.PHONY: cell-classes-stages-selftest
cell-classes-stages-selftest: $(TOP_DIR)/synth.v $(TOP_DIR)/final.v $(foreach stage,$(TOP_HOLD_STAGES),$(TOP_DIR)/stages/$(stage).v)
	@mkdir -p $(CHECKS_DIR)
	@$(call must_fail,cell classes with the ECO stage's netlist left out,$(CHECKS_DIR)/stages_left_out.log,MISS cell classes,\
	  $(PYTHON) scripts/cell_classes.py $(TOP_DIR)/synth.v $(TOP_DIR)/final.v --level hydrus_bsr \
	    $(foreach stage,$(filter-out eco,$(TOP_HOLD_STAGES)),--stage $(stage)=$(TOP_DIR)/stages/$(stage).v))

cell-classes-selftest: $(PORT_DIR)/synth.v $(PORT_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/hbsr_port_unnamed_cell.sed $(PORT_NETLIST) > $(CHECKS_DIR)/unnamed_cell.v
	@! cmp -s $(PORT_NETLIST) $(CHECKS_DIR)/unnamed_cell.v || { echo "the case no longer changes the netlist"; exit 1; }
	@$(call must_fail,cell classes with a cell that no step names,$(CHECKS_DIR)/unnamed_cell.log,MISS cell classes,\
	  $(PYTHON) scripts/cell_classes.py $< $(CHECKS_DIR)/unnamed_cell.v --level hbsr_port)
