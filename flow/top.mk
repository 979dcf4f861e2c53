# ============================================================================
# top.mk : layout stages of ibis_top
# ============================================================================

# top-floorplan  die, tile row, spine rows, taps and pins
# top-scan       scan flops in place of the top's plain flops
# top-pdn        rails, M7 to M9 straps, tile connections, bump feed points
# top-place      placed, stitched and repaired top, with its picture
# top-cts        clock trees, setup and hold repair at SS and FF
# top-route      global and detailed routes on M2 to M7, with its picture
# top-eco        hold and setup repair on the kit's extraction of the routes
# top-finish     filled top, per-mode reports, netlist and SPEF
# top-gds        GDS of the finished top with the tile's GDS merged
# top-views      abstract LEF and one Liberty view a corner of the top

.PHONY: top-floorplan top-scan top-pdn top-place top-cts top-route top-eco top-finish top-gds top-views top-sources

TOP_BUILD    ?= $(BUILD)/ibis_top
TOP_SETTINGS := flow/settings/asap7.tcl flow/top/settings.tcl $(HOOKS)
TOP_VIEWS    := $(BUILD)/ibis_tile/views/ibis_tile.lef $(BUILD)/ibis_tile/views/ibis_tile_SS.lib

top-floorplan: $(TOP_BUILD)/floorplan/ibis_top.def
top-scan:      $(TOP_BUILD)/scan/ibis_top.def
top-pdn:       $(TOP_BUILD)/pdn/ibis_top.def $(TOP_BUILD)/pdn/power_sources.toml
top-place:     $(TOP_BUILD)/place/ibis_top.def $(TOP_BUILD)/place/ibis_top.png
top-cts:       $(TOP_BUILD)/cts/ibis_top.def
top-route:     $(TOP_BUILD)/route/ibis_top.def $(TOP_BUILD)/route/ibis_top.png
top-eco:       $(TOP_BUILD)/eco/ibis_top.def
top-finish:    $(TOP_BUILD)/finish/ibis_top.def $(MODE_RUNS:%=$(TOP_BUILD)/finish/ibis_top.%.rpt)
top-gds:       $(TOP_BUILD)/gds/ibis_top.gds
top-views:     $(TOP_BUILD)/views/ibis_top.lef $(CORNERS:%=$(TOP_BUILD)/views/ibis_top_%.lib)

# Sign-off's feed points are committed. The copy must equal the grid's.
top-sources: $(TOP_BUILD)/pdn/power_sources.toml
	cmp $< signoff/ibis_top.power.toml

TOP_TILE_LIBS := $(CORNERS:%=$(BUILD)/ibis_tile/views/ibis_tile_%.lib)

$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_BUILD)/synth/ibis_top.v $(TOP_VIEWS) FORCE
	@$(call stamp,$< $(TOP_VIEWS) $(TOP_SETTINGS) flow/top/floorplan.tcl)

# Each database holds the tile's abstract, which its DEF does not show, so
# every stage up to the one that reads the views again stamps them too.
$(TOP_BUILD)/scan/inputs.sha: $(TOP_BUILD)/floorplan/ibis_top.def $(TOP_VIEWS) FORCE
	@$(call stamp,$< $(TOP_VIEWS) $(TOP_SETTINGS) flow/top/scan.tcl)

$(TOP_BUILD)/pdn/inputs.sha: $(TOP_BUILD)/scan/ibis_top.def $(TOP_VIEWS) FORCE
	@$(call stamp,$< $(TOP_VIEWS) $(TOP_SETTINGS) flow/top/pdn.tcl)

$(TOP_BUILD)/place/inputs.sha: $(TOP_BUILD)/pdn/ibis_top.def FORCE
	@$(call stamp,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_SETTINGS) flow/top/place.tcl)

$(TOP_BUILD)/cts/inputs.sha: $(TOP_BUILD)/place/ibis_top.def $(TOP_TILE_LIBS) FORCE
	@$(call stamp,$< $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SETTINGS) $(TILE_SUMMARY) flow/top/clock.tcl $(BUILD)/ibis_tile/finish/ibis_tile.summary flow/top/cts.tcl)

$(TOP_BUILD)/route/inputs.sha: $(TOP_BUILD)/cts/ibis_top.def FORCE
	@$(call stamp,$< $(TOP_SDC) $(TOP_SETTINGS) $(TILE_SUMMARY) flow/top/clock.tcl $(BUILD)/ibis_tile/finish/ibis_tile.summary flow/top/route.tcl)

$(TOP_BUILD)/eco/setup/inputs.sha: $(TOP_BUILD)/route/ibis_top.def $(TOP_BUILD)/route/ibis_top.rcx.spef FORCE
	@$(call stamp,$< $(TOP_BUILD)/route/ibis_top.rcx.spef $(TOP_SDC) $(TOP_SETTINGS) flow/top/eco.tcl)

