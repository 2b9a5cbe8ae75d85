# ----------------------------------------------------------------------------
# decks.mk : kit's extra DRC rules and stricter antenna deck
# ----------------------------------------------------------------------------

DECKS_GDS        ?= build/flow/final.gds
DECKS_TOP        ?= dingle_tps
DECKS_OUT        ?= build/decks
DECKS_TIME_LIMIT ?= 21600

# Pinned run settings
# These take no value from the environment, only from the make command line,
# because a stray DECKS_THREADS would change the load on a shared machine.
# One thread, because three took the same time in deep mode on this block.
# Neither kit deck has a tiled mode.
DECKS_THREADS    := 1
DECKS_RUN_MODE   := deep

export DECKS_THREADS DECKS_RUN_MODE DECKS_TIME_LIMIT

.PHONY: decks decks-extra decks-antenna test-decks

# make -f decks.mk -j 2 -k decks runs both decks side by side
decks: decks-extra decks-antenna

decks-extra:
	scripts/run_decks.sh extra $(DECKS_GDS) $(DECKS_TOP) $(DECKS_OUT)/extra

decks-antenna:
	scripts/run_decks.sh antenna $(DECKS_GDS) $(DECKS_TOP) $(DECKS_OUT)/antenna

# both decks on tiny drawn layouts, each bad one of which must fail
test-decks:
	tests/decks/run.sh
