# ------------------------------------------------------------------
# eider_rs.toml   Sign-off configuration of the Eider-RS top level
# ------------------------------------------------------------------
include = "signoff/eider_rs.limits.toml"
design  = "design.json"
patience = 6

related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eider_rs/synth/1_2_yosys.v"
odb   = "build/eider_rs/final/6_final.odb"
gds   = "build/eider_rs/final/6_final.gds"

# Hardened tile
# CI's early run takes the placed tile's views (-D tile_views=build/eider_tile/abstract),
# so that paths through the tiles are judged before the tile is routed.
[vars]
tile_views = "build/eider_tile/views"

[[macro]]
name = "eider_tile"
lef  = "$tile_views/eider_tile.lef"
gds  = "build/eider_tile/final/6_final.gds"
lib  = { slow = "$tile_views/eider_tile_SS.lib", typical = "$tile_views/eider_tile_TT.lib", fast = "$tile_views/eider_tile_FF.lib" }

# AXI4-Lite slave (Eider-RS interface and register map, section 9): ISSUE_EN,
# the only writable register, takes byte 0 of a write and ignores the other
# bytes and their strobes; the slave answers OKAY or SLVERR, never EXOKAY.
[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "a write takes byte 0 only; write data bits 31:8 and strobes 3:1 are ignored by the register map"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10), so bit 0 of each is always 0"

# Scan lock-up latches (Eider-RS block specification, section 9), one on
# each of chains 0 to 3 at the entry of tiles 1 to 7
[[allow]]
what   = "latch"
names  = ["g_lockup*u_latch"]
reason = "scan lock-up latches between tiles: transparent while clk is low, each holds the bit of a tile's last rising-edge flop until the next tile's first falling-edge flop takes it"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/eider_rs.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eider_rs.shift.sdc"]

# Scan ports in function: the chains through the tiles' views keep a 30%
# share of the clock period, as the top's constraints give it.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.3528]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3528]

