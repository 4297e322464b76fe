VIEWS_DIR = $(BUILD)/views
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEW_LEVELS = hbsr_port hydrus_bsr
VIEW_MODES = func shift

# $(call view_session,LEVEL,SCRIPT,SDC,LOG[,MORE VARIABLES])
view_session = $(call layout,$(2),$(VIEWS_DIR)/$(1),$(BUILD)/$(1)/final.v,$(3),$(4),\
  LEVEL=$(1) LAYOUT_DIR=$(abspath $(BUILD)/$(1)) PARTITION_DIR=$(abspath $(VIEWS_DIR)/hbsr_port) CORNERS='$(VIEW_CORNERS)' $(5))

# $(call model_name,LEVEL,MODE,CORNER)
model_name = $(VIEWS_DIR)/$(1)/$(1)_$(if $(filter func,$(2)),,$(2)_)$(3).lib

level_views = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v _physical.v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(call model_name,$(1),$(mode),$(corner)) $(VIEWS_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

.PHONY: views views-check views-check-selftest $(addprefix views-,$(VIEW_LEVELS))
views: $(addprefix views-,$(VIEW_LEVELS))

# the views of one level, from its final layout
# $(call views_of_level,LEVEL,VIEWS OF THE LEVEL BELOW)
define views_of_level
views-$(1): $(call level_views,$(1))

# The final stage writes the database first and the GDS from its DEF after it, so a GDS older than the
# database belongs to an earlier layout.
$(VIEWS_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	@test $(BUILD)/$(1)/final.gds -nt $$< || { echo "$(BUILD)/$(1)/final.gds is older than $$<"; exit 1; }
	cp $(BUILD)/$(1)/final.gds $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb flow/views/abstract.tcl $(2)
	$$(call view_session,$(1),flow/views/abstract.tcl,constraints/$(1).sdc,abstract)

$(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_physical.v &: $(BUILD)/$(1)/final.odb flow/views/netlist.tcl $(2)
	$$(call view_session,$(1),flow/views/netlist.tcl,constraints/$(1).sdc,netlist)

# The parasitics are the sign-off run's, which flat timing reads too. That extraction counts the via
# resistances, which the flow's own leaves at the technology's values, and it came out 1 to 6 ps slower on the
# partitions' outputs at the top. A SPEF older than the database belongs to an earlier layout.
$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final.odb $(BUILD)/signoff/$(1)/parasitics/%.spef
	@mkdir -p $$(@D)
	@test $(BUILD)/signoff/$(1)/parasitics/$$*.spef -nt $$< || \
	  { echo "$(BUILD)/signoff/$(1)/parasitics/$$*.spef is older than $$<: run make signoff first"; exit 1; }
	cp $(BUILD)/signoff/$(1)/parasitics/$$*.spef $$@
endef

# one model and one set of constraints a session, for one mode at one corner
# $(call mode_of_level,LEVEL,MODE,CORNER,VIEWS OF THE LEVEL BELOW)
define mode_of_level
$(call model_name,$(1),$(2),$(3)): $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_$(3).spef constraints/$(1).sdc \
    flow/views/liberty.tcl flow/views/flat.tcl $(if $(4),$(PARTITION_FLAT_$(3)))
	$$(call view_session,$(1),flow/views/liberty.tcl,constraints/$(1).sdc,liberty_$(2)_$(3),MODE=$(2) CORNER=$(3))

$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final.odb $(VIEWS_DIR)/$(1)/$(1)_$(3).spef constraints/$(1).sdc \
    constraints/$(1)_$(2).sdc flow/views/sdc.tcl $(4)
	$$(call view_session,$(1),flow/views/sdc.tcl,constraints/$(1)_$(2).sdc,sdc_$(2)_$(3),MODE=$(2) CORNER=$(3))
endef

# The top is read against the partition's own views, and each mode against the partition's model of that mode.
# Its models are written with the partitions flat.
PARTITION_VIEWS = $(VIEWS_DIR)/hbsr_port/hbsr_port.lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_name,hbsr_port,$(mode),$(corner))))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval PARTITION_FLAT_$(corner) = $(VIEWS_DIR)/hbsr_port/hbsr_port.v $(VIEWS_DIR)/hbsr_port/hbsr_port_$(corner).spef))

