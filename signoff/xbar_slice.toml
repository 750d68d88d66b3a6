include = "signoff/xbar_slice.limits.toml"
design = "designs/xbar_slice.json"
patience = 4

[files]
synth = "build/xbar_slice/synth.v"
def = "build/xbar_slice/final.def"
gds = "build/xbar_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched by location after placement"

# partition budgets, derived from the tile's in the plan
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [-0.020, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [-0.020, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "col_in*"
modes = ["func"]
input_ns = [-0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "col_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fbus_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [-0.020, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [-0.020, 0.450]
output_ns = [-0.020, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
output_ns = [-0.020, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "end_*"
modes = ["func"]
output_ns = [-0.020, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.020, 0.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fbus_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.020, 5.05]
output_ns = [-0.020, 5.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the slice is tested where it stands by the top's bench, which also needs the top's FIFO SRAM
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["ing_ctrl[8]", "ing_ctrl[19]"]
reason = "a valid beat holds 1 to 16 bytes and the writer stores bytes less one in four bits, so bit 4 of bytes (ing_ctrl bit 8 of each input) carries nothing the slice needs"
