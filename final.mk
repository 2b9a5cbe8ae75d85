# ----------------------------------------------------------------------------
# final.mk : final revision built as an ECO on the base layout
# ----------------------------------------------------------------------------

BASE_FLOW    := $(BUILD)/flow
FINAL_BUILD  := $(BUILD)/final
FINAL_SRC    := $(FINAL_BUILD)/src
FINAL_PATCH  ?= eco/final.patch
FINAL_COPIED := rtl tb tests model doc design.json

# FLOW_BUILD given on the command line names the final revision's build
FINAL_FLOW   := $(if $(filter command line,$(origin FLOW_BUILD)),$(FLOW_BUILD),$(FINAL_BUILD)/flow)

FINAL_UTILISATION_MAX := 62
FINAL_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

export BASE_FLOW

FINAL_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(FINAL_SRC)/design.json)

.PHONY: final-rtl final-lint final-function final-early final-gds final-checks final-scan-sim final-equiv test-final test-reroute final-guard \
        final-synth final-floorplan final-scan final-pdn final-place final-cts final-route final-eco final-reroute final-merge \
        final-scan-sim-run final-equiv-run test-final-equiv test-final-equiv-run

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is taken from the last commit, so that the patch meets the frozen
# base and not local edits. The patch may touch only the copied folders,
# because the flow reads its scripts and constraints from the repository.
# The barrier cases are written from the copy's model, so their expected
# outputs are never committed.
final-rtl:
	@test -f $(FINAL_PATCH) || { echo "final-rtl: no patch $(FINAL_PATCH)" >&2; exit 1; }
	@outside=$$(git apply --allow-empty --numstat $(FINAL_PATCH) | cut -f3 | grep -v -E '^(rtl|tb|tests|model|doc)/|^design\.json$$' || true); \
	if [[ -n $$outside ]]; then echo "final-rtl: $(FINAL_PATCH) touches files outside the copy:" $$outside >&2; exit 1; fi
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	git archive --format=tar HEAD $(FINAL_COPIED) | tar -x -C $(FINAL_SRC)
	cd $(FINAL_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --allow-empty --verbose $(abspath $(FINAL_PATCH))
	cd $(FINAL_SRC) && python3 tests/gen/make_final_cases.py tests/cases
	python3 scripts/final_design.py --src $(FINAL_SRC)

# lint and the sign-off command's function checks on the patched RTL
final-lint: final-rtl
	$(FINAL_MAKE) RTL_FILES="$(FINAL_RTL_FILES)" lint

final-function: final-rtl
	signoff run signoff/dingle_tps_final.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/final_function

# ----------------------------------------------------------------------------
# Layout from the base
# ----------------------------------------------------------------------------

# The stages run in a second make with FLOW_BUILD and RTL_FILES set, so that
# the base's stage variables and scripts serve unchanged.
final-gds: final-rtl pdn
	$(FINAL_MAKE) FLOW_BUILD=$(FINAL_FLOW) RTL_FILES="$(FINAL_RTL_FILES)" final-merge

# the sign-off command's early checks on the final revision's placed layout
final-early: final-rtl pdn
	$(FINAL_MAKE) FLOW_BUILD=$(FINAL_FLOW) RTL_FILES="$(FINAL_RTL_FILES)" final-place
	signoff run $(FINAL_SIGNOFF_CONFIG) --early $(FINAL_FLOW)/place.def -j 4 --out $(BUILD)/signoff/final_early

final-guard:
	@[[ $$(realpath -m $(FLOW_BUILD)) != $$(realpath -m $(BASE_FLOW)) ]] || \
	    { echo "final: FLOW_BUILD is the base's build $(BASE_FLOW)" >&2; exit 1; }
	@test -f $(BASE_FLOW)/pdn.def || { echo "final: no base floorplan $(BASE_FLOW)/pdn.def" >&2; exit 1; }

final-synth: final-guard
	$(call stage,synth,$(RTL_FILES) $(SYNTH_SDC) constraints/ports.tcl $(TOOL_FILES),$(SYNTH))

final-floorplan: final-synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(BASE_FLOW)/pdn.def flow/floorplan_from_base.tcl $(FLOW_COMMON),$(PNR) flow/floorplan_from_base.tcl)

final-scan: final-floorplan
	$(call stage,scan,$(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON),$(PNR) flow/scan.tcl)

final-pdn: final-scan
	$(call stage,pdn,$(FLOW_BUILD)/scan.odb flow/final_pdn.tcl $(FLOW_COMMON),$(PNR) flow/final_pdn.tcl)

final-place: final-pdn
	$(call stage,place,$(FLOW_BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON),$(PNR) flow/place.tcl)

final-cts: final-place
	$(call stage,cts,$(FLOW_BUILD)/place.odb flow/cts.tcl $(FLOW_COMMON),$(PNR) flow/cts.tcl)

final-route: final-cts
	$(call stage,route,$(FLOW_BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON),$(PNR) flow/route.tcl)

