# Picture command and layout settings for the top's stages (flow/scoter_rtr/top.mk)

# The layout tool draws no pictures, so OpenROAD draws them from the DEF.
PICTURE := openroad

# $(call picture_run,SCRIPT,LOG)
picture_run = env QT_QPA_PLATFORM=offscreen $(PICTURE) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Sign-off's extractor, for the top's last stages
EXTRACTOR := openroad
export FLOW_EXTRACTOR := $(EXTRACTOR) -no_splash -exit

# settings of the layout tool for the top's stages
TOP_TOOL_SETTINGS := $(TOOLS_DIR)/top_layout.tcl
export TOP_TOOL_SETTINGS

# and for the top's B0 ECO, after those
ECO_TOOL_SETTINGS := $(TOOLS_DIR)/eco_top_settings.tcl
export ECO_TOOL_SETTINGS

# repair on extracted wires after the top's detailed route
TOP_ROUTED_REPAIR := $(TOOLS_DIR)/top_routed_repair.tcl
export TOP_ROUTED_REPAIR
