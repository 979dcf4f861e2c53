# ============================================================================
# ir.mk : static drop of the tile and of both levels together
# ============================================================================

# tile-ir               finished tile at the virus window's power, fed at the
#                       top's M7 straps
# top-ir-levels         top drop at the virus power of the tiles and of the
#                       top's cells, added to the tile's own at every copy,
#                       with a map of each copy
# ir-levels-selftest    the levels check on scaled and broken copies of its inputs
# top-ir-agreement      the top's analysis at the currents of the top sign-off
#                       run SIGNOFF_TOP, set beside that run's ir figures
# ir-agreement-selftest the comparison on a copy whose drops are 10% high
# ir-agreement-fault    the comparison on a copy whose drops are 10% over
#                       sign-off's on each net

.PHONY: tile-ir top-ir-levels ir-levels-selftest top-ir-agreement ir-agreement-selftest ir-agreement-fault

IR_TILE      := $(BUILD)/ibis_tile
IR_TOP       := $(BUILD)/ibis_top
TOP_STAGE    ?= finish
ACTIVITY_DIR ?= $(BUILD)/activity
IR_LEVELS   := scripts/ir_levels.py

# Both analyses read the databases as they stand, so that no layout stage
# runs again for them. The top's takes the virus window's activity, whose
# netlist simulation is the long step.
tile-ir:       $(IR_TILE)/ir/ibis_tile.ir
top-ir-levels: $(IR_TOP)/ir/VDD.crossings.csv $(IR_TILE)/ir/ibis_tile.ir
	$(PINNED) python3 $(IR_LEVELS) check $(IR_TILE)/ir $(IR_TOP)/ir $(IR_TOP)/ir --pending signoff/pending

$(IR_TILE)/ir/ibis_tile.ir: $(IR_TILE)/finish/ibis_tile.odb $(IR_TILE)/finish/ibis_tile.spef \
                            $(ACTIVITY_DIR)/ibis_tile.saif flow/tile/ir.tcl flow/settings/asap7.tcl flow/settings/ibis_tile.tcl flow/top/settings.tcl
	$(call layout,flow/tile/ir.tcl,$(@D)/ir.log,BUILD_DIR=$(IR_TILE) IR_SAIF=$(ACTIVITY_DIR)/ibis_tile.saif)

$(IR_TOP)/ir/tiles.csv: $(IR_TOP)/$(TOP_STAGE)/ibis_top.odb $(IR_TOP)/pdn/VDD.feeds.csv $(IR_TOP)/pdn/VSS.feeds.csv \
                        $(ACTIVITY_DIR)/ibis_top.saif $(ACTIVITY_DIR)/ibis_tile_power.rpt flow/top/ir.tcl flow/top/settings.tcl
	$(call layout,flow/top/ir.tcl,$(@D)/ir.log,TOP_STAGE=$(TOP_STAGE) \
	  IR_SAIF=$(ACTIVITY_DIR)/ibis_top.saif IR_TILE_POWER=$(ACTIVITY_DIR)/ibis_tile_power.rpt)

# The feed boxes are written beside sign-off's sources (make top-sources).
$(IR_TOP)/pdn/VDD.feeds.csv $(IR_TOP)/pdn/VSS.feeds.csv: $(IR_TOP)/pdn/power_sources.toml
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

# Node voltages of both decks, one process a net and network
$(IR_TOP)/ir/VDD.crossings.csv: $(IR_TOP)/ir/tiles.csv $(IR_LEVELS)
	$(PINNED) python3 $(IR_LEVELS) solve $(@D) > $(@D)/solve.log 2>&1 || { cat $(@D)/solve.log; exit 1; }
	@cat $(@D)/solve.log

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

IR_TEST := $(IR_TOP)/ir/selftest

# $(call ir_copy,DIR,FACTOR,CLOCK_FACTOR): the levels' inputs with every
# drop times FACTOR, and the clock cells' times CLOCK_FACTOR besides
define ir_copy
@rm -rf $(1) && mkdir -p $(1)/tile $(1)/top
@cp $(IR_TILE)/ir/ibis_tile.ir $(1)/tile/ && cp $(IR_TOP)/ir/ibis_top.ir $(1)/top/
@volts=$$(awk '$$1 == "supply_volts" { print $$2 }' $(IR_TILE)/ir/ibis_tile.ir) && \
  awk -F, -v OFS=, -v s=$(2) -v v=$$volts 'NR > 1 { $$6 = sprintf("%.7f", v - s * (v - $$6)) } 1' \
    $(IR_TILE)/ir/VDD.voltage.csv > $(1)/tile/VDD.voltage.csv
