# ------------------------------------------------------------------
# checks.mk   Eider-RS sign-off runs and own checks of both levels
# ------------------------------------------------------------------
# make signoff from the repository's root rebuilds both levels, runs
# signoff on each and then every own check. Each step keeps its log in
# build/checks/logs, and the target fails at the end if any step failed.
CHECKS         := $(BUILD)/checks
CHECK_LOGS     := $(CHECKS)/logs
CHECK_STATUS   := $(CHECKS)/status.txt
CHECK_CORES    := 2
CHECK_OPENROAD := openroad -threads $(CHECK_CORES) -no_splash -exit
TOP_BUILD      := $(BUILD)/eider_rs

.PHONY: checks check-flat-timing check-scan check-four-state check-targets grid-pages check-ir

# check_step(name, command): runs the command, keeps its log and its
# exit status, and prints its verdict lines
define check_step
	@mkdir -p $(CHECK_LOGS)
	@echo "=== $(1)"
	@start=$$SECONDS; ( $(2) ) > $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
	    echo "$(1) $$status $$((SECONDS - start))" >> $(CHECK_STATUS); \
	    grep -E '^(PASS|FAIL) |^SIGNOFF |passed, .* failed' $(CHECK_LOGS)/$(1).log | tail -n 40; \
	    echo "--- $(1): exit $$status, $$((SECONDS - start)) s"
endef

# ========================= Own checks ==============================
define flat_timing_steps
	$(call check_step,flat_timing,bash scripts/flat_timing.sh)
endef

define scan_steps
	$(call check_step,scan_shift_tile,python3 scripts/scan_shift_sim.py --level tile)
	$(call check_step,scan_shift_top,python3 scripts/scan_shift_sim.py --level top)
	$(call check_step,scan_false_path,env CHECK_TILE_DB=$(BUILD)/eider_tile/final/6_final.odb \
	    CHECK_TOP_DB=$(TOP_BUILD)/final/6_final.odb $(CHECK_OPENROAD) scripts/check_scan_false_path.tcl)
	$(call check_step,scan_false_path_fails,env SCAN_TILE_DB=$(BUILD)/eider_tile/final/6_final.odb \
	    SCAN_TOP_DB=$(TOP_BUILD)/final/6_final.odb SCAN_CASES_OUT=$(CHECKS)/scan_false_path \
	    bash tests/cases/scan_false_path_fails.sh)
endef

define four_state_steps
	$(call check_step,four_state_tile,python3 scripts/four_state_sim.py --level tile)
	$(call check_step,four_state_top,python3 scripts/four_state_sim.py --level top)
endef

define target_steps
	$(call check_step,targets,$(CHECK_OPENROAD) scripts/check_targets.tcl)
	$(call check_step,top_floorplan,env CHECK_DB=$(TOP_BUILD)/final/6_final.odb $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl)
	$(call check_step,eco_unwired,env ECO_NETS_DB=$(TOP_BUILD)/final/6_final.odb ECO_NETS_OUT=$(CHECKS)/eco_unwired \
	    bash tests/cases/eco_unwired_fails.sh)
endef

# The grid check reads the committed description before the pages
# write it again, so a changed grid fails here and shows in the diff.
GRID_TILE_DB      := $(BUILD)/eider_tile/final/6_final.odb
GRID_TOP_DB       := $(TOP_BUILD)/final/6_final.odb
GRID_TILE_SIGNOFF := $(BUILD)/signoff/eider_tile
GRID_TOP_SIGNOFF  := $(BUILD)/signoff/eider_rs
GRID_SOLVES       := $(BUILD)/grid
GRID_SPLIT        := env OPENBLAS_NUM_THREADS=$(CHECK_CORES) OMP_NUM_THREADS=$(CHECK_CORES) python3 scripts/grid_drop.py

# grid_solve(level, net, database, sign-off run, configuration, extra settings)
define grid_solve
	$(call check_step,grid_solve_$(1)_$(2),rm -f $(GRID_SOLVES)/$(1)/$(2)_drop.csv \
	    && env GRID_DB=$(3) GRID_NET=$(2) \
	    GRID_POWER=$(4)/power/instances.tsv GRID_SOURCES=$(5) GRID_OUT=$(GRID_SOLVES)/$(1) $(6) \
	    $(CHECK_OPENROAD) scripts/grid_solve.tcl \
	    && $(GRID_SPLIT) $(GRID_SOLVES)/$(1) $(2) --output $(GRID_SOLVES)/$(1)/$(2)_drop.csv)
endef

