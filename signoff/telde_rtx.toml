include = "signoff/telde_rtx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/telde_rtx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/telde_rtx/base/6_final.odb"
gds = "build/flow/results/asap7/telde_rtx/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/telde_rtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/telde_rtx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, each taken into its own domain by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "outside resets; in shift mode both synchronizers run on clk through the test clock mux and nothing bypasses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_port.request$*"]
reason = "four-phase request level from the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.acknowledge$*"]
reason = "four-phase acknowledge level from the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2$*"]
reason = "core reset, which the ring side watches to end a pending access"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage2$*"]
reason = "ring reset, which the core side watches to drop its handshake state"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port.request_write$*", "u_ring.u_port.request_address*", "u_ring.u_port.request_data*"]
reason = "request fields held while the request is high, captured through u_capture_gate once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.response_data*", "u_ring.u_registers.response_status*"]
reason = "read data and status held while the acknowledge is high, taken by the ring side after the synchronized acknowledge"
