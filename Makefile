# ----------------------------------------------------------------------------
# Makefile : dingle_tps build from RTL to GDS
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

DESIGN_TOP   := dingle_tps
BUILD        := build
FLOW_BUILD   := $(BUILD)/flow
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

include tools/tools.mk

# RTL from design.json; STANDIN_RTL names a private netlist source instead
RTL_FILES    ?= $(if $(STANDIN_RTL),$(STANDIN_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

MACROS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBS    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
                  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

export DESIGN_TOP FLOW_BUILD PLATFORM_DIR THREADS
export RTL_FILES SLOW_LIBS TECH_LEF CELL_LEFS
export SYNTH_NETLIST := $(FLOW_BUILD)/synth.v
export SYNTH_REPORTS := $(FLOW_BUILD)/reports
export SYNTH_SDC     := constraints/func.sdc
export DONT_USE_CELLS = $(SYNTH_DONT_USE)

CONSTRAINTS  := constraints/func.sdc constraints/shift.sdc constraints/ports.tcl
FLOW_COMMON  := flow/setup.tcl flow/dingle_tps/config.tcl flow/reset_tree.tcl $(CONSTRAINTS) $(TOOL_FILES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stage,NAME,INPUTS,COMMAND) runs COMMAND only when the content of
# INPUTS differs from the last successful run, whatever the file dates say.
define stage
	@mkdir -p $(FLOW_BUILD)/logs
	@sum=$$(sha1sum $(2) | sha1sum | cut -c1-40); \
	if [[ -f $(FLOW_BUILD)/$(1).sha1 && "$$(cat $(FLOW_BUILD)/$(1).sha1)" == "$$sum" ]]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(FLOW_BUILD)/$(1).sha1; \
	    echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    $(3) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $(FLOW_BUILD)/$(1).sha1; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: all synth floorplan scan pdn place grt cts route eco gds picture picture-final check-floorplan check-layout \
        check-ties test-layout power-sources test-power clean-flow

all: grt

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json key files, or STANDIN_RTL)" >&2; exit 1; }
	$(call stage,synth,$(RTL_FILES) $(SYNTH_SDC) constraints/ports.tcl $(TOOL_FILES),$(SYNTH))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(PNR) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON),$(PNR) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(FLOW_BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON),$(PNR) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(FLOW_BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON),$(PNR) flow/place.tcl)

grt: place
	$(call stage,grt,$(FLOW_BUILD)/place.odb flow/grt.tcl $(FLOW_COMMON),$(PNR) flow/grt.tcl)

cts: place
	$(call stage,cts,$(FLOW_BUILD)/place.odb flow/cts.tcl $(FLOW_COMMON),$(PNR) flow/cts.tcl)

# Router violations and unrouted nets fail the stage beyond these counts,
# which only entries in signoff/pending justify.
ROUTE_DRC_ALLOWED   ?= 0
ROUTE_OPEN_ALLOWED  ?= 0
ECO_FAILING_ALLOWED ?= 0

# The ECO times with sign-off's parasitics, from the views' extraction step.
ECO_RC_INPUTS := flow/views.tcl flow/corner_rc.tcl scripts/scale_spef.py
export ROUTE_DRC_ALLOWED ROUTE_OPEN_ALLOWED ECO_FAILING_ALLOWED

route: cts
	$(call stage,route,$(FLOW_BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON),$(PNR) flow/route.tcl)

eco: route
	$(call stage,eco,$(FLOW_BUILD)/route.odb flow/eco.tcl $(ECO_RC_INPUTS) $(FLOW_COMMON),$(PNR) flow/eco.tcl)

GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
GDS_LEFS  := $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(m).lef) $(KIT)/sg13g2_sram/lef/$(m).lef))

gds: eco
	$(call stage,gds,$(FLOW_BUILD)/final.def flow/gds.py,klayout -zz -rd def=$(FLOW_BUILD)/final.def \
	    -rd gds=$(FLOW_BUILD)/final.gds -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -r flow/gds.py)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

picture: place
	$(call stage,picture,$(FLOW_BUILD)/place.def flow/picture.tcl flow/setup.tcl,QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl)

picture-final: gds
	$(call stage,picture_final,$(FLOW_BUILD)/final.def flow/picture.tcl flow/setup.tcl,PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl)

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --chains $(FLOW_BUILD)/scan_chains.txt

# routed utilisation, the pass-through bus and TopMetal2 spacing
check-layout: gds
	python3 scripts/check_layout.py all --def $(FLOW_BUILD)/final.def --netlist $(FLOW_BUILD)/final.v \
	    --gds $(FLOW_BUILD)/final.gds --router-log $(FLOW_BUILD)/logs/eco.log --max 62
	$(SPLIT_CHECK) --def $(FLOW_BUILD)/final.def

# buffers and inverters that carry a tie cell's constant
check-ties: eco
	python3 scripts/check_ties.py --netlist $(FLOW_BUILD)/final.v

# the layout and tie checks on bad inputs, each of which must fail
test-layout:
	tests/layout/run.sh --no-real

