# Release 1.1 of lme_quad: the serpentine raster as an ECO on the routed
# database of release 1.0.1 (make eco-final). Modes, ports, macros and
# crossings are those of signoff/lme_quad.toml.
include = "signoff/lme_quad.limits.toml"
design = "designs/lme_quad_eco.json"

[files]
synth = "build/eco/serpentine/lme_quad.synth.v"
odb = "build/eco/serpentine/lme_quad/6_final.odb"
gds = "build/eco/serpentine/lme_quad/6_final.gds"

[frozen]
start = "build/lme_quad/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the direction bit, end column and phase increment of each lane's sequencer are new registers, and their flops join the nearest core_clk leaves; after the ECO's route, six leaves that the new flops joined read over 45 ps at SS, and the repair round split each of them by a twin of its buffer, moving part of its sinks, as the flow's own ECO stage does"
except = [
  "g_lane*.u_seq.reverse*", "g_lane*.u_seq.column_end*", "g_lane*.u_seq.phase_increment*",
  # split buffers and the sinks that moved to them (eco/serpentine/split_sinks.py)
  "*_split",
  "g_lane*0*.u_seq.stall_count*0*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*1*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*2*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*3*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*4*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*5*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*6*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*7*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*8*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.stall_count*9*$_SDFFE_PP0P_",
  "g_lane*0*.u_seq.timer*15*$_SDFFE_PN0P_",
  "g_lane*1*.u_front.cnt_valid$_SDFF_PN0_",
  "g_lane*1*.u_front.forward_data*0**11*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**16*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**17*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**18*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**19*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**20*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**22*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**25*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**31*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*0**8*$_DFF_P_",
  "g_lane*1*.u_front.forward_data*1**12*$_DFF_P_",
  "g_lane*1*.u_front.forward_valid*0*$_SDFF_PN0_",
  "g_lane*1*.u_queue.write_pointer*0*$_SDFFE_PN0P_",
  "g_lane*1*.u_queue.write_pointer*1*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*10*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*11*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*14*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*15*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*5*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*6*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*7*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*8*$_SDFFE_PN0P_",
  "g_lane*1*.u_seq.timer*9*$_SDFFE_PN0P_",
  "g_lane*2*.u_front.forward_data*0**0*$_DFF_P_",
  "g_lane*2*.u_front.forward_data*0**1*$_DFF_P_",
  "g_lane*2*.u_front.forward_data*0**3*$_DFF_P_",
  "g_lane*2*.u_front.forward_data*0**4*$_DFF_P_",
  "g_lane*2*.u_front.forward_data*0**5*$_DFF_P_",
  "g_lane*2*.u_queue.count*3*$_SDFFE_PP0P_",
  "g_lane*2*.u_queue.read_pointer*0*$_SDFFE_PN0P_",
  "g_lane*2*.u_queue.read_pointer*1*$_SDFFE_PN0P_",
  "g_lane*2*.u_queue.read_pointer*2*$_SDFFE_PN0P_",
  "g_lane*2*.u_queue.write_pointer*0*$_SDFFE_PN0P_",
  "g_lane*2*.u_queue.write_pointer*1*$_SDFFE_PN0P_",
  "g_lane*2*.u_queue.write_pointer*2*$_SDFFE_PN0P_",
  "g_lane*2*.u_queue.write_pointer*3*$_SDFFE_PN0P_",
  "g_lane*2*.u_seq.copy_request_reg$_SDFFE_PN0P_",
  "g_lane*2*.u_seq.timer*0*$_SDFFE_PN0P_",
  "g_lane*2*.u_seq.timer*15*$_SDFFE_PN0P_",
  "g_lane*2*.u_seq.timer*9*$_SDFFE_PN0P_",
  "g_lane*3*.u_front.transition_part*0**3*$_DFF_P_",
  "g_lane*3*.u_queue.read_pointer*0*$_SDFFE_PN0P_",
  "g_lane*3*.u_queue.read_pointer*1*$_SDFFE_PN0P_",
  "g_lane*3*.u_queue.read_pointer*2*$_SDFFE_PN0P_",
  "g_lane*3*.u_queue.read_pointer*3*$_SDFFE_PN0P_",
  "g_lane*3*.u_queue.write_pointer*1*$_SDFFE_PN0P_",
  "g_lane*3*.u_seq.sweep*2*$_SDFFE_PP0P_",
  "g_lane*3*.u_seq.sweep*3*$_SDFFE_PP0P_",
  "g_lane*3*.u_seq.sweep*4*$_SDFFE_PP0P_",
  "g_lane*3*.u_seq.sweep*5*$_SDFFE_PP0P_",
  "u_copy.beat_index*6*$_DFFE_PP_",
  "u_copy.beat_index*7*$_DFFE_PP_",
  "u_copy.job_started*1*$_SDFFE_PP0P_",
  "u_copy.job_started*2*$_SDFFE_PP0P_",
  "u_copy.job_started*3*$_SDFFE_PP0P_",
  "u_copy.phase$_SDFF_PN0_",
  "u_copy.word*0**2*$_SDFFCE_PN0P_",
  "u_copy.word*1**0*$_SDFFCE_PN0P_",
  "u_copy.word*1**1*$_SDFFCE_PN0P_",
  "u_copy.word*1**3*$_SDFFCE_PN0P_",
  "u_copy.word*2**0*$_SDFFCE_PN0P_",
  "u_copy.word*2**2*$_SDFFCE_PN0P_",
  "u_copy.word*2**6*$_SDFFCE_PN0P_",
  "u_copy.word*2**7*$_SDFFCE_PN0P_",
  "u_copy.word*3**2*$_SDFFCE_PN0P_",
  "u_copy.word*3**6*$_SDFFCE_PN0P_",
  "u_copy.word*3**7*$_SDFFCE_PN0P_",
]

