# ibis_tile: one snoop stop, hardened once and placed eight times
include = "signoff/ibis_tile.limits.toml"
design = "designs/ibis_tile.json"

# Power, and with it the static drop, is counted over the workload run's
# steady virus window, which the bench prints as window_start_ns and
# window_end_ns: every slot full, alternating data and every clock gate open.
power.from_ns = "window_start_ns"
power.to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/ibis_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibis_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ibis_tile.sdc"]

[[timing.port]]
name = "cw_*"
input_ns = [0.0, 0.514]            # 200 ps of a ring hop in each tile
output_ns = [0.0, 0.514]

[[timing.port]]
name = "ccw_*"
input_ns = [0.0, 0.514]
output_ns = [0.0, 0.514]

[[timing.port]]
name = "rn_*"
input_ns = [0.0, 0.514]            # register ring, budgeted like a ring hop
output_ns = [0.0, 0.514]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.15]             # chains from tile to tile, scan_en from the spine
output_ns = [0.0, 0.514]

[[timing.port]]
name = "cl_*"
input_ns = [0.0, 0.42]             # the top's 360 ps and 60 ps of spine
output_ns = [0.0, 0.42]

[[timing.port]]
name = "stop_id*"
input_ns = [0.0, 0.15]             # tied off at the top

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 0.2]              # from the top's last reset stage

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

[[allow]]
what = "unread_input"
names = ["cl_req[0]", "cl_req[1]", "cl_req[2]", "cl_req[3]", "cl_req[4]", "cl_req[5]", "cl_req[48]", "cl_req[49]", "cl_req[50]", "cl_req[51]", "cl_req[52]", "cl_req[53]", "cl_req[54]", "cl_req[55]", "cl_req[56]", "cl_req[57]", "cl_req[58]", "cl_req[59]", "cl_req[60]", "cl_req[61]", "cl_req[62]", "cl_req[63]", "cl_req[64]", "cl_req[65]", "cl_req[66]", "cl_req[75]", "cl_req[76]", "cl_req[77]", "cl_req[78]", "cl_req[79]"]
reason = "the stop sets type and stop and clears every field but txn, opcode and address, so the cluster's values there are ignored"

[[allow]]
what = "unread_input"
names = ["cl_din[256]", "cl_din[257]", "cl_din[258]", "cl_din[259]", "cl_din[266]", "cl_din[267]", "cl_din[268]"]
reason = "the stop overwrites src and clears bounced and reserved, and bits 257 and 256 are 0 by the format"

[[allow]]
what = "unread_input"
names = ["cl_rpt[36]", "cl_rpt[37]", "cl_rpt[38]"]
reason = "report bits 38 to 36 are 0 by the format"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer, so its reset pin is direct in every mode; the pin keeps the stop's port list equal at both levels"

[files]
synth = "build/ibis_tile/synth/ibis_tile.v"
def = "build/ibis_tile/finish/ibis_tile.def"
gds = "build/ibis_tile/gds/ibis_tile.gds"
