# hand-off views and their read-back
# Used together with the Makefile, whose shell settings, stamp macro, KIT and
# level variables, and RTL_FILES from the own checks, every recipe here
# relies on.

# The hand-off set is written from the final databases into build/handoff by
# the levels' own views scripts, so build/te_tile/views, which the top's place
# and route reads, is left as it is. The final databases enter through content
# stamps only, and no rule here remakes a stage of either level.
HANDOFF := build/handoff
HANDOFF_OPENROAD := openroad -threads 2 -no_init -exit
HANDOFF_TILE := $(HANDOFF)/te_tile
HANDOFF_TOP := $(HANDOFF)/te_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_SECONDS := 5400

# $(1) level
define handoff_views
$(addprefix $(HANDOFF)/$(1)/,$(1).lef $(1).v $(1)_pg.v $(1).spef \
	$(foreach view,$(HANDOFF_CORNERS),$(1)_$(view).lib $(1)_$(view).sdc $(1)_shift_$(view).sdc))
endef
HANDOFF_TILE_VIEWS := $(call handoff_views,te_tile)
HANDOFF_TOP_VIEWS := $(call handoff_views,te_top)

.PHONY: handoff handoff-views handoff-gds handoff-readback power

handoff: handoff-views handoff-gds handoff-readback

handoff-views: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS)

# $(1) level, $(2) further environment
define write_views
@mkdir -p $(HANDOFF)/logs
for corner in SS TT FF; do \
  VIEWS_DIR=$(HANDOFF)/$(1) $(2) KIT_CORNER=$$corner timeout $(HANDOFF_SECONDS) $(HANDOFF_OPENROAD) \
    flow/$(1)/views.tcl 2>&1 | tee $(HANDOFF)/logs/$(1)_views_$$corner.log; \
done
for corner in SS TT FF; do \
  LEVEL=$(1) VIEWS_DIR=$(HANDOFF)/$(1) $(2) KIT_CORNER=$$corner timeout $(HANDOFF_SECONDS) $(HANDOFF_OPENROAD) \
    flow/handoff/shift_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/$(1)_shift_$$corner.log; \
done
endef

$(HANDOFF_TILE)/views.stamp: FORCE
	$(call stamp,$(TILE)/final/final.odb flow/te_tile/views.tcl flow/handoff/shift_sdc.tcl $(KIT) \
		flow/te_tile/func.sdc flow/te_tile/shift.sdc)

$(HANDOFF_TILE_VIEWS) &: $(HANDOFF_TILE)/views.stamp
	$(call write_views,te_tile,)

$(HANDOFF_TOP)/views.stamp: $(HANDOFF_TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/final/final.odb $(HANDOFF_TILE_VIEWS) flow/te_top/views.tcl flow/handoff/shift_sdc.tcl \
		$(KIT) flow/te_top/func.sdc flow/te_top/shift.sdc)

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_TOP)/views.stamp
	$(call write_views,te_top,TILE_VIEWS_DIR=$(HANDOFF_TILE))

# GDS
# The flow's own streams are taken as they are. The top's must name the tile
# and both SRAMs, which it holds as empty cells.
HANDOFF_GDS := $(HANDOFF_TILE)/te_tile.gds $(HANDOFF_TOP)/te_top.gds

handoff-gds: $(HANDOFF_GDS)

$(HANDOFF_TILE)/gds.stamp: FORCE
	$(call stamp,$(TILE)/final/final.gds)

$(HANDOFF_TILE)/te_tile.gds: $(HANDOFF_TILE)/gds.stamp
	cp $(TILE)/final/final.gds $@.new
	$(PYTHON_EXE) flow/handoff/gds_cells.py $@.new te_tile
	mv $@.new $@

$(HANDOFF_TOP)/gds.stamp: FORCE
	$(call stamp,$(TOP)/final/final.gds)

