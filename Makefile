SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
# thread counts are fixed per level, so that runs repeat exactly
TILE_THREADS := 12
TOP_THREADS := 6
TOP_ROUTE_THREADS := 14
OPENROAD = openroad -threads $(THREADS) -no_init -exit
GUI = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -gui
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE := build/te_tile
TOP := build/te_top
KIT := flow/scripts/kit.tcl
FLOORPLAN_SCRIPTS := $(KIT) flow/scripts/checks.tcl flow/scripts/pins.tcl flow/scripts/scan.tcl
PLACE_SCRIPTS := $(KIT) flow/scripts/checks.tcl flow/scripts/scan.tcl flow/scripts/reports.tcl
CTS_SCRIPTS := flow/scripts/corners.tcl flow/scripts/checks.tcl flow/scripts/reports.tcl
ROUTE_SCRIPTS := flow/scripts/corners.tcl flow/scripts/reports.tcl
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: all check ci-tile check-tile check-top signoff signoff-tile signoff-top pictures \
	tile-synth tile-floorplan tile-place tile-route tile-congestion tile-abstract \
	top-synth top-floorplan top-place top-cts top-repair top-route top-congestion top-detail top-eco top-eco2 top-eco3 top-final top-views
.PHONY: FORCE
.DELETE_ON_ERROR:

all: tile-congestion tile-final tile-views check-tile top-congestion top-final check-top signoff/te_top.bumps.toml

ci-tile: tile-place check-tile

# content stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when
# that changes. Stages depend on stamps, never on the inputs' own dates, so a
# fresh checkout rebuilds nothing that is already up to date.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The layout pictures are kept small enough to commit with the run records.
define small_pictures
for view in placement congestion; do \
  convert $(1).$$view.png -resize 480x -colors 32 png8:$(1).$$view.small.png; \
done
endef

# GDS
# The layer map names LEF files relative to the DEF's folder, so the run-time
# layer map is generated beside each DEF. Arguments: folder, design, GDS
# files, further LEF files, cells that may stay empty.
define stream
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	--lef-files $(CELL_LEF) $(4) --reference-dir $(1) \
	--map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)
GDS_ALLOW_EMPTY='$(5)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	-rd in_files="$(3)" -rd seal_file="" -rd out_file=$(1)/final.gds \
	-rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/stream.log
endef

# te_tile
$(TILE)/%: THREADS := $(TILE_THREADS)
tile-%: THREADS := $(TILE_THREADS)
TILE_RTL := rtl/te_pkg.sv $(sort $(wildcard rtl/te_tile*.sv)) rtl/te_clock_gate.sv
TILE_FLOW := flow/te_tile/settings.tcl flow/te_tile/func.sdc
TILE_VIEWS := $(addprefix $(TILE)/views/,te_tile.lef te_tile.v te_tile.spef \
	te_tile_ss.lib te_tile_tt.lib te_tile_ff.lib te_tile_ss.sdc te_tile_tt.sdc te_tile_ff.sdc)

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-route: $(TILE)/route.odb
tile-congestion: $(TILE)/reports/gather_congestion.rpt
tile-abstract: $(TILE)/te_tile.lef
tile-cts: $(TILE)/cts.odb
tile-detail: $(TILE)/detail.odb
tile-final: $(TILE)/final/final.gds
tile-views: $(TILE_VIEWS)

$(TILE)/synth.stamp: FORCE
	$(call stamp,$(TILE_RTL) flow/te_tile/config.mk flow/te_tile/func.sdc)

$(TILE)/synth.v: $(TILE)/synth.stamp
	@mkdir -p $(TILE)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/te_tile/config.mk \
		WORK_HOME=$(CURDIR)/$(TILE)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
		clean_synth synth 2>&1 | tee $(TILE)/logs/synth.log
	cp $(TILE)/orfs/results/asap7/te_tile/base/1_2_yosys.v $@
	cp $(TILE)/orfs/reports/asap7/te_tile/base/synth_stat.txt $(TILE)/synth_stat.txt

$(TILE)/floorplan.stamp: $(TILE)/synth.v FORCE
	$(call stamp,$(TILE)/synth.v flow/te_tile/floorplan.tcl $(FLOORPLAN_SCRIPTS) $(TILE_FLOW))

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	@mkdir -p $(TILE)/logs
	$(OPENROAD) flow/te_tile/floorplan.tcl 2>&1 | tee $(TILE)/logs/floorplan.log