# Targets of the ECO's second run, set before it. The patch puts in 1,093
# cells and takes out 735, and touches 1,825 nets. The first run, with the
# repair after the route only, gave 1,361 cells added and 2,960 nets
# rerouted against targets of 1,200 and 2,000: the plan had counted neither
# the 259 buffers on the 120 nets that read over 80 ps once routed, nor the
# nets that the detailed router rewires beside the ones it is given (about
# 670). The second run repairs those nets before the route, and the targets
# allow the same buffering, ten hold buffers, and the router's share again.
[[goal]]
figure = "cells_added"
max = 1450

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "nets_rerouted"
max = 3200

[[macro]]
name = "fakeram_256x128"

# The top's result store, which the testbench around the quad needs
[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/lme_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lme_quad.sdc"]

# Port budgets of the partition, derived in the specification from the
# top-level budgets, the top's port buffers and the copy bus registers
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fwd_*"
modes = ["func"]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cpy_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mrg_*"
modes = ["func"]
output_ns = [0.0, 1.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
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
scheme = "reset"
from = ["core_rst_n", "phy_rst_n"]
modes = ["func"]
reason = "asynchronous assert, release through lme_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["mrg_ack"]
reason = "the PHY acknowledges without a clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_margin.core_req"]
reason = "margin request level from core_clk into phy_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_margin.phy_done", "g_lane*.u_margin.phy_busy"]
reason = "completion and busy levels from phy_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy_reset.*"]
reason = "the phy_clk reset level into core_clk, so that a point under a PHY reset is repeated"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_margin.core_phase", "g_lane*.u_margin.core_offset"]
reason = "codes held still while the request is high; the phy side loads them after its synchronised request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched after placement; the RTL ties scan_out low"

# A window count is 1 to 32, and the sequencer keeps count - 1 in five bits,
# in which 32 and 0 alike give 31, so the count's top bit carries nothing
[[allow]]
what = "unread_input"
names = ["ctl_desc[17]", "ctl_desc[35]"]
reason = "top bit of the phase and offset step counts, which count - 1 in five bits does not need"