$(HANDOFF_TOP)/te_top.gds: $(HANDOFF_TOP)/gds.stamp
	cp $(TOP)/final/final.gds $@.new
	$(PYTHON_EXE) flow/handoff/gds_cells.py $@.new te_top te_tile fakeram7_256x256 fakeram_256x64
	mv $@.new $@

# read-back
# HANDOFF_BAD names a case file in tests/cases that spoils one view of a copy
# of the set, so that the read-back can be seen to fail on it.
HANDOFF_BAD ?=
READBACK_VIEWS := $(if $(HANDOFF_BAD),$(HANDOFF)/bad/$(basename $(notdir $(HANDOFF_BAD))),$(HANDOFF_TOP))
READBACK_OUT := $(HANDOFF)/readback/$(notdir $(READBACK_VIEWS))
READBACK_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(HANDOFF_TILE)/te_tile_ss.lib

handoff-readback: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TILE_VIEWS)
	@rm -rf $(READBACK_OUT) && mkdir -p $(READBACK_OUT)
	$(if $(HANDOFF_BAD),$(PYTHON) flow/handoff/spoil_view.py $(HANDOFF_BAD) $(HANDOFF_TOP) $(READBACK_VIEWS))
	@status=0; \
	READBACK_VIEWS=$(READBACK_VIEWS) READBACK_LEVEL=te_top READBACK_SUPPLY_LAYER=M9 READBACK_OUT=$(READBACK_OUT) \
	  timeout $(HANDOFF_SECONDS) $(HANDOFF_OPENROAD) flow/handoff/readback_abstract.tcl \
	  > $(READBACK_OUT)/abstract.log 2>&1 || status=$$?; \
	READBACK_VIEWS=$(READBACK_VIEWS) READBACK_LEVEL=te_top READBACK_OUT=$(READBACK_OUT) \
	  READBACK_LIBERTY="$(READBACK_LIBERTY)" \
	  timeout $(HANDOFF_SECONDS) sta -no_init -exit flow/handoff/readback_netlist.tcl \
	  > $(READBACK_OUT)/netlist.log 2>&1 || status=$$?; \
	grep -hE '^(READBACK|FAIL)' $(READBACK_OUT)/abstract.log $(READBACK_OUT)/netlist.log || true; \
	for part in abstract netlist; do \
	  grep -q "^READBACK te_top $$part PASS" $(READBACK_OUT)/$$part.log || { \
	    grep -q "^READBACK te_top $$part FAIL" $(READBACK_OUT)/$$part.log \
	      || echo "FAIL read-back of the $$part: no verdict, status $$status"; \
	    echo "READBACK te_top FAIL ($(READBACK_VIEWS))"; exit 1; }; \
	done; \
	echo "READBACK te_top PASS ($(READBACK_VIEWS))"

# power
# The throughput workload runs twice in Icarus on the RTL: once for its
# steady window, then with a VCD of the whole block over that window. Each
# corner is a session of its own, for each level.
POWER := $(HANDOFF)/power
POWER_SIM := $(POWER)/sim
POWER_LOGS := $(foreach level,te_tile te_top,$(foreach view,$(HANDOFF_CORNERS),$(POWER)/$(level)_$(view).log))

POWER_MODELS := $(addprefix $(POWER_SIM)/models/,asap7_cells.v fakeram7_256x256.v fakeram_256x64.v)

$(POWER_MODELS) &: scripts/kit_models.py
	$(PYTHON) scripts/kit_models.py $(POWER_SIM)/models

# The bench's one string ternary does not elaborate in Icarus 13, so a copy
# with that operand cast to string is compiled.
$(POWER_SIM)/sim.vvp: $(RTL_FILES) tb/te_top_tb.sv flow/handoff/te_top_tb_icarus.patch \
		flow/handoff/workload_dump.sv $(POWER_MODELS)
	@mkdir -p $(POWER_SIM)
	patch -s -o - tb/te_top_tb.sv < flow/handoff/te_top_tb_icarus.patch > $(POWER_SIM)/te_top_tb.sv
	iverilog -g2012 -o $@ -s te_top_tb -s workload_dump $(RTL_FILES) $(POWER_SIM)/te_top_tb.sv \
		flow/handoff/workload_dump.sv $(POWER_MODELS) > $(POWER_SIM)/compile.log 2>&1 \
		|| { grep -v 'sorry:' $(POWER_SIM)/compile.log; echo "POWER FAIL: the bench does not compile"; exit 1; }

