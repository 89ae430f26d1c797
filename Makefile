# ============================================================================
# Makefile : lint, tests, synthesis, place and route, release runs
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
TOP         := mpo_top
LPF         := constraints/mpo_top.lpf
SEED        := 1
SEEDS       := 1 2 3 4
ROUTER      := router1
ALLOW_FAIL  :=
LATENCY_WALK :=
PNR_OPTIONS :=
PNR_PLACER  := static
PNR_THREADS :=
PNR_ROUTE_SETTINGS :=
PNR_FLOORPLAN := ebr
BUCKET_STORE := 0
export PNR_OPTIONS PNR_PLACER PNR_THREADS PNR_ROUTE_SETTINGS PNR_FLOORPLAN

RTL_SOURCES := $(sort $(wildcard rtl/*.v rtl/*/*.v))
RTL_HEADERS := $(sort $(wildcard rtl/*.vh))
PRIM_MODELS := $(sort $(wildcard tb/prim/*.v))

# Each stage's folder is named by a hash of its inputs' content.
content_key = $(shell cat $(1) | sha256sum | cut -c1-16)

# BUCKET_STORE selects the engines' bucket store (0 serial, 1 lanes) for lint
# and synthesis, and names its own synthesis folder.
ifeq ($(filter 0 1,$(BUCKET_STORE)),)
$(error BUCKET_STORE must be 0 or 1)
endif

SYNTH_KEY   := $(shell (echo BUCKET_STORE=$(BUCKET_STORE); cat $(RTL_SOURCES) $(RTL_HEADERS) flow/synth.tcl) | sha256sum | cut -c1-16)
SYNTH_DIR   := $(BUILD)/synth/$(SYNTH_KEY)
SYNTH_JSON  := $(SYNTH_DIR)/$(TOP).json

PNR_KEY     := $(shell (echo $(SYNTH_KEY) $(ROUTER) $(ALLOW_FAIL) $(PNR_PLACER) $(PNR_OPTIONS) $(PNR_THREADS) $(PNR_ROUTE_SETTINGS) $(PNR_FLOORPLAN); cat $(LPF) flow/pnr.sh flow/pnr_settings.py flow/route_clocks.py flow/floorplan.py flow/ebr_sites.py flow/routed_delays.py) | sha256sum | cut -c1-16)
PNR_ROOT    := $(BUILD)/pnr/$(SYNTH_KEY)-$(PNR_KEY)

.PHONY: all test lint sim-engine sim-top sim-units synth pack ci pnr seeds seeds-run pnr-selftest picture bitstream \
        ooc unit-costs model coverage rates latency-bounds netlist-smoke four-state mutate release clean full full-run pnr-root

all: ci

# ---------------------------------------------------------------- lint
lint:
	verilator --lint-only -Wall -Irtl -Wno-DECLFILENAME -Wno-MULTITOP \
	    flow/lint.vlt flow/lint_cells.v $(RTL_SOURCES) --top-module $(TOP) -GBUCKET_STORE=$(BUCKET_STORE)

# ---------------------------------------------------------------- simulation
sim-units:
	tb/run_unit_tests.sh

sim-engine:
	JOBS=8 tb/run_engine_tests.sh short

sim-top:
	tb/run_top_tests.sh ci

test: lint sim-units sim-engine sim-top

# ---------------------------------------------------------------- synthesis
# The folder name is the hash of the inputs' content, so the rules below do not
# compare file dates: a folder that holds its product is up to date.
.DELETE_ON_ERROR:

$(SYNTH_JSON):
	mkdir -p $(SYNTH_DIR)
	echo "$(SYNTH_KEY)" > $(SYNTH_DIR)/key
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_BUCKET_STORE=$(BUCKET_STORE) \
	    yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl > /dev/null

synth: $(SYNTH_JSON)
	flow/check_synth.py $(SYNTH_DIR)/stat.txt
	flow/check_reset_copies.py $(SYNTH_JSON) $(TOP)
	flow/check_crossings_netlist.py $(SYNTH_JSON) $(TOP)

pack: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SYNTH_JSON) \
	    --lpf $(LPF) --pack-only --log $(SYNTH_DIR)/pack.log > /dev/null
	flow/check_pack.py $(SYNTH_DIR)/pack.log

ci: test synth pack

# Cost by unit: hierarchical synthesis of the same sources, summed by
# flow/unit_costs.py
UNITS_KEY := $(call content_key,$(RTL_SOURCES) $(RTL_HEADERS) flow/synth_units.tcl)
UNITS_DIR := $(BUILD)/units/$(UNITS_KEY)

$(UNITS_DIR)/stat_units.txt:
	mkdir -p $(UNITS_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(UNITS_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" \
	    yosys -q -l $(UNITS_DIR)/yosys.log -c flow/synth_units.tcl > /dev/null

unit-costs: $(UNITS_DIR)/stat_units.txt
	flow/unit_costs.py $< $(TOP)

# ---------------------------------------------------------------- place and route
$(PNR_ROOT)/seed%/exit_status: | $(SYNTH_JSON)
	flow/pnr.sh $(SYNTH_JSON) $(LPF) $(PNR_ROOT)/seed$* $* $(ROUTER) $(if $(ALLOW_FAIL),allow-fail) || true

pnr: $(PNR_ROOT)/seed$(SEED)/exit_status
	flow/check_timing.py $(PNR_ROOT)/seed$(SEED)

# Sign-off: the product netlist, timing-driven placement, the default
# floorplan and router, and no trial setting or option, whatever the command
# line gives. The seeds run side by side (flow/seeds.sh), one nextpnr each.
SIGNOFF_ROUTER := router1
seeds:
	$(MAKE) seeds-run ALLOW_FAIL= ROUTER=$(SIGNOFF_ROUTER) PNR_OPTIONS= PNR_PLACER=static \
	    PNR_ROUTE_SETTINGS= PNR_FLOORPLAN=ebr

seeds-run: $(SYNTH_JSON)
	flow/seeds.sh $(SYNTH_JSON) $(LPF) $(PNR_ROOT) $(ROUTER) $(SEEDS)
	flow/check_timing.py --seeds $(SEED) $(foreach s,$(SEEDS),$(PNR_ROOT)/seed$(s))

# the checks of make seeds on a small four-clock design, with faulty variants
pnr-selftest:
	flow/pnr_selftest.sh $(abspath $(BUILD))/pnr-selftest

picture: $(PNR_ROOT)/seed$(SEED)/exit_status
	flow/placement_map.py $(PNR_ROOT)/seed$(SEED)/placed.json $(BUILD)/placement.png

bitstream: pnr
	ecppack --compress $(PNR_ROOT)/seed$(SEED)/mpo_top.config $(PNR_ROOT)/seed$(SEED)/mpo_top.bit

# The full-size trial run: synthesis, block RAM floorplan, place and route of
# the whole design (FULL_* below), ecppack of whatever routes, then the clock,
# hold and crossing checks. It keeps --timing-allow-fail and placement for
# wire length (--no-tmdriv), so flow/check_timing.py reports it as a trial and
# never passes it as sign-off. It fails unless routing completes and the
# bitstream is written, and fails at the timing check while a clock misses.
# Router1 with placement for wire length made the most progress on the whole
# design; router2 did not finish with any setting tried
# (runs/full_pnr_floorplan.rst).
FULL_ROUTER   := router1
FULL_OPTIONS  := --no-tmdriv
FULL_THREADS  :=
FULL_SETTINGS :=
full: $(SYNTH_JSON)
	$(MAKE) full-run ROUTER=$(FULL_ROUTER) ALLOW_FAIL=1 PNR_OPTIONS="$(FULL_OPTIONS)" \
	    PNR_THREADS="$(FULL_THREADS)" PNR_ROUTE_SETTINGS="$(FULL_SETTINGS)"

full-run: $(PNR_ROOT)/seed$(SEED)/exit_status
	grep -q "Routing complete" $(PNR_ROOT)/seed$(SEED)/nextpnr.log
	ecppack --compress $(PNR_ROOT)/seed$(SEED)/mpo_top.config $(PNR_ROOT)/seed$(SEED)/mpo_top.bit
	ls -l $(PNR_ROOT)/seed$(SEED)/mpo_top.bit
	flow/placement_map.py $(PNR_ROOT)/seed$(SEED)/placed.json $(BUILD)/placement.png
	flow/check_timing.py $(PNR_ROOT)/seed$(SEED)

# ---------------------------------------------------------------- units alone
ooc:
	flow/run_ooc.sh $(BUILD)/ooc

# ---------------------------------------------------------------- release runs
model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

rates:
	tb/run_engine_tests.sh rates
	tb/run_top_tests.sh latency smoke -- +ops=20000

coverage:
	tb/run_coverage.sh $(BUILD)/coverage

# LATENCY_WALK=1 adds the cell walk of the posted hit behind missed headers
latency-bounds:
	tb/run_latency_bounds.sh $(if $(LATENCY_WALK),--walk) $(abspath $(BUILD))/latency_bounds

netlist-smoke: $(SYNTH_JSON)
	tb/run_netlist_smoke.sh $(SYNTH_DIR)/$(TOP)_netlist.v

four-state:
	tb/run_top_tests.sh --icarus fourstate

mutate:
	flow/mutate.py run --table flow/mutations.tsv --build $(BUILD)/mutate

release: ci seeds picture bitstream ooc rates coverage latency-bounds netlist-smoke four-state model mutate

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/ooc

# folder of the place-and-route run that the current variables select
pnr-root:
	@echo $(PNR_ROOT)
