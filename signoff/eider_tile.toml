# ------------------------------------------------------------------
# eider_tile.toml   Sign-off configuration of the issue-port tile
# ------------------------------------------------------------------
include = "signoff/eider_tile.limits.toml"
design  = "designs/eider_tile.json"
patience = 4

[files]
synth = "build/eider_tile/synth/1_2_yosys.v"
odb   = "build/eider_tile/final/6_final.odb"
gds   = "build/eider_tile/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/eider_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eider_tile.shift.sdc"]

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
# The top feeds each tile only where its M7 straps cross the tile's M6
# pins, so the drop is judged from those points alone.
# Feed points: the top's M7 straps on the tile's M6 pins
sources.VDD = [
    ["M6", 100.540, 15.164],
    ["M6", 100.540, 20.564],
    ["M6", 100.540, 25.964],
    ["M6", 100.540, 31.364],
    ["M6", 100.540, 36.764],
    ["M6", 100.540, 4.364],
    ["M6", 100.540, 42.164],
    ["M6", 100.540, 47.564],
    ["M6", 100.540, 52.964],
    ["M6", 100.540, 58.364],
    ["M6", 100.540, 63.764],
    ["M6", 100.540, 69.164],
    ["M6", 100.540, 74.564],
    ["M6", 100.540, 79.964],
    ["M6", 100.540, 9.764],
    ["M6", 105.940, 15.164],
    ["M6", 105.940, 20.564],
    ["M6", 105.940, 25.964],
    ["M6", 105.940, 31.364],
    ["M6", 105.940, 36.764],
    ["M6", 105.940, 4.364],
    ["M6", 105.940, 42.164],
    ["M6", 105.940, 47.564],
    ["M6", 105.940, 52.964],
    ["M6", 105.940, 58.364],
    ["M6", 105.940, 63.764],
    ["M6", 105.940, 69.164],
    ["M6", 105.940, 74.564],
    ["M6", 105.940, 79.964],
    ["M6", 105.940, 9.764],
    ["M6", 111.340, 15.164],
    ["M6", 111.340, 20.564],
    ["M6", 111.340, 25.964],
    ["M6", 111.340, 31.364],
    ["M6", 111.340, 36.764],
    ["M6", 111.340, 4.364],
    ["M6", 111.340, 42.164],
    ["M6", 111.340, 47.564],
    ["M6", 111.340, 52.964],
    ["M6", 111.340, 58.364],
    ["M6", 111.340, 63.764],
    ["M6", 111.340, 69.164],
    ["M6", 111.340, 74.564],
    ["M6", 111.340, 79.964],
    ["M6", 111.340, 9.764],
    ["M6", 14.140, 15.164],
    ["M6", 14.140, 20.564],
    ["M6", 14.140, 25.964],
    ["M6", 14.140, 31.364],
    ["M6", 14.140, 36.764],
    ["M6", 14.140, 4.364],
    ["M6", 14.140, 42.164],
    ["M6", 14.140, 47.564],
    ["M6", 14.140, 52.964],
    ["M6", 14.140, 58.364],
    ["M6", 14.140, 63.764],
    ["M6", 14.140, 69.164],
    ["M6", 14.140, 74.564],
    ["M6", 14.140, 79.964],
    ["M6", 14.140, 9.764],
    ["M6", 19.540, 15.164],
    ["M6", 19.540, 20.564],
    ["M6", 19.540, 25.964],
    ["M6", 19.540, 31.364],
    ["M6", 19.540, 36.764],
    ["M6", 19.540, 4.364],
    ["M6", 19.540, 42.164],
    ["M6", 19.540, 47.564],
    ["M6", 19.540, 52.964],
    ["M6", 19.540, 58.364],
    ["M6", 19.540, 63.764],
    ["M6", 19.540, 69.164],
    ["M6", 19.540, 74.564],
    ["M6", 19.540, 79.964],
    ["M6", 19.540, 9.764],
    ["M6", 24.940, 15.164],
    ["M6", 24.940, 20.564],
    ["M6", 24.940, 25.964],
    ["M6", 24.940, 31.364],
    ["M6", 24.940, 36.764],
    ["M6", 24.940, 4.364],
    ["M6", 24.940, 42.164],
    ["M6", 24.940, 47.564],
    ["M6", 24.940, 52.964],
    ["M6", 24.940, 58.364],
    ["M6", 24.940, 63.764],
    ["M6", 24.940, 69.164],
    ["M6", 24.940, 74.564],
    ["M6", 24.940, 79.964],
    ["M6", 24.940, 9.764],
    ["M6", 3.340, 15.164],
    ["M6", 3.340, 20.564],
    ["M6", 3.340, 25.964],
    ["M6", 3.340, 31.364],
    ["M6", 3.340, 36.764],
    ["M6", 3.340, 4.364],
    ["M6", 3.340, 42.164],
    ["M6", 3.340, 47.564],
    ["M6", 3.340, 52.964],
    ["M6", 3.340, 58.364],
    ["M6", 3.340, 63.764],
    ["M6", 3.340, 69.164],
    ["M6", 3.340, 74.564],
    ["M6", 3.340, 79.964],
    ["M6", 3.340, 9.764],
    ["M6", 30.340, 15.164],
    ["M6", 30.340, 20.564],
    ["M6", 30.340, 25.964],
    ["M6", 30.340, 31.364],
    ["M6", 30.340, 36.764],
    ["M6", 30.340, 4.364],
    ["M6", 30.340, 42.164],
    ["M6", 30.340, 47.564],
    ["M6", 30.340, 52.964],
    ["M6", 30.340, 58.364],
    ["M6", 30.340, 63.764],
    ["M6", 30.340, 69.164],
    ["M6", 30.340, 74.564],
    ["M6", 30.340, 79.964],
    ["M6", 30.340, 9.764],
    ["M6", 35.740, 15.164],
    ["M6", 35.740, 20.564],
    ["M6", 35.740, 25.964],
    ["M6", 35.740, 31.364],
    ["M6", 35.740, 36.764],
    ["M6", 35.740, 4.364],
    ["M6", 35.740, 42.164],
    ["M6", 35.740, 47.564],
    ["M6", 35.740, 52.964],
    ["M6", 35.740, 58.364],
    ["M6", 35.740, 63.764],
    ["M6", 35.740, 69.164],
    ["M6", 35.740, 74.564],
    ["M6", 35.740, 79.964],
    ["M6", 35.740, 9.764],
    ["M6", 41.140, 15.164],
    ["M6", 41.140, 20.564],
    ["M6", 41.140, 25.964],
    ["M6", 41.140, 31.364],
    ["M6", 41.140, 36.764],
    ["M6", 41.140, 4.364],
    ["M6", 41.140, 42.164],
    ["M6", 41.140, 47.564],
    ["M6", 41.140, 52.964],
    ["M6", 41.140, 58.364],
    ["M6", 41.140, 63.764],
    ["M6", 41.140, 69.164],
    ["M6", 41.140, 74.564],
    ["M6", 41.140, 79.964],
    ["M6", 41.140, 9.764],
    ["M6", 46.540, 15.164],
    ["M6", 46.540, 20.564],
    ["M6", 46.540, 25.964],
    ["M6", 46.540, 31.364],
    ["M6", 46.540, 36.764],
    ["M6", 46.540, 4.364],
    ["M6", 46.540, 42.164],
    ["M6", 46.540, 47.564],
    ["M6", 46.540, 52.964],
    ["M6", 46.540, 58.364],
    ["M6", 46.540, 63.764],
    ["M6", 46.540, 69.164],
    ["M6", 46.540, 74.564],
    ["M6", 46.540, 79.964],
    ["M6", 46.540, 9.764],
    ["M6", 51.940, 15.164],
    ["M6", 51.940, 20.564],
    ["M6", 51.940, 25.964],
    ["M6", 51.940, 31.364],
    ["M6", 51.940, 36.764],
    ["M6", 51.940, 4.364],
    ["M6", 51.940, 42.164],
    ["M6", 51.940, 47.564],
    ["M6", 51.940, 52.964],
    ["M6", 51.940, 58.364],
    ["M6", 51.940, 63.764],
    ["M6", 51.940, 69.164],
    ["M6", 51.940, 74.564],
    ["M6", 51.940, 79.964],
    ["M6", 51.940, 9.764],
    ["M6", 57.340, 15.164],
    ["M6", 57.340, 20.564],
    ["M6", 57.340, 25.964],
    ["M6", 57.340, 31.364],
    ["M6", 57.340, 36.764],
    ["M6", 57.340, 4.364],
    ["M6", 57.340, 42.164],
    ["M6", 57.340, 47.564],
    ["M6", 57.340, 52.964],
    ["M6", 57.340, 58.364],
    ["M6", 57.340, 63.764],
    ["M6", 57.340, 69.164],
    ["M6", 57.340, 74.564],
    ["M6", 57.340, 79.964],
    ["M6", 57.340, 9.764],
    ["M6", 62.740, 15.164],
    ["M6", 62.740, 20.564],
    ["M6", 62.740, 25.964],
    ["M6", 62.740, 31.364],
    ["M6", 62.740, 36.764],
    ["M6", 62.740, 4.364],
    ["M6", 62.740, 42.164],
    ["M6", 62.740, 47.564],
    ["M6", 62.740, 52.964],
    ["M6", 62.740, 58.364],
    ["M6", 62.740, 63.764],
    ["M6", 62.740, 69.164],
    ["M6", 62.740, 74.564],
    ["M6", 62.740, 79.964],
    ["M6", 62.740, 9.764],
    ["M6", 68.140, 15.164],
    ["M6", 68.140, 20.564],
    ["M6", 68.140, 25.964],
    ["M6", 68.140, 31.364],
    ["M6", 68.140, 36.764],
    ["M6", 68.140, 4.364],
    ["M6", 68.140, 42.164],
    ["M6", 68.140, 47.564],
    ["M6", 68.140, 52.964],
    ["M6", 68.140, 58.364],
    ["M6", 68.140, 63.764],
    ["M6", 68.140, 69.164],
    ["M6", 68.140, 74.564],
    ["M6", 68.140, 79.964],
    ["M6", 68.140, 9.764],
    ["M6", 73.540, 15.164],
    ["M6", 73.540, 20.564],
    ["M6", 73.540, 25.964],
    ["M6", 73.540, 31.364],
    ["M6", 73.540, 36.764],
    ["M6", 73.540, 4.364],
    ["M6", 73.540, 42.164],
    ["M6", 73.540, 47.564],
    ["M6", 73.540, 52.964],
    ["M6", 73.540, 58.364],
    ["M6", 73.540, 63.764],
    ["M6", 73.540, 69.164],
    ["M6", 73.540, 74.564],
    ["M6", 73.540, 79.964],
    ["M6", 73.540, 9.764],
    ["M6", 78.940, 15.164],
    ["M6", 78.940, 20.564],
    ["M6", 78.940, 25.964],
    ["M6", 78.940, 31.364],
    ["M6", 78.940, 36.764],
    ["M6", 78.940, 4.364],
    ["M6", 78.940, 42.164],
    ["M6", 78.940, 47.564],
    ["M6", 78.940, 52.964],
    ["M6", 78.940, 58.364],
    ["M6", 78.940, 63.764],
    ["M6", 78.940, 69.164],
    ["M6", 78.940, 74.564],
    ["M6", 78.940, 79.964],
    ["M6", 78.940, 9.764],
    ["M6", 8.740, 15.164],
    ["M6", 8.740, 20.564],
    ["M6", 8.740, 25.964],
    ["M6", 8.740, 31.364],
    ["M6", 8.740, 36.764],
    ["M6", 8.740, 4.364],
    ["M6", 8.740, 42.164],
    ["M6", 8.740, 47.564],
    ["M6", 8.740, 52.964],
    ["M6", 8.740, 58.364],
    ["M6", 8.740, 63.764],
    ["M6", 8.740, 69.164],
    ["M6", 8.740, 74.564],
    ["M6", 8.740, 79.964],
    ["M6", 8.740, 9.764],
    ["M6", 84.340, 15.164],
    ["M6", 84.340, 20.564],
    ["M6", 84.340, 25.964],
    ["M6", 84.340, 31.364],
    ["M6", 84.340, 36.764],
    ["M6", 84.340, 4.364],
    ["M6", 84.340, 42.164],
    ["M6", 84.340, 47.564],
    ["M6", 84.340, 52.964],
    ["M6", 84.340, 58.364],
    ["M6", 84.340, 63.764],
    ["M6", 84.340, 69.164],
    ["M6", 84.340, 74.564],
    ["M6", 84.340, 79.964],
    ["M6", 84.340, 9.764],
    ["M6", 89.740, 15.164],
    ["M6", 89.740, 20.564],
    ["M6", 89.740, 25.964],
    ["M6", 89.740, 31.364],
    ["M6", 89.740, 36.764],
    ["M6", 89.740, 4.364],
    ["M6", 89.740, 42.164],
    ["M6", 89.740, 47.564],
    ["M6", 89.740, 52.964],
    ["M6", 89.740, 58.364],
    ["M6", 89.740, 63.764],
    ["M6", 89.740, 69.164],
    ["M6", 89.740, 74.564],
    ["M6", 89.740, 79.964],
    ["M6", 89.740, 9.764],
    ["M6", 95.140, 15.164],
    ["M6", 95.140, 20.564],
    ["M6", 95.140, 25.964],
    ["M6", 95.140, 31.364],
    ["M6", 95.140, 36.764],
    ["M6", 95.140, 4.364],
    ["M6", 95.140, 42.164],
    ["M6", 95.140, 47.564],
    ["M6", 95.140, 52.964],
    ["M6", 95.140, 58.364],
    ["M6", 95.140, 63.764],
    ["M6", 95.140, 69.164],
    ["M6", 95.140, 74.564],
    ["M6", 95.140, 79.964],
    ["M6", 95.140, 9.764],
]
sources.VSS = [
    ["M6", 105.300, 14.780],
    ["M6", 105.300, 20.180],
    ["M6", 105.300, 25.580],
    ["M6", 105.300, 3.980],
    ["M6", 105.300, 30.980],
    ["M6", 105.300, 36.380],
    ["M6", 105.300, 41.780],
    ["M6", 105.300, 47.180],
    ["M6", 105.300, 52.580],
    ["M6", 105.300, 57.980],
    ["M6", 105.300, 63.380],
    ["M6", 105.300, 68.780],
    ["M6", 105.300, 74.180],
    ["M6", 105.300, 79.580],
    ["M6", 105.300, 9.380],
    ["M6", 110.700, 14.780],
    ["M6", 110.700, 20.180],
    ["M6", 110.700, 25.580],
    ["M6", 110.700, 3.980],
    ["M6", 110.700, 30.980],
    ["M6", 110.700, 36.380],
    ["M6", 110.700, 41.780],
    ["M6", 110.700, 47.180],
    ["M6", 110.700, 52.580],
    ["M6", 110.700, 57.980],
    ["M6", 110.700, 63.380],
    ["M6", 110.700, 68.780],
    ["M6", 110.700, 74.180],
    ["M6", 110.700, 79.580],
    ["M6", 110.700, 9.380],
    ["M6", 13.500, 14.780],
    ["M6", 13.500, 20.180],
    ["M6", 13.500, 25.580],
    ["M6", 13.500, 3.980],
    ["M6", 13.500, 30.980],
    ["M6", 13.500, 36.380],
    ["M6", 13.500, 41.780],
    ["M6", 13.500, 47.180],
    ["M6", 13.500, 52.580],
    ["M6", 13.500, 57.980],
    ["M6", 13.500, 63.380],
    ["M6", 13.500, 68.780],
    ["M6", 13.500, 74.180],
    ["M6", 13.500, 79.580],
    ["M6", 13.500, 9.380],
    ["M6", 18.900, 14.780],
    ["M6", 18.900, 20.180],
    ["M6", 18.900, 25.580],
    ["M6", 18.900, 3.980],
    ["M6", 18.900, 30.980],
    ["M6", 18.900, 36.380],
    ["M6", 18.900, 41.780],
    ["M6", 18.900, 47.180],
    ["M6", 18.900, 52.580],
    ["M6", 18.900, 57.980],
    ["M6", 18.900, 63.380],
    ["M6", 18.900, 68.780],
    ["M6", 18.900, 74.180],
    ["M6", 18.900, 79.580],
    ["M6", 18.900, 9.380],
    ["M6", 2.700, 14.780],
    ["M6", 2.700, 20.180],
    ["M6", 2.700, 25.580],
    ["M6", 2.700, 3.980],
    ["M6", 2.700, 30.980],
    ["M6", 2.700, 36.380],
    ["M6", 2.700, 41.780],
    ["M6", 2.700, 47.180],
    ["M6", 2.700, 52.580],
    ["M6", 2.700, 57.980],
    ["M6", 2.700, 63.380],
    ["M6", 2.700, 68.780],
    ["M6", 2.700, 74.180],
    ["M6", 2.700, 79.580],
    ["M6", 2.700, 9.380],
    ["M6", 24.300, 14.780],
    ["M6", 24.300, 20.180],
    ["M6", 24.300, 25.580],
    ["M6", 24.300, 3.980],
    ["M6", 24.300, 30.980],
    ["M6", 24.300, 36.380],
    ["M6", 24.300, 41.780],
    ["M6", 24.300, 47.180],
    ["M6", 24.300, 52.580],
    ["M6", 24.300, 57.980],
    ["M6", 24.300, 63.380],
    ["M6", 24.300, 68.780],
    ["M6", 24.300, 74.180],
    ["M6", 24.300, 79.580],
    ["M6", 24.300, 9.380],
    ["M6", 29.700, 14.780],
    ["M6", 29.700, 20.180],
    ["M6", 29.700, 25.580],
    ["M6", 29.700, 3.980],
    ["M6", 29.700, 30.980],
    ["M6", 29.700, 36.380],
    ["M6", 29.700, 41.780],
    ["M6", 29.700, 47.180],
    ["M6", 29.700, 52.580],
    ["M6", 29.700, 57.980],
    ["M6", 29.700, 63.380],
    ["M6", 29.700, 68.780],
    ["M6", 29.700, 74.180],
    ["M6", 29.700, 79.580],
    ["M6", 29.700, 9.380],
    ["M6", 35.100, 14.780],
    ["M6", 35.100, 20.180],
    ["M6", 35.100, 25.580],
    ["M6", 35.100, 3.980],
    ["M6", 35.100, 30.980],
    ["M6", 35.100, 36.380],
    ["M6", 35.100, 41.780],
    ["M6", 35.100, 47.180],
    ["M6", 35.100, 52.580],
    ["M6", 35.100, 57.980],
    ["M6", 35.100, 63.380],
    ["M6", 35.100, 68.780],
    ["M6", 35.100, 74.180],
    ["M6", 35.100, 79.580],
    ["M6", 35.100, 9.380],
    ["M6", 40.500, 14.780],
    ["M6", 40.500, 20.180],
    ["M6", 40.500, 25.580],
    ["M6", 40.500, 3.980],
    ["M6", 40.500, 30.980],
    ["M6", 40.500, 36.380],
    ["M6", 40.500, 41.780],
    ["M6", 40.500, 47.180],
    ["M6", 40.500, 52.580],
    ["M6", 40.500, 57.980],
    ["M6", 40.500, 63.380],
    ["M6", 40.500, 68.780],
    ["M6", 40.500, 74.180],
    ["M6", 40.500, 79.580],
    ["M6", 40.500, 9.380],
    ["M6", 45.900, 14.780],
    ["M6", 45.900, 20.180],
    ["M6", 45.900, 25.580],
    ["M6", 45.900, 3.980],
    ["M6", 45.900, 30.980],
    ["M6", 45.900, 36.380],
    ["M6", 45.900, 41.780],
    ["M6", 45.900, 47.180],
    ["M6", 45.900, 52.580],
    ["M6", 45.900, 57.980],
    ["M6", 45.900, 63.380],
    ["M6", 45.900, 68.780],
    ["M6", 45.900, 74.180],
    ["M6", 45.900, 79.580],
    ["M6", 45.900, 9.380],
    ["M6", 51.300, 14.780],
    ["M6", 51.300, 20.180],
    ["M6", 51.300, 25.580],
    ["M6", 51.300, 3.980],
    ["M6", 51.300, 30.980],
    ["M6", 51.300, 36.380],
    ["M6", 51.300, 41.780],
    ["M6", 51.300, 47.180],
    ["M6", 51.300, 52.580],
    ["M6", 51.300, 57.980],
    ["M6", 51.300, 63.380],
    ["M6", 51.300, 68.780],
    ["M6", 51.300, 74.180],
    ["M6", 51.300, 79.580],
    ["M6", 51.300, 9.380],
    ["M6", 56.700, 14.780],
    ["M6", 56.700, 20.180],
    ["M6", 56.700, 25.580],
    ["M6", 56.700, 3.980],
    ["M6", 56.700, 30.980],
    ["M6", 56.700, 36.380],
    ["M6", 56.700, 41.780],
    ["M6", 56.700, 47.180],
    ["M6", 56.700, 52.580],
    ["M6", 56.700, 57.980],
    ["M6", 56.700, 63.380],
    ["M6", 56.700, 68.780],
    ["M6", 56.700, 74.180],
    ["M6", 56.700, 79.580],
    ["M6", 56.700, 9.380],
    ["M6", 62.100, 14.780],
    ["M6", 62.100, 20.180],
    ["M6", 62.100, 25.580],
    ["M6", 62.100, 3.980],
    ["M6", 62.100, 30.980],
    ["M6", 62.100, 36.380],
    ["M6", 62.100, 41.780],
    ["M6", 62.100, 47.180],
    ["M6", 62.100, 52.580],
    ["M6", 62.100, 57.980],
    ["M6", 62.100, 63.380],
    ["M6", 62.100, 68.780],
    ["M6", 62.100, 74.180],
    ["M6", 62.100, 79.580],
    ["M6", 62.100, 9.380],
    ["M6", 67.500, 14.780],
    ["M6", 67.500, 20.180],
    ["M6", 67.500, 25.580],
    ["M6", 67.500, 3.980],
    ["M6", 67.500, 30.980],
    ["M6", 67.500, 36.380],
    ["M6", 67.500, 41.780],
    ["M6", 67.500, 47.180],
    ["M6", 67.500, 52.580],
    ["M6", 67.500, 57.980],
    ["M6", 67.500, 63.380],
    ["M6", 67.500, 68.780],
    ["M6", 67.500, 74.180],
    ["M6", 67.500, 79.580],
    ["M6", 67.500, 9.380],
    ["M6", 72.900, 14.780],
    ["M6", 72.900, 20.180],
    ["M6", 72.900, 25.580],
    ["M6", 72.900, 3.980],
    ["M6", 72.900, 30.980],
    ["M6", 72.900, 36.380],
    ["M6", 72.900, 41.780],
    ["M6", 72.900, 47.180],
    ["M6", 72.900, 52.580],
    ["M6", 72.900, 57.980],
    ["M6", 72.900, 63.380],
    ["M6", 72.900, 68.780],
    ["M6", 72.900, 74.180],
    ["M6", 72.900, 79.580],
    ["M6", 72.900, 9.380],
    ["M6", 78.300, 14.780],
    ["M6", 78.300, 20.180],
    ["M6", 78.300, 25.580],
    ["M6", 78.300, 3.980],
    ["M6", 78.300, 30.980],
    ["M6", 78.300, 36.380],
    ["M6", 78.300, 41.780],
    ["M6", 78.300, 47.180],
    ["M6", 78.300, 52.580],
    ["M6", 78.300, 57.980],
    ["M6", 78.300, 63.380],
    ["M6", 78.300, 68.780],
    ["M6", 78.300, 74.180],
    ["M6", 78.300, 79.580],
    ["M6", 78.300, 9.380],
    ["M6", 8.100, 14.780],
    ["M6", 8.100, 20.180],
    ["M6", 8.100, 25.580],
    ["M6", 8.100, 3.980],
    ["M6", 8.100, 30.980],
    ["M6", 8.100, 36.380],
    ["M6", 8.100, 41.780],
    ["M6", 8.100, 47.180],
    ["M6", 8.100, 52.580],
    ["M6", 8.100, 57.980],
    ["M6", 8.100, 63.380],
    ["M6", 8.100, 68.780],
    ["M6", 8.100, 74.180],
    ["M6", 8.100, 79.580],
    ["M6", 8.100, 9.380],
    ["M6", 83.700, 14.780],
    ["M6", 83.700, 20.180],
    ["M6", 83.700, 25.580],
    ["M6", 83.700, 3.980],
    ["M6", 83.700, 30.980],
    ["M6", 83.700, 36.380],
    ["M6", 83.700, 41.780],
    ["M6", 83.700, 47.180],
    ["M6", 83.700, 52.580],
    ["M6", 83.700, 57.980],
    ["M6", 83.700, 63.380],
    ["M6", 83.700, 68.780],
    ["M6", 83.700, 74.180],
    ["M6", 83.700, 79.580],
    ["M6", 83.700, 9.380],
    ["M6", 89.100, 14.780],
    ["M6", 89.100, 20.180],
    ["M6", 89.100, 25.580],
    ["M6", 89.100, 3.980],
    ["M6", 89.100, 30.980],
    ["M6", 89.100, 36.380],
    ["M6", 89.100, 41.780],
    ["M6", 89.100, 47.180],
    ["M6", 89.100, 52.580],
    ["M6", 89.100, 57.980],
    ["M6", 89.100, 63.380],
    ["M6", 89.100, 68.780],
    ["M6", 89.100, 74.180],
    ["M6", 89.100, 79.580],
    ["M6", 89.100, 9.380],
    ["M6", 94.500, 14.780],
    ["M6", 94.500, 20.180],
    ["M6", 94.500, 25.580],
    ["M6", 94.500, 3.980],
    ["M6", 94.500, 30.980],
    ["M6", 94.500, 36.380],
    ["M6", 94.500, 41.780],
    ["M6", 94.500, 47.180],
    ["M6", 94.500, 52.580],
    ["M6", 94.500, 57.980],
    ["M6", 94.500, 63.380],
    ["M6", 94.500, 68.780],
    ["M6", 94.500, 74.180],
    ["M6", 94.500, 79.580],
    ["M6", 94.500, 9.380],
    ["M6", 99.900, 14.780],
    ["M6", 99.900, 20.180],
    ["M6", 99.900, 25.580],
    ["M6", 99.900, 3.980],
    ["M6", 99.900, 30.980],
    ["M6", 99.900, 36.380],
    ["M6", 99.900, 41.780],
    ["M6", 99.900, 47.180],
    ["M6", 99.900, 52.580],
    ["M6", 99.900, 57.980],
    ["M6", 99.900, 63.380],
    ["M6", 99.900, 68.780],
    ["M6", 99.900, 74.180],
    ["M6", 99.900, 79.580],
    ["M6", 99.900, 9.380],
]
# End of feed points