$(TILE)/place.stamp: $(TILE)/floorplan.odb FORCE
	$(call stamp,$(TILE)/floorplan.odb flow/te_tile/place.tcl $(PLACE_SCRIPTS) $(TILE_FLOW))

$(TILE)/place.odb: $(TILE)/place.stamp
	$(OPENROAD) flow/te_tile/place.tcl 2>&1 | tee $(TILE)/logs/place.log

$(TILE)/cts.stamp: $(TILE)/place.odb FORCE
	$(call stamp,$(TILE)/place.odb flow/te_tile/cts.tcl $(CTS_SCRIPTS) $(TILE_FLOW))

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(OPENROAD) flow/te_tile/cts.tcl 2>&1 | tee $(TILE)/logs/cts.log

$(TILE)/route.stamp: $(TILE)/cts.odb FORCE
	$(call stamp,$(TILE)/cts.odb flow/te_tile/route.tcl $(ROUTE_SCRIPTS) $(TILE_FLOW))

$(TILE)/route.odb: $(TILE)/route.stamp
	$(OPENROAD) flow/te_tile/route.tcl 2>&1 | tee $(TILE)/logs/route.log

$(TILE)/congestion.stamp: $(TILE)/route.odb FORCE
	$(call stamp,$(TILE)/route.odb flow/te_tile/congestion.tcl flow/scripts/reports.tcl)

$(TILE)/reports/gather_congestion.rpt: $(TILE)/congestion.stamp
	$(GUI) flow/te_tile/congestion.tcl 2>&1 | tee $(TILE)/logs/congestion.log
	$(call small_pictures,$(TILE)/reports/te_tile)

$(TILE)/detail.stamp: $(TILE)/route.odb FORCE
	$(call stamp,$(TILE)/route.odb flow/te_tile/detail.tcl $(KIT) flow/te_tile/settings.tcl)

$(TILE)/detail.odb: $(TILE)/detail.stamp
	$(OPENROAD) flow/te_tile/detail.tcl 2>&1 | tee $(TILE)/logs/detail.log

$(TILE)/eco.stamp: $(TILE)/detail.odb FORCE
	$(call stamp,$(TILE)/detail.odb flow/te_tile/eco_find.tcl flow/te_tile/eco.tcl $(CTS_SCRIPTS) $(KIT) $(TILE_FLOW))

$(TILE)/eco.odb: $(TILE)/eco.stamp
	$(OPENROAD) flow/te_tile/eco_find.tcl 2>&1 | tee $(TILE)/logs/eco_find.log
	$(OPENROAD) flow/te_tile/eco.tcl 2>&1 | tee $(TILE)/logs/eco.log

$(TILE)/final.stamp: $(TILE)/eco.odb FORCE
	$(call stamp,$(TILE)/eco.odb flow/te_tile/final.tcl $(KIT) flow/scripts/checks.tcl flow/scripts/reports.tcl)

$(TILE)/final/final.odb $(TILE)/final/final.def $(TILE)/final/final.v &: $(TILE)/final.stamp
	$(OPENROAD) flow/te_tile/final.tcl 2>&1 | tee $(TILE)/logs/final.log

# The stream carries its date, so the tile's GDS is written again only when
# the final stage's inputs change (its stamp), not when the DEF is merely
# newer: in run top-final-8 a stream from the same database gave a new
# file, which no passing run of the tile had judged (the top's levels
# check).
$(TILE)/final/final.gds: $(TILE)/final.stamp | $(TILE)/final/final.def
	$(call stream,$(TILE)/final,te_tile,$(CELL_GDS))

# hand-off views, one corner a session
$(TILE)/views.stamp: $(TILE)/final/final.odb FORCE
	$(call stamp,$(TILE)/final/final.odb flow/te_tile/views.tcl $(KIT) $(TILE_FLOW))

$(TILE_VIEWS) &: $(TILE)/views.stamp
	for corner in SS TT FF; do \
	  KIT_CORNER=$$corner $(OPENROAD) flow/te_tile/views.tcl 2>&1 | tee $(TILE)/logs/views_$$corner.log; \
	done

$(TILE)/abstract.stamp: $(TILE)/place.odb FORCE
	$(call stamp,$(TILE)/place.odb flow/te_tile/abstract.tcl $(KIT) $(TILE_FLOW))

$(TILE)/te_tile.lef $(TILE)/te_tile_slow.lib $(TILE)/te_tile_fast.lib &: $(TILE)/abstract.stamp
	KIT_CORNER=SS $(OPENROAD) flow/te_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract_slow.log
	KIT_CORNER=FF $(OPENROAD) flow/te_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract_fast.log

