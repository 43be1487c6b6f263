# figures of the integration notes
# Used together with the Makefile, whose shell settings (bash, pipefail,
# exit on error) every recipe here relies on. The tables are written under
# build/integration, and integration-doc copies them into doc/integration/.
TILE ?= build/te_tile
TOP ?= build/te_top
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff
INTEGRATION := build/integration
INTEGRATION_SECONDS := 3600
INTEGRATION_OPENROAD := timeout $(INTEGRATION_SECONDS) openroad -threads 2 -no_init -exit

.PHONY: integration-figures integration-doc

# inputs
# The run names go into every table beside the database's digest, so they
# must be given again whenever a final database is replaced, for example
# make integration-figures TOP_RUN=top-final-4.
TOP_RUN ?= top-final-3
TILE_RUN ?= tile-final-4
TOP_FINAL_DB ?= $(TOP)/final/final.odb
TILE_FINAL_DB ?= $(TILE)/final/final.odb
TOP_FINAL_DEF ?= $(TOP)/final/final.def
TILE_FINAL_DEF ?= $(TILE)/final/final.def
TOP_FINAL_NETLIST ?= $(TOP)/final/final.v
TILE_FINAL_NETLIST ?= $(TILE)/final/final.v
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/te_top
TILE_SIGNOFF ?= $(SIGNOFF_OUT)/te_tile

# The hand-off SPEF is used while it is newer than its database, and
# otherwise the database is extracted again here.
fresher = $(if $(shell test $(1) -nt $(2) && echo yes),$(1),$(3))
TOP_FIGURES_SPEF ?= $(call fresher,$(TOP)/views/te_top.spef,$(TOP_FINAL_DB),$(INTEGRATION)/te_top.spef)
TILE_FIGURES_SPEF ?= $(call fresher,$(TILE)/views/te_tile.spef,$(TILE_FINAL_DB),$(INTEGRATION)/te_tile.spef)

INTEGRATION_TABLES := $(addprefix $(INTEGRATION)/,pins.rst budgets.rst clocks.rst scan.rst power.rst)

integration-figures: $(INTEGRATION_TABLES)

integration-doc: $(INTEGRATION_TABLES)
	@mkdir -p doc/integration
	cp $^ doc/integration/

# content stamps
# The final databases, netlists, DEFs and views are targets of the level
# flows, so they are never named as prerequisites here, where make would
# try to bring them up to date. Their stamps stand in for them.
$(INTEGRATION)/top.stamp: FORCE
	$(call stamp,$(TOP_FINAL_DB) $(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) $(TILE)/views/te_tile_ss.lib $(TILE)/views/te_tile_ff.lib)

$(INTEGRATION)/tile.stamp: FORCE
	$(call stamp,$(TILE_FINAL_DB) $(TILE_FINAL_DEF) $(TILE_FINAL_NETLIST))

$(INTEGRATION)/top_spef.stamp: $(filter $(INTEGRATION)/%,$(TOP_FIGURES_SPEF)) FORCE
	$(call stamp,$(TOP_FIGURES_SPEF))

$(INTEGRATION)/tile_spef.stamp: $(filter $(INTEGRATION)/%,$(TILE_FIGURES_SPEF)) FORCE
	$(call stamp,$(TILE_FIGURES_SPEF))

# The bump sites are a target of the Makefile too, copied from the top's
# floorplan, which the stamp must never bring up to date.
$(INTEGRATION)/signoff.stamp: FORCE
	$(call stamp,$(TOP_SIGNOFF)/report.json $(TILE_SIGNOFF)/report.json signoff/te_top.bumps.toml)

# $(1) script, $(2) log, $(3) the session's settings
define session
@mkdir -p $(INTEGRATION)/logs
@echo "$(1): $(2), log in $(INTEGRATION)/logs/$(2).log"
@status=0; env $(3) $(INTEGRATION_OPENROAD) $(1) > $(INTEGRATION)/logs/$(2).log 2>&1 || status=$$?; \
if [ $$status -ne 0 ]; then tail -n 5 $(INTEGRATION)/logs/$(2).log; \
  echo "CHECK integration $(2) FAIL: openroad status $$status"; exit 1; fi
endef

# parasitics
$(INTEGRATION)/te_top.spef: $(INTEGRATION)/top.stamp flow/integration/extract.tcl
	$(call session,flow/integration/extract.tcl,extract_te_top,INTEGRATION_DB=$(TOP_FINAL_DB) INTEGRATION_SPEF=$@)

$(INTEGRATION)/te_tile.spef: $(INTEGRATION)/tile.stamp flow/integration/extract.tcl
	$(call session,flow/integration/extract.tcl,extract_te_tile,INTEGRATION_DB=$(TILE_FINAL_DB) INTEGRATION_SPEF=$@)

# pin map
$(INTEGRATION)/pins.rst: $(INTEGRATION)/top.stamp $(INTEGRATION)/tile.stamp flow/integration/pins.py flow/integration/common.py
	$(PYTHON) flow/integration/pins.py --top $(TOP_FINAL_DEF) $(TOP_FINAL_DB) $(TOP_RUN) \
		--tile $(TILE_FINAL_DEF) $(TILE_FINAL_DB) $(TILE_RUN) --out $@