@awk -F, -v OFS=, -v s=$(2) 'NR > 1 { $$6 = sprintf("%.7f", s * $$6) } 1' \
  $(IR_TILE)/ir/VSS.voltage.csv > $(1)/tile/VSS.voltage.csv
@awk -F, -v OFS=, -v s=$(2) -v c=$(3) 'NR > 1 { $$5 *= s * c; $$6 *= s * c } 1' \
  $(IR_TILE)/ir/clock_cells.csv > $(1)/tile/clock_cells.csv
@cp $(IR_TOP)/ir/tiles.csv $(1)/top/
@awk -F, -v OFS=, -v s=$(2) 'NR > 1 { $$3 *= s } 1' $(IR_TOP)/ir/tile_drops.csv > $(1)/top/tile_drops.csv
@for net in VDD VSS; do \
  awk -F, -v OFS=, -v s=$(2) 'NR > 1 { $$4 *= s } 1' $(IR_TOP)/ir/$$net.crossings.csv > $(1)/top/$$net.crossings.csv; \
done
endef

# $(call ir_case,DIR,EXIT,MESSAGE): the check on DIR ends with EXIT and
# prints MESSAGE
ir_case = status=0; $(PINNED) python3 $(IR_LEVELS) check $(1)/tile $(1)/top $(1) > $(1)/check.log 2>&1 || status=$$?; \
          if [ $$status -ne $(2) ] || ! grep -q '$(3)' $(1)/check.log; then \
            cat $(1)/check.log; echo "selftest: $(1) gave exit $$status, not $(2) with '$(3)'"; exit 1; \
          fi; echo "selftest: $(notdir $(1)) exits $$status: $$(grep -m1 '$(3)' $(1)/check.log)"

# The clock case takes the tile's clock cells at 5 times their drop, over
# the limit on every grid so far (the 0.44% of the current tile gives 2.2%).
ir-levels-selftest: $(IR_TOP)/ir/VDD.crossings.csv $(IR_TILE)/ir/ibis_tile.ir
	$(call ir_copy,$(IR_TEST)/low,0.25,1)
	@$(call ir_case,$(IR_TEST)/low,0,^PASS)
	$(call ir_copy,$(IR_TEST)/clock,0.25,20)
	@$(call ir_case,$(IR_TEST)/clock,1,over the clock limit)
	$(call ir_copy,$(IR_TEST)/garbled,0.25,1)
	sed -i '20s/,/;/' $(IR_TEST)/garbled/top/VSS.crossings.csv
	@$(call ir_case,$(IR_TEST)/garbled,1,unparsed line)
	$(call ir_copy,$(IR_TEST)/missing,0.25,1)
	rm $(IR_TEST)/missing/tile/clock_cells.csv
	@$(call ir_case,$(IR_TEST)/missing,1,clock_cells.csv: missing)
	@rm -rf $(IR_TEST)/deck && mkdir -p $(IR_TEST)/deck
	@cp $(IR_TOP)/ir/ibis_top.ir $(IR_TOP)/ir/tiles.csv $(IR_TOP)/ir/tile_pins.csv $(IR_TEST)/deck/
	@for net in VDD VSS; do head -100 $(IR_TOP)/ir/$$net.sp > $(IR_TEST)/deck/$$net.sp; done
	sed -i '50s/R=/R /' $(IR_TEST)/deck/VDD.sp $(IR_TEST)/deck/VSS.sp
	@status=0; $(PINNED) python3 $(IR_LEVELS) solve $(IR_TEST)/deck > $(IR_TEST)/deck/solve.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'unparsed line' $(IR_TEST)/deck/solve.log; then \
	    cat $(IR_TEST)/deck/solve.log; echo "selftest: deck gave exit $$status, not 1"; exit 1; \
	  fi; echo "selftest: deck exits $$status: $$(cat $(IR_TEST)/deck/solve.log)"

# ----------------------------------------------------------------------------
# Agreement with sign-off
# ----------------------------------------------------------------------------

# The top's analysis takes each instance's power from the sign-off run's
# table, and each tile the power of the tile's sign-off run, which the top's
# run adds to each copy, so that both solve the same currents. Only the
# network model differs, which is what the comparison judges.
SIGNOFF_TOP  ?= $(BUILD)/signoff/ibis_top
SIGNOFF_TILE ?= $(BUILD)/signoff/ibis_tile
IR_AGREE     := $(IR_TOP)/ir_agreement