final-eco: final-route
	$(call stage,eco,$(FLOW_BUILD)/route.odb flow/eco.tcl $(ECO_RC_INPUTS) $(FLOW_COMMON),$(PNR) flow/eco.tcl)

# Nets that sign-off's wire ordering would split are found on the ECO
# stage's DEF and routed again; the final DEF must have none.
SPLIT_CHECK = openroad -python -no_splash -threads 1 -exit scripts/check_split_nets.py --lef $(GDS_LEFS)

final-reroute: final-eco
	$(call stage,reroute,$(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.def flow/reroute.tcl scripts/check_split_nets.py $(FLOW_COMMON),\
	    { $(SPLIT_CHECK) --def $(FLOW_BUILD)/eco.def --list $(FLOW_BUILD)/reroute_nets.txt && \
	      REROUTE_NETS=$(FLOW_BUILD)/reroute_nets.txt $(PNR) flow/reroute.tcl && \
	      $(SPLIT_CHECK) --def $(FLOW_BUILD)/final.def; })

final-merge: final-reroute
	$(call stage,gds,$(FLOW_BUILD)/final.def flow/gds.py,klayout -zz -rd def=$(FLOW_BUILD)/final.def \
	    -rd gds=$(FLOW_BUILD)/final.gds -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -r flow/gds.py)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# macros, outline and grid as the base's, growth, the specification's 62%,
# and the base's floorplan and layout rules
final-checks: final-gds gds test-final test-reroute
	python3 scripts/check_final.py all --base $(BASE_FLOW)/final.def --def $(FINAL_FLOW)/final.def
	python3 scripts/check_layout.py all --def $(FINAL_FLOW)/final.def --netlist $(FINAL_FLOW)/final.v \
	    --gds $(FINAL_FLOW)/final.gds --router-log $(FINAL_FLOW)/logs/eco.log --max $(FINAL_UTILISATION_MAX)
	python3 scripts/check_floorplan.py --def $(FINAL_FLOW)/place.def --chains $(FINAL_FLOW)/scan_chains.txt

# the final revision's checks on bad inputs, each of which must fail
test-final:
	tests/final/run.sh

# the split-net check on bad layouts, each of which must fail
test-reroute:
	tests/reroute/run.sh

# scan shift and equivalence with the patched RTL, on the final netlist
final-scan-sim: final-gds
	$(FINAL_MAKE) FLOW_BUILD=$(FINAL_FLOW) RTL_FILES="$(FINAL_RTL_FILES)" final-scan-sim-run

final-scan-sim-run: final-guard
	python3 scripts/scan_shift.py --netlist $(FLOW_BUILD)/final.v --chains $(FLOW_BUILD)/scan_chains.txt \
	    --models $(KIT_MODELS) --simulator '$(SIM)' --work $(FLOW_BUILD)/scan_sim

final-equiv: final-gds
	$(FINAL_MAKE) FLOW_BUILD=$(FINAL_FLOW) RTL_FILES="$(FINAL_RTL_FILES)" final-equiv-run

final-equiv-run: final-guard
	$(EQUIV) $(FLOW_BUILD)/final.v $(FLOW_BUILD)/equiv

# the final netlist's proof on its bad copy and on a missing netlist
test-final-equiv: final-gds
	$(FINAL_MAKE) FLOW_BUILD=$(FINAL_FLOW) RTL_FILES="$(FINAL_RTL_FILES)" test-final-equiv-run

test-final-equiv-run: final-guard
	EQUIV="$(EQUIV)" tests/equiv/run.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/equiv_tests

# ----------------------------------------------------------------------------
# Views and sign-off
# ----------------------------------------------------------------------------

FINAL_SIGNOFF_CONFIG := signoff/dingle_tps_final.toml
FINAL_VIEWS          := $(BUILD)/views_final

.PHONY: final-views final-compare test-compare signoff-final

# the beat comparison on equal and bad logs
test-compare:
	tests/compare/run.sh

# The base's and the final revision's output streams with the barrier
# disabled, beat by beat, on the sustained workload and on the rowend run,
# whose turnover case follows frames ending in many labels with a new frame
final-compare: final-rtl
	for test in workload rowend; do \
	    python3 scripts/compare_revisions.py --final-design $(FINAL_SRC)/design.json --final-cases $(FINAL_SRC)/tests/cases \
	        --test $$test --models $(KIT_MODELS) --simulator '$(SIM)' --work $(BUILD)/compare/$$test || exit 1; \
	done

# the hand-off views of the final revision, built and checked as the base's
final-views: final-gds
	$(FINAL_MAKE) VIEWS_FLOW_BUILD=$(FINAL_FLOW) VIEWS_OUT=$(FINAL_VIEWS) VIEWS_CONFIG=$(FINAL_SIGNOFF_CONFIG) views

# The frozen ports, pins and outline are read from the base's layout. Under
# make signoff the final revision's sign-off run waits for the base's, since
# each takes about 31 GB; its build and checks go on beside the base's.
signoff-final: final-lint test-compare final-compare final-checks final-scan-sim final-views gds \
               | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-base)
	signoff run $(FINAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/final_full
