# ----------------------------------------------------------------------------
# views.mk : hand-off views of a routed flow folder
# ----------------------------------------------------------------------------

VIEWS_FLOW_BUILD ?= build/flow
VIEWS_OUT        ?= build/views
VIEWS_THREADS    ?= 2
VIEWS_CONFIG     ?= $(SIGNOFF_CONFIG)

# The parasitics come from OpenROAD's extraction, which sign-off runs. The
# layout tool's own extraction gives 2.2% more wire capacitance on the final
# revision of release 1.0, where its worst setup path at the slow corner read
# 60 ps below sign-off's.
VIEWS_EXTRACT    ?= openroad -exit -no_splash -threads $(THREADS)

VIEWS_BASE       := $(VIEWS_OUT)/$(DESIGN_TOP)
VIEWS_CHECK      := $(VIEWS_OUT)/check
VIEWS_LAYOUT     := $(VIEWS_FLOW_BUILD)/final.odb
VIEWS_SCRIPTS    := flow/views.tcl flow/setup.tcl flow/dingle_tps/config.tcl
VIEWS_RC_INPUTS  := flow/corner_rc.tcl scripts/scale_spef.py
VIEWS_SDC_INPUTS  = $(CONSTRAINTS) scripts/standalone_sdc.tcl
VIEWS_CORNERS    := slow fast
VIEWS_MODES      := func shift

VIEWS_SPEF        := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef)
VIEWS_MODE_SDC    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_BASE)_$(mode).sdc)
VIEWS_CORNER_SDC  := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(mode)_$(corner).sdc))
VIEWS_FILES  := $(VIEWS_BASE).gds $(VIEWS_BASE).lef $(VIEWS_BASE).v $(VIEWS_SPEF) \
                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib) \
                $(VIEWS_MODE_SDC) $(VIEWS_CORNER_SDC)

# Slack tables: each mode with both corners in one session, and each mode
# and corner in a session of its own
VIEWS_MODE_TABLES   := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK)/$(mode)_project.txt $(VIEWS_CHECK)/$(mode)_standalone.txt)
VIEWS_CORNER_TABLES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                           $(VIEWS_CHECK)/$(mode)_$(corner)_project.txt $(VIEWS_CHECK)/$(mode)_$(corner)_standalone.txt))
VIEWS_TABLES := $(VIEWS_MODE_TABLES) $(VIEWS_CORNER_TABLES)

# MODE_CORNER split into its words
mode_of   = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

$(VIEWS_FILES) $(VIEWS_TABLES) views-test: THREADS = $(VIEWS_THREADS)

# $(call views_session,NAME,VARIABLES,SCRIPT[,TOOL]) runs one session of the
# layout tool, or of TOOL, with its log in logs/NAME.log; a failed session
# leaves no target behind.
define views_session
	@mkdir -p $(VIEWS_OUT)/logs $(dir $@)
	@echo "views $(1): running, log in $(VIEWS_OUT)/logs/$(1).log"
	@start=$$(date +%s); \
	if FLOW_BUILD=$(VIEWS_FLOW_BUILD) VIEWS_OUT=$(VIEWS_OUT) $(2) $(or $(4),$(PNR)) $(3) > $(VIEWS_OUT)/logs/$(1).log 2>&1; then \
	    echo "views $(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(VIEWS_OUT)/logs/$(1).log; rm -f $@; exit 1; \
	fi
endef

.PHONY: views views-check views-test views-signoff

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(VIEWS_BASE).gds: $(VIEWS_FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_BASE).v: $(VIEWS_FLOW_BUILD)/final.v
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_BASE).lef: $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS)
	$(call views_session,lef,VIEWS_STEP=lef,flow/views.tcl)

# One extraction gives every corner's file.
$(VIEWS_SPEF) &: $(VIEWS_FLOW_BUILD)/final.def $(VIEWS_SCRIPTS) $(VIEWS_RC_INPUTS)
	$(call views_session,spef,VIEWS_STEP=spef,flow/views.tcl,$(VIEWS_EXTRACT))

$(VIEWS_MODE_SDC): $(VIEWS_BASE)_%.sdc: $(VIEWS_SPEF) $(VIEWS_SCRIPTS) $(VIEWS_SDC_INPUTS)
	$(call views_session,sdc_$*,VIEWS_STEP=sdc VIEWS_MODE=$*,flow/views.tcl)