check-tile: $(TILE)/place.odb
	$(PYTHON) scripts/check_floorplan.py te_tile $(TILE)/place.def $(TILE)/synth.v

# te_top
$(TOP)/%: THREADS := $(TOP_THREADS)
top-%: THREADS := $(TOP_THREADS)
TOP_FLOW := flow/te_top/settings.tcl flow/te_top/func.sdc
TOP_VIEWS := $(addprefix $(TOP)/views/,te_top.lef te_top.v te_top.spef \
	te_top_ss.lib te_top_tt.lib te_top_ff.lib te_top_ss.sdc te_top_tt.sdc te_top_ff.sdc)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-route: $(TOP)/route.odb
top-congestion: $(TOP)/reports/channel_congestion.rpt
top-cts: $(TOP)/cts.odb
top-repair: $(TOP)/repaired.odb
top-detail: $(TOP)/detail.odb
top-eco: $(TOP)/eco.odb
top-eco2: $(TOP)/eco2.odb
top-eco3: $(TOP)/eco3.odb
top-final: $(TOP)/final/final.gds
top-views: $(TOP_VIEWS)

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) flow/te_top/config.mk flow/te_top/canonicalize.tcl flow/te_top/func.sdc)

# The netlist is taken before ORFS loads it into a database, which would need
# the tile's abstract.
$(TOP)/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/te_top/config.mk \
		WORK_HOME=$(CURDIR)/$(TOP)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
		clean_synth $(CURDIR)/$(TOP)/orfs/results/asap7/te_top/base/1_2_yosys.v 2>&1 | tee $(TOP)/logs/synth.log
	cp $(TOP)/orfs/results/asap7/te_top/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/te_top/base/synth_stat.txt $(TOP)/synth_stat.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TILE)/views/te_tile.lef $(TILE)/te_tile_slow.lib FORCE
	$(call stamp,$(TOP)/synth.v $(TILE)/views/te_tile.lef $(TILE)/te_tile_slow.lib flow/te_top/floorplan.tcl $(FLOORPLAN_SCRIPTS) $(TOP_FLOW))

$(TOP)/floorplan.odb $(TOP)/bumps.toml &: $(TOP)/floorplan.stamp
	@mkdir -p $(TOP)/logs
	$(OPENROAD) flow/te_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/floorplan.log

$(TOP)/global.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb flow/te_top/global_place.tcl $(KIT) $(TOP_FLOW))

$(TOP)/global.odb: $(TOP)/global.stamp
	$(OPENROAD) flow/te_top/global_place.tcl 2>&1 | tee $(TOP)/logs/global_place.log

$(TOP)/place.stamp: $(TOP)/global.odb FORCE
	$(call stamp,$(TOP)/global.odb flow/te_top/place.tcl $(PLACE_SCRIPTS) $(TOP_FLOW))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(OPENROAD) flow/te_top/place.tcl 2>&1 | tee $(TOP)/logs/place.log

$(TOP)/cts.stamp: $(TOP)/place.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/place.odb $(TILE_VIEWS) flow/te_top/cts.tcl flow/te_top/clock_trunk.tcl $(CTS_SCRIPTS) $(TOP_FLOW))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(OPENROAD) flow/te_top/cts.tcl 2>&1 | tee $(TOP)/logs/cts.log

# repair on the parasitics of a first global route, then a route afresh
$(TOP)/repair.stamp: $(TOP)/cts.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/cts.odb $(TILE_VIEWS) flow/te_top/repair.tcl $(ROUTE_SCRIPTS) $(TOP_FLOW))

$(TOP)/repaired.odb $(TOP)/route.odb $(TOP)/detail.odb: THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/repaired.odb: $(TOP)/repair.stamp
	$(OPENROAD) flow/te_top/repair.tcl 2>&1 | tee $(TOP)/logs/repair.log

$(TOP)/route.stamp: $(TOP)/repaired.odb FORCE
	$(call stamp,$(TOP)/repaired.odb flow/te_top/route.tcl $(ROUTE_SCRIPTS) $(TOP_FLOW))

$(TOP)/route.odb: $(TOP)/route.stamp
	$(OPENROAD) flow/te_top/route.tcl 2>&1 | tee $(TOP)/logs/route.log

$(TOP)/congestion.stamp: $(TOP)/route.odb FORCE
	$(call stamp,$(TOP)/route.odb flow/te_top/congestion.tcl flow/te_top/settings.tcl flow/scripts/reports.tcl)

