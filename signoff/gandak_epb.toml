# =============================================================================
# gandak_epb.toml : sign-off configuration of gandak_epb
# =============================================================================

include  = "signoff/gandak_epb.limits.toml"
design   = "$design_json"
# The timing audit of each mode took close to its 60-minute time-out at
# about 97,000 cells, and passed it under load (signoff-2)
patience = 3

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

# Feed points model the chip's flip-chip bumps over the block: a 40 um array
# in four rows (23.4 um from the south and north die edges, 40 um apart) of
# bumps every 20 um along a row, VDD and VSS alternating and each row shifted
# by one bump against the next, so that each net has a bump every 40 um in
# both directions. Each bump feeds the M9 strap of its net nearest to the
# bump's centre. The points follow the outline fixed at RTL freeze (die
# 264.38 x 166.86 um) and the M9 straps of the 10 um mesh.
[power]
mode = "func"
sources.VDD = [
  ["M9", 9.76, 23.43], ["M9", 49.76, 23.43], ["M9", 89.76, 23.43], ["M9", 129.76, 23.43], ["M9", 169.76, 23.43], ["M9", 209.76, 23.43], ["M9", 249.76, 23.43],
  ["M9", 29.76, 63.43], ["M9", 69.76, 63.43], ["M9", 109.76, 63.43], ["M9", 149.76, 63.43], ["M9", 189.76, 63.43], ["M9", 229.76, 63.43],
  ["M9", 9.76, 103.43], ["M9", 49.76, 103.43], ["M9", 89.76, 103.43], ["M9", 129.76, 103.43], ["M9", 169.76, 103.43], ["M9", 209.76, 103.43], ["M9", 249.76, 103.43],
  ["M9", 29.76, 143.43], ["M9", 69.76, 143.43], ["M9", 109.76, 143.43], ["M9", 149.76, 143.43], ["M9", 189.76, 143.43], ["M9", 229.76, 143.43],
]
sources.VSS = [
  ["M9", 36.16, 23.43], ["M9", 76.16, 23.43], ["M9", 116.16, 23.43], ["M9", 156.16, 23.43], ["M9", 196.16, 23.43], ["M9", 236.16, 23.43],
  ["M9", 16.16, 63.43], ["M9", 56.16, 63.43], ["M9", 96.16, 63.43], ["M9", 136.16, 63.43], ["M9", 176.16, 63.43], ["M9", 216.16, 63.43], ["M9", 256.16, 63.43],
  ["M9", 36.16, 103.43], ["M9", 76.16, 103.43], ["M9", 116.16, 103.43], ["M9", 156.16, 103.43], ["M9", 196.16, 103.43], ["M9", 236.16, 103.43],
  ["M9", 16.16, 143.43], ["M9", 56.16, 143.43], ["M9", 96.16, 143.43], ["M9", 136.16, 143.43], ["M9", 176.16, 143.43], ["M9", 216.16, 143.43], ["M9", 256.16, 143.43],
]