define grid_steps
	$(call check_step,grid_check_tile,env CHECK_DB=$(GRID_TILE_DB) $(CHECK_OPENROAD) scripts/check_grid.tcl)
	$(call check_step,grid_check_top,env CHECK_DB=$(GRID_TOP_DB) $(CHECK_OPENROAD) scripts/check_grid.tcl)
	$(call check_step,grid_check_fails,env GRID_TILE_DB=$(GRID_TILE_DB) GRID_TOP_DB=$(GRID_TOP_DB) \
	    GRID_CASES=$(GRID_SOLVES)/cases bash tests/cases/grid_check_fails.sh)
	$(call grid_solve,tile,VDD,$(GRID_TILE_DB),$(GRID_TILE_SIGNOFF),signoff/eider_tile.toml,)
	$(call grid_solve,tile,VSS,$(GRID_TILE_DB),$(GRID_TILE_SIGNOFF),signoff/eider_tile.toml,)
	$(call check_step,grid_drop_fails,env OPENBLAS_NUM_THREADS=$(CHECK_CORES) GRID_SOLVE=$(GRID_SOLVES)/tile \
	    GRID_CASES=$(GRID_SOLVES)/cases bash tests/cases/grid_drop_fails.sh)
	$(call grid_solve,top,VDD,$(GRID_TOP_DB),$(GRID_TOP_SIGNOFF),signoff/eider_rs.toml,GRID_MACRO_POWER=$(GRID_TILE_SIGNOFF)/power/instances.tsv)
	$(call grid_solve,top,VSS,$(GRID_TOP_DB),$(GRID_TOP_SIGNOFF),signoff/eider_rs.toml,GRID_MACRO_POWER=$(GRID_TILE_SIGNOFF)/power/instances.tsv)
	$(call check_step,grid_pages,env GRID_TILE_DB=$(GRID_TILE_DB) GRID_TOP_DB=$(GRID_TOP_DB) \
	    GRID_DROP=$(GRID_SOLVES) $(CHECK_OPENROAD) scripts/grid_pages.tcl)
endef

# Shift power and IR of both levels, then the tile-plus-top budget of
# both modes. Function figures come from the last sign-off of each level.
IR_FUNCTION_TILE ?= $(BUILD)/signoff/eider_tile
IR_FUNCTION_TOP  ?= $(BUILD)/signoff/eider_rs

define ir_steps
	$(call check_step,shift_power_tile,python3 scripts/shift_power.py --level tile --out $(CHECKS)/shift_power_tile)
	$(call check_step,shift_power_top,python3 scripts/shift_power.py --level top --tile-result $(CHECKS)/shift_power_tile/shift_power.json --out $(CHECKS)/shift_power_top)
	$(call check_step,ir_budget,python3 scripts/check_ir_budget.py --tile-function $(IR_FUNCTION_TILE) --top-function $(IR_FUNCTION_TOP) --tile-shift $(CHECKS)/shift_power_tile/shift_power.json --top-shift $(CHECKS)/shift_power_top/shift_power.json --json $(CHECKS)/ir_budget.json)
	$(call check_step,ir_cases,python3 tests/cases/ir_cases.py)
endef

# The verdict of every step recorded since the status was cleared
define check_summary
	@echo
	@awk '{ printf "%-18s %s, %5d s\n", $$1, ($$2 == 0 ? "passed" : "FAILED"), $$3 } \
	    $$2 != 0 { failed++ } END { printf "%d steps, %d failed\n", NR, failed; exit failed > 0 }' $(CHECK_STATUS)
endef

define clear_status
	@mkdir -p $(CHECKS)
	@rm -f $(CHECK_STATUS)
endef

checks:
	$(clear_status)
	$(flat_timing_steps)
	$(scan_steps)
	$(four_state_steps)
	$(target_steps)
	$(grid_steps)
	$(ir_steps)
	$(check_summary)

check-flat-timing:
	$(clear_status)
	$(flat_timing_steps)
	$(check_summary)

check-scan:
	$(clear_status)
	$(scan_steps)
	$(check_summary)

check-four-state:
	$(clear_status)
	$(four_state_steps)
	$(check_summary)

check-targets:
	$(clear_status)
	$(target_steps)
	$(check_summary)

grid-pages:
	$(clear_status)
	$(grid_steps)
	$(check_summary)

check-ir:
	$(clear_status)
	$(ir_steps)
	$(check_summary)

# ========================= Sign-off ================================
# Tile, then the top on the tile's views, then signoff on each level
define signoff_steps
	$(call check_step,tile_build,$(MAKE) --no-print-directory tile-cts-views tile-final tile-views)
	$(call check_step,top_build,$(MAKE) --no-print-directory top-final)
	$(tile_signoff_step)
	$(top_signoff_step)
endef

# A level's step passes only on the verdict SIGNOFF PASS
define tile_signoff_step
	$(call check_step,tile_signoff,bash scripts/signoff_level.sh signoff/eider_tile.toml $(BUILD)/signoff/eider_tile $(CHECK_CORES))
endef

define top_signoff_step
	$(call check_step,top_signoff,bash scripts/signoff_level.sh signoff/eider_rs.toml $(BUILD)/signoff/eider_rs $(CHECK_CORES))
endef

# One level's sign-off run on its present layout, without rebuilding it
.PHONY: signoff-tile signoff-top

signoff-tile:
	$(clear_status)
	$(tile_signoff_step)
	$(check_summary)

signoff-top:
	$(clear_status)
	$(top_signoff_step)
	$(check_summary)
