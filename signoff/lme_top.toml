include = ["signoff/lme_top.limits.toml", "signoff/lme_top.bumps.toml"]
design = "designs/lme_top.json"

[files]
synth = "build/lme_top/synth/lme_top.synth.v"
odb = "build/lme_top/6_final.odb"
gds = "build/lme_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "lme_quad"
lef = "build/lme_quad/views/lme_quad.lef"
gds = "build/lme_quad/6_final.gds"
lib = { slow = "build/lme_quad/views/lme_quad_slow.lib", fast = "build/lme_quad/views/lme_quad_fast.lib", typical = "build/lme_quad/views/lme_quad_typical.lib" }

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
