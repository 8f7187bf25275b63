# ------------------------------------------------------------------
# eider_tile.limits.toml   Eider-RS issue-port tile, specification limits
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode. Each leaves the top at least 150 ps of
# its own budget for the wire between the tile pin and the block's port.
[[timing.port]]
name      = "rf_rd_en*"
modes     = ["func"]
output_ns = [0.0, 0.915]

[[timing.port]]
name      = "rf_rd_addr*"
modes     = ["func"]
output_ns = [0.0, 0.915]

[[timing.port]]
name     = "rf_rd_data*"
modes    = ["func"]
input_ns = [0.0, 0.915]

[[timing.port]]
name      = "rf_wr_*"
modes     = ["func"]
output_ns = [0.0, 0.620]

[[timing.port]]
name     = "disp_*"
modes    = ["func"]
input_ns = [0.0, 0.950]

[[timing.port]]
name     = "remote_*"
modes    = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name     = "load_*"
modes    = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name     = "issue_en"
modes    = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name      = "grant_*"
modes     = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name      = "result_data*"
modes     = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name      = "credit"
modes     = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.900]

# Port budgets, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drive and load, every port and mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline at RTL freeze: 52% start utilization (115.56 x 83.16 um)
[[goal]]
figure = "die_area_um2"
max    = 9650
