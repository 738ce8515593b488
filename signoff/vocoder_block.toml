# Sign-off configuration of the vocoder engine that every release and clock grade shares: macros, ports,
# crossings and structure. Each configuration adds its modes, and each release its sources, layout and benches.

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Port drivers and loads, and the scan ports that the specification leaves open
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The tester takes 40% of the 10 ns shift period on either side of the scan and APB ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_reset_core.stage1", "u_reset_apb.stage1"]
stages = 2
modes = ["func"]
reason = "each reset enters its own two-flop synchronizer, and the third flop of reset_sync is the domain's reset register"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_cdc_handshake.acknowledge", "u_reset_core.stage3"]
reason = "the four-phase request and acknowledge of the APB crossing, and the core reset state that lets the APB side answer with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_addr", "u_apb_regs.request_wdata", "u_cdc_handshake.response_rdata"]
reason = "held address, data and read data, stable from before the request or acknowledge that qualifies them until the handshake returns"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, and no register has a field in write data bits 31 to 29"

[[mutants.keep]]
module = "stall_flag"
reason = "tb_forced_stall forces the flag registers of every copy by name, so the module must stand as written"
