# ----------------------------------------------------------------------------
# mutants.mk : unit proofs of the surviving mutants
# ----------------------------------------------------------------------------

MUTANT_BUILD  := $(BUILD)/mutants
MUTANT_PROOFS ?=

.PHONY: mutant-proofs mutant-model-check mutant-open-proofs test-mutant-open-proofs

# The base's proofs read the RTL in place and the final revision's read the
# patched copy. MUTANT_PROOFS may name a subset, such as mask2_fg or
# mask2_core_final.
mutant-proofs: final-rtl
	@test -n "$(RTL_FILES)" || { echo "mutant-proofs: no RTL files in design.json" >&2; exit 1; }
	MUTANT_FILES="$(RTL_FILES)" UNIT_EQUIV="$(UNIT_EQUIV)" \
	    tests/mutants/run.sh . $(FINAL_SRC) $(MUTANT_BUILD) $(MUTANT_PROOFS)

# the two-port macro model against the PDK's behavioural model, and a bad
# copy of it that must fail
mutant-model-check:
	SIM='$(SIM)' SRAM_MODELS=$(KIT)/sg13g2_sram/verilog tests/mutants/model_check.sh $(MUTANT_BUILD)/model_check

# Induction proofs of the same claims with an open model checker, where the
# equivalence script finds no register correspondence, each beside its control
OPEN_PROOF_BUILD := $(BUILD)/mutants_open

mutant-open-proofs: final-rtl
	@mkdir -p $(OPEN_PROOF_BUILD)
	OPEN_PROOF_BUDGET_S=1200 tests/mutants/open_proof.sh . $(FINAL_SRC) $(OPEN_PROOF_BUILD)/proofs $(MUTANT_PROOFS)

# Four wrong proofs that must each fail for its own reason: a claim on the
# control's unit and two claims with one relation left out, whose checks are
# satisfiable, and a control on the claim's unit, in which no frame parts
# the outputs
OPEN_PROOF_BAD := mask2_core_base:SATISFIABLE mask2_fg_base:No.output.asserted ren0_input_final:SATISFIABLE same24_core_base:SATISFIABLE

test-mutant-open-proofs: final-rtl
	@mkdir -p $(OPEN_PROOF_BUILD)
	@status=0; OPEN_PROOF_LIST=tests/mutants/open_proof_bad.txt OPEN_PROOF_BUDGET_S=60 \
	    tests/mutants/open_proof.sh . $(FINAL_SRC) $(OPEN_PROOF_BUILD)/bad > $(OPEN_PROOF_BUILD)/bad.log 2>&1 || status=$$?; \
	cat $(OPEN_PROOF_BUILD)/bad.log; \
	seen=0; for item in $(OPEN_PROOF_BAD); do \
	    grep -q -E "^FAIL  $${item%%:*}: claim [a-z]+, exit 0, $${item#*:}" $(OPEN_PROOF_BUILD)/bad.log && seen=$$((seen + 1)); \
	done; \
	passes=$$(grep -c '^PASS  ' $(OPEN_PROOF_BUILD)/bad.log || true); \
	if [[ $$status == 1 && $$seen == $(words $(OPEN_PROOF_BAD)) && $$passes == 0 ]]; then \
	    echo "test-mutant-open-proofs: PASS, $$seen of $(words $(OPEN_PROOF_BAD)) wrong proofs failed for their own reason"; \
	else \
	    echo "test-mutant-open-proofs: FAIL, exit $$status, $$seen of $(words $(OPEN_PROOF_BAD)) wrong proofs failed for their own reason, $$passes passed"; exit 1; \
	fi
