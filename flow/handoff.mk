# Hand-off views of both levels, one folder for each revision and level

HANDOFF := build/handoff

# Build folders of each revision, with final/ and views/ as the layout flow
# writes them. The B0 ECO's make include gives B0_PORT_BUILD and
# B0_TOP_BUILD, and B0_PORT_SHIFT_SDC and B0_TOP_SHIFT_SDC if its shift
# constraints differ from A0's. Without that include B0 is left out.
A0_PORT_BUILD ?= $(PORT_BUILD)
A0_TOP_BUILD ?= $(TOP_BUILD)
A0_PORT_SHIFT_SDC ?= constraints/scoter_port_shift.sdc
A0_TOP_SHIFT_SDC ?= constraints/scoter_rtr_shift.sdc
B0_PORT_SHIFT_SDC ?= $(A0_PORT_SHIFT_SDC)
B0_TOP_SHIFT_SDC ?= $(A0_TOP_SHIFT_SDC)
HANDOFF_REVISIONS := a0 $(if $(and $(B0_PORT_BUILD),$(B0_TOP_BUILD)),b0)

# $(call handoff_files,LEVEL,BUILD FOLDER,MODE FOLDER): NAME=SOURCE of every file
# The kit has one extraction corner, so the three SPEF files are the same
# extraction under each corner's name.
handoff_files = $(1).gds=$(2)/final/$(1).gds $(1).lef=$(2)/views/$(1).lef \
	$(1)_SS.lib=$(2)/views/$(1)_slow.lib $(1)_TT.lib=$(2)/views/$(1)_typical.lib $(1)_FF.lib=$(2)/views/$(1)_fast.lib \
	$(1).v=$(2)/final/$(1).v $(foreach corner,SS TT FF,$(1)_$(corner).spef=$(2)/final/$(1).spef) \
	$(1)_func.sdc=$(2)/final/$(1).sdc $(1)_shift.sdc=$(3)/$(1)_shift.sdc

# The stages that write them: GDS, views, and the final database with its
# netlist, SPEF and functional constraints
handoff_stages = $(2)/final/$(1).gds $(2)/views/$(1).lef $(2)/final/$(1).odb

# $(call handoff_revision,REVISION,PARTITION BUILD,TOP BUILD,PARTITION SHIFT SDC,TOP SHIFT SDC)
define handoff_revision
$(HANDOFF)/$(1)/modes/scoter_port_shift.sdc: $(2)/final/scoter_port.odb $(4) $(PORT_FLOW)/mode_sdc.tcl $(PORT_COMMON)
	mkdir -p $$(@D)
	$$(port_env) FLOW_CORNERS="SS FF" FLOW_CLOCK_TREE=1 FLOW_INPUT=$(2)/final/scoter_port.odb FLOW_SDC=$(4) FLOW_SDC_OUT=$$@ \
	  $$(call port_layout,$(PORT_FLOW)/mode_sdc.tcl,$$(@D)/scoter_port_shift.log)

$(HANDOFF)/$(1)/modes/scoter_rtr_shift.sdc: $(3)/final/scoter_rtr.odb $(2)/views/scoter_port.lef $(5) $(TOP_FLOW)/mode_sdc.tcl $(TOP_FLOW)/corners.tcl
	mkdir -p $$(@D)
	TOP_BUILD=$(3) PORT_LIB=$(2)/views/scoter_port_slow.lib PORT_FAST_LIB=$(2)/views/scoter_port_fast.lib \
	  TOP_MODE_SDC=$(5) TOP_MODE_SDC_OUT=$$@ $$(call top_layout,$(TOP_FLOW)/mode_sdc.tcl,$$(@D)/scoter_rtr_shift.log)

handoff-$(1)-scoter_port: $(call handoff_stages,scoter_port,$(2)) $(HANDOFF)/$(1)/modes/scoter_port_shift.sdc
	python3 flow/handoff.py --out $(HANDOFF)/$(1)/scoter_port --title "scoter_port $(1)" \
	  $(call handoff_files,scoter_port,$(2),$(HANDOFF)/$(1)/modes)

handoff-$(1)-scoter_rtr: $(call handoff_stages,scoter_rtr,$(3)) $(HANDOFF)/$(1)/modes/scoter_rtr_shift.sdc
	python3 flow/handoff.py --out $(HANDOFF)/$(1)/scoter_rtr --title "scoter_rtr $(1)" \
	  $(call handoff_files,scoter_rtr,$(3),$(HANDOFF)/$(1)/modes)

.PHONY: handoff-$(1)-scoter_port handoff-$(1)-scoter_rtr
endef

$(eval $(call handoff_revision,a0,$(A0_PORT_BUILD),$(A0_TOP_BUILD),$(A0_PORT_SHIFT_SDC),$(A0_TOP_SHIFT_SDC)))
ifneq ($(and $(B0_PORT_BUILD),$(B0_TOP_BUILD)),)
$(eval $(call handoff_revision,b0,$(B0_PORT_BUILD),$(B0_TOP_BUILD),$(B0_PORT_SHIFT_SDC),$(B0_TOP_SHIFT_SDC)))
endif

# The top's synthesis reads the partition's slow view only when that exists
# as make starts, so the hand-off makes the views first and synthesizes the
# top in a make of its own.
handoff: port-gds port-views
	$(MAKE) --no-print-directory synth-rtr
	$(MAKE) --no-print-directory handoff-folders

handoff-folders: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)-scoter_port handoff-$(revision)-scoter_rtr)

.PHONY: handoff handoff-folders
