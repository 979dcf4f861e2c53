# ibis_top: eight stops, the ordering point, the closing links and the register port
include = ["signoff/ibis_top.limits.toml", "signoff/ibis_top.power.toml"]
design = "design.json"

# Power, and with it the static drop, is counted over the workload run's
# steady virus window, which the bench prints as window_start_ns and
# window_end_ns: every slot full, alternating data and every clock gate open.
power.from_ns = "window_start_ns"
power.to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/ibis_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibis_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ibis_top.sdc"]

[[macro]]
name = "ibis_tile"
lef = "build/ibis_tile/views/ibis_tile.lef"
gds = "build/ibis_tile/gds/ibis_tile.gds"
lib = { slow = "build/ibis_tile/views/ibis_tile_SS.lib", typical = "build/ibis_tile/views/ibis_tile_TT.lib", fast = "build/ibis_tile/views/ibis_tile_FF.lib" }

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.36]             # tester side of the chains, as the cluster ports
output_ns = [0.0, 0.36]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.36]             # static in every mode

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.first_stage"]
modes = ["func"]
reason = "ring reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring_rst_pipe.shared_stage"]
modes = ["func"]
reason = "synthesis maps the reset synchronizer's test mux into one OA222 whose redundant term keeps the pin on a structural path; with test_mode at 0 the pin cannot switch it, and the rtl check proves the netlist equal to the plain mux of the RTL"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.first_stage"]
modes = ["func"]
reason = "register reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["ring_rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses both reset synchronizers so that the tester drives the resets directly, and it holds them static through capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
to = ["u_reg_master.u_req_sync.first_stage"]
reason = "request level of the register port's four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_master.ack_level", "u_reg_master.ring_up"]
to = ["u_reg_port.u_ack_sync.first_stage"]
reason = "acknowledge level of the four-phase handshake, and the ring-out-of-reset level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cmd_write", "u_reg_port.cmd_addr", "u_reg_port.cmd_wdata"]
to = ["u_reg_master.cmd_write_q", "u_reg_master.cmd_addr_q", "u_reg_master.cmd_wdata_q"]
reason = "command held by the port while req_level is high, and sampled once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_master.rsp_rdata", "u_reg_master.rsp_err"]
to = ["u_reg_port.rp_rdata", "u_reg_port.rp_err"]
reason = "response set before ack_level rises and changed only when the master starts its next transfer, which needs req_level low first or, after a ring reset, 64 ring_clk cycles out of reset (the ring reset itself leaves it as it was); the port samples it once the synchronized acknowledge is seen, at most 3 reg_clk cycles after ack_level was last high"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_0.scan_in"]
modes = ["func", "capture"]
reason = "scan_en is held at 0 in these modes and every sink of scan_in is a scan flop's SI pin whose SE comes from scan_en (make scan-input-proof), so the port cannot change a register; its setup paths are declared false there and its hold checks stay"

[files]
synth = "build/ibis_top/synth/ibis_top.v"
def = "build/ibis_top/finish/ibis_top.def"
gds = "build/ibis_top/gds/ibis_top.gds"
