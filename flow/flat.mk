# ============================================================================
# flat.mk : flat timing across the levels and SLVT shares
# ============================================================================

# flat-timing           setup at SS and hold at FF in each mode, tiles
#                       flattened, against the pending list
# flat-timing-selftest  the slack check on copies of the summary, one with
#                       a hold miss planted
# cell-share            SLVT share and utilization of the tile and the top
# flat-faults           both checks fed doctored copies, which they must reject

.PHONY: flat-timing flat-timing-selftest cell-share flat-faults

FLAT_BUILD   := $(BUILD)/flat
FLAT_FAULTS  := $(FLAT_BUILD)/faults
TOP_STAGE    ?= finish
FLAT_MODES   := func shift capture
FLAT_CORNERS := SS FF
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=$(mode)_%))
SLACK_CHECK  := scripts/check_slack.py

TILE_FINAL   := $(BUILD)/ibis_tile/finish/ibis_tile
TOP_FINAL    := $(BUILD)/ibis_top/$(TOP_STAGE)/ibis_top
FLAT_INPUTS  := $(TOP_FINAL).v $(wildcard $(TOP_FINAL).spef) $(TILE_FINAL).v $(TILE_FINAL).spef \
                constraints/ibis_top.sdc flow/settings/asap7.tcl flow/flat/timing.tcl

flat-timing: $(FLAT_BUILD)/summary
cell-share:  $(FLAT_BUILD)/cell_share

# Only files without a rule of their own are prerequisites here, so that
# these targets never start a layout stage. The scripts fail on a missing
# input.

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session a mode and corner, since a session with both corners mixes
# their clock latencies. Each holds about 2 GB.
$(FLAT_BUILD)/%.rpt: $(FLAT_INPUTS)
	$(call layout,flow/flat/timing.tcl,$(FLAT_BUILD)/$*.log,SIGNOFF_MODE=$(firstword $(subst _, ,$*)) \
	  FLAT_CORNER=$(lastword $(subst _, ,$*)) TOP_STAGE=$(TOP_STAGE))

$(FLAT_BUILD)/summary: $(FLAT_RUNS:%=$(FLAT_BUILD)/%.rpt)
	awk '!seen[$$1]++' $(FLAT_RUNS:%=$(FLAT_BUILD)/%.summary) > $@
	cat $@

# The check runs on every call, not only when the summary is written, so
# that a summary left from a failed call never passes the next one.
flat-timing:
	python3 $(SLACK_CHECK) ibis_top --flat $(FLAT_BUILD)/summary --pending signoff/pending

# ----------------------------------------------------------------------------
# Slack check self-test
# ----------------------------------------------------------------------------

# The summary is taken as the last flat-timing call left it, so that no
# timing run starts here. The planted case drops any pending row of its own
# mode and check, so only the planted figure can fail it.
FLAT_TEST  := $(FLAT_BUILD)/selftest
FLAT_PLANT := func_hold

# $(call flat_case,NAME,EXIT,MESSAGE): the check on NAME.summary with
# NAME.pending ends with EXIT and prints MESSAGE
flat_case = status=0; python3 $(SLACK_CHECK) ibis_top --flat $(FLAT_TEST)/$(1).summary \
              --pending $(FLAT_TEST)/$(1).pending > $(FLAT_TEST)/$(1).log 2>&1 || status=$$?; \
            if [ $$status -ne $(2) ] || ! grep -q '$(3)' $(FLAT_TEST)/$(1).log; then \
              cat $(FLAT_TEST)/$(1).log; echo "flat-timing-selftest FAIL: $(1) gave exit $$status, not $(2) with '$(3)'"; exit 1; \
            fi; echo "flat-timing-selftest: $(1) exits $$status: $$(grep -m1 '$(3)' $(FLAT_TEST)/$(1).log)"

flat-timing-selftest:
	@test -s $(FLAT_BUILD)/summary || { echo "flat-timing-selftest FAIL: no $(FLAT_BUILD)/summary, which make flat-timing writes"; exit 1; }
	@rm -rf $(FLAT_TEST) && mkdir -p $(FLAT_TEST)

	@cp $(FLAT_BUILD)/summary $(FLAT_TEST)/asis.summary
	@cp signoff/pending $(FLAT_TEST)/asis.pending
	@$(call flat_case,asis,0,^ibis_top_flat_capture_hold: WNS)

	@awk '$$1 == "$(FLAT_PLANT)_wns_ps" || ($$1 == "$(FLAT_PLANT)_tns_ps" && $$2 > -0.1) { $$2 = "-0.1" } 1' \
	  $(FLAT_BUILD)/summary > $(FLAT_TEST)/planted.summary
	@awk '$$1 != "ibis_top_flat_$(FLAT_PLANT)"' signoff/pending > $(FLAT_TEST)/planted.pending
	@$(call flat_case,planted,1,^ibis_top_flat_$(FLAT_PLANT): negative slack that .* does not list)
	@test $$(grep -c 'does not list' $(FLAT_TEST)/planted.log) -eq 1 || \
	  { cat $(FLAT_TEST)/planted.log; echo "flat-timing-selftest FAIL: planted failed on more than its own row"; exit 1; }

	@cp $(FLAT_TEST)/planted.summary $(FLAT_TEST)/listed.summary
	@{ cat $(FLAT_TEST)/planted.pending; echo "ibis_top_flat_$(FLAT_PLANT) hold miss planted by the self-test"; } \
	  > $(FLAT_TEST)/listed.pending
	@$(call flat_case,listed,0,^ibis_top_flat_$(FLAT_PLANT): negative slack is listed)

	@awk '$$1 != "shift_setup_wns_ps"' $(FLAT_BUILD)/summary > $(FLAT_TEST)/missing.summary
	@cp signoff/pending $(FLAT_TEST)/missing.pending
	@$(call flat_case,missing,1,no shift_setup_wns_ps line)

	@awk '$$1 == "capture_setup_wns_ps" { $$2 = "nan" } 1' $(FLAT_BUILD)/summary > $(FLAT_TEST)/garbled.summary
	@cp signoff/pending $(FLAT_TEST)/garbled.pending
	@$(call flat_case,garbled,1,capture_setup_wns_ps reads nan)
	@echo "flat-timing-selftest PASS: the planted hold miss failed unless listed, and a summary short of a figure or with one unreadable failed"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The netlists stand for the DEFs written with them.