$(TOP)/reports/channel_congestion.rpt: $(TOP)/congestion.stamp
	$(GUI) flow/te_top/congestion.tcl 2>&1 | tee $(TOP)/logs/congestion.log
	$(call small_pictures,$(TOP)/reports/te_top)

$(TOP)/detail.stamp: $(TOP)/route.odb FORCE
	$(call stamp,$(TOP)/route.odb flow/te_top/detail.tcl $(KIT) flow/te_top/settings.tcl)

$(TOP)/detail.odb: $(TOP)/detail.stamp
	$(OPENROAD) flow/te_top/detail.tcl 2>&1 | tee $(TOP)/logs/detail.log

# timing, slew and clock repair on the extracted route, then a new detailed
# route of every net from the guides
$(TOP)/eco.stamp: $(TOP)/detail.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/detail.odb $(TILE_VIEWS) flow/te_top/eco_extract.tcl flow/te_top/eco.tcl flow/te_top/eco_port_skew.tcl flow/te_top/eco_stripe_ends.tcl $(ROUTE_SCRIPTS) $(KIT) $(TOP_FLOW))

$(TOP)/eco.odb: THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(OPENROAD) flow/te_top/eco_extract.tcl 2>&1 | tee $(TOP)/logs/eco_extract.log
	$(OPENROAD) flow/te_top/eco.tcl 2>&1 | tee $(TOP)/logs/eco.log

# a second round on the first's extracted route: names, drive, slew,
# capacitance and hold, then every net routed again from the guides
$(TOP)/eco2.stamp: $(TOP)/eco.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/eco.odb $(TILE_VIEWS) flow/te_top/eco2_extract.tcl flow/te_top/eco2.tcl flow/te_top/eco_port_skew.tcl flow/te_top/eco_tile_guides.tcl $(ROUTE_SCRIPTS) $(KIT) $(TOP_FLOW))

$(TOP)/eco2.odb: THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/eco2.odb: $(TOP)/eco2.stamp
	$(OPENROAD) flow/te_top/eco2_extract.tcl 2>&1 | tee $(TOP)/logs/eco2_extract.log
	$(OPENROAD) flow/te_top/eco2.tcl 2>&1 | tee $(TOP)/logs/eco2.log

# a third round on the second's extracted route: a repeater on each net
# whose routed length breaks the slew limit, and the nets of the second
# round's router markers routed again, every other wire kept. The route
# (eco3_route.tcl) runs one attempt a process: an attempt that stops on
# DRT-1231 (status 2) is followed by one with the wires around that pin
# taken up too; after a fourth such stop, or an incremental route that ends
# with markers (status 3), every net is routed again from the guides once.
$(TOP)/eco3.stamp: $(TOP)/eco2.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/eco2.odb $(TOP)/reports/eco2_drc.rpt $(TILE_VIEWS) flow/te_top/eco3_extract.tcl flow/te_top/eco3.tcl flow/te_top/eco3_route.tcl flow/te_top/eco3_nets_around.tcl flow/te_top/eco_tile_guides.tcl $(ROUTE_SCRIPTS) $(KIT) $(TOP_FLOW))

$(TOP)/eco3.odb: THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/eco3.odb: $(TOP)/eco3.stamp
	$(OPENROAD) flow/te_top/eco3_extract.tcl 2>&1 | tee $(TOP)/logs/eco3_extract.log
	$(OPENROAD) flow/te_top/eco3.tcl 2>&1 | tee $(TOP)/logs/eco3.log
	rm -f $(TOP)/eco3_retry_pins.txt $(TOP)/logs/eco3_route*.log
	attempt=0; full=0; \
	while :; do \
	  attempt=$$((attempt + 1)); status=0; \
	  ECO3_RETRY_PINS=$(TOP)/eco3_retry_pins.txt ECO3_FULL_ROUTE=$$full \
	  ECO3_ROUTE_LOG=$(TOP)/logs/eco3_route_drt.$$attempt.log \
	    $(OPENROAD) flow/te_top/eco3_route.tcl 2>&1 | tee $(TOP)/logs/eco3_route.$$attempt.log || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$full -eq 1 ] || { [ $$status -ne 2 ] && [ $$status -ne 3 ]; }; then \
	    echo "eco3 route: attempt $$attempt failed with status $$status"; exit 1; \
	  fi; \
	  if [ $$status -eq 3 ] || [ $$attempt -ge 4 ]; then full=1; fi; \
	done