# IR-drop feed points of the assumed chip grid, committed for sign-off
power-sources: gds
	python3 scripts/power_sources.py --def $(FLOW_BUILD)/final.def --out signoff/power_sources.toml

# the script on bad DEFs, and the committed list against the routed layout
test-power: gds
	tests/power/run.sh $(FLOW_BUILD)/final.def
	python3 scripts/power_sources.py --def $(FLOW_BUILD)/final.def --out $(BUILD)/power_sources.toml
	diff signoff/power_sources.toml $(BUILD)/power_sources.toml

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.sha1 $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/dingle_tps.toml
CASES          := $(patsubst tests/cases/%/hs.hex,%,$(wildcard tests/cases/*/hs.hex))
KIT_MODELS     := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v) \
                  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: ci model-test cases-check function mutants early coverage lint

model-test:
	python3 model/test_model.py

# every committed case equals what the model gives for its inputs
cases-check:
	@for c in $(CASES); do python3 model/tps_model.py --check tests/cases/$$c || exit 1; done

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps rtl/kit_models.vlt $(RTL_FILES) $(KIT_MODELS) --top-module $(DESIGN_TOP)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/function

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 4 --out $(BUILD)/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def -j 4 --out $(BUILD)/signoff/early

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out $(BUILD)/signoff/coverage

ci: lint model-test cases-check xcheck function mutants coverage check-floorplan early \
    gds scan-sim equiv test-equiv check-layout check-ties test-layout test-power \
    final-lint final-function test-compare final-compare final-early final-checks \
    mutant-open-proofs test-mutant-open-proofs

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both revisions from the RTL to GDS, their views and own checks, then the
# sign-off command on each, whose last line is the verdict. The final
# revision's chain (final.mk) starts once the base's grid is built, so
# make -j 2 signoff runs the two side by side.
.PHONY: signoff signoff-base release

SIGNOFF_JOBS ?= 8

# SIGNOFF_RECORD=--record writes the runs' main figures into runs/signoff.csv
# in place of holding them to it, after a change that moves them.
SIGNOFF_RECORD ?=

# The final netlist's own proof against its RTL, and the same proof on a bad
# copy of that netlist, run once both sign-off runs have ended; either one's
# failure fails make signoff.
signoff: signoff-base signoff-final
	$(MAKE) --no-print-directory final-equiv
	$(MAKE) --no-print-directory test-final-equiv

signoff-base: lint model-test cases-check xcheck check-floorplan gds scan-sim test-scan-sim equiv check-layout check-ties test-layout \
              test-power
	$(MAKE) --no-print-directory views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/full

# The release bars on both revisions, on what make signoff built; the
# revisions are not built again here.
release:
	@for f in $(FLOW_BUILD)/final.gds $(FINAL_FLOW)/final.gds $(FINAL_SRC)/design.json; do \
	    test -f $$f || { echo "release: no $$f, run make signoff first" >&2; exit 1; }; done
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release
	signoff run $(FINAL_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/final_release

# ----------------------------------------------------------------------------
# Scan shift and reset checks
# ----------------------------------------------------------------------------

NETLIST        ?= $(FLOW_BUILD)/final.v
CHAINS         ?= $(FLOW_BUILD)/scan_chains.txt
XCHECK_OUTPUTS ?=

.PHONY: scan-sim xcheck

scan-sim: eco
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --models $(KIT_MODELS) \
	    --simulator '$(SIM)' --work $(BUILD)/scan

include tests/scan/scan.mk

xcheck:
	@test -n "$(RTL_FILES)" || { echo "xcheck: no RTL files in design.json" >&2; exit 1; }
	python3 scripts/reset_xcheck.py --rtl $(RTL_FILES) --models $(KIT_MODELS) \
	    --simulator '$(SIM)' --work $(BUILD)/xcheck $(if $(XCHECK_OUTPUTS),--outputs $(XCHECK_OUTPUTS))

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

EQUIV_BUILD    := $(BUILD)/equiv

.PHONY: equiv test-equiv

equiv: eco
	@test -n "$(RTL_FILES)" || { echo "equiv: no RTL files in design.json" >&2; exit 1; }
	$(EQUIV) $(NETLIST) $(EQUIV_BUILD)

# the same proof on the netlist with ds_tvalid's output buffer made an
# inverter, which must be found unequal, and on a missing netlist
test-equiv: eco
	@test -n "$(RTL_FILES)" || { echo "test-equiv: no RTL files in design.json" >&2; exit 1; }
	EQUIV="$(EQUIV)" tests/equiv/run.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/equiv_tests

# ----------------------------------------------------------------------------
# Zero-based recode against release 1.0
# ----------------------------------------------------------------------------

# Release 1.0 declared some registers from 1, and their names moved with the
# index when they became zero-based. Matched by function alone, the base's
# proof found no register correspondence at a wall budget of 1800 s,
# so the names of one netlist are moved across the recode first. For each
# revision, release 1.0's netlist is proved against the new RTL, and the new
# netlist against release 1.0's RTL.
RECODE_REF   ?= b1ac1fc
RECODE_BUILD := $(BUILD)/recode
RECODE_OLD   := $(RECODE_BUILD)/old

.PHONY: recode-ref equiv-recode equiv-recode-base equiv-recode-final equiv-recode-final-units test-recode-units

recode-ref:
	rm -rf $(RECODE_OLD)/base $(RECODE_OLD)/final $(RECODE_OLD)/final.patch
	mkdir -p $(RECODE_OLD)/base $(RECODE_OLD)/final
	git archive --format=tar $(RECODE_REF) rtl | tar -x -C $(RECODE_OLD)/base
	git archive --format=tar $(RECODE_REF) rtl tb | tar -x -C $(RECODE_OLD)/final
	git show $(RECODE_REF):eco/final.patch > $(RECODE_OLD)/final.patch
	cd $(RECODE_OLD)/final && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply ../final.patch

equiv-recode-base: synth recode-ref
	$(MAKE) synth FLOW_BUILD=$(RECODE_OLD)/base_flow RTL_FILES="$(addprefix $(RECODE_OLD)/base/,$(RTL_FILES))"
	python3 scripts/recode_names.py $(RECODE_OLD)/base_flow/synth.v $(RECODE_BUILD)/base_old_netlist.v --to new --revision base
	$(EQUIV) $(RECODE_BUILD)/base_old_netlist.v $(RECODE_BUILD)/base_old_netlist
	python3 scripts/recode_names.py $(SYNTH_NETLIST) $(RECODE_BUILD)/base_new_netlist.v --to old --revision base
	RTL_FILES="$(addprefix $(RECODE_OLD)/base/,$(RTL_FILES))" $(EQUIV) $(RECODE_BUILD)/base_new_netlist.v $(RECODE_BUILD)/base_new_netlist

equiv-recode-final: final-rtl recode-ref
	$(FINAL_MAKE) FLOW_BUILD=$(FINAL_FLOW) RTL_FILES="$(FINAL_RTL_FILES)" final-synth
	$(MAKE) synth FLOW_BUILD=$(RECODE_OLD)/final_flow RTL_FILES="$(addprefix $(RECODE_OLD)/final/,$(RTL_FILES))"
	python3 scripts/recode_names.py $(RECODE_OLD)/final_flow/synth.v $(RECODE_BUILD)/final_old_netlist.v --to new --revision final
	RTL_FILES="$(FINAL_RTL_FILES)" $(EQUIV) $(RECODE_BUILD)/final_old_netlist.v $(RECODE_BUILD)/final_old_netlist
	python3 scripts/recode_names.py $(FINAL_FLOW)/synth.v $(RECODE_BUILD)/final_new_netlist.v --to old --revision final
	RTL_FILES="$(addprefix $(RECODE_OLD)/final/,$(RTL_FILES))" $(EQUIV) $(RECODE_BUILD)/final_new_netlist.v $(RECODE_BUILD)/final_new_netlist

# The final revision's recoded units proved one at a time, as instantiated,
# with the rest the same text: the proof of the recode that gave an answer
# while the whole block's proofs had a wall budget of 1800 s.
equiv-recode-final-units: final-rtl recode-ref
	UNIT_EQUIV="$(UNIT_EQUIV)" RECODE_FILES="$(RTL_FILES)" \
	    scripts/recode_units.sh $(RECODE_OLD)/final $(FINAL_SRC) $(RECODE_BUILD)/final_units

# the unit-by-unit proof on a changed source, a changed unit and one unit alone
test-recode-units: final-rtl recode-ref
	UNIT_EQUIV="$(UNIT_EQUIV)" RECODE_FILES="$(RTL_FILES)" \
	    tests/recode/run.sh $(RECODE_OLD)/final $(FINAL_SRC) $(RECODE_BUILD)/tests

equiv-recode: equiv-recode-base equiv-recode-final

# ----------------------------------------------------------------------------
# Register-check small case
# ----------------------------------------------------------------------------

# Registers of each declaration style, through synthesis and a placed
# database, judged by the sign-off command's register check alone.
REGCHECK_BUILD := $(BUILD)/regcheck

.PHONY: regcheck-case

regcheck-case:
	$(MAKE) synth DESIGN_TOP=regcase RTL_FILES=tests/regcheck/case.sv FLOW_BUILD=$(REGCHECK_BUILD) \
	    SYNTH_SDC=tests/regcheck/case.sdc
	cp tests/regcheck/case.sv tests/regcheck/case.json tests/regcheck/case.toml $(REGCHECK_BUILD)/
	CASE_BUILD=$(REGCHECK_BUILD) $(PNR) tests/regcheck/layout.tcl > $(REGCHECK_BUILD)/layout.log
	cd $(REGCHECK_BUILD) && signoff run case.toml --only rtl -v

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/views.mk

# ----------------------------------------------------------------------------
# Final revision
# ----------------------------------------------------------------------------

include final.mk

# ----------------------------------------------------------------------------
# Unit proofs of the surviving mutants
# ----------------------------------------------------------------------------

include tests/mutants/mutants.mk
