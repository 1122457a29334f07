include = "signoff/bluebottle_pucch.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bluebottle_pucch.v"
def = "$flow/final/bluebottle_pucch.def"
gds = "$flow/final/bluebottle_pucch.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# CROSSINGS
# Test mode takes both resets straight from their pins, so in shift the pins
# reach every flop through the bypass mux.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift"]
reason = "test_mode selects the reset pins in place of the synchronizers while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized by u_core_reset_synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset pin, synchronized by u_apb_reset_synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_interface.request", "u_control_registers.acknowledge"]
to = ["u_control_registers.u_request_synchronizer.first_stage", "u_apb_interface.u_acknowledge_synchronizer.first_stage"]
reason = "APB access handshake, request and acknowledge are levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.slot_done_request", "u_apb_interface.slot_done_acknowledge"]
to = ["u_apb_interface.u_slot_done_synchronizer.first_stage", "u_control_registers.u_slot_done_acknowledge_synchronizer.first_stage"]
reason = "slot done is a pending level held until the APB side acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_synchronizer.second_stage", "u_apb_reset_synchronizer.second_stage"]
to = ["u_apb_interface.u_core_ready_synchronizer.first_stage", "u_control_registers.u_apb_ready_synchronizer.first_stage"]
reason = "each domain sees the other's reset as a level, so it can refuse or hold accesses"

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.request_address", "u_apb_interface.request_write", "u_apb_interface.request_write_data"]
to = ["u_control_registers.access_address", "u_control_registers.access_write", "u_control_registers.access_write_data"]
gated_by = ["u_control_registers.u_request_synchronizer.second_stage"]
reason = "access held in pclk flops from the request until the acknowledge, captured once the request is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.response_read_data", "u_control_registers.response_error"]
to = ["u_apb_interface.apb_prdata", "u_apb_interface.apb_pslverr"]
gated_by = ["u_apb_interface.u_acknowledge_synchronizer.second_stage"]
reason = "response held in clk flops with the acknowledge, taken once the acknowledge is synchronized"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts on apb_psel, and no response can come before the second cycle of the access phase"

# POWER
# Each rail is fed on a 100 um square grid of bumps, VSS 50 um north of VDD,
# each point on the nearest M9 strap of its net. Grid points in the notch are
# dropped.
[power]
workload = "test=workload"
sources.VDD = [["M9", 45.9, 50.0], ["M9", 143.1, 50.0], ["M9", 45.9, 150.0], ["M9", 143.1, 150.0], ["M9", 45.9, 250.0]]
sources.VSS = [["M9", 54.0, 100.0], ["M9", 151.2, 100.0], ["M9", 54.0, 200.0], ["M9", 54.0, 300.0]]
