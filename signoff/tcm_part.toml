include = "signoff/tcm_part.limits.toml"
design = "designs/tcm_part.json"
patience = 2

# Power and IR drop at the slow corner, where the specification sets its
# targets, against its 0.63 V supply.
power.corner = "SS"

[files]
synth = "build/flow/tcm_part/results/asap7/tcm_part/base/1_2_yosys.v"
odb = "build/flow/tcm_part/results/asap7/tcm_part/base/6_final.odb"
gds = "build/flow/tcm_part/results/asap7/tcm_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcm_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcm_part_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.v"]

# Port budgets across the partition boundary: the top's registers keep 60% of
# the cycle for requests and 75% for the returning lane sets. The top holds
# each request at least 5% of the cycle, so hold at the input registers is
# mended in the top's band.
[[timing.port]]
name = "pi_*"
modes = ["func"]
input_ns = [0.0472, 0.566]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0472, 0.566]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "po_*"
modes = ["func"]
output_ns = [0.0, 0.7076]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4717]
output_ns = [0.0, 0.4717]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.4717]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift mode the request budgets scale with the 10 ns cycle. The scan
# enable then selects every input register's scan input, so no request
# reaches a register's data pin.
[[timing.port]]
name = "pi_*"
modes = ["shift"]
input_ns = [0.5, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.5, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "po_*"
modes = ["shift"]
output_ns = [0.0, 7.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or clock gate, so test mode has nothing to bypass here; the port keeps the partition's pins equal to the plan's"