$(eval $(call views_of_level,hbsr_port,))
$(eval $(call views_of_level,hydrus_bsr,$(PARTITION_VIEWS)))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call mode_of_level,hbsr_port,$(mode),$(corner),))\
  $(eval $(call mode_of_level,hydrus_bsr,$(mode),$(corner),$(PARTITION_VIEWS)))))

# checks on the views
# $(call views_timer,SCRIPT,LOG,VARIABLES)
views_timer = mkdir -p $(VIEWS_CHECK_DIR) && FLOW_DIR=$(abspath flow) OUT_DIR=$(abspath $(VIEWS_CHECK_DIR)) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(PNR) $(abspath $(1)) > $(2) 2>&1; \
  status=$$?; grep -E '^(MISS|netlist |model check|sdc check)' $(2); \
  [ $$status -eq 0 ] || { grep -q '^MISS' $(2) || tail -20 $(2); exit 1; }

# LEF pins against the GDS
# $(call views_pins,LEF,GDS,LOG)
views_pins = mkdir -p $(VIEWS_CHECK_DIR) && $(PYTHON) flow/views/check_pins.py --lef $(1) --gds $(2) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt > $(3) 2>&1; status=$$?; cat $(3); exit $$status

# Each level's models of each mode against timing of its routed netlist and SPEF at every port, flat for the
# partition and with the partition's netlist at the top, into the same loads. The flat run picks the ports and
# writes the rule of each one it leaves out.
MODEL_CHECK_CORNERS = SS TT FF
MODEL_TOLERANCE = 2

# $(call model_check,LEVEL,MODE,CORNER,MODEL,LOG)
model_check = $(call views_timer,flow/views/check_model_netlist.tcl,$(5).netlist,LEVEL=$(1) MODE=$(2) CORNER=$(3) \
    VIEWS=$(abspath $(VIEWS_DIR)/$(1)) PARTITION_DIR=$(abspath $(VIEWS_DIR)/hbsr_port) SDC=$(abspath constraints/$(1).sdc)) && \
  $(call views_timer,flow/views/check_model.tcl,$(5),LEVEL=$(1) MODE=$(2) CORNER=$(3) VIEWS=$(abspath $(VIEWS_DIR)/$(1)) \
    MODEL=$(abspath $(4)) CHECK_TOLERANCE=$(MODEL_TOLERANCE))

# Each level timed from its netlist, SPEF and standalone constraints, against the same with the flow's constraints.
# They differ only in how the constraints are written, so the slacks must agree to the rounding of the numbers.
SDC_CHECK_CORNERS = SS TT FF
SDC_TOLERANCE = 0.05

# $(call sdc_check,LEVEL,MODE,CORNER,STANDALONE SDC,LOG)
sdc_check = $(call views_timer,flow/views/check_sdc.tcl,$(5).flow,LEVEL=$(1) MODE=$(2) CORNER=$(3) \
    VIEWS=$(abspath $(VIEWS_DIR)/$(1)) PARTITION_DIR=$(abspath $(VIEWS_DIR)/hbsr_port) \
    SDC=$(abspath constraints/$(1)_$(2).sdc)) && \
  $(call views_timer,flow/views/check_sdc.tcl,$(5),LEVEL=$(1) MODE=$(2) CORNER=$(3) \
    VIEWS=$(abspath $(VIEWS_DIR)/$(1)) PARTITION_DIR=$(abspath $(VIEWS_DIR)/hbsr_port) SDC=$(abspath $(4)) \
    REFERENCE=$(abspath $(VIEWS_CHECK_DIR))/sdc_$(1)_$(2)_$(3).txt CHECK_TOLERANCE=$(SDC_TOLERANCE))

views-check: views
	@status=0; \
	$(foreach level,$(VIEW_LEVELS),\
	  ( $(call views_pins,$(VIEWS_DIR)/$(level)/$(level).lef,$(VIEWS_DIR)/$(level)/$(level).gds,\
	    $(VIEWS_CHECK_DIR)/pins_$(level).log) ) || status=1;) \
	$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),\
	  ( $(call model_check,$(level),$(mode),$(corner),$(call model_name,$(level),$(mode),$(corner)),\
	    $(VIEWS_CHECK_DIR)/model_$(level)_$(mode)_$(corner).log) ) || status=1;))) \
	$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),\
	  ( $(call sdc_check,$(level),$(mode),$(corner),$(VIEWS_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc,\
	    $(VIEWS_CHECK_DIR)/sdc_$(level)_$(mode)_$(corner).log) ) || status=1;))) \
	exit $$status

