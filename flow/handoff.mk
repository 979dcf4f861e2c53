# ============================================================================
# handoff.mk : hand-off folder and the release sign-off runs
# ============================================================================

# handoff  GDS, netlists, SPEF, SDC, views, chains, activity and IR maps in
#          build/handoff, listed in MANIFEST.tsv
# signoff  builds both levels through finish, GDS and the tile's views
#          where they are missing or out of date, then runs the whole
#          sign-off of the tile, then of the top, each in its own folder
#          under build/signoff, where the top's levels check finds the
#          tile's run; SIGNOFF_FLAGS adds options to both runs, such as
#          --release (the release bars) and --record
# signoff-inputs           every file under build/ that the sign-off
#                          configurations name is built by make signoff
# signoff-inputs-selftest  the same check with signoff's prerequisites
#                          removed, which must fail

.PHONY: handoff signoff signoff-inputs signoff-inputs-selftest

HANDOFF         := $(BUILD)/handoff
SIGNOFF_RELEASE := $(BUILD)/signoff
HANDOFF_LEVELS  := ibis_tile ibis_top
HANDOFF_MODES   := func shift capture
SIGNOFF_FLAGS   ?=

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Nothing here has a rule of its own, so that the hand-off never starts a
# layout stage or a sign-off run. A missing input stops it before any file
# is copied. The SPEF of each corner comes from the release sign-off run,
# since the finish stage writes one SPEF a level.
handoff:
	@$(PINNED) python3 scripts/handoff.py prepare $(BUILD) $(SIGNOFF_RELEASE) $(HANDOFF)

	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  echo "handoff: $$level $$mode constraints"; \
	  ( $(call layout,$(HANDOFF)/logs/sdc.tcl,$(HANDOFF)/logs/$${level}_$${mode}.log,BUILD_DIR=$(BUILD)/ibis_tile \
	    HANDOFF_LEVEL=$$level SIGNOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/sdc/$${level}_$${mode}.sdc) ) || { \
	    echo "Nothing is handed over. The timer wrote no sdc/$${level}_$${mode}.sdc (logs/$${level}_$${mode}.log)." \
	      | tee $(HANDOFF)/MISSING.txt; exit 1; }; \
	done; done

	@$(PINNED) python3 scripts/handoff.py collect $(BUILD) $(SIGNOFF_RELEASE) $(HANDOFF)

# ----------------------------------------------------------------------------
# Release sign-off
# ----------------------------------------------------------------------------

# Sign-off reads the files that signoff/ibis_tile.toml and
# signoff/ibis_top.toml name: each level's synthesized netlist, finished DEF
# and GDS, and the tile's LEF and Liberty views. They are the prerequisites
# below, so a clean checkout builds both levels first and a built one starts
# no stage whose inputs are unchanged. Those files lie under build/ in the
# checkout, so make stops before any stage when BUILD names another folder.
#
# The top's run starts when the tile's ends in PASS or OPEN (exit 0). After
# a tile FAIL or ERROR it is not started, because the tile must change and
# with it the top's views and GDS. Both folders are emptied first, so that
# no earlier run is left beside the new one.
SIGNOFF_INPUTS := tile-finish tile-gds tile-views top-finish top-gds

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(abspath $(BUILD)),$(abspath build))
$(error make signoff: sign-off reads build/ in this checkout, not BUILD=$(BUILD))
endif
endif

signoff: $(SIGNOFF_INPUTS)
	rm -rf $(SIGNOFF_RELEASE)/ibis_tile $(SIGNOFF_RELEASE)/ibis_top $(SIGNOFF_RELEASE)/ibis_*.log
	mkdir -p $(SIGNOFF_RELEASE)

	@set -o pipefail; tile=0; top=0; \
	$(PINNED) signoff run signoff/ibis_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RELEASE)/ibis_tile 2>&1 \
	  | tee $(SIGNOFF_RELEASE)/ibis_tile.log || tile=$$?; \
	if [ $$tile -eq 0 ]; then \
	  $(PINNED) signoff run signoff/ibis_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RELEASE)/ibis_top 2>&1 \
	    | tee $(SIGNOFF_RELEASE)/ibis_top.log || top=$$?; \
	  top_verdict=$$(tail -n 1 $(SIGNOFF_RELEASE)/ibis_top.log); \
	else \
	  top=1; top_verdict="not run, since the tile's run exited with $$tile"; \
	fi; \
	echo; \
	echo "tile: $$(tail -n 1 $(SIGNOFF_RELEASE)/ibis_tile.log)"; \
	echo "top:  $$top_verdict"; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

# ----------------------------------------------------------------------------
# Inputs of the release sign-off
# ----------------------------------------------------------------------------

# Both read make's plan for make signoff and run no stage.
signoff-inputs:
	@python3 scripts/check_signoff_inputs.py

# With SIGNOFF_INPUTS empty, make signoff builds nothing before the runs, and
# every file must be reported missing.
signoff-inputs-selftest:
	@out=$$(python3 scripts/check_signoff_inputs.py SIGNOFF_INPUTS= 2>&1); rc=$$?; echo "$$out"; \
	[ $$rc -eq 1 ] || { echo "signoff-inputs-selftest FAIL: the check exited with $$rc"; exit 1; }; \
	echo "$$out" | grep -q "^MISSING build/ibis_tile/synth/ibis_tile.v$$" && \
	echo "$$out" | grep -q "^MISSING build/ibis_top/gds/ibis_top.gds$$" || \
	  { echo "signoff-inputs-selftest FAIL: the check failed without naming the files"; exit 1; }; \
	echo "signoff-inputs-selftest PASS: with no prerequisites the check fails and names the missing files"
