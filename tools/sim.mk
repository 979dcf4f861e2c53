# ============================================================================
# sim.mk : scan shift and reset simulations of netlists and RTL
# ============================================================================

# tile-scan-shift      every tile chain shifted in the finished tile netlist
# top-scan-shift       every top chain shifted in TOP_NETLIST with eight tiles
# scan-shift-selftest  the shift check run on a tile with one chain broken
# tile-four-state      tile RTL and netlist from unknown state through reset
# top-four-state       top RTL and netlist from unknown state through reset
# four-state-selftest  the reset check run on RTL with one unreset flop

.PHONY: tile-scan-shift top-scan-shift scan-shift-selftest tile-four-state top-four-state four-state-selftest

SIMULATOR    := poppy
SIM_BUILD    := $(BUILD)/sim
CELL_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TOP_STAGE    ?= finish
TILE_NETLIST ?= $(BUILD)/ibis_tile/finish/ibis_tile.v
TOP_NETLIST  ?= $(BUILD)/ibis_top/$(TOP_STAGE)/ibis_top.v
SIM_RTL      := rtl/ibis_pkg.sv $(filter-out rtl/ibis_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The kit's models are read as libraries. Its dff.v is left out because it
# defines flops that the SEQ models define too.
CELL_MODELS  := $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*.v)) $(CELL_DIR)/empty.v

# Zero-delay cells, with the register wrappers' own clock-to-output delay
SIM_OPTIONS  := -nospecify --timescale 1ns/1ps --threads $(THREADS) $(addprefix -v ,$(CELL_MODELS))

# $(call timed,COMMAND): COMMAND's status, and its run time in seconds in
# the shell variable elapsed
timed = start=$$SECONDS; $(1); status=$$?; elapsed=$$((SECONDS - start)); (exit $$status)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# $(call scan_shift,TOP,OUT_DIR,NETLISTS): chains traced from the netlists,
# then shifted. A broken trace still writes its chains, so the simulation
# runs and shows the break as well.
scan_shift = for netlist in $(3); do test -f $$netlist || { echo "missing netlist $$netlist"; exit 1; }; done; \
  test -d $(CELL_DIR) || { echo "missing cell models $(CELL_DIR)"; exit 1; }; \
  mkdir -p $(2) && rm -f $(2)/scan_chains.svh $(2)/scan.log && \
  python3 scripts/sim_cells.py --kit $(CELL_DIR) --out $(2)/cells.v $(3) > $(2)/cells.log || { cat $(2)/cells.log; exit 1; }; \
  python3 scripts/scan_chains.py $(3) --top $(1) --kit $(CELL_DIR) \
    --include $(2)/scan_chains.svh --list $(2)/scan_chains.txt > $(2)/chains.log 2>&1; traced=$$?; \
  cat $(2)/chains.log; \
  $(call timed,$(PINNED) $(SIMULATOR) sim $(SIM_OPTIONS) -v $(2)/cells.v +incdir+$(2) \
    --top ibis_scan_tb -G TOP=$(if $(filter ibis_top,$(1)),1,0) $(3) tb/ibis_scan_tb.sv > $(2)/scan.log 2>&1); \
  simulated=$$?; \
  grep -E '^(chain |SCAN |ERROR|.*error)' $(2)/scan.log; \
  echo "simulation: $$elapsed s ($(2)/scan.log)"; \
  [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^SCAN PASS' $(2)/scan.log

tile-scan-shift:
	@$(call scan_shift,ibis_tile,$(SIM_BUILD)/tile_scan,$(TILE_NETLIST))

top-scan-shift:
	@$(call scan_shift,ibis_top,$(SIM_BUILD)/top_scan,$(TOP_NETLIST) $(TILE_NETLIST))

# Chain 3 is cut at its 600th flop: the trace must report the break, and
# the simulation must fail that chain alone.
SCAN_SELFTEST := $(SIM_BUILD)/scan_selftest

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST)
	@python3 scripts/scan_chains.py $(TILE_NETLIST) --top ibis_tile --kit $(CELL_DIR) \
	  --list $(SCAN_SELFTEST)/good_chains.txt > $(SCAN_SELFTEST)/good_chains.log
	@python3 scripts/break_scan_chain.py $(TILE_NETLIST) $(SCAN_SELFTEST)/good_chains.txt \
	  --chain 3 --position 600 --out $(SCAN_SELFTEST)/ibis_tile.v
	@if ($(call scan_shift,ibis_tile,$(SCAN_SELFTEST)/check,$(SCAN_SELFTEST)/ibis_tile.v)); then \
	  echo "scan-shift-selftest FAIL: the check passed a broken chain"; exit 1; fi; \
	log=$(SCAN_SELFTEST)/check; \
	grep -q '^  chain 3: broken' $$log/chains.log || { echo "scan-shift-selftest FAIL: trace missed the break"; exit 1; }; \
	grep -q '^chain 3 .* FAIL' $$log/scan.log || { echo "scan-shift-selftest FAIL: simulation missed the break"; exit 1; }; \
	grep -q 'SCAN FAIL 1 of 8 chains' $$log/scan.log || { echo "scan-shift-selftest FAIL: other chains failed too"; exit 1; }; \
	echo "scan-shift-selftest PASS: the broken chain failed"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# $(call four_state,TOP,OUT_DIR,NAME,FILES): one reset run from unknown state