$(VIEWS_CORNER_SDC): $(VIEWS_BASE)_%.sdc: $(VIEWS_SPEF) $(VIEWS_SCRIPTS) $(VIEWS_SDC_INPUTS)
	$(call views_session,sdc_$*,VIEWS_STEP=sdc VIEWS_MODE=$(call mode_of,$*) VIEWS_CORNER=$(call corner_of,$*),flow/views.tcl)

$(VIEWS_BASE)_%.lib: $(VIEWS_BASE)_%.spef $(VIEWS_BASE)_func_%.sdc $(VIEWS_SCRIPTS)
	$(call views_session,lib_$*,VIEWS_STEP=lib VIEWS_CORNER=$*,flow/views.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Worst slacks of the final netlist under the project's SDC and under the
# stand-alone one, mode by mode, and mode by mode at each corner alone
VIEWS_TIMED := $(VIEWS_BASE).v $(VIEWS_SPEF) $(VIEWS_SCRIPTS)

$(filter %_project.txt,$(VIEWS_MODE_TABLES)): $(VIEWS_CHECK)/%_project.txt: $(VIEWS_TIMED) $(CONSTRAINTS)
	$(call views_session,slack_$*_project,VIEWS_STEP=slack SLACK_CORNERS='$(VIEWS_CORNERS)' \
	    SLACK_SDC=constraints/$*.sdc SLACK_OUT=$@,flow/views.tcl)

$(filter %_standalone.txt,$(VIEWS_MODE_TABLES)): $(VIEWS_CHECK)/%_standalone.txt: $(VIEWS_TIMED) $(VIEWS_BASE)_%.sdc
	$(call views_session,slack_$*_standalone,VIEWS_STEP=slack SLACK_CORNERS='$(VIEWS_CORNERS)' \
	    SLACK_SDC=$(VIEWS_BASE)_$*.sdc SLACK_OUT=$@,flow/views.tcl)

$(filter %_project.txt,$(VIEWS_CORNER_TABLES)): $(VIEWS_CHECK)/%_project.txt: $(VIEWS_TIMED) $(CONSTRAINTS)
	$(call views_session,slack_$*_project,VIEWS_STEP=slack SLACK_CORNERS=$(call corner_of,$*) \
	    SLACK_SDC=constraints/$(call mode_of,$*).sdc SLACK_OUT=$@,flow/views.tcl)

$(filter %_standalone.txt,$(VIEWS_CORNER_TABLES)): $(VIEWS_CHECK)/%_standalone.txt: $(VIEWS_TIMED) $(VIEWS_BASE)_%.sdc
	$(call views_session,slack_$*_standalone,VIEWS_STEP=slack SLACK_CORNERS=$(call corner_of,$*) \
	    SLACK_SDC=$(VIEWS_BASE)_$*.sdc SLACK_OUT=$@,flow/views.tcl)

views-check: $(VIEWS_FILES) $(VIEWS_TABLES)
	python3 scripts/check_views.py all --views $(VIEWS_OUT) --def $(VIEWS_FLOW_BUILD)/final.def \
	    --netlist $(VIEWS_FLOW_BUILD)/final.v --slack $(VIEWS_CHECK) --config $(VIEWS_CONFIG)

views: views-check
	@du -h $(VIEWS_FILES)

# Worst setup and hold of the views against a sign-off run of the same layout:
# its report.json, or the record of runs (runs/signoff.csv) with the worst
# over every mode and corner under VIEWS_SIGNOFF_NAME
VIEWS_SIGNOFF      ?= $(BUILD)/signoff/full/report.json
VIEWS_SIGNOFF_NAME ?= $(DESIGN_TOP)

views-signoff: $(VIEWS_CORNER_TABLES)
	python3 scripts/check_views.py signoff --views $(VIEWS_OUT) --def $(VIEWS_FLOW_BUILD)/final.def \
	    --slack $(VIEWS_CHECK) --signoff $(VIEWS_SIGNOFF) --name $(VIEWS_SIGNOFF_NAME)

# the checks on bad views, each of which must fail
views-test: $(VIEWS_FILES) $(VIEWS_TABLES)
	FLOW_BUILD=$(VIEWS_FLOW_BUILD) VIEWS_OUT=$(VIEWS_OUT) VIEWS_PNR='$(PNR)' scripts/test_views.sh