$(FLAT_BUILD)/cell_share: $(TILE_FINAL).v $(TOP_FINAL).v scripts/cell_share.py
	mkdir -p $(@D)
	python3 scripts/cell_share.py --summary $@ $(TILE_FINAL).def $(TOP_FINAL).def

# ----------------------------------------------------------------------------
# Doctored inputs
# ----------------------------------------------------------------------------

# A tile made SLVT wherever the kit allows, a tile DEF short of one
# component, a tile netlist with an unknown cell, a tile SPEF short of 20
# nets and a level without its SPEF. Each run must fail with its own
# message.
flat-faults: $(TILE_FINAL).v $(TILE_FINAL).spef $(TOP_FINAL).v
	rm -rf $(FLAT_FAULTS)
	mkdir -p $(FLAT_FAULTS)/slvt $(FLAT_FAULTS)/count
	sed -E '/ (FILLER|TAPCELL|DECAP)/!s/^( +- \S+ \S+_ASAP7_75t_)L /\1SL /' $(TILE_FINAL).def \
	  > $(FLAT_FAULTS)/slvt/ibis_tile.def
	sed '/^COMPONENTS/{n;d}' $(TILE_FINAL).def > $(FLAT_FAULTS)/count/ibis_tile.def
	python3 scripts/cell_share.py $(FLAT_FAULTS)/slvt/ibis_tile.def > $(FLAT_FAULTS)/slvt.log; \
	  status=$$?; cat $(FLAT_FAULTS)/slvt.log; test $$status -eq 1 && grep -q 'above 32%' $(FLAT_FAULTS)/slvt.log
	python3 scripts/cell_share.py $(FLAT_FAULTS)/count/ibis_tile.def > $(FLAT_FAULTS)/count.log; \
	  status=$$?; cat $(FLAT_FAULTS)/count.log; test $$status -eq 1 && grep -q 'the header says' $(FLAT_FAULTS)/count.log

	for fault in blackbox spef missing; do \
	  mkdir -p $(FLAT_FAULTS)/$$fault/ibis_tile/finish $(FLAT_FAULTS)/$$fault/ibis_top/$(TOP_STAGE) && \
	  ln -s $(abspath $(TOP_FINAL).v) $(FLAT_FAULTS)/$$fault/ibis_top/$(TOP_STAGE)/ || exit 1; \
	done
	awk '!done && /^ [A-Za-z0-9]+_ASAP7_75t_L / && !/FILLER|TAPCELL|DECAP/ { sub(/_ASAP7_75t_L /, "_ASAP7_75t_X "); done = 1 } 1' \
	  $(TILE_FINAL).v > $(FLAT_FAULTS)/blackbox/ibis_tile/finish/ibis_tile.v
	ln -s $(abspath $(TILE_FINAL).spef) $(FLAT_FAULTS)/blackbox/ibis_tile/finish/
	ln -s $(abspath $(TILE_FINAL).v) $(FLAT_FAULTS)/spef/ibis_tile/finish/
	awk '/^\*D_NET/ { count++; skip = count <= 20 } !skip; /^\*END/ { skip = 0 }' $(TILE_FINAL).spef \
	  > $(FLAT_FAULTS)/spef/ibis_tile/finish/ibis_tile.spef
	ln -s $(abspath $(TILE_FINAL).v) $(FLAT_FAULTS)/missing/ibis_tile/finish/
	( $(call layout,flow/flat/timing.tcl,$(FLAT_FAULTS)/blackbox.log,BUILD=$(FLAT_FAULTS)/blackbox \
	  SIGNOFF_MODE=func FLAT_CORNER=SS TOP_STAGE=$(TOP_STAGE)) ); \
	  test $$? -ne 0 && grep -q 'black boxes after linking' $(FLAT_FAULTS)/blackbox.log
	( $(call layout,flow/flat/timing.tcl,$(FLAT_FAULTS)/spef.log,BUILD=$(FLAT_FAULTS)/spef \
	  SIGNOFF_MODE=func FLAT_CORNER=SS TOP_STAGE=$(TOP_STAGE)) ); \
	  test $$? -ne 0 && grep -q 'have no parasitics' $(FLAT_FAULTS)/spef.log
	( $(call layout,flow/flat/timing.tcl,$(FLAT_FAULTS)/missing.log,BUILD=$(FLAT_FAULTS)/missing \
	  SIGNOFF_MODE=func FLAT_CORNER=SS TOP_STAGE=$(TOP_STAGE)) ); \
	  test $$? -ne 0 && grep -q 'ibis_tile.spef is missing' $(FLAT_FAULTS)/missing.log
	@echo "flat-faults: every doctored input was rejected"
