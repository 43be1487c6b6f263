# own checks
# Used together with the Makefile, whose shell settings (bash, pipefail,
# exit on error) every recipe here relies on.
TILE ?= build/te_tile
TOP ?= build/te_top
PYTHON ?= python3
CHECKS := build/checks
CHECK_SECONDS := 7200

.PHONY: own-checks scan-shift-tile scan-shift-top reset-x latency \
	layout-figures-tile layout-figures-top flat-timing flat-timing-ss flat-timing-ff

own-checks: scan-shift-tile scan-shift-top reset-x latency layout-figures-tile layout-figures-top flat-timing

# inputs
# The final databases are the defaults. Any of these can be named on the
# command line, for example TILE_CHECK_DB=build/te_tile/place.odb.
TILE_CHECK_DB ?= $(TILE)/final/final.odb
TOP_CHECK_DB ?= $(TOP)/final/final.odb
TILE_CONGESTION ?= $(TILE)/reports/gather_congestion.rpt
SIGNOFF_OUT ?= build/signoff
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/te_top/layout/final.v
FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/te_tile/layout/final.v

# simulation models
CHECK_MODELS := $(CHECKS)/models
SIM_MODELS := $(CHECK_MODELS)/asap7_cells.v $(CHECK_MODELS)/fakeram7_256x256.v $(CHECK_MODELS)/fakeram_256x64.v

$(SIM_MODELS) &: scripts/kit_models.py
	$(PYTHON) scripts/kit_models.py $(CHECK_MODELS)

# scan shift
scan-shift-tile:
	$(PYTHON) scripts/scan_shift.py te_tile 2 --odb $(TILE_CHECK_DB) --out $(CHECKS)/scan_te_tile \
		--timeout $(CHECK_SECONDS)

# the top's chains 0 to 15 pass through the tiles, so the tile is read too
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py te_top 20 --odb $(TOP_CHECK_DB) --odb $(TILE_CHECK_DB) \
		--out $(CHECKS)/scan_te_top --timeout $(CHECK_SECONDS)

# RTL simulations
# RTL_PATCH names a patch that is applied to a copy of rtl/, to see a check
# fail on a known fault. Each patch gets a folder of its own.
RTL_PATCH ?=
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_DIR := $(CHECKS)/sim_$(if $(RTL_PATCH),$(basename $(notdir $(RTL_PATCH))),rtl)
SIM_SECONDS := 600
RESET_OFFSETS := -3 -1 0 1 3

# $(1) check name, $(2) bench module, $(3) bench file
define sim_compile
rm -rf $(SIM_DIR)/$(1) && mkdir -p $(SIM_DIR)/$(1)
$(if $(RTL_PATCH),cp -r rtl $(SIM_DIR)/$(1)/rtl && patch -s -p1 -d $(SIM_DIR)/$(1) < $(RTL_PATCH))
iverilog -g2012 -o $(SIM_DIR)/$(1)/sim.vvp -s $(2) \
	$(if $(RTL_PATCH),$(addprefix $(SIM_DIR)/$(1)/,$(RTL_FILES)),$(RTL_FILES)) $(3) $(SIM_MODELS) \
	> $(SIM_DIR)/$(1)/compile.log 2>&1 \
	|| { grep -v 'sorry:' $(SIM_DIR)/$(1)/compile.log; echo "CHECK $(1) FAIL: the bench does not compile"; exit 1; }
endef

# A run passes only on its own PASS line, so that a crash, a time-out or a
# missing verdict fails. $(1) check name, $(2) plusargs, $(3) log
define sim_run
status=0; timeout $(SIM_SECONDS) vvp -n $(SIM_DIR)/$(1)/sim.vvp $(2) > $(3) 2>&1 || status=$$?; \
grep -v 'finish called' $(3) || true; \
grep -q '^CHECK $(1) PASS' $(3) || { grep -q '^CHECK $(1) FAIL' $(3) \
	|| echo "CHECK $(1) FAIL: no verdict, vvp status $$status"; exit 1; }
endef

reset-x: $(SIM_MODELS)
	$(call sim_compile,reset_x,reset_x_tb,tb/reset_x_tb.sv)
	@failed=""; \
	for offset in $(RESET_OFFSETS); do \
	  ( $(call sim_run,reset_x,+cfg_offset=$$offset,$(SIM_DIR)/reset_x/run_$$offset.log) ) || failed="$$failed $$offset"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK reset_x FAIL: unknown control outputs at cfg_offset$$failed"; exit 1; fi; \
	echo "CHECK reset_x PASS: no control output X or Z after both resets, cfg_offset $(RESET_OFFSETS)"

latency: $(SIM_MODELS)
	$(call sim_compile,latency,latency_tb,tb/latency_tb.sv)
	@$(call sim_run,latency,,$(SIM_DIR)/latency/run.log)

# layout figures
layout-figures-tile:
	$(PYTHON) scripts/layout_figures.py te_tile --odb $(TILE_CHECK_DB) --congestion $(TILE_CONGESTION) \
		--out $(CHECKS)/layout_te_tile

layout-figures-top:
	$(PYTHON) scripts/layout_figures.py te_top --odb $(TOP_CHECK_DB) --out $(CHECKS)/layout_te_top

# flat timing, one corner per sta session
flat-timing: flat-timing-ss flat-timing-ff

flat-timing-ss: CORNER := SS
flat-timing-ff: CORNER := FF
flat-timing-ss flat-timing-ff:
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; \
	FLAT_CORNER=$(CORNER) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	FLAT_TOP_SPEF=$(SIGNOFF_OUT)/te_top/parasitics/$(CORNER).spef \
	FLAT_TILE_SPEF=$(SIGNOFF_OUT)/te_tile/parasitics/$(CORNER).spef FLAT_OUT=$(CHECKS)/flat_timing \
	timeout $(CHECK_SECONDS) sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$(CORNER).log 2>&1 \
		|| status=$$?; \
	grep -E '^(FIGURE|CHECK)' $(CHECKS)/flat_timing/$(CORNER).log || true; \
	grep -q '^CHECK flat_timing $(CORNER) PASS' $(CHECKS)/flat_timing/$(CORNER).log || { \
	  grep -q '^CHECK flat_timing' $(CHECKS)/flat_timing/$(CORNER).log \
	    || echo "CHECK flat_timing $(CORNER) FAIL: no verdict, sta status $$status"; exit 1; }