$(IR_AGREE)/tiles.csv: $(IR_TOP)/$(TOP_STAGE)/ibis_top.odb $(IR_TOP)/pdn/VDD.feeds.csv $(IR_TOP)/pdn/VSS.feeds.csv \
                       $(SIGNOFF_TOP)/power/instances.tsv $(SIGNOFF_TILE)/report.json flow/top/ir.tcl flow/top/settings.tcl
	tile_mw=$$(python3 scripts/ir_agreement.py --tile-mw $(SIGNOFF_TILE)) && \
	$(call layout,flow/top/ir.tcl,$(@D)/ir.log,TOP_STAGE=$(TOP_STAGE) \
	  IR_OUT=$(@D) IR_INSTANCE_POWER=$(SIGNOFF_TOP)/power/instances.tsv IR_TILE_MW=$$tile_mw)

$(IR_AGREE)/worst.csv: $(IR_AGREE)/tiles.csv $(IR_LEVELS)
	$(PINNED) python3 $(IR_LEVELS) solve $(@D) > $(@D)/solve.log 2>&1 || { cat $(@D)/solve.log; exit 1; }

top-ir-agreement: $(IR_AGREE)/worst.csv
	$(PINNED) python3 scripts/ir_agreement.py $(IR_AGREE) $(SIGNOFF_TOP) | tee $(IR_AGREE)/agreement.rpt

# The same figures with the project's drops 10% high must fail.
ir-agreement-selftest: $(IR_AGREE)/worst.csv
	@rm -rf $(IR_AGREE)/selftest && mkdir -p $(IR_AGREE)/selftest
	@cp $(IR_AGREE)/ibis_top.ir $(IR_AGREE)/tile_drops.csv $(IR_AGREE)/selftest/
	@awk -F, -v OFS=, 'NR > 1 { $$2 = sprintf("%.4f", 1.1 * $$2) } 1' $(IR_AGREE)/worst.csv > $(IR_AGREE)/selftest/worst.csv
	@status=0; $(PINNED) python3 scripts/ir_agreement.py $(IR_AGREE)/selftest $(SIGNOFF_TOP) > $(IR_AGREE)/selftest/check.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL: 2 of 2 nets' $(IR_AGREE)/selftest/check.log; then \
	    cat $(IR_AGREE)/selftest/check.log; echo "selftest: 10% high gave exit $$status, not 1 on both nets"; exit 1; \
	  fi; echo "selftest: 10% high exits $$status: $$(grep '^FAIL' $(IR_AGREE)/selftest/check.log)"

# Scaling the analysis' own drops can leave a net inside the window when the
# analysis starts near its far edge, so this copy sets each net's drop 10%
# over sign-off's figure, as the agreement report gives it, and both nets
# must fail.
ir-agreement-fault: $(IR_AGREE)/agreement.rpt
	@rm -rf $(IR_AGREE)/fault && mkdir -p $(IR_AGREE)/fault
	@cp $(IR_AGREE)/ibis_top.ir $(IR_AGREE)/tile_drops.csv $(IR_AGREE)/fault/
	@awk -F, -v OFS=, 'FNR == NR { if ($$1 ~ /^V(DD|SS)$$/) signoff[$$1] = $$3; next } \
	  FNR > 1 { if (!($$1 in signoff)) { print "no sign-off figure for " $$1 > "/dev/stderr"; exit 1 } \
	  $$2 = sprintf("%.4f", 1.1 * signoff[$$1]) } 1' \
	  FS=' +' $(IR_AGREE)/agreement.rpt FS=, $(IR_AGREE)/worst.csv > $(IR_AGREE)/fault/worst.csv
	@status=0; $(PINNED) python3 scripts/ir_agreement.py $(IR_AGREE)/fault $(SIGNOFF_TOP) > $(IR_AGREE)/fault/check.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL: 2 of 2 nets' $(IR_AGREE)/fault/check.log; then \
	    cat $(IR_AGREE)/fault/check.log; echo "fault: drops 10% over sign-off's gave exit $$status, not 1 on both nets"; exit 1; \
	  fi; echo "fault: drops 10% over sign-off's exit $$status: $$(grep '^FAIL' $(IR_AGREE)/fault/check.log)"

$(IR_AGREE)/agreement.rpt: $(IR_AGREE)/worst.csv
	$(PINNED) python3 scripts/ir_agreement.py $(IR_AGREE) $(SIGNOFF_TOP) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