# bad inputs that each check must fail
VIEWS_BAD = $(VIEWS_CHECK_DIR)/bad

views-check-selftest: views-hbsr_port
	@mkdir -p $(VIEWS_BAD)
	@awk '/^  PIN s_axi_awvalid$$/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 1; $$4 += 1; moved = 0 } { print }' \
	  $(VIEWS_DIR)/hbsr_port/hbsr_port.lef > $(VIEWS_BAD)/pin_moved.lef
	@$(call must_fail,pin check with one LEF pin moved by 1 um,$(VIEWS_BAD)/pin_moved.log,MISS pins hbsr_port: s_axi_awvalid: no GDS pin,\
	  $(call views_pins,$(VIEWS_BAD)/pin_moved.lef,$(VIEWS_DIR)/hbsr_port/hbsr_port.gds,$(VIEWS_BAD)/pin_moved.check))
	@awk '/^  PIN cfg_drain$$/ { dropped = 1 } !dropped { print } /^  END cfg_drain$$/ { dropped = 0 }' \
	  $(VIEWS_DIR)/hbsr_port/hbsr_port.lef > $(VIEWS_BAD)/pin_dropped.lef
	@$(call must_fail,pin check with one LEF pin left out,$(VIEWS_BAD)/pin_dropped.log,MISS pins hbsr_port: label cfg_drain .* no such pin,\
	  $(call views_pins,$(VIEWS_BAD)/pin_dropped.lef,$(VIEWS_DIR)/hbsr_port/hbsr_port.gds,$(VIEWS_BAD)/pin_dropped.check))
	@$(call must_fail,model check with the slow model given as the fast one,$(VIEWS_BAD)/model_slow_as_fast.log,MISS model check hbsr_port func FF: .* hold,\
	  $(call model_check,hbsr_port,func,FF,$(VIEWS_DIR)/hbsr_port/hbsr_port_SS.lib,$(VIEWS_BAD)/model_slow_as_fast.check))
	@sed 's/^s_axi_rdata\[0\] load .*/s_axi_rdata[0] load 10.000/' $(VIEWS_CHECK_DIR)/netlist_hbsr_port_func_FF.txt \
	  > $(VIEWS_BAD)/netlist_other_load.txt
	@$(call must_fail,model check into another load than the netlist's,$(VIEWS_BAD)/model_other_load.log,MISS model check hbsr_port func FF: s_axi_rdata\[0\] late,\
	  $(call views_timer,flow/views/check_model.tcl,$(VIEWS_BAD)/model_other_load.check,LEVEL=hbsr_port MODE=func CORNER=FF \
	    VIEWS=$(abspath $(VIEWS_DIR)/hbsr_port) MODEL=$(abspath $(VIEWS_DIR)/hbsr_port/hbsr_port_FF.lib) \
	    CHECK_TOLERANCE=$(MODEL_TOLERANCE) FIGURES=$(abspath $(VIEWS_BAD)/netlist_other_load.txt)))
	@awk '/^    pin\("s_axi_rvalid"\) \{$$/ { dropped = 1 } !dropped { print } dropped && /^    \}$$/ { dropped = 0 }' \
	  $(VIEWS_DIR)/hbsr_port/hbsr_port_FF.lib > $(VIEWS_BAD)/port_dropped.lib
	@$(call must_fail,model check with one port left out of the model,$(VIEWS_BAD)/port_dropped.log,MISS model check hbsr_port func FF: s_axi_rvalid: no pin in the model,\
	  $(call model_check,hbsr_port,func,FF,$(VIEWS_BAD)/port_dropped.lib,$(VIEWS_BAD)/port_dropped.check))
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/hbsr_port/hbsr_port_func_SS.sdc \
	  > $(VIEWS_BAD)/no_reference_pins.sdc
	@$(call must_fail,constraints check with the reference pins left out,$(VIEWS_BAD)/no_reference_pins.log,MISS sdc check hbsr_port func SS: s_axi_,\
	  $(call sdc_check,hbsr_port,func,SS,$(VIEWS_BAD)/no_reference_pins.sdc,$(VIEWS_BAD)/no_reference_pins.check))
