# ============================================================================
# Makefile
# Builds, tests and signs off Padang-MME
# ============================================================================

PROJECT_ROOT := $(CURDIR)
BUILD        := build
# Pinned: OpenROAD's results repeat exactly only at a fixed thread count, and
# each stage is redone when its command changes
THREADS      := 6
PYTHON       ?= python3

STAGE        := $(PYTHON) flow/stage.py
COMMON_TCL   := flow/scripts/load.tcl flow/scripts/common.tcl
RTL          := $(sort $(wildcard rtl/*.v))
FLOW_SCRIPTS := $(sort $(wildcard flow/scripts/*.tcl))

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 has no scan twin, and the flow swaps DFFHQN for SDFH after synthesis.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all test functional functional-slice functional-top bench-extra model cases early check-floorplan \
        slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-cts slice-route slice-eco slice-gds slice-views slice-views-placed \
        top-synth top-floorplan top-scan top-pdn top-place top-congestion top-cts top-route top-eco top-gds \
        slice-signoff top-signoff idle-power vt-share check-floorplan-top \
        scan-shift gate-sim flat-timing hold-buffers scan-enable view-arcs view-arcs-bad view-arcs-top picture signoff clean \
        eco-closure-bad

all: slice-place top-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF     := signoff run -j $(THREADS)

test: model functional-slice functional-top bench-extra bench-rows12 early check-floorplan

# Testbench, coverage and mutants at each level, side by side under make -j:
# each builds the top's bench several times, and one build takes about 20
# minutes
functional: functional-slice functional-top

functional-slice:
	$(SIGNOFF) signoff/mme_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_mme_slice

functional-top:
	$(SIGNOFF) signoff/padang_mme.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_padang_mme

# The runs of the bench beyond sign-off's twelve, each on its own, so that CI
# sees each verdict; sign-off's coverage and mutant checks run them as extra
# benches
EXTRA_BENCH := nonfinite reset_ports flush_ports error_clear settle stale_ack read_hold

.PHONY: bench-extra-bad bench-rows12

bench-extra:
	status=0; for run in $(EXTRA_BENCH); do \
	  BENCH_BUILD=$(BUILD)/bench/build tests/bench/run_bench.sh $$run . $(BUILD)/bench/$$run || status=1; \
	done; exit $$status

# The extra runs added for release 1.1's top defects, and the run at 12 rows,
# on a copy of the sources with those defects planted: every run must fail
bench-extra-bad:
	tests/bench/run_bench_bad.sh $(BUILD)/bench/bad $(filter-out nonfinite,$(EXTRA_BENCH)) rows12

# The testbench and the DUT at 12 PE rows, beside sign-off's bench, which
# may not set parameters
bench-rows12:
	BENCH_PE_ROWS=12 BENCH_BUILD=$(BUILD)/bench/rows12_build tests/bench/run_bench.sh rows . $(BUILD)/bench/rows12

# Constraints and taps: the placed slice and the synthesized top
early: slice-views-placed top-synth
	$(SIGNOFF) signoff/mme_slice.toml --early $(SLICE)/5_place.odb --out $(SIGNOFF_OUT)/early_mme_slice
	$(SIGNOFF) signoff/padang_mme.toml --early $(TOP)/1_synth.v -D slice_views=$(SLICE)/views_placed \
	  --out $(SIGNOFF_OUT)/early_padang_mme

check-floorplan: slice-place
	CHECK_DB=$(SLICE)/5_place.odb CHECK_LEVEL=mme_slice $(OPENROAD) tests/check_floorplan.tcl

check-floorplan-top: top-place
	CHECK_DB=$(TOP)/5_place.odb CHECK_LEVEL=padang_mme $(OPENROAD) tests/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Model and test vectors
# ----------------------------------------------------------------------------

model:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

# ----------------------------------------------------------------------------
# Slice: mme_slice
# ----------------------------------------------------------------------------

SLICE := $(BUILD)/mme_slice

slice-synth:
	@mkdir -p $(SLICE)
	$(STAGE) --output $(SLICE)/1_synth.v --log $(SLICE)/logs/1_synth.log \
	  $(addprefix --input ,$(RTL) flow/mme_slice/config.mk) -- \
	  "$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/mme_slice/config.mk \
	   WORK_HOME=$(PROJECT_ROOT)/$(SLICE)/orfs synth && \
	   cp $(SLICE)/orfs/results/asap7/mme_slice/base/1_2_yosys.v $(SLICE)/1_synth.v && \
	   cp $(SLICE)/orfs/reports/asap7/mme_slice/base/synth_stat.txt $(SLICE)/synth_stat.txt"

# Growth from the synthesized cell area to the placed one, from the first
# placement; the outline is sized from it for 58% utilization.
SLICE_GROWTH ?= 1.07
SLICE_ENV = PROJECT_ROOT=$(PROJECT_ROOT) STAGE_BUILD=$(SLICE) STAGE_DESIGN=mme_slice \
            SLICE_GROWTH=$(SLICE_GROWTH) PLACE_DENSITY=0.62 \
            STAGE_PINS=$(PROJECT_ROOT)/flow/scripts/slice_pins.tcl \
            STAGE_CHAINS=$(PROJECT_ROOT)/flow/scripts/slice_chains.tcl \
            STAGE_CHECK_INTEGRITY=1

slice-floorplan: slice-synth
	$(STAGE) --output $(SLICE)/2_floorplan.odb --log $(SLICE)/logs/2_floorplan.log \
	  $(addprefix --input ,$(SLICE)/1_synth.v flow/scripts/slice_floorplan.tcl flow/scripts/load.tcl \
	    flow/scripts/common.tcl flow/scripts/slice_pins.tcl constraints/mme_slice.sdc) -- \
	  "$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_floorplan.tcl"

slice-scan: slice-floorplan
	$(STAGE) --output $(SLICE)/3_scan.odb --log $(SLICE)/logs/3_scan.log \
	  $(addprefix --input ,$(SLICE)/2_floorplan.odb flow/scripts/scan_swap.tcl $(COMMON_TCL)) -- \
	  "$(SLICE_ENV) $(OPENROAD) flow/scripts/scan_swap.tcl"

slice-pdn: slice-scan
	$(STAGE) --output $(SLICE)/4_pdn.odb --log $(SLICE)/logs/4_pdn.log \
	  $(addprefix --input ,$(SLICE)/3_scan.odb flow/scripts/slice_pdn.tcl $(COMMON_TCL)) -- \
	  "$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_pdn.tcl"

slice-place: slice-pdn
	$(STAGE) --output $(SLICE)/5_place.odb --log $(SLICE)/logs/5_place.log \
	  $(addprefix --input ,$(SLICE)/4_pdn.odb flow/scripts/place.tcl flow/scripts/slice_pins.tcl $(COMMON_TCL) \
	    flow/scripts/slice_chains.tcl constraints/mme_slice.sdc) -- \
	  "$(SLICE_ENV) $(OPENROAD) flow/scripts/place.tcl"

# Clock tree, routing and the ECO round on the routed database
STAGE_TCL := $(COMMON_TCL) flow/scripts/stage_common.tcl

slice-cts: slice-place
	$(STAGE) --output $(SLICE)/6_cts.odb --log $(SLICE)/logs/6_cts.log \
	  $(addprefix --input ,$(SLICE)/5_place.odb flow/scripts/cts.tcl $(STAGE_TCL) constraints/mme_slice.sdc) -- \
	  "$(SLICE_ENV) $(OPENROAD) flow/scripts/cts.tcl"

slice-route: slice-cts
	$(STAGE) --output $(SLICE)/7_route.odb --log $(SLICE)/logs/7_route.log \
	  $(addprefix --input ,$(SLICE)/6_cts.odb flow/scripts/route.tcl $(STAGE_TCL) constraints/mme_slice.sdc) -- \
	  "$(SLICE_ENV) $(OPENROAD) flow/scripts/route.tcl"

slice-eco: slice-route
	$(STAGE) --output $(SLICE)/8_eco.odb --log $(SLICE)/logs/8_eco.log \
	  $(addprefix --input ,$(SLICE)/7_route.odb flow/scripts/eco.tcl $(STAGE_TCL) constraints/mme_slice.sdc) -- \
	  "$(SLICE_ENV) $(OPENROAD) flow/scripts/eco.tcl"

slice-gds: slice-eco
	$(STAGE) --output $(SLICE)/mme_slice.gds --log $(SLICE)/logs/9_gds.log \
	  $(addprefix --input ,$(SLICE)/8_eco.odb flow/scripts/gds.sh) -- \
	  "flow/scripts/gds.sh mme_slice $(SLICE)/8_eco.odb $(SLICE)/mme_slice.gds"

# Hand-off views for the top, one session a corner, from the routed and
# extracted slice; the abstract comes from the same stage as the Liberty views.
# CI's early check reads views of the placed slice, in a folder of their own.
define slice_view
	$(STAGE) --output $(SLICE)/$(2)/mme_slice_$(3).lib --log $(SLICE)/logs/$(2)_$(3).log \
	  $(addprefix --input ,$(SLICE)/$(1).odb $(wildcard $(SLICE)/$(1).spef) \
	    flow/scripts/slice_views.tcl flow/scripts/load.tcl constraints/mme_slice.sdc) -- \
	  "$(SLICE_ENV) STAGE_CORNERS=$(3) VIEW_SOURCE=$(1) VIEW_FOLDER=$(SLICE)/$(2) $(OPENROAD) flow/scripts/slice_views.tcl"
endef

slice-views: slice-eco
	$(call slice_view,8_eco,views,slow)
	$(call slice_view,8_eco,views,fast)
	$(call slice_view,8_eco,views,typical)

slice-views-placed: slice-place
	$(call slice_view,5_place,views_placed,slow)
	$(call slice_view,5_place,views_placed,fast)
	$(call slice_view,5_place,views_placed,typical)

# ----------------------------------------------------------------------------
# Top: padang_mme
# ----------------------------------------------------------------------------

TOP := $(BUILD)/padang_mme

# The top's stages have a thread count of their own, pinned as THREADS is:
# the top's detailed route is most of the build's time
TOP_THREADS  := 12
TOP_OPENROAD  = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# The two steps run one after the other: named together to a parallel make,
# the second started before the first had written its output
top-synth:
	@mkdir -p $(TOP)
	$(STAGE) --output $(TOP)/1_synth.v --log $(TOP)/logs/1_synth.log \
	  $(addprefix --input ,$(RTL) flow/padang_mme/config.mk) -- \
	  "$(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/padang_mme/config.mk \
	   WORK_HOME=$(PROJECT_ROOT)/$(TOP)/orfs do-yosys-canonicalize && \
	   $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/padang_mme/config.mk \
	   WORK_HOME=$(PROJECT_ROOT)/$(TOP)/orfs do-yosys && \
	   cp $(TOP)/orfs/results/asap7/padang_mme/base/1_2_yosys.v $(TOP)/1_synth.v && \
	   cp $(TOP)/orfs/reports/asap7/padang_mme/base/synth_stat.txt $(TOP)/synth_stat.txt"

TOP_ENV = PROJECT_ROOT=$(PROJECT_ROOT) STAGE_BUILD=$(TOP) STAGE_DESIGN=padang_mme \
          SLICE_VIEWS=$(PROJECT_ROOT)/$(SLICE)/views PLACE_DENSITY=0.55 \
          STAGE_CHAINS=$(PROJECT_ROOT)/flow/scripts/top_chains.tcl STAGE_RECOVER_POWER=1
SLICE_VIEW_FILES = $(SLICE)/views/mme_slice.lef $(SLICE)/views/mme_slice_slow.lib $(SLICE)/views/mme_slice_fast.lib

top-floorplan: top-synth slice-views
	$(STAGE) --output $(TOP)/2_floorplan.odb --log $(TOP)/logs/2_floorplan.log \
	  $(addprefix --input ,$(TOP)/1_synth.v $(SLICE_VIEW_FILES) flow/scripts/top_floorplan.tcl \
	    flow/scripts/load.tcl flow/scripts/common.tcl constraints/padang_mme.sdc) -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_floorplan.tcl"

top-scan: top-floorplan
	$(STAGE) --output $(TOP)/3_scan.odb --log $(TOP)/logs/3_scan.log \
	  $(addprefix --input ,$(TOP)/2_floorplan.odb flow/scripts/scan_swap.tcl $(COMMON_TCL)) -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/scan_swap.tcl"

top-pdn: top-scan
	$(STAGE) --output $(TOP)/4_pdn.odb --log $(TOP)/logs/4_pdn.log \
	  $(addprefix --input ,$(TOP)/3_scan.odb flow/scripts/top_pdn.tcl $(COMMON_TCL)) -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_pdn.tcl"

top-place: top-pdn
	$(STAGE) --output $(TOP)/5_place.odb --log $(TOP)/logs/5_place.log \
	  $(addprefix --input ,$(TOP)/4_pdn.odb $(SLICE_VIEW_FILES) flow/scripts/place.tcl flow/scripts/top_chains.tcl \
	    $(COMMON_TCL) constraints/padang_mme.sdc) -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/place.tcl"

top-congestion: top-place
	$(STAGE) --output $(TOP)/reports/5_congestion.rpt --log $(TOP)/logs/5_congestion.log \
	  $(addprefix --input ,$(TOP)/5_place.odb flow/scripts/congestion.tcl) -- \
	  "$(TOP_ENV) STAGE_TOP_LAYER=M7 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads $(TOP_THREADS) flow/scripts/congestion.tcl"

# Clock tree, routing, ECO and stream, as the slice's
TOP_INPUTS = $(SLICE_VIEW_FILES) $(STAGE_TCL) flow/scripts/top_slice_clocks.tcl constraints/padang_mme.sdc

# The tree's clock-pin slew is judged at TT, which the stage does not load
top-cts: top-place
	$(STAGE) --output $(TOP)/6_cts.odb --log $(TOP)/logs/6_cts.log \
	  $(addprefix --input ,$(TOP)/5_place.odb flow/scripts/cts.tcl flow/scripts/report_clock_slew.tcl $(TOP_INPUTS)) -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/cts.tcl && \
	   $(TOP_ENV) STAGE_CORNERS=typical SLEW_STAGE=6_cts $(TOP_OPENROAD) flow/scripts/report_clock_slew.tcl"

top-route: top-cts
	$(STAGE) --output $(TOP)/7_route.odb --log $(TOP)/logs/7_route.log \
	  $(addprefix --input ,$(TOP)/6_cts.odb flow/scripts/route.tcl $(TOP_INPUTS)) -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/route.tcl"

# The top's hold round runs in a session of its own (eco_hold.tcl). The
# closure step then times the last setup misses as sign-off times them:
# sign-off's own extraction of the round's database (signoff run --only
# parasitics, in a folder of its own), one corner and one mode a session
# (eco_closure.tcl): step, sign-off corner, flow corner, mode. The stage
# takes the extraction's corners from the locked limits; the rest of the
# sign-off configuration (benches, power window, crossings) does not reach
# the extraction, so it is not an input.
eco_closure = $(TOP_ENV) ECO_CLOSURE_STEP=$(1) SIGNOFF_CORNER=$(2) STAGE_CORNERS=$(3) SIGNOFF_MODE=$(4) \
              ECO_CLOSURE_SPEF=$(TOP)/extraction/parasitics/$(2).spef $(TOP_OPENROAD) flow/scripts/eco_closure.tcl

top-eco: top-route
	$(STAGE) --output $(TOP)/8_eco.odb --log $(TOP)/logs/8_eco.log \
	  $(addprefix --input ,$(TOP)/7_route.odb flow/scripts/eco.tcl flow/scripts/eco_hold.tcl \
	    flow/scripts/eco_closure.tcl signoff/padang_mme.limits.toml $(TOP_INPUTS)) -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/eco.tcl && \
	   $(TOP_ENV) $(TOP_OPENROAD) flow/scripts/eco_hold.tcl && \
	   signoff run -j $(TOP_THREADS) signoff/padang_mme.toml --only parasitics --out $(TOP)/extraction && \
	   rm -f $(TOP)/reports/8_eco_closure.tsv && \
	   $(call eco_closure,setup,SS,slow,func) && \
	   $(call eco_closure,setup,SS,slow,slices_off) && \
	   $(call eco_closure,setup,SS,slow,shift) && \
	   $(call eco_closure,hold,FF,fast,func) && \
	   $(call eco_closure,hold,FF,fast,slices_off) && \
	   $(call eco_closure,hold,FF,fast,shift)"

# The closure's hold step with a floor of 10 ps, above the top's hold: fails
eco-closure-bad: top-eco
	ECO_CLOSURE_FLOOR=10.0 $(call eco_closure,hold,FF,fast,func)

top-gds: top-eco slice-gds
	$(STAGE) --output $(TOP)/padang_mme.gds --log $(TOP)/logs/9_gds.log \
	  $(addprefix --input ,$(TOP)/8_eco.odb $(SLICE)/mme_slice.gds $(SLICE)/views/mme_slice.lef flow/scripts/gds.sh) -- \
	  "flow/scripts/gds.sh padang_mme $(TOP)/8_eco.odb $(TOP)/padang_mme.gds \
	   $(SLICE)/views/mme_slice.lef $(SLICE)/mme_slice.gds"

# ----------------------------------------------------------------------------
# Sign-off, slice first
# ----------------------------------------------------------------------------

# The first run after a change that moves the figures renews
# runs/signoff.csv: make signoff SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=

slice-signoff: slice-gds slice-views
	$(SIGNOFF) signoff/mme_slice.toml --out $(SIGNOFF_OUT)/mme_slice $(SIGNOFF_ARGS)

# The committed feed points must be the grid stage's
top-signoff: top-gds slice-signoff
	cmp $(TOP)/power_sources.toml signoff/padang_mme.power.toml || \
	  { echo "signoff/padang_mme.power.toml differs from the grid's feed points"; exit 1; }
	$(SIGNOFF) signoff/padang_mme.toml --out $(SIGNOFF_OUT)/padang_mme $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# Idle power and threshold-voltage share, from the final databases
# ----------------------------------------------------------------------------

POWER       := $(BUILD)/power
POWER_SLICE ?= $(SLICE)/8_eco
POWER_TOP   ?= $(TOP)/8_eco

idle-power: slice-eco top-eco
	SLICE_DB=$(POWER_SLICE).odb TOP_DB=$(POWER_TOP).odb \
	  SLICE_SPEF=$(wildcard $(POWER_SLICE).spef) TOP_SPEF=$(wildcard $(POWER_TOP).spef) \
	  POWER_REQUIRE_TREE=1 POWER_BUILD=$(POWER) THREADS=4 tests/power/run_idle_power.sh

VT_SLICE_DB ?= $(SLICE)/8_eco.odb
VT_TOP_DB   ?= $(TOP)/8_eco.odb

vt-share: slice-eco top-eco
	VT_SLICE=$(VT_SLICE_DB) VT_TOP=$(VT_TOP_DB) $(OPENROAD) tests/vt/check_vt_share.tcl

# The README's picture of the routed top, committed as runs/padang_mme_routed.png
picture: top-eco
	PICTURE_DB=$(TOP)/8_eco.odb PICTURE_WIDTH=800 PICTURE_FILE=runs/padang_mme_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/scripts/save_picture.tcl

# Hold buffers of both routed levels by cause, at FF alone (a report)
hold-buffers: slice-eco top-eco
	PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DESIGN=mme_slice STAGE_CORNERS=fast \
	  REPORT_DB=$(SLICE)/8_eco.odb REPORT_SPEF=$(SLICE)/8_eco.spef \
	  $(OPENROAD) flow/scripts/report_hold_buffers.tcl > $(SLICE)/reports/8_eco_hold_buffers.rpt
	PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DESIGN=padang_mme STAGE_CORNERS=fast SLICE_VIEWS=$(PROJECT_ROOT)/$(SLICE)/views \
	  REPORT_DB=$(TOP)/8_eco.odb REPORT_SPEF=$(TOP)/8_eco.spef \
	  $(OPENROAD) flow/scripts/report_hold_buffers.tcl > $(TOP)/reports/8_eco_hold_buffers.rpt

# Settle time of the scan_en tree at both levels, on the SS extraction of
# the last sign-off runs, after make signoff (a report)
# The top's early derate on the slices' late-only clock-to-output arcs
# against the slice timed alone without derates, one corner a session, on the
# database and extraction that the views are written from; the bad run
# claims a derate of 0.95 and must fail
define view_arcs
	mkdir -p $(SLICE)/reports/$(3); \
	  PROJECT_ROOT=$(PROJECT_ROOT) STAGE_CORNERS=$(1) VIEW_ARCS_OUT=$(SLICE)/reports/$(3) $(2) \
	  VIEW_ARCS_DB=$(SLICE)/8_eco.odb VIEW_ARCS_SPEF=$(SLICE)/8_eco.spef \
	  $(OPENROAD) tests/timing/view_arcs.tcl > $(SLICE)/reports/$(3)/$(1).log 2>&1; \
	  status=$$?; grep '^view_arcs' $(SLICE)/reports/$(3)/$(1).log || echo "view_arcs $(1): FAIL: no verdict"; \
	  [ $$status -eq 0 ] && grep -q '^view_arcs .*: PASS' $(SLICE)/reports/$(3)/$(1).log
endef

view-arcs: slice-eco
	$(call view_arcs,slow,,view_arcs)
	$(call view_arcs,typical,,view_arcs)
	$(call view_arcs,fast,,view_arcs)

view-arcs-bad: slice-eco
	! { $(call view_arcs,fast,VIEW_ARCS_DERATES="FF 0.95 TT 0.95 SS 0.95",view_arcs_bad); }

# For the top, whose hand-off has an early view beside each late one, the
# early and late arrival at each output at SS and FF on sign-off's
# extraction, after make signoff, for make integration-check to compare
define view_arcs_top
	mkdir -p $(TOP)/reports/$(4); \
	  PROJECT_ROOT=$(PROJECT_ROOT) STAGE_CORNERS=$(1) VIEW_ARCS_OUT=$(TOP)/reports/$(4) $(3) \
	  VIEW_ARCS_LEVEL=padang_mme SLICE_VIEWS=$(PROJECT_ROOT)/$(SLICE)/views \
	  VIEW_ARCS_DB=$(TOP)/8_eco.odb VIEW_ARCS_SPEF=$(TOP_SPEF)/$(2).spef \
	  $(OPENROAD) tests/timing/view_arcs.tcl > $(TOP)/reports/$(4)/$(1).log 2>&1; \
	  status=$$?; grep '^view_arcs' $(TOP)/reports/$(4)/$(1).log || echo "view_arcs padang_mme $(1): FAIL: no verdict"; \
	  [ $$status -eq 0 ] && grep -q '^view_arcs .*: PASS' $(TOP)/reports/$(4)/$(1).log
endef

view-arcs-top: top-eco
	$(call view_arcs_top,slow,SS,,view_arcs)
	$(call view_arcs_top,fast,FF,,view_arcs)

scan-enable: slice-eco top-eco
	PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DESIGN=mme_slice STAGE_CORNERS=slow \
	  REPORT_DB=$(SLICE)/8_eco.odb REPORT_SPEF=$(SIGNOFF_OUT)/mme_slice/parasitics/SS.spef \
	  $(OPENROAD) flow/scripts/report_scan_enable.tcl > $(SLICE)/reports/scan_enable.rpt
	PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DESIGN=padang_mme STAGE_CORNERS=slow SLICE_VIEWS=$(PROJECT_ROOT)/$(SLICE)/views \
	  REPORT_DB=$(TOP)/8_eco.odb REPORT_SPEF=$(SIGNOFF_OUT)/padang_mme/parasitics/SS.spef \
	  $(OPENROAD) flow/scripts/report_scan_enable.tcl > $(TOP)/reports/scan_enable.rpt
	grep "^scan enable: [a-z]" $(SLICE)/reports/scan_enable.rpt $(TOP)/reports/scan_enable.rpt

# ----------------------------------------------------------------------------
# Project checks on the final netlists, after both sign-off runs
# ----------------------------------------------------------------------------

CELL_MODELS := $(BUILD)/gate/asap7_cells.v

$(CELL_MODELS): tests/gate/cell_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/gate/cell_models.py --out $@

scan-shift: $(CELL_MODELS)
	CELL_MODELS=$(CELL_MODELS) THREADS=4 tests/scan/run_scan_shift.sh

gate-sim: $(CELL_MODELS)
	GATE_ID=504D0602 tests/gate/run_gate.sh all

flat-timing:
	THREADS=4 tests/timing/run_flat_timing.sh

# Every level from its sources, both sign-off runs, then every project check.
# The checks run even when a sign-off run fails, since they read its
# extraction and netlists, and -k lets each report when one before it failed.
signoff:
	status=0; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan check-floorplan-top vt-share idle-power \
	  scan-shift gate-sim flat-timing view-arcs || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views, after make signoff
# ----------------------------------------------------------------------------

.PHONY: handoff integration-check integration-check-bad integration-check-early-bad

# The hand-off reads the final databases and sign-off's extraction and
# rebuilds neither. No flow stage is a prerequisite, so a missing input stops
# it with a message instead of starting the flow.
HANDOFF     ?= $(BUILD)/handoff
HANDOFF_LOG  = $(HANDOFF)/logs
MANIFEST     = $(PYTHON) flow/handoff_manifest.py --signoff $(SIGNOFF_OUT) --build $(BUILD)
HANDOFF_TCL  = flow/scripts/load.tcl flow/scripts/handoff_common.tcl /opt/signoff/sdc.tcl
SLICE_SPEF   = $(SIGNOFF_OUT)/mme_slice/parasitics
TOP_SPEF     = $(SIGNOFF_OUT)/padang_mme/parasitics

HANDOFF_SOURCES = $(TOP)/8_eco.odb $(TOP)/padang_mme.gds $(SLICE)/8_eco.odb $(SLICE)/mme_slice.gds \
                  $(SLICE)/views/mme_slice.lef $(SLICE)/views/mme_slice_slow.lib \
                  $(SLICE)/views/mme_slice_typical.lib $(SLICE)/views/mme_slice_fast.lib \
                  constraints/mme_slice.sdc constraints/padang_mme.sdc
HANDOFF_INPUTS  = $(HANDOFF_SOURCES) upf/padang_mme.upf \
                  $(foreach corner,SS TT FF,$(SLICE_SPEF)/$(corner).spef $(TOP_SPEF)/$(corner).spef) \
                  $(SIGNOFF_OUT)/mme_slice/report.json $(SIGNOFF_OUT)/padang_mme/report.json

# Copy of a finished file: source, hand-off name
define handoff_copy
	$(STAGE) --output $(HANDOFF)/$(2) --log $(HANDOFF_LOG)/$(notdir $(2)).log --input $(1) -- \
	  "cp $(1) $(HANDOFF)/$(2)"
endef

# Netlist of a level: level, database
define handoff_netlist
	$(STAGE) --output $(HANDOFF)/netlist/$(1).v --log $(HANDOFF_LOG)/$(1)_netlist.log \
	  $(addprefix --input ,$(2) flow/scripts/handoff_netlist.tcl flow/scripts/handoff_common.tcl) -- \
	  "PROJECT_ROOT=$(PROJECT_ROOT) HANDOFF_DATABASE=$(2) HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v \
	   $(OPENROAD) flow/scripts/handoff_netlist.tcl"
endef

# Constraints of one mode on the final database with its clock tree built:
# level, mode, database, parasitics, slice views where the level has them
define handoff_sdc
	$(STAGE) --output $(HANDOFF)/sdc/$(1)_$(2).sdc --log $(HANDOFF_LOG)/$(1)_$(2)_sdc.log \
	  $(addprefix --input ,$(3) $(4)/SS.spef $(4)/FF.spef constraints/$(1).sdc \
	    flow/scripts/handoff_sdc.tcl $(HANDOFF_TCL) $(if $(5),$(SLICE_VIEW_FILES))) -- \
	  "PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DESIGN=$(1) SIGNOFF_MODE=$(2) $(if $(5),SLICE_VIEWS=$(5)) \
	   HANDOFF_DATABASE=$(3) HANDOFF_PARASITICS=$(4) HANDOFF_SDC=$(HANDOFF)/sdc/$(1)_$(2).sdc \
	   $(OPENROAD) flow/scripts/handoff_sdc.tcl"
endef

# Top timing views, one corner a session, late and early: hand-off corner,
# extraction corner, kit corner
define handoff_model
	$(STAGE) --output $(HANDOFF)/lib/padang_mme_$(1).lib --log $(HANDOFF_LOG)/padang_mme_$(1)_lib.log \
	  $(addprefix --input ,$(TOP)/8_eco.odb $(TOP_SPEF)/$(2).spef $(SLICE)/views/mme_slice.lef \
	    $(SLICE)/views/mme_slice_$(3).lib constraints/padang_mme.sdc flow/scripts/handoff_model.tcl $(HANDOFF_TCL)) -- \
	  "PROJECT_ROOT=$(PROJECT_ROOT) STAGE_CORNERS=$(3) SLICE_VIEWS=$(SLICE)/views \
	   HANDOFF_DATABASE=$(TOP)/8_eco.odb HANDOFF_SPEF=$(TOP_SPEF)/$(2).spef \
	   HANDOFF_LIBERTY=$(HANDOFF)/lib/padang_mme_$(1).lib HANDOFF_EARLY_LIBERTY=$(HANDOFF)/lib/padang_mme_$(1)_min.lib \
	   HANDOFF_ARRIVAL=$(HANDOFF)/lib/padang_mme_$(1)_arrival.csv \
	   $(OPENROAD) flow/scripts/handoff_model.tcl"
endef

handoff:
	$(MANIFEST) check $(addprefix --input ,$(HANDOFF_INPUTS)) $(addprefix --source ,$(HANDOFF_SOURCES))
	@mkdir -p $(addprefix $(HANDOFF)/,gds netlist upf spef sdc lef lib logs)
	$(call handoff_copy,$(TOP)/padang_mme.gds,gds/padang_mme.gds)
	$(call handoff_copy,$(SLICE)/mme_slice.gds,gds/mme_slice.gds)
	$(call handoff_copy,upf/padang_mme.upf,upf/padang_mme.upf)
	$(call handoff_copy,$(SLICE_SPEF)/SS.spef,spef/mme_slice_ss.spef)
	$(call handoff_copy,$(SLICE_SPEF)/TT.spef,spef/mme_slice_tt.spef)
	$(call handoff_copy,$(SLICE_SPEF)/FF.spef,spef/mme_slice_ff.spef)
	$(call handoff_copy,$(TOP_SPEF)/SS.spef,spef/padang_mme_ss.spef)
	$(call handoff_copy,$(TOP_SPEF)/TT.spef,spef/padang_mme_tt.spef)
	$(call handoff_copy,$(TOP_SPEF)/FF.spef,spef/padang_mme_ff.spef)
	$(call handoff_copy,$(SLICE)/views/mme_slice.lef,lef/mme_slice.lef)
	$(call handoff_copy,$(SLICE)/views/mme_slice_slow.lib,lib/mme_slice_ss.lib)
	$(call handoff_copy,$(SLICE)/views/mme_slice_typical.lib,lib/mme_slice_tt.lib)
	$(call handoff_copy,$(SLICE)/views/mme_slice_fast.lib,lib/mme_slice_ff.lib)
	$(call handoff_netlist,mme_slice,$(SLICE)/8_eco.odb)
	$(call handoff_netlist,padang_mme,$(TOP)/8_eco.odb)
	$(call handoff_sdc,mme_slice,func,$(SLICE)/8_eco.odb,$(SLICE_SPEF))
	$(call handoff_sdc,mme_slice,shift,$(SLICE)/8_eco.odb,$(SLICE_SPEF))
	$(call handoff_sdc,padang_mme,func,$(TOP)/8_eco.odb,$(TOP_SPEF),$(SLICE)/views)
	$(call handoff_sdc,padang_mme,shift,$(TOP)/8_eco.odb,$(TOP_SPEF),$(SLICE)/views)
	$(call handoff_sdc,padang_mme,slices_off,$(TOP)/8_eco.odb,$(TOP_SPEF),$(SLICE)/views)
	$(STAGE) --output $(HANDOFF)/lef/padang_mme.lef --log $(HANDOFF_LOG)/padang_mme_lef.log \
	  $(addprefix --input ,$(TOP)/8_eco.odb flow/scripts/handoff_lef.tcl) -- \
	  "HANDOFF_DATABASE=$(TOP)/8_eco.odb HANDOFF_LEF=$(HANDOFF)/lef/padang_mme.lef \
	   $(OPENROAD) flow/scripts/handoff_lef.tcl"
	$(call handoff_model,ss,SS,slow)
	$(call handoff_model,tt,TT,typical)
	$(call handoff_model,ff,FF,fast)
	$(MANIFEST) write --handoff $(HANDOFF)

# The top's LEF and Liberty read back into a chip shell and timed against the
# port budgets at SS and FF, with the shell's arrival at each output compared
# with make view-arcs-top's on the final database. Each bad-input target must
# end in a failure: the first takes one port out of copies of the views, the
# second gives copies whose early views are the late ones.
INTEGRATION ?= $(BUILD)/integration
VIEW_ARCS_TOP = $(TOP)/reports/view_arcs

integration-check:
	$(PYTHON) tests/integration/check_integration.py --handoff $(HANDOFF) --out $(INTEGRATION)/views \
	  --reference $(VIEW_ARCS_TOP) --threads 4

integration-check-bad:
	$(PYTHON) tests/integration/remove_port.py --handoff $(HANDOFF) --out $(INTEGRATION)/bad_views --port result_valid
	$(PYTHON) tests/integration/check_integration.py --handoff $(INTEGRATION)/bad_views --out $(INTEGRATION)/bad \
	  --reference $(VIEW_ARCS_TOP) --threads 4

integration-check-early-bad:
	$(PYTHON) tests/integration/remove_port.py --handoff $(HANDOFF) --out $(INTEGRATION)/early_bad_views --late-as-early
	$(PYTHON) tests/integration/check_integration.py --handoff $(INTEGRATION)/early_bad_views --out $(INTEGRATION)/early_bad \
	  --reference $(VIEW_ARCS_TOP) --threads 4

clean:
	rm -rf $(BUILD)/mme_slice $(BUILD)/padang_mme
