include = "signoff/vocoder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Supply bumps
# The chip's bumps stand on a 50 um grid centred on the die, VDD and VSS alternating like a chessboard.
# Each bump's 16 um pad feeds the M9 strap of its own net beneath it, taken as points 4 um apart along
# the part of the strap that the pad covers.
[power]
sources.VDD = [
  ["M9", 22.91, 3.265], ["M9", 22.91, 7.265], ["M9", 22.91, 11.265], ["M9", 22.91, 15.265], ["M9", 22.91, 19.265],
  ["M9", 122.91, 3.265], ["M9", 122.91, 7.265], ["M9", 122.91, 11.265], ["M9", 122.91, 15.265], ["M9", 122.91, 19.265],
  ["M9", 222.91, 3.265], ["M9", 222.91, 7.265], ["M9", 222.91, 11.265], ["M9", 222.91, 15.265], ["M9", 222.91, 19.265],
  ["M9", 72.91, 53.265], ["M9", 72.91, 57.265], ["M9", 72.91, 61.265], ["M9", 72.91, 65.265], ["M9", 72.91, 69.265],
  ["M9", 172.91, 53.265], ["M9", 172.91, 57.265], ["M9", 172.91, 61.265], ["M9", 172.91, 65.265], ["M9", 172.91, 69.265],
  ["M9", 22.91, 103.265], ["M9", 22.91, 107.265], ["M9", 22.91, 111.265], ["M9", 22.91, 115.265], ["M9", 22.91, 119.265],
  ["M9", 122.91, 103.265], ["M9", 122.91, 107.265], ["M9", 122.91, 111.265], ["M9", 122.91, 115.265], ["M9", 122.91, 119.265],
  ["M9", 222.91, 103.265], ["M9", 222.91, 107.265], ["M9", 222.91, 111.265], ["M9", 222.91, 115.265], ["M9", 222.91, 119.265],
  ["M9", 72.91, 153.265], ["M9", 72.91, 157.265], ["M9", 72.91, 161.265], ["M9", 72.91, 165.265], ["M9", 72.91, 169.265],
  ["M9", 172.91, 153.265], ["M9", 172.91, 157.265], ["M9", 172.91, 161.265], ["M9", 172.91, 165.265], ["M9", 172.91, 169.265],
]
sources.VSS = [
  ["M9", 66.66, 3.265], ["M9", 66.66, 7.265], ["M9", 66.66, 11.265], ["M9", 66.66, 15.265], ["M9", 66.66, 19.265],
  ["M9", 166.66, 3.265], ["M9", 166.66, 7.265], ["M9", 166.66, 11.265], ["M9", 166.66, 15.265], ["M9", 166.66, 19.265],
  ["M9", 16.66, 53.265], ["M9", 16.66, 57.265], ["M9", 16.66, 61.265], ["M9", 16.66, 65.265], ["M9", 16.66, 69.265],
  ["M9", 116.66, 53.265], ["M9", 116.66, 57.265], ["M9", 116.66, 61.265], ["M9", 116.66, 65.265], ["M9", 116.66, 69.265],
  ["M9", 216.66, 53.265], ["M9", 216.66, 57.265], ["M9", 216.66, 61.265], ["M9", 216.66, 65.265], ["M9", 216.66, 69.265],
  ["M9", 66.66, 103.265], ["M9", 66.66, 107.265], ["M9", 66.66, 111.265], ["M9", 66.66, 115.265], ["M9", 66.66, 119.265],
  ["M9", 166.66, 103.265], ["M9", 166.66, 107.265], ["M9", 166.66, 111.265], ["M9", 166.66, 115.265], ["M9", 166.66, 119.265],
  ["M9", 16.66, 153.265], ["M9", 16.66, 157.265], ["M9", 16.66, 161.265], ["M9", 16.66, 165.265], ["M9", 16.66, 169.265],
  ["M9", 116.66, 153.265], ["M9", 116.66, 157.265], ["M9", 116.66, 161.265], ["M9", 116.66, 165.265], ["M9", 116.66, 169.265],
  ["M9", 216.66, 153.265], ["M9", 216.66, 157.265], ["M9", 216.66, 161.265], ["M9", 216.66, 165.265], ["M9", 216.66, 169.265],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