# $(1) log, $(2) plusargs
define power_run
status=0; timeout $(HANDOFF_SECONDS) vvp -n $(POWER_SIM)/sim.vvp +test=workload $(2) > $(1) 2>&1 || status=$$?; \
grep -E '^(FIGURE|BENCH)' $(1) || true; \
grep -q '^BENCH PASS' $(1) || { echo "POWER FAIL: the workload run did not pass, vvp status $$status"; exit 1; }
endef

$(POWER_SIM)/window.txt: $(POWER_SIM)/sim.vvp tests/cases/workload.script.hex tests/cases/workload.expect.hex
	@$(call power_run,$(POWER_SIM)/window.log,)
	grep -E '^FIGURE steady_(from|to)_ns' $(POWER_SIM)/window.log | awk '{print $$3}' | paste -sd' ' > $@.new
	test "$$(wc -w < $@.new)" -eq 2 || { echo "POWER FAIL: no steady window"; exit 1; }
	mv $@.new $@

$(POWER_SIM)/activity.txt $(POWER_SIM)/workload.vcd &: $(POWER_SIM)/window.txt flow/handoff/activity.py
	@read from to < $(POWER_SIM)/window.txt; \
	$(call power_run,$(POWER_SIM)/dump.log,+dump_from_ns=$$from +dump_to_ns=$$to +dump_file=$(POWER_SIM)/full.vcd)
	read from to < $(POWER_SIM)/window.txt; \
	$(PYTHON) flow/handoff/activity.py $(POWER_SIM)/full.vcd --scope te_top_tb/dut --to-ns $$to \
		--trimmed $(POWER_SIM)/workload.vcd --table $(POWER_SIM)/activity.txt
	rm $(POWER_SIM)/full.vcd

# The stamp hashes the activity table and the views, so they are built first.
$(POWER)/inputs.stamp: $(POWER_SIM)/activity.txt $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) FORCE
	$(call stamp,$(TILE)/final/final.odb $(TOP)/final/final.odb $(POWER_SIM)/activity.txt \
		$(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) flow/handoff/power.tcl $(KIT) flow/te_tile/func.sdc flow/te_top/func.sdc)

$(POWER_LOGS) &: $(POWER)/inputs.stamp $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) $(POWER_SIM)/activity.txt
	for level in te_tile te_top; do \
	  for corner in SS TT FF; do \
	    view=$$(echo $$corner | tr A-Z a-z); \
	    LEVEL=$$level KIT_CORNER=$$corner VIEWS_DIR=$(HANDOFF)/$$level TILE_VIEWS_DIR=$(HANDOFF_TILE) \
	      POWER_VCD=$(POWER_SIM)/workload.vcd POWER_ACTIVITY=$(POWER_SIM)/activity.txt \
	      timeout $(HANDOFF_SECONDS) $(HANDOFF_OPENROAD) flow/handoff/power.tcl > $(POWER)/$${level}_$$view.log 2>&1 \
	      || { tail -5 $(POWER)/$${level}_$$view.log; echo "POWER FAIL: $$level at $$corner"; exit 1; }; \
	    grep -E '^(POWER|ACTIVITY|MAPPED)' $(POWER)/$${level}_$$view.log; \
	  done; \
	done

power: $(POWER_LOGS)
	$(PYTHON) flow/handoff/power_table.py --logs $(POWER) --window $(POWER_SIM)/window.txt \
		--tile-odb $(TILE)/final/final.odb --top-odb $(TOP)/final/final.odb \
		--signoff build/signoff/te_top/report.json --csv $(HANDOFF)/power.csv --rst $(HANDOFF)/power.rst