# the clock-pin stage, on the third stage's extracted route: a register
# whose clock pin hangs on a clock trunk over the clock-pin slew limit is
# moved to the nearest leaf net, and the nets are routed again, every other
# wire kept (eco_route.tcl, one attempt a process, as for the third stage)
$(TOP)/eco_clock.stamp: $(TOP)/eco3.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/eco3.odb $(TILE_VIEWS) flow/te_top/eco_check_extract.tcl flow/te_top/eco_clock.tcl flow/te_top/eco_route.tcl flow/te_top/eco3_nets_around.tcl flow/te_top/eco_tile_guides.tcl $(ROUTE_SCRIPTS) $(KIT) $(TOP_FLOW))

$(TOP)/eco_clock.odb: THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/eco_clock.odb: $(TOP)/eco_clock.stamp
	rm -f $@ $(TOP)/eco_clock_retry_pins.txt $(TOP)/logs/eco_clock_route*.log
	ECO_DB=$(TOP)/eco3.odb ECO_SPEF=$(TOP)/eco_clock.spef $(OPENROAD) flow/te_top/eco_check_extract.tcl \
		2>&1 | tee $(TOP)/logs/eco_clock_extract.log
	$(OPENROAD) flow/te_top/eco_clock.tcl 2>&1 | tee $(TOP)/logs/eco_clock.log
	test -f $@ || { attempt=0; full=0; \
	while :; do \
	  attempt=$$((attempt + 1)); status=0; \
	  ECO_ROUTE_IN=$(TOP)/eco_clock_placed.odb ECO_ROUTE_OUT=$@ ECO_ROUTE_DRC=$(TOP)/reports/eco_clock_drc.rpt \
	  ECO_RETRY_PINS=$(TOP)/eco_clock_retry_pins.txt ECO_FULL_ROUTE=$$full \
	  ECO_ROUTE_LOG=$(TOP)/logs/eco_clock_route_drt.$$attempt.log \
	    $(OPENROAD) flow/te_top/eco_route.tcl 2>&1 | tee $(TOP)/logs/eco_clock_route.$$attempt.log || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$full -eq 1 ] || { [ $$status -ne 2 ] && [ $$status -ne 3 ]; }; then \
	    echo "eco_clock route: attempt $$attempt failed with status $$status"; exit 1; \
	  fi; \
	  if [ $$status -eq 3 ] || [ $$attempt -ge 4 ]; then full=1; fi; \
	done; }

# The ECO stages run between the detailed route and fill: TOP_ECO=4 (the
# default) all three and the clock-pin stage, TOP_ECO=3 the three, TOP_ECO=2
# the first two, TOP_ECO=1 the first, TOP_ECO=0 none. On the routed
# database of run top-final-5 the first stage's incremental route stopped
# with DRT-1231, so it routes every net again from the guides; with the
# repair's slew and capacitance margins at 2% that route converged to 5
# violations after round 24, against 55 after the detail stage's round 16
# (run top-final-7). With 10% margins it did not converge (run
# top-final-6). The second stage mends what the first one's route left
# (names, hold, slew); its route with the other wires kept did not
# converge (run top-final-7), its route of every net did (run top-final-8).
# The third stage (TOP_ECO=3) puts repeaters on the 8 nets
# over the slew limit in that run and routes 194 nets again with every
# other wire kept: in its own timer no slew is left and setup and hold are
# unchanged, and its route converged to 10 violations in the same halo as
# the second's 9 (run top-final-9). Release 1.0 was cut at TOP_ECO=2.
# The second and third stages redraw the guides that their incremental
# global route laid over a tile that a net does not connect
# (eco_tile_guides.tcl, run top-final-12), and the third redraws over their
# own pins the guides of nets that an earlier stage's incremental global
# route sent round a tile (run top-final-15).
# A fourth stage ran at commits 2c94ba6 and a9872bf (run top-final-11) and
# built no database; its scripts are in flow/te_top/retired.
TOP_ECO ?= 4
TOP_FINAL_INPUT := $(if $(filter 4,$(TOP_ECO)),$(TOP)/eco_clock.odb,$(if $(filter 3,$(TOP_ECO)),$(TOP)/eco3.odb,$(if $(filter 2,$(TOP_ECO)),$(TOP)/eco2.odb,$(if $(filter 1,$(TOP_ECO)),$(TOP)/eco.odb,$(TOP)/detail.odb))))