# port budgets, read from the SDCs in plain tclsh
$(INTEGRATION)/budgets.txt: flow/te_top/func.sdc flow/te_top/shift.sdc flow/te_tile/func.sdc flow/te_tile/shift.sdc \
		flow/integration/budgets.tcl
	@mkdir -p $(INTEGRATION)
	tclsh flow/integration/budgets.tcl $@ $(foreach level,te_top te_tile,$(foreach mode,func shift,\
		$(level):$(mode):flow/$(level)/$(mode).sdc))

$(INTEGRATION)/budgets.rst: $(INTEGRATION)/budgets.txt flow/integration/budgets.py flow/integration/common.py
	$(PYTHON) flow/integration/budgets.py $< --out $@

# clock arrivals, one corner a session
TOP_SESSION := $(INTEGRATION)/top.stamp $(INTEGRATION)/top_spef.stamp flow/integration/load.tcl flow/scripts/kit.tcl
TILE_SESSION := $(INTEGRATION)/tile.stamp $(INTEGRATION)/tile_spef.stamp flow/integration/load.tcl flow/scripts/kit.tcl

$(INTEGRATION)/clocks_te_top_%.txt: $(TOP_SESSION) flow/integration/clocks.tcl flow/te_top/func.sdc
	$(call session,flow/integration/clocks.tcl,clocks_te_top_$*,INTEGRATION_LEVEL=te_top \
		INTEGRATION_CORNER=$$(echo $* | tr a-z A-Z) INTEGRATION_DB=$(TOP_FINAL_DB) INTEGRATION_STAMP=$(INTEGRATION)/top.stamp \
		INTEGRATION_SPEF=$(TOP_FIGURES_SPEF) INTEGRATION_TILE_LIB=$(TILE)/views/te_tile_$*.lib INTEGRATION_OUT=$@)

$(INTEGRATION)/clocks_te_tile_%.txt: $(TILE_SESSION) flow/integration/clocks.tcl flow/te_tile/func.sdc
	$(call session,flow/integration/clocks.tcl,clocks_te_tile_$*,INTEGRATION_LEVEL=te_tile \
		INTEGRATION_CORNER=$$(echo $* | tr a-z A-Z) INTEGRATION_DB=$(TILE_FINAL_DB) INTEGRATION_STAMP=$(INTEGRATION)/tile.stamp \
		INTEGRATION_SPEF=$(TILE_FIGURES_SPEF) INTEGRATION_OUT=$@)

CLOCK_DATA := $(foreach level,te_top te_tile,$(foreach corner,ss ff,$(INTEGRATION)/clocks_$(level)_$(corner).txt))

$(INTEGRATION)/clocks.rst: $(CLOCK_DATA) flow/integration/clocks.py flow/integration/common.py
	$(PYTHON) flow/integration/clocks.py --top $(TOP_FINAL_DB) $(TOP_RUN) --tile $(TILE_FINAL_DB) $(TILE_RUN) \
		--data $(CLOCK_DATA) --out $@

# scan chains and scan_en, at SS
$(INTEGRATION)/scan_enable_te_top.txt: $(TOP_SESSION) flow/integration/scan_enable.tcl flow/te_top/shift.sdc
	$(call session,flow/integration/scan_enable.tcl,scan_enable_te_top,INTEGRATION_LEVEL=te_top INTEGRATION_CORNER=SS \
		INTEGRATION_DB=$(TOP_FINAL_DB) INTEGRATION_STAMP=$(INTEGRATION)/top.stamp INTEGRATION_SPEF=$(TOP_FIGURES_SPEF) \
		INTEGRATION_TILE_LIB=$(TILE)/views/te_tile_ss.lib INTEGRATION_OUT=$@)

$(INTEGRATION)/scan_enable_te_tile.txt: $(TILE_SESSION) flow/integration/scan_enable.tcl flow/te_tile/shift.sdc
	$(call session,flow/integration/scan_enable.tcl,scan_enable_te_tile,INTEGRATION_LEVEL=te_tile INTEGRATION_CORNER=SS \
		INTEGRATION_DB=$(TILE_FINAL_DB) INTEGRATION_STAMP=$(INTEGRATION)/tile.stamp INTEGRATION_SPEF=$(TILE_FIGURES_SPEF) \
		INTEGRATION_OUT=$@)

$(INTEGRATION)/scan.rst: $(INTEGRATION)/scan_enable_te_top.txt $(INTEGRATION)/scan_enable_te_tile.txt \
		$(INTEGRATION)/budgets.txt flow/integration/scan.py flow/integration/common.py scripts/scan_shift.py
	$(PYTHON) flow/integration/scan.py --top $(TOP_FINAL_DB) $(TOP_FINAL_NETLIST) $(TOP_RUN) \
		--tile $(TILE_FINAL_DB) $(TILE_FINAL_NETLIST) $(TILE_RUN) \
		--enable $(INTEGRATION)/scan_enable_te_top.txt $(INTEGRATION)/scan_enable_te_tile.txt \
		--budgets $(INTEGRATION)/budgets.txt --out $@

# supply, bump sites and static drop from the sign-off runs
$(INTEGRATION)/power.rst: $(INTEGRATION)/signoff.stamp $(INTEGRATION)/top.stamp $(INTEGRATION)/tile.stamp \
		signoff/te_top.limits.toml signoff/te_tile.limits.toml \
		flow/integration/power.py flow/integration/common.py
	$(PYTHON) flow/integration/power.py --top $(TOP_FINAL_DB) $(TOP_SIGNOFF) $(TOP_RUN) \
		--tile $(TILE_FINAL_DB) $(TILE_SIGNOFF) $(TILE_RUN) --def $(TOP_FINAL_DEF) --out $@
