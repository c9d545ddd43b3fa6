[[macro]]
name = "rsu_slice"
lef = "build/flow/rsu_slice/rsu_slice.lef"
gds = "build/flow/rsu_slice/final.gds"
lib = { slow = "build/flow/rsu_slice/rsu_slice_slow.lib", typical = "build/flow/rsu_slice/rsu_slice_typical.lib", fast = "build/flow/rsu_slice/rsu_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu.sdc"]

# every port, clocks included, is driven by a BUFx4 and loaded with 5 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the core reset is timed like the north inputs, and the APB reset like the bus
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 2.5]

# shift mode keeps the functional port delays, whose least are the sample port's
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.33]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb_slave.request", "u_spine.u_apb_responder.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_slave.request_addr", "u_spine.u_apb_slave.request_wdata", "u_spine.u_apb_slave.request_write"]
reason = "held by the APB side from before the request rises until the acknowledge returns, and used in clk only while the synchronized request is high and not yet acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_responder.response_rdata", "u_spine.u_apb_responder.response_error"]
reason = "written in clk before the acknowledge rises and held until the next request, and taken into pclk when the synchronized acknowledge rises"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_reset_tree.u_sync.meta"]
reason = "the core reset may be asserted asynchronously, and reaches the core only through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_spine.u_apb_responder.u_reset_sync.meta"]
reason = "the APB reset reaches the clk half of the handshake through a two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "held at a fixed level in functional operation; inside each slice a scan input reaches only the scan input of a scan flop, which scan_en deselects"
