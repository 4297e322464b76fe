PORT_SIGNOFF ?= $(BUILD)/signoff/hbsr_port
TOP_SIGNOFF ?= $(BUILD)/signoff/hydrus_bsr
IR_DIR = $(CHECKS_DIR)/ir
IR_SUPPLY_V = 0.7

.PHONY: ir-maps ir-maps-selftest

# $(call ir_maps,OUT,PARTITION SIGNOFF,TOP SIGNOFF)
ir_maps = $(PYTHON) scripts/ir_map.py --level hbsr_port $(2) signoff/hbsr_port.limits.toml \
  --level hydrus_bsr $(3) signoff/hydrus_bsr.limits.toml --supply $(IR_SUPPLY_V) --out $(1)

ir-maps:
	@$(call ir_maps,$(IR_DIR),$(PORT_SIGNOFF),$(TOP_SIGNOFF))

# one partition terminal at 0.68 V, and a partition without its VSS file
IR_DEEP = $(IR_DIR)/deep_drop
IR_GONE = $(IR_DIR)/no_vss

ir-maps-selftest:
	@rm -rf $(IR_DEEP) && mkdir -p $(IR_DEEP)/hbsr_port/ir
	@awk -F, -v OFS=, 'NR == 2 { $$6 = "0.680000" } { print }' $(PORT_SIGNOFF)/ir/VDD.voltage.csv \
	  > $(IR_DEEP)/hbsr_port/ir/VDD.voltage.csv
	@ln -s $(abspath $(PORT_SIGNOFF))/ir/VSS.voltage.csv $(IR_DEEP)/hbsr_port/ir/VSS.voltage.csv
	@$(call must_fail,IR sum with a 20 mV drop in the partition,$(IR_DEEP).log,MISS ir drop sum VDD: .* is above,\
	  $(call ir_maps,$(IR_DEEP),$(IR_DEEP)/hbsr_port,$(TOP_SIGNOFF)))
	@rm -rf $(IR_GONE) && mkdir -p $(IR_GONE)/hbsr_port/ir
	@ln -s $(abspath $(PORT_SIGNOFF))/ir/VDD.voltage.csv $(IR_GONE)/hbsr_port/ir/VDD.voltage.csv
	@$(call must_fail,IR maps without the partition's VSS file,$(IR_GONE).log,MISS ir drop .*VSS.voltage.csv is missing,\
	  $(call ir_maps,$(IR_GONE),$(IR_GONE)/hbsr_port,$(TOP_SIGNOFF)))

# the maps kept with the run records
.PHONY: ir-maps-runs
ir-maps-runs: ir-maps
	@mkdir -p runs/ir && cp $(IR_DIR)/hbsr_port_VDD.png $(IR_DIR)/hbsr_port_VSS.png $(IR_DIR)/hydrus_bsr_VDD.png \
	  $(IR_DIR)/hydrus_bsr_VSS.png runs/ir/
