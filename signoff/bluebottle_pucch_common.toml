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
reason = "response held in clk flops with the acknowledge, through a core reset too, until the request falls, and taken once the acknowledge is synchronized"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts on apb_psel, and no response can come before the second cycle of the access phase"

# POWER
# The bumps stand on a 100 um square grid for each rail, VSS 50 um north of
# VDD, and bumps in the notch are dropped. A bump lands on a 20 um square pad,
# which reaches every M9 strap of its net below it, so each bump is fed at
# every crossing of its net's M8 and M9 straps under the pad.
[power]
workload = "test=workload"
sources.VDD = [
  # bump at 50, 50
  ["M9", 40.5, 40.5], ["M9", 40.5, 45.9], ["M9", 40.5, 51.3], ["M9", 40.5, 56.7],
  ["M9", 45.9, 40.5], ["M9", 45.9, 45.9], ["M9", 45.9, 51.3], ["M9", 45.9, 56.7],
  ["M9", 51.3, 40.5], ["M9", 51.3, 45.9], ["M9", 51.3, 51.3], ["M9", 51.3, 56.7],
  ["M9", 56.7, 40.5], ["M9", 56.7, 45.9], ["M9", 56.7, 51.3], ["M9", 56.7, 56.7],
  # bump at 150, 50
  ["M9", 143.1, 40.5], ["M9", 143.1, 45.9], ["M9", 143.1, 51.3], ["M9", 143.1, 56.7],
  ["M9", 148.5, 40.5], ["M9", 148.5, 45.9], ["M9", 148.5, 51.3], ["M9", 148.5, 56.7],
  ["M9", 153.9, 40.5], ["M9", 153.9, 45.9], ["M9", 153.9, 51.3], ["M9", 153.9, 56.7],
  ["M9", 159.3, 40.5], ["M9", 159.3, 45.9], ["M9", 159.3, 51.3], ["M9", 159.3, 56.7],
  # bump at 50, 150
  ["M9", 40.5, 143.1], ["M9", 40.5, 148.5], ["M9", 40.5, 153.9], ["M9", 40.5, 159.3],
  ["M9", 45.9, 143.1], ["M9", 45.9, 148.5], ["M9", 45.9, 153.9], ["M9", 45.9, 159.3],
  ["M9", 51.3, 143.1], ["M9", 51.3, 148.5], ["M9", 51.3, 153.9], ["M9", 51.3, 159.3],
  ["M9", 56.7, 143.1], ["M9", 56.7, 148.5], ["M9", 56.7, 153.9], ["M9", 56.7, 159.3],
  # bump at 150, 150
  ["M9", 143.1, 143.1], ["M9", 143.1, 148.5], ["M9", 143.1, 153.9], ["M9", 143.1, 159.3],
  ["M9", 148.5, 143.1], ["M9", 148.5, 148.5], ["M9", 148.5, 153.9], ["M9", 148.5, 159.3],
  ["M9", 153.9, 143.1], ["M9", 153.9, 148.5], ["M9", 153.9, 153.9], ["M9", 153.9, 159.3],
  ["M9", 159.3, 143.1], ["M9", 159.3, 148.5], ["M9", 159.3, 153.9], ["M9", 159.3, 159.3],
  # bump at 50, 250
  ["M9", 40.5, 240.3], ["M9", 40.5, 245.7], ["M9", 40.5, 251.1], ["M9", 40.5, 256.5],
  ["M9", 45.9, 240.3], ["M9", 45.9, 245.7], ["M9", 45.9, 251.1], ["M9", 45.9, 256.5],
  ["M9", 51.3, 240.3], ["M9", 51.3, 245.7], ["M9", 51.3, 251.1], ["M9", 51.3, 256.5],
  ["M9", 56.7, 240.3], ["M9", 56.7, 245.7], ["M9", 56.7, 251.1], ["M9", 56.7, 256.5],
]
sources.VSS = [
  # bump at 50, 100
  ["M9", 43.2, 91.8], ["M9", 43.2, 97.2], ["M9", 43.2, 102.6], ["M9", 43.2, 108.0],
  ["M9", 48.6, 91.8], ["M9", 48.6, 97.2], ["M9", 48.6, 102.6], ["M9", 48.6, 108.0],
  ["M9", 54.0, 91.8], ["M9", 54.0, 97.2], ["M9", 54.0, 102.6], ["M9", 54.0, 108.0],
  ["M9", 59.4, 91.8], ["M9", 59.4, 97.2], ["M9", 59.4, 102.6], ["M9", 59.4, 108.0],
  # bump at 150, 100
  ["M9", 140.4, 91.8], ["M9", 140.4, 97.2], ["M9", 140.4, 102.6], ["M9", 140.4, 108.0],
  ["M9", 145.8, 91.8], ["M9", 145.8, 97.2], ["M9", 145.8, 102.6], ["M9", 145.8, 108.0],
  ["M9", 151.2, 91.8], ["M9", 151.2, 97.2], ["M9", 151.2, 102.6], ["M9", 151.2, 108.0],
  ["M9", 156.6, 91.8], ["M9", 156.6, 97.2], ["M9", 156.6, 102.6], ["M9", 156.6, 108.0],
  # bump at 50, 200
  ["M9", 43.2, 194.4], ["M9", 43.2, 199.8], ["M9", 43.2, 205.2],
  ["M9", 48.6, 194.4], ["M9", 48.6, 199.8], ["M9", 48.6, 205.2],
  ["M9", 54.0, 194.4], ["M9", 54.0, 199.8], ["M9", 54.0, 205.2],
  ["M9", 59.4, 194.4], ["M9", 59.4, 199.8], ["M9", 59.4, 205.2],
  # bump at 50, 300
  ["M9", 43.2, 291.6], ["M9", 43.2, 297.0], ["M9", 43.2, 302.4], ["M9", 43.2, 307.8],
  ["M9", 48.6, 291.6], ["M9", 48.6, 297.0], ["M9", 48.6, 302.4], ["M9", 48.6, 307.8],
  ["M9", 54.0, 291.6], ["M9", 54.0, 297.0], ["M9", 54.0, 302.4], ["M9", 54.0, 307.8],
  ["M9", 59.4, 291.6], ["M9", 59.4, 297.0], ["M9", 59.4, 302.4], ["M9", 59.4, 307.8],
]
