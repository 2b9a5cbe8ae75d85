# ----------------------------------------------------------------------------
# mutants.mk : unit proofs of the surviving mutants
# ----------------------------------------------------------------------------

MUTANT_BUILD  := $(BUILD)/mutants
MUTANT_PROOFS ?=

.PHONY: mutant-proofs mutant-model-check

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
