# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout tools with their options
# ----------------------------------------------------------------------------

THREADS        ?= 8

SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH           = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

PNR_TOOL       := laypnr
PNR             = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

TOOL_FILES     := tools/tools.mk $(SYNTH_SCRIPT)
