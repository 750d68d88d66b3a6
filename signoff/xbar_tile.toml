include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"
patience = 4

# the slice's views; an early run before they exist takes the top flow's abstract (-D slice_views=build/xbar_tile/abstract)
[vars]
slice_views = "build/xbar_slice/views"

[files]
synth = "build/xbar_tile/synth.v"
def = "build/xbar_tile/final.def"
gds = "build/xbar_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

[[macro]]
name = "xbar_slice"
lef = "$slice_views/xbar_slice.lef"
gds = "build/xbar_slice/final.gds"
lib = { slow = "$slice_views/xbar_slice_slow.lib", typical = "$slice_views/xbar_slice_typical.lib", fast = "$slice_views/xbar_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched by location after placement"

# scan chain ends in functional use, where the specification gives no budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-stage synchroniser in their own clock, and core_rst_n also one in reg_clk, where the register port holds its acknowledge during a core reset"

[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last scan chain ends on the register port's reg_clk flops, so scan_out[15] follows one of them; a scan output carries nothing in functional use, and the shift mode times it against reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the register port's request enters core_clk through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge"]
reason = "the register port's acknowledge returns to reg_clk through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "the request's write flag, address and data are loaded with the request and held until the acknowledge, and the core side loads them into its access registers only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "the read data are loaded with the acknowledge and held until the request falls, and the register side takes them only after the synchronised acknowledge"