# Port budgets, scan shift
# Every port carries the shift budget, so no input or output is unconstrained.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan is stitched after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Feed points: each bump's pad joins the M9 straps of its net that it
# covers over their whole overlap, so each of the two straps under a
# 25 um pad is fed at five points 5 um apart across it. Written by
# flow/eider_rs/bumps.tcl from the grid (build/eider_rs/bump_sources.toml).
sources.VDD = [
    ["M9", 10.865, 92.170], ["M9", 10.865, 97.170], ["M9", 10.865, 102.170], ["M9", 10.865, 107.170],
    ["M9", 10.865, 112.170], ["M9", 23.365, 92.170], ["M9", 23.365, 97.170], ["M9", 23.365, 102.170],
    ["M9", 23.365, 107.170], ["M9", 23.365, 112.170], ["M9", 10.865, 192.170], ["M9", 10.865, 197.170],
    ["M9", 10.865, 202.170], ["M9", 10.865, 207.170], ["M9", 10.865, 212.170], ["M9", 23.365, 192.170],
    ["M9", 23.365, 197.170], ["M9", 23.365, 202.170], ["M9", 23.365, 207.170], ["M9", 23.365, 212.170],
    ["M9", 60.865, 42.170], ["M9", 60.865, 47.170], ["M9", 60.865, 52.170], ["M9", 60.865, 57.170],
    ["M9", 60.865, 62.170], ["M9", 73.365, 42.170], ["M9", 73.365, 47.170], ["M9", 73.365, 52.170],
    ["M9", 73.365, 57.170], ["M9", 73.365, 62.170], ["M9", 60.865, 142.170], ["M9", 60.865, 147.170],
    ["M9", 60.865, 152.170], ["M9", 60.865, 157.170], ["M9", 60.865, 162.170], ["M9", 73.365, 142.170],
    ["M9", 73.365, 147.170], ["M9", 73.365, 152.170], ["M9", 73.365, 157.170], ["M9", 73.365, 162.170],
    ["M9", 110.865, 92.170], ["M9", 110.865, 97.170], ["M9", 110.865, 102.170], ["M9", 110.865, 107.170],
    ["M9", 110.865, 112.170], ["M9", 123.365, 92.170], ["M9", 123.365, 97.170], ["M9", 123.365, 102.170],
    ["M9", 123.365, 107.170], ["M9", 123.365, 112.170], ["M9", 110.865, 192.170], ["M9", 110.865, 197.170],
    ["M9", 110.865, 202.170], ["M9", 110.865, 207.170], ["M9", 110.865, 212.170], ["M9", 123.365, 192.170],
    ["M9", 123.365, 197.170], ["M9", 123.365, 202.170], ["M9", 123.365, 207.170], ["M9", 123.365, 212.170],
    ["M9", 160.865, 42.170], ["M9", 160.865, 47.170], ["M9", 160.865, 52.170], ["M9", 160.865, 57.170],
    ["M9", 160.865, 62.170], ["M9", 173.365, 42.170], ["M9", 173.365, 47.170], ["M9", 173.365, 52.170],
    ["M9", 173.365, 57.170], ["M9", 173.365, 62.170], ["M9", 160.865, 142.170], ["M9", 160.865, 147.170],
    ["M9", 160.865, 152.170], ["M9", 160.865, 157.170], ["M9", 160.865, 162.170], ["M9", 173.365, 142.170],
    ["M9", 173.365, 147.170], ["M9", 173.365, 152.170], ["M9", 173.365, 157.170], ["M9", 173.365, 162.170],
    ["M9", 210.865, 92.170], ["M9", 210.865, 97.170], ["M9", 210.865, 102.170], ["M9", 210.865, 107.170],
    ["M9", 210.865, 112.170], ["M9", 223.365, 92.170], ["M9", 223.365, 97.170], ["M9", 223.365, 102.170],
    ["M9", 223.365, 107.170], ["M9", 223.365, 112.170], ["M9", 210.865, 192.170], ["M9", 210.865, 197.170],
    ["M9", 210.865, 202.170], ["M9", 210.865, 207.170], ["M9", 210.865, 212.170], ["M9", 223.365, 192.170],
    ["M9", 223.365, 197.170], ["M9", 223.365, 202.170], ["M9", 223.365, 207.170], ["M9", 223.365, 212.170],
    ["M9", 260.865, 42.170], ["M9", 260.865, 47.170], ["M9", 260.865, 52.170], ["M9", 260.865, 57.170],
    ["M9", 260.865, 62.170], ["M9", 273.365, 42.170], ["M9", 273.365, 47.170], ["M9", 273.365, 52.170],
    ["M9", 273.365, 57.170], ["M9", 273.365, 62.170], ["M9", 260.865, 142.170], ["M9", 260.865, 147.170],
    ["M9", 260.865, 152.170], ["M9", 260.865, 157.170], ["M9", 260.865, 162.170], ["M9", 273.365, 142.170],
    ["M9", 273.365, 147.170], ["M9", 273.365, 152.170], ["M9", 273.365, 157.170], ["M9", 273.365, 162.170],
    ["M9", 310.865, 92.170], ["M9", 310.865, 97.170], ["M9", 310.865, 102.170], ["M9", 310.865, 107.170],
    ["M9", 310.865, 112.170], ["M9", 323.365, 92.170], ["M9", 323.365, 97.170], ["M9", 323.365, 102.170],
    ["M9", 323.365, 107.170], ["M9", 323.365, 112.170], ["M9", 310.865, 192.170], ["M9", 310.865, 197.170],
    ["M9", 310.865, 202.170], ["M9", 310.865, 207.170], ["M9", 310.865, 212.170], ["M9", 323.365, 192.170],
    ["M9", 323.365, 197.170], ["M9", 323.365, 202.170], ["M9", 323.365, 207.170], ["M9", 323.365, 212.170],
    ["M9", 360.865, 42.170], ["M9", 360.865, 47.170], ["M9", 360.865, 52.170], ["M9", 360.865, 57.170],
    ["M9", 360.865, 62.170], ["M9", 373.365, 42.170], ["M9", 373.365, 47.170], ["M9", 373.365, 52.170],
    ["M9", 373.365, 57.170], ["M9", 373.365, 62.170], ["M9", 360.865, 142.170], ["M9", 360.865, 147.170],
    ["M9", 360.865, 152.170], ["M9", 360.865, 157.170], ["M9", 360.865, 162.170], ["M9", 373.365, 142.170],
    ["M9", 373.365, 147.170], ["M9", 373.365, 152.170], ["M9", 373.365, 157.170], ["M9", 373.365, 162.170],
    ["M9", 410.865, 92.170], ["M9", 410.865, 97.170], ["M9", 410.865, 102.170], ["M9", 410.865, 107.170],
    ["M9", 410.865, 112.170], ["M9", 423.365, 92.170], ["M9", 423.365, 97.170], ["M9", 423.365, 102.170],
    ["M9", 423.365, 107.170], ["M9", 423.365, 112.170], ["M9", 410.865, 192.170], ["M9", 410.865, 197.170],
    ["M9", 410.865, 202.170], ["M9", 410.865, 207.170], ["M9", 410.865, 212.170], ["M9", 423.365, 192.170],
    ["M9", 423.365, 197.170], ["M9", 423.365, 202.170], ["M9", 423.365, 207.170], ["M9", 423.365, 212.170],
    ["M9", 460.865, 42.170], ["M9", 460.865, 47.170], ["M9", 460.865, 52.170], ["M9", 460.865, 57.170],
    ["M9", 460.865, 62.170], ["M9", 473.365, 42.170], ["M9", 473.365, 47.170], ["M9", 473.365, 52.170],
    ["M9", 473.365, 57.170], ["M9", 473.365, 62.170], ["M9", 460.865, 142.170], ["M9", 460.865, 147.170],
    ["M9", 460.865, 152.170], ["M9", 460.865, 157.170], ["M9", 460.865, 162.170], ["M9", 473.365, 142.170],
    ["M9", 473.365, 147.170], ["M9", 473.365, 152.170], ["M9", 473.365, 157.170], ["M9", 473.365, 162.170]
]
sources.VSS = [
    ["M9", 17.115, 42.170], ["M9", 17.115, 47.170], ["M9", 17.115, 52.170], ["M9", 17.115, 57.170],
    ["M9", 17.115, 62.170], ["M9", 29.615, 42.170], ["M9", 29.615, 47.170], ["M9", 29.615, 52.170],
    ["M9", 29.615, 57.170], ["M9", 29.615, 62.170], ["M9", 17.115, 142.170], ["M9", 17.115, 147.170],
    ["M9", 17.115, 152.170], ["M9", 17.115, 157.170], ["M9", 17.115, 162.170], ["M9", 29.615, 142.170],
    ["M9", 29.615, 147.170], ["M9", 29.615, 152.170], ["M9", 29.615, 157.170], ["M9", 29.615, 162.170],
    ["M9", 67.115, 92.170], ["M9", 67.115, 97.170], ["M9", 67.115, 102.170], ["M9", 67.115, 107.170],
    ["M9", 67.115, 112.170], ["M9", 79.615, 92.170], ["M9", 79.615, 97.170], ["M9", 79.615, 102.170],
    ["M9", 79.615, 107.170], ["M9", 79.615, 112.170], ["M9", 67.115, 192.170], ["M9", 67.115, 197.170],
    ["M9", 67.115, 202.170], ["M9", 67.115, 207.170], ["M9", 67.115, 212.170], ["M9", 79.615, 192.170],
    ["M9", 79.615, 197.170], ["M9", 79.615, 202.170], ["M9", 79.615, 207.170], ["M9", 79.615, 212.170],
    ["M9", 117.115, 42.170], ["M9", 117.115, 47.170], ["M9", 117.115, 52.170], ["M9", 117.115, 57.170],
    ["M9", 117.115, 62.170], ["M9", 129.615, 42.170], ["M9", 129.615, 47.170], ["M9", 129.615, 52.170],
    ["M9", 129.615, 57.170], ["M9", 129.615, 62.170], ["M9", 117.115, 142.170], ["M9", 117.115, 147.170],
    ["M9", 117.115, 152.170], ["M9", 117.115, 157.170], ["M9", 117.115, 162.170], ["M9", 129.615, 142.170],
    ["M9", 129.615, 147.170], ["M9", 129.615, 152.170], ["M9", 129.615, 157.170], ["M9", 129.615, 162.170],
    ["M9", 167.115, 92.170], ["M9", 167.115, 97.170], ["M9", 167.115, 102.170], ["M9", 167.115, 107.170],
    ["M9", 167.115, 112.170], ["M9", 179.615, 92.170], ["M9", 179.615, 97.170], ["M9", 179.615, 102.170],
    ["M9", 179.615, 107.170], ["M9", 179.615, 112.170], ["M9", 167.115, 192.170], ["M9", 167.115, 197.170],
    ["M9", 167.115, 202.170], ["M9", 167.115, 207.170], ["M9", 167.115, 212.170], ["M9", 179.615, 192.170],
    ["M9", 179.615, 197.170], ["M9", 179.615, 202.170], ["M9", 179.615, 207.170], ["M9", 179.615, 212.170],
    ["M9", 217.115, 42.170], ["M9", 217.115, 47.170], ["M9", 217.115, 52.170], ["M9", 217.115, 57.170],
    ["M9", 217.115, 62.170], ["M9", 229.615, 42.170], ["M9", 229.615, 47.170], ["M9", 229.615, 52.170],
    ["M9", 229.615, 57.170], ["M9", 229.615, 62.170], ["M9", 217.115, 142.170], ["M9", 217.115, 147.170],
    ["M9", 217.115, 152.170], ["M9", 217.115, 157.170], ["M9", 217.115, 162.170], ["M9", 229.615, 142.170],
    ["M9", 229.615, 147.170], ["M9", 229.615, 152.170], ["M9", 229.615, 157.170], ["M9", 229.615, 162.170],
    ["M9", 267.115, 92.170], ["M9", 267.115, 97.170], ["M9", 267.115, 102.170], ["M9", 267.115, 107.170],
    ["M9", 267.115, 112.170], ["M9", 279.615, 92.170], ["M9", 279.615, 97.170], ["M9", 279.615, 102.170],
    ["M9", 279.615, 107.170], ["M9", 279.615, 112.170], ["M9", 267.115, 192.170], ["M9", 267.115, 197.170],
    ["M9", 267.115, 202.170], ["M9", 267.115, 207.170], ["M9", 267.115, 212.170], ["M9", 279.615, 192.170],
    ["M9", 279.615, 197.170], ["M9", 279.615, 202.170], ["M9", 279.615, 207.170], ["M9", 279.615, 212.170],
    ["M9", 317.115, 42.170], ["M9", 317.115, 47.170], ["M9", 317.115, 52.170], ["M9", 317.115, 57.170],
    ["M9", 317.115, 62.170], ["M9", 329.615, 42.170], ["M9", 329.615, 47.170], ["M9", 329.615, 52.170],
    ["M9", 329.615, 57.170], ["M9", 329.615, 62.170], ["M9", 317.115, 142.170], ["M9", 317.115, 147.170],
    ["M9", 317.115, 152.170], ["M9", 317.115, 157.170], ["M9", 317.115, 162.170], ["M9", 329.615, 142.170],
    ["M9", 329.615, 147.170], ["M9", 329.615, 152.170], ["M9", 329.615, 157.170], ["M9", 329.615, 162.170],
    ["M9", 367.115, 92.170], ["M9", 367.115, 97.170], ["M9", 367.115, 102.170], ["M9", 367.115, 107.170],
    ["M9", 367.115, 112.170], ["M9", 379.615, 92.170], ["M9", 379.615, 97.170], ["M9", 379.615, 102.170],
    ["M9", 379.615, 107.170], ["M9", 379.615, 112.170], ["M9", 367.115, 192.170], ["M9", 367.115, 197.170],
    ["M9", 367.115, 202.170], ["M9", 367.115, 207.170], ["M9", 367.115, 212.170], ["M9", 379.615, 192.170],
    ["M9", 379.615, 197.170], ["M9", 379.615, 202.170], ["M9", 379.615, 207.170], ["M9", 379.615, 212.170],
    ["M9", 417.115, 42.170], ["M9", 417.115, 47.170], ["M9", 417.115, 52.170], ["M9", 417.115, 57.170],
    ["M9", 417.115, 62.170], ["M9", 429.615, 42.170], ["M9", 429.615, 47.170], ["M9", 429.615, 52.170],
    ["M9", 429.615, 57.170], ["M9", 429.615, 62.170], ["M9", 417.115, 142.170], ["M9", 417.115, 147.170],
    ["M9", 417.115, 152.170], ["M9", 417.115, 157.170], ["M9", 417.115, 162.170], ["M9", 429.615, 142.170],
    ["M9", 429.615, 147.170], ["M9", 429.615, 152.170], ["M9", 429.615, 157.170], ["M9", 429.615, 162.170],
    ["M9", 467.115, 92.170], ["M9", 467.115, 97.170], ["M9", 467.115, 102.170], ["M9", 467.115, 107.170],
    ["M9", 467.115, 112.170], ["M9", 479.615, 92.170], ["M9", 479.615, 97.170], ["M9", 479.615, 102.170],
    ["M9", 479.615, 107.170], ["M9", 479.615, 112.170], ["M9", 467.115, 192.170], ["M9", 467.115, 197.170],
    ["M9", 467.115, 202.170], ["M9", 467.115, 207.170], ["M9", 467.115, 212.170], ["M9", 479.615, 192.170],
    ["M9", 479.615, 197.170], ["M9", 479.615, 202.170], ["M9", 479.615, 207.170], ["M9", 479.615, 212.170]
]
