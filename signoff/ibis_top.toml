# ibis_top: eight stops, the ordering point, the closing links and the register port
include = ["signoff/ibis_top.limits.toml", "signoff/ibis_top.power.toml"]
design = "design.json"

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

[files]
synth = "build/ibis_top/synth/ibis_top.v"
def = "build/ibis_top/finish/ibis_top.def"
gds = "build/ibis_top/gds/ibis_top.gds"
