# ============================================================================
# tools.mk : tool commands of the synthesis and layout stages
# ============================================================================

SYNTH    := gatesyn
PNR      := laypnr
VIEWER   := openroad
EXTRACTOR := openroad
STREAMER := klayout
HOOKS    := tools/layout.tcl
THREADS  ?= 8
CPUS     ?= 0-7

# Every run is held to its own cores and thread count.
PINNED   := taskset -c $(CPUS)

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,FILES): netlist OUT_DIR/TOP.v
synthesize = mkdir -p $(2) && THREADS=$(THREADS) $(PINNED) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) \
             > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG,VARIABLES): one layout stage, reading and writing
# databases, with VARIABLES (NAME=VALUE ..) in its environment
layout = mkdir -p $(dir $(2)) && $(3) LAYOUT_HOOKS=$(HOOKS) $(PINNED) $(PNR) -threads $(THREADS) -exit $(1) \
         > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call picture,SCRIPT,LOG,VARIABLES): an image of a DEF, without a display
picture = mkdir -p $(dir $(2)) && $(3) QT_QPA_PLATFORM=offscreen $(PINNED) $(VIEWER) -no_init -exit $(1) \
          > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call extract,SCRIPT,LOG,VARIABLES): parasitics of a routed DEF
extract = mkdir -p $(dir $(2)) && $(3) $(PINNED) $(EXTRACTOR) -no_init -exit $(1) \
          > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call stream,SCRIPT,DEF,GDS,LOG,LEFS,BLOCK_GDS): a DEF streamed to GDS
# with the kit's cell layouts and those of hardened blocks (comma lists)
stream = mkdir -p $(dir $(3)) && $(PINNED) $(STREAMER) -zz -r $(1) -rd def_file=$(2) -rd gds_file=$(3) \
         -rd macro_lef=$(5) -rd macro_gds=$(6) \
         > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,FILES): the target's checksum list changes only with the
# contents of FILES, so a rebuilt but equal input starts no later stage.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
        { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equivalence,TOP,SYNTH_DIR,OUT_DIR,BLACKBOXES,FILES): netlist against RTL
equivalence = CPUS=$(CPUS) THREADS=$(THREADS) tools/eqcheck.sh $(1) $(2) $(3) $(4) -- $(5)