$(TOP_BUILD)/eco/inputs.sha: $(TOP_BUILD)/eco/setup/ibis_top.def $(TOP_BUILD)/eco/setup/ibis_top.rcx.spef FORCE
	@$(call stamp,$< $(TOP_BUILD)/eco/setup/ibis_top.rcx.spef $(TOP_SDC) $(TOP_SETTINGS) flow/top/eco.tcl)

# The ECO repairs setup in a session at SS, then hold in one at FF.
$(TOP_BUILD)/eco/setup/ibis_top.def: $(TOP_BUILD)/eco/setup/inputs.sha
	$(call layout,flow/top/eco.tcl,$(@D)/eco.log,ECO_CORNER=SS)

$(TOP_BUILD)/eco/ibis_top.def: $(TOP_BUILD)/eco/inputs.sha
	$(call layout,flow/top/eco.tcl,$(@D)/eco.log,ECO_CORNER=FF)

$(TOP_BUILD)/finish/inputs.sha: $(TOP_BUILD)/eco/ibis_top.def $(TOP_BUILD)/eco/ibis_top.rcx.spef FORCE
	@$(call stamp,$< $(TOP_BUILD)/eco/ibis_top.rcx.spef $(TOP_SDC) $(TOP_SETTINGS) $(TILE_SUMMARY) flow/top/clock.tcl $(BUILD)/ibis_tile/finish/ibis_tile.summary flow/top/finish.tcl)

# Each layout stage reads the database of the one before it.
$(TOP_BUILD)/%/ibis_top.def: $(TOP_BUILD)/%/inputs.sha
	$(call layout,flow/top/$*.tcl,$(@D)/$*.log)

# Parasitics of a routed stage by the kit's rules, in the extractor that
# sign-off runs
$(TOP_BUILD)/%/ibis_top.rcx.spef: $(TOP_BUILD)/%/ibis_top.def flow/extract.tcl
	$(call extract,flow/extract.tcl,$(@D)/extract.log,EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  EXTRACT_LEFS=$(abspath $(BUILD)/ibis_tile/views/ibis_tile.lef))

$(TOP_BUILD)/pdn/power_sources.toml: $(TOP_BUILD)/pdn/ibis_top.def flow/top/power_sources.tcl
	$(call layout,flow/top/power_sources.tcl,$(@D)/power_sources.log)

$(TOP_BUILD)/%/ibis_top.png: $(TOP_BUILD)/%/ibis_top.def flow/top/picture.tcl
	$(call picture,flow/top/picture.tcl,$(@D)/picture.log,PICTURE_STAGE=$*)

# Timing of the finished top in each test mode, one session a mode
$(TOP_BUILD)/finish/ibis_top.%.rpt: $(TOP_BUILD)/finish/ibis_top.def flow/modes.tcl
	$(call layout,flow/modes.tcl,$(@D)/modes_$*.log,MODE_LEVEL=top \
	  SIGNOFF_MODE=$(firstword $(subst _, ,$*)) MODE_CORNER=$(lastword $(subst _, ,$*)))

$(TOP_BUILD)/gds/inputs.sha: $(TOP_BUILD)/finish/ibis_top.def $(BUILD)/ibis_tile/gds/ibis_tile.gds FORCE
	@$(call stamp,$< $(BUILD)/ibis_tile/gds/ibis_tile.gds $(TOP_VIEWS) flow/stream.py)

$(TOP_BUILD)/gds/ibis_top.gds: $(TOP_BUILD)/gds/inputs.sha
	$(call stream,flow/stream.py,$(TOP_BUILD)/finish/ibis_top.def,$@,$(@D)/stream.log,$(abspath $(BUILD)/ibis_tile/views/ibis_tile.lef),$(abspath $(BUILD)/ibis_tile/gds/ibis_tile.gds))

$(TOP_BUILD)/views/inputs.sha: $(TOP_BUILD)/finish/ibis_top.def FORCE
	@$(call stamp,$< $(TOP_BUILD)/finish/ibis_top.spef $(TOP_TILE_LIBS) $(TOP_SDC) $(TOP_SETTINGS) flow/views.tcl)

# One session a corner, so that no view takes another corner's delays
$(TOP_BUILD)/views/ibis_top_%.lib: $(TOP_BUILD)/views/inputs.sha
	$(call layout,flow/views.tcl,$(@D)/views_$*.log,VIEW_LEVEL=top VIEW_CORNER=$*)

$(TOP_BUILD)/views/ibis_top.lef: $(TOP_BUILD)/views/ibis_top_SS.lib

