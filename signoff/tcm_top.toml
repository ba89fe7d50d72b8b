include = "signoff/tcm_top.limits.toml"
design = "designs/tcm_top.json"
patience = 4

[files]
synth = "build/flow/tcm_top/results/asap7/tcm_top/base/1_2_yosys.v"
odb = "build/flow/tcm_top/results/asap7/tcm_top/base/6_final.odb"
gds = "build/flow/tcm_top/results/asap7/tcm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcm_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.v"]

# The partition's views come from its own run. Until it is routed they are
# written from the placed partition, and timing through them is an estimate.
[[macro]]
name = "tcm_part"
lef = "build/flow/tcm_part/abstract/tcm_part.lef"
lib = { slow = "build/flow/tcm_part/abstract/tcm_part_slow.lib", typical = "build/flow/tcm_part/abstract/tcm_part_typical.lib", fast = "build/flow/tcm_part/abstract/tcm_part_fast.lib" }

# Shift mode keeps the functional port budgets.
[[timing.port]]
name = "rq_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ld_*"
modes = ["shift"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan and test ports: 30% of the period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.283]
output_ns = [0.0, 0.283]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.283]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_rp_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_rp_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed so that the pins control the internal resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_hold*", "u_register_port.acknowledge*"]
reason = "the register port's four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_*", "u_register_port.read_hold*"]
reason = "request and read data held stable by the handshake and sampled only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow, and the clock gates' test enables joined to scan_en; the RTL ties the top's scan_out low"
