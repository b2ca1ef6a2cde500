# =============================================================================
# gandak_epb.toml : sign-off configuration of gandak_epb
# =============================================================================

include = "signoff/gandak_epb.limits.toml"
design  = "$design_json"

[vars]
design_json = "design.json"
build       = "build/gandak_epb"
layout      = "6_final"

[files]
synth = "$build/synth/gandak_epb.v"
def   = "$build/layout/$layout.def"
gds   = "$build/layout/$layout.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gandak_epb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gandak_epb_shift.sdc"]

# -----------------------------------------------------------------------------
# Port drivers and loads, and the tester's budgets in shift mode
# -----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 1.0]
output_ns = [0.0, 1.0]

# -----------------------------------------------------------------------------
# Macros, with the project's own models
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the register port ignores address bits [1:0] and the protection attributes (Gandak-EPB Interface Specification, section 9.1)"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*wr_gray", "*rd_gray"]
reason = "elastic buffer Gray pointers, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*u_elastic_buffer.g_entry*"]
reason = "elastic buffer words, read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes  = ["func"]
reason = "raw resets reach logic only through the reset synchronizers of each domain"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "test mode select, fixed for the whole of a test or of functional operation"

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------

# Feed points model the chip's bumps over the block: 40 um apart in x on
# every second M9 strap of each net, in two rows at a quarter and three
# quarters of the height. They follow the outline of the first synthesis of
# the full RTL (271 x 171 um) and are stated again when it is fixed at RTL
# freeze.
[power]
mode = "func"
sources.VDD = [
  ["M9", 29.76, 43.0], ["M9", 69.76, 43.0], ["M9", 109.76, 43.0], ["M9", 149.76, 43.0], ["M9", 189.76, 43.0], ["M9", 229.76, 43.0],
  ["M9", 29.76, 128.0], ["M9", 69.76, 128.0], ["M9", 109.76, 128.0], ["M9", 149.76, 128.0], ["M9", 189.76, 128.0], ["M9", 229.76, 128.0],
]
sources.VSS = [
  ["M9", 46.16, 43.0], ["M9", 86.16, 43.0], ["M9", 126.16, 43.0], ["M9", 166.16, 43.0], ["M9", 206.16, 43.0], ["M9", 246.16, 43.0],
  ["M9", 46.16, 128.0], ["M9", 86.16, 128.0], ["M9", 126.16, 128.0], ["M9", 166.16, 128.0], ["M9", 206.16, 128.0], ["M9", 246.16, 128.0],
]