# the ECO stages' own timer on a stage's routed database, extracted again:
# make top-eco-check ECO_STAGE=eco3 (setup, hold, slew and capacitance)
ECO_STAGE ?= $(if $(filter 4,$(TOP_ECO)),eco_clock,eco$(TOP_ECO))
.PHONY: top-eco-check
top-eco-check: $(TOP)/$(ECO_STAGE).odb
	@mkdir -p $(TOP)/check
	ECO_DB=$< ECO_SPEF=$(TOP)/check/$(ECO_STAGE)_route.spef $(OPENROAD) flow/te_top/eco_check_extract.tcl \
		2>&1 | tee $(TOP)/logs/$(ECO_STAGE)_check_extract.log
	ECO_DB=$< ECO_SPEF=$(TOP)/check/$(ECO_STAGE)_route.spef $(OPENROAD) flow/te_top/eco_check.tcl \
		2>&1 | tee $(TOP)/logs/$(ECO_STAGE)_check.log | grep -E '^ECO_CHECK|VIOLATED'

$(TOP)/final.stamp: $(TOP_FINAL_INPUT) FORCE
	$(call stamp,$(TOP_FINAL_INPUT) flow/te_top/final.tcl $(KIT) flow/scripts/checks.tcl flow/scripts/reports.tcl)

$(TOP)/final/final.odb $(TOP)/final/final.def $(TOP)/final/final.v &: $(TOP)/final.stamp
	FINAL_INPUT=$(TOP_FINAL_INPUT) $(OPENROAD) flow/te_top/final.tcl 2>&1 | tee $(TOP)/logs/final.log

# The SRAM views have no layout, so their cells stay empty in the GDS.
$(TOP)/final/final.gds: $(TOP)/final/final.def $(TILE)/final/final.gds $(TILE)/views/te_tile.lef
	$(call stream,$(TOP)/final,te_top,$(CELL_GDS) $(CURDIR)/$(TILE)/final/final.gds,\
		$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
		$(CURDIR)/$(TILE)/views/te_tile.lef,fakeram.*)

# hand-off views, one corner a session
$(TOP)/views.stamp: $(TOP)/final/final.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/final/final.odb $(TILE_VIEWS) flow/te_top/views.tcl $(KIT) $(TOP_FLOW))

$(TOP_VIEWS) &: $(TOP)/views.stamp
	for corner in SS TT FF; do \
	  KIT_CORNER=$$corner $(OPENROAD) flow/te_top/views.tcl 2>&1 | tee $(TOP)/logs/views_$$corner.log; \
	done

check-top: $(TOP)/place.odb
	$(PYTHON) scripts/check_floorplan.py te_top $(TOP)/place.def $(TOP)/synth.v

# sign-off
# Every level from its committed sources to GDS, then the sign-off command
# and the project's own checks. A level's run is judged before the top's.
signoff: signoff-tile signoff-top

# further flags of both sign-off runs, for example --release for the release
# bars, or --record to write the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-tile: tile-final tile-views tile-congestion
	signoff run signoff/te_tile.toml $(SIGNOFF_FLAGS) --out build/signoff/te_tile 2>&1 | tee build/signoff_te_tile.log
	$(MAKE) scan-shift-tile layout-figures-tile reset-x latency

# The top's sign-off reads the committed bump sites, which must be those of
# the floorplan that was built.
signoff-top: signoff-tile top-final
	cmp $(TOP)/bumps.toml signoff/te_top.bumps.toml
	signoff run signoff/te_top.toml $(SIGNOFF_FLAGS) --out build/signoff/te_top 2>&1 | tee build/signoff_te_top.log
	$(MAKE) scan-shift-top layout-figures-top flat-timing

# layout pictures of the final databases, small enough to commit
pictures: $(TILE)/final/final.odb $(TOP)/final/final.odb
	for level in te_tile te_top; do \
	  PICTURE_DB=build/$$level/final/final.odb PICTURE_OUT=build/$$level/reports/final.png \
	    $(GUI) flow/scripts/picture.tcl 2>&1 | tee build/$$level/logs/picture.log; \
	  convert build/$$level/reports/final.png -resize 480x -colors 64 png8:build/$$level/reports/final.small.png; \
	done

# bump sites, generated by the top floorplan
signoff/te_top.bumps.toml: $(TOP)/bumps.toml
	cp $< $@

include scripts/checks.mk
include scripts/handoff.mk
include scripts/integration.mk

# the test command: model, cases, bench and mutants at both levels, the tile
# through global placement with its floorplan check, and the early checks
check:
	scripts/ci.sh
