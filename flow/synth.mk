# Synthesis of both levels

ifndef TOOLS_MK
include tools/tools.mk
endif
include flow/common/stages.mk

ASAP7 := $(FLOW_HOME)/platforms/asap7
BANK_LIB := $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib

PORT_RTL := $(call design_rtl,designs/scoter_port.json)
PORT_SDC := constraints/scoter_port.sdc
PORT_NETLIST := build/scoter_port/synth/scoter_port.v

RTR_RTL := $(call design_rtl,design.json)
RTR_SDC := constraints/scoter_rtr.sdc
RTR_NETLIST := build/scoter_rtr/synth/scoter_rtr.v
# The top sees the partition through its slow view once it exists.
PORT_VIEW := $(wildcard build/scoter_port/views/scoter_port_slow.lib)

build/scoter_port/synth/inputs.sha: $(PORT_RTL) $(PORT_SDC) $(SYNTH_SCRIPT) $(BANK_LIB) FORCE
	$(hash_inputs)

$(PORT_NETLIST): build/scoter_port/synth/inputs.sha
	printf '%s\n' $(PORT_RTL) > $(@D)/files.txt
	$(call run_synthesis,scoter_port,$(@D)/files.txt,$(PORT_SDC),$@,$(BANK_LIB),)

build/scoter_rtr/synth/inputs.sha: $(RTR_RTL) $(RTR_SDC) $(SYNTH_SCRIPT) $(BANK_LIB) $(PORT_VIEW) FORCE
	$(hash_inputs)

$(RTR_NETLIST): build/scoter_rtr/synth/inputs.sha
	printf '%s\n' $(RTR_RTL) > $(@D)/files.txt
	$(call run_synthesis,scoter_rtr,$(@D)/files.txt,$(RTR_SDC),$@,$(BANK_LIB) $(PORT_VIEW),scoter_port,scoter_alloc scoter_ahb)

synth-port: $(PORT_NETLIST)
synth-rtr: $(RTR_NETLIST)
synth: synth-port synth-rtr

.PHONY: synth synth-port synth-rtr
