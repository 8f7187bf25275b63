# ------------------------------------------------------------------
# eider_rs.func.sdc   Top-level constraints, function mode
# ------------------------------------------------------------------
set ::top_mode func
source [file join [file dirname [info script]] eider_rs.sdc]

# ========================= Lock-up latches =========================
# A lock-up latch's Q reaches only the next tile's scan_in, which in
# function mode reaches only a scan input that scan_en deselects, so
# the latch's D is cut here as the tile scan inputs are.
# scripts/check_scan_false_path.tcl proves both on the layout.
set_false_path -to [get_pins {g_lockup[*].g_chain[*].u_lockup/u_latch/D}]
