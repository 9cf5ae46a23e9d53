# Release 1.1 of lme_top: the release's own layout, unchanged, around the
# four lme_quad instances of the serpentine ECO (signoff/lme_quad_eco.toml).
# Modes, ports, crossings and bumps are those of signoff/lme_top.toml; only
# the design, the quad's views and the GDS differ.
include = ["signoff/lme_top.limits.toml", "signoff/lme_top.bumps.toml"]
design = "designs/lme_top_eco.json"

[files]
synth = "build/lme_top/synth/lme_top.synth.v"
odb = "build/eco/serpentine/lme_top/6_final.odb"
gds = "build/eco/serpentine/lme_top/6_final.gds"

# Nothing of the top's own layout may change: its netlist, cells, places,
# clock tree, wires and vias on every layer, pins and outline are those of
# the release's routed database. The start is that database's DEF, because
# the ECO's database is a byte copy of it, which the check refuses as a start.
[frozen]
start = "build/lme_top/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "lme_quad"
lef = "build/eco/serpentine/lme_quad/views/lme_quad.lef"
gds = "build/eco/serpentine/lme_quad/6_final.gds"
lib = { slow = "build/eco/serpentine/lme_quad/views/lme_quad_slow.lib", fast = "build/eco/serpentine/lme_quad/views/lme_quad_fast.lib", typical = "build/eco/serpentine/lme_quad/views/lme_quad_typical.lib" }
report = "build/signoff/lme_quad_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lme_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lme_top.sdc"]

# Scan ports carry nothing in func mode. The chain ends of u_quad3 reach the
# north edge across the whole block, so the outside keeps 100 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# The tester gets 40% of the 5 ns shift period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so scan drives every reset straight from its port"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rst_n"]
to = ["u_quad*.core_rst_n", "u_quad*.phy_rst_n"]
modes = ["func"]
reason = "each quad synchronises its own resets, which the partition's own crossings check sees"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assert, release through lme_reset_sync in the top's core_clk domain; phy_rst_n reaches only the quads"

[[crossing]]
scheme = "other"
from = ["mrg_ack"]
reason = "passes straight to the lme_quad pins, whose two-flop synchronisers are checked at the partition's own level"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched after placement; the RTL ties scan_out low"