four_state = mkdir -p $(2) && \
  $(call timed,$(PINNED) $(SIMULATOR) sim $(SIM_OPTIONS) --top ibis_reset_tb -G TOP=$(1) \
    $(4) tb/ibis_reset_tb.sv > $(2)/$(3).log 2>&1); \
  simulated=$$?; \
  echo "$(3):"; \
  grep -E '^(unknown|RESET |ERROR|.*error|.* at the start)' $(2)/$(3).log | sed 's/^/  /'; \
  echo "  simulation: $$elapsed s ($(2)/$(3).log)"; \
  [ $$simulated -eq 0 ] && grep -q '^RESET PASS' $(2)/$(3).log

# Netlist runs read the package for the testbench's widths
tile-four-state:
	@test -f $(TILE_NETLIST) || { echo "missing netlist $(TILE_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_BUILD)/tile_reset
	@python3 scripts/sim_cells.py --kit $(CELL_DIR) --out $(SIM_BUILD)/tile_reset/cells.v $(TILE_NETLIST)
	@failed=0; \
	{ $(call four_state,0,$(SIM_BUILD)/tile_reset,rtl,$(SIM_RTL)); } || failed=1; \
	{ $(call four_state,0,$(SIM_BUILD)/tile_reset,netlist,-v $(SIM_BUILD)/tile_reset/cells.v rtl/ibis_pkg.sv $(TILE_NETLIST)); } || failed=1; \
	exit $$failed

top-four-state:
	@for netlist in $(TOP_NETLIST) $(TILE_NETLIST); do test -f $$netlist || { echo "missing netlist $$netlist"; exit 1; }; done
	@mkdir -p $(SIM_BUILD)/top_reset
	@python3 scripts/sim_cells.py --kit $(CELL_DIR) --out $(SIM_BUILD)/top_reset/cells.v $(TOP_NETLIST) $(TILE_NETLIST)
	@failed=0; \
	{ $(call four_state,1,$(SIM_BUILD)/top_reset,rtl,$(SIM_RTL)); } || failed=1; \
	{ $(call four_state,1,$(SIM_BUILD)/top_reset,netlist,-v $(SIM_BUILD)/top_reset/cells.v rtl/ibis_pkg.sv $(TOP_NETLIST) $(TILE_NETLIST)); } || failed=1; \
	exit $$failed

# The snoop port's valid register loses its reset in a copy of the RTL. Its
# load enable is unknown while cl_snp_ready is low, so it stays unknown.
RESET_SELFTEST := $(SIM_BUILD)/reset_selftest

four-state-selftest:
	@rm -rf $(RESET_SELFTEST) && mkdir -p $(RESET_SELFTEST)/rtl
	@cp $(SIM_RTL) $(RESET_SELFTEST)/rtl/
	@sed -i "/^ *cl_snp_valid <= 1'b0;/d" $(RESET_SELFTEST)/rtl/ibis_snoop_port.sv
	@! cmp -s rtl/ibis_snoop_port.sv $(RESET_SELFTEST)/rtl/ibis_snoop_port.sv || \
	  { echo "four-state-selftest FAIL: the reset line was not found"; exit 1; }
	@if $(call four_state,0,$(RESET_SELFTEST),rtl,$(SIM_RTL:rtl/%=$(RESET_SELFTEST)/rtl/%)); then \
	  echo "four-state-selftest FAIL: the check passed an unreset flop"; exit 1; fi; \
	grep -q '^unknown after reset: cl_snp_valid' $(RESET_SELFTEST)/rtl.log || \
	  { echo "four-state-selftest FAIL: the run failed for another reason"; exit 1; }; \
	echo "four-state-selftest PASS: the unreset flop failed"
