# =============================================================================
# gandak_epb_eco1.toml : sign-off configuration of functional ECO 1
# =============================================================================

include  = "signoff/gandak_epb_eco1.limits.toml"
design   = "$design_json"
# The timing audit searches once from each of the 1,736 ports, before and
# after the path exceptions. Its timer took 1.2 to 1.6 s a search at about
# 95,000 cells (under 10 ms in the layout tool's timer), and the sdc check
# alone ran 4,717 s (route-4a); the lane clock period made no difference
patience = 3

[vars]
design_json = "eco/gandak_epb_eco1.json"
build       = "build/gandak_epb_eco1"
released    = "build/gandak_epb"
layout      = "6_final"

# The ECO's own synthesized netlist of the patched RTL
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
# 264.38 x 166.86 um) and the M9 straps of the 5.9 um mesh; the lists are
# written by scripts/bump_sources.py from the routed DEF.
[power]
mode = "func"
sources.VDD = [
  ["M9", 15.01, 23.43], ["M9", 50.41, 23.43], ["M9", 91.71, 23.43], ["M9", 133.01, 23.43], ["M9", 174.31, 23.43], ["M9", 209.71, 23.43], ["M9", 251.01, 23.43],
  ["M9", 32.71, 63.43], ["M9", 74.01, 63.43], ["M9", 109.41, 63.43], ["M9", 150.71, 63.43], ["M9", 192.01, 63.43], ["M9", 233.31, 63.43],
  ["M9", 15.01, 103.43], ["M9", 50.41, 103.43], ["M9", 91.71, 103.43], ["M9", 133.01, 103.43], ["M9", 174.31, 103.43], ["M9", 209.71, 103.43], ["M9", 251.01, 103.43],
  ["M9", 32.71, 143.43], ["M9", 74.01, 143.43], ["M9", 109.41, 143.43], ["M9", 150.71, 143.43], ["M9", 192.01, 143.43], ["M9", 233.31, 143.43],
]
sources.VSS = [
  ["M9", 29.76, 23.43], ["M9", 71.06, 23.43], ["M9", 112.36, 23.43], ["M9", 153.66, 23.43], ["M9", 194.96, 23.43], ["M9", 230.36, 23.43],
  ["M9", 12.06, 63.43], ["M9", 53.36, 63.43], ["M9", 94.66, 63.43], ["M9", 130.06, 63.43], ["M9", 171.36, 63.43], ["M9", 212.66, 63.43], ["M9", 253.96, 63.43],
  ["M9", 29.76, 103.43], ["M9", 71.06, 103.43], ["M9", 112.36, 103.43], ["M9", 153.66, 103.43], ["M9", 194.96, 103.43], ["M9", 230.36, 103.43],
  ["M9", 12.06, 143.43], ["M9", 53.36, 143.43], ["M9", 94.66, 143.43], ["M9", 130.06, 143.43], ["M9", 171.36, 143.43], ["M9", 212.66, 143.43], ["M9", 253.96, 143.43],
]

# -----------------------------------------------------------------------------
# ECO: the released layout is frozen but for the new cells
# -----------------------------------------------------------------------------

[frozen]
start  = "$released/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The released gates that the new cones left without a load, as the ECO
# stage lists them (reports/eco1_swept.txt)
except = [
  "_085357_", "_085361_", "_085365_", "_085369_", "_085374_", "_085377_", "_088201_", "_088209_",
  "_088210_", "_101697_", "_113769_", "_113770_", "_113771_", "_113772_", "_113773_", "_113774_",
  "_113775_", "_113776_", "_113777_", "_113778_", "_114468_", "_114469_", "_114470_", "_114471_",
  "_114472_", "_114473_", "_114474_", "_114475_", "_114476_", "_114477_", "_114478_", "_114479_",
  "_114480_", "_114481_", "_114482_", "_114483_", "_114484_", "_114485_", "_114486_", "_114487_",
  "_114488_", "_114489_", "_114490_", "_114491_", "_114492_", "_114493_", "_114494_", "_114495_",
  "_114623_", "_114700_", "_114749_", "_115200_", "_115201_", "_115211_", "_115212_", "_115213_",
  "_115368_", "_121944_", "_123073_", "_124208_", "_124209_", "_124210_", "_124226_", "_124370_",
  "_124371_", "_132037_", "_134896_", "_134897_", "_134898_", "_134899_", "_134900_", "_134909_",
  "_134918_", "_134919_", "load_slew3946",
]
reason = "dead gates of the replaced register cones, swept by the ECO stage; the new cells take their place in the cones"

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0
