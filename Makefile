BUILD ?= build
THREADS ?= 8
export BUILD THREADS

include tools/tools.mk

.PHONY: all tile ci-tile clean FORCE
all: tile

STAMP = python3 scripts/stamp.py

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = L R SL
corner_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export PLATFORM_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIBS_SS = $(strip $(call corner_libs,SS))
export LIBS_FF = $(strip $(call corner_libs,FF))
export LIBS_TT = $(strip $(call corner_libs,TT))
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
# The platform's bars against crowded small cells, scan flops and clock gates, which only the scan swap and the RTL
# bring in, and every flop without a scan twin.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
PLATFORM_SETTINGS = PLATFORM_DIR TECH_LEF SC_LEFS PLACE_SITE TAP_CELL TAP_DISTANCE DONT_USE

# TILE
TILE = $(BUILD)/zpe_tile
TILE_SDC = constraints/zpe_tile_func.sdc constraints/zpe_tile_abstract.sdc
COMMON_TCL = $(wildcard flow/common/*.tcl) tools/tools.mk

$(TILE)/%: export DESIGN = zpe_tile
$(TILE)/%: export SDC_FILE = constraints/zpe_tile_func.sdc
$(TILE)/%: export MIN_ROUTING_LAYER = M2
$(TILE)/%: export MAX_ROUTING_LAYER = M6
$(TILE)/%: export MIN_CLOCK_LAYER = M4
$(TILE)/%: export SUPPLY_PIN_LAYER = M6
TILE_SETTINGS = THREADS DESIGN SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER SUPPLY_PIN_LAYER $(PLATFORM_SETTINGS)

# TILE SYNTHESIS
$(TILE)/%: export RTL_FILES = rtl/zpe_pkg.sv rtl/zpe_tile.sv
$(TILE)/%: export RTL_DIRS = rtl
$(TILE)/%: export SYNTH_EFFORT = medium
TILE_SYNTH_SETTINGS = RTL_FILES RTL_DIRS SYNTH_EFFORT

# TILE FLOORPLAN
# Routed cells and taps over synthesized cells, 3,420.5 over 2,835.3 um2 in the tile of run signoff-01.
$(TILE)/%: export LAYOUT_GROWTH = 1.2064
$(TILE)/%: export CORE_UTILIZATION = 60
$(TILE)/%: export CORE_ASPECT = 2.537
$(TILE)/%: export CORE_MARGIN = 0.54
# Both speed grades keep release 1.2's outline of 47.790 x 119.610 um, a core of 865 sites by 439 rows.
$(TILE)/%: export CORE_SITES = 865
$(TILE)/%: export CORE_ROWS = 439
$(TILE)/%: export PIN_LAYER_SIDES = M4
$(TILE)/%: export PIN_LAYER_CLOCK = M6
$(TILE)/%: export PIN_LAYER_TOP = M5
$(TILE)/%: export PIN_CORNER_CLEARANCE = 1.0
TILE_FLOORPLAN_SETTINGS = LAYOUT_GROWTH CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_SITES CORE_ROWS PIN_LAYER_SIDES PIN_LAYER_CLOCK PIN_LAYER_TOP \
  PIN_CORNER_CLEARANCE PDN_STRAP_PITCH PDN_UPPER_OFFSET

# TILE POWER GRID
$(TILE)/%: export PDN_STRAP_PITCH = 5.4
$(TILE)/%: export PDN_UPPER_OFFSET = 0.513
TILE_PDN_SETTINGS = PDN_STRAP_PITCH PDN_UPPER_OFFSET

# TILE SPARE CELLS
# About 1% of the tile's routed cells and taps, 3,420.5 um2 in run signoff-01, is 34.2 um2, or 21 groups of 1.604 um2
# (flow/common/spares.tcl). A grid of 3 columns by 7 rows over the core of 47.412 x 120.420 um takes 21 points at
# pitches of 15.804 and 17.203 um, near square, so that no point of the core lies more than about 8 um across and
# 9 um up from a group.
$(TILE)/%: export SPARE_GRID = 3 7
TILE_SPARE_SETTINGS = SPARE_GRID

# TILE PLACEMENT
$(TILE)/%: export PLACE_DENSITY = 0.70
$(TILE)/%: export SCAN_CHAINS = 4
$(TILE)/%: export SCAN_COLUMN = 2.0
$(TILE)/%: export SCAN_INVERTER = INVx2_ASAP7_75t_R
$(TILE)/%: export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
# Flat timing reads the tile's worst setup path 14 to 16 ps below the tile's own sign-off figure (runs signoff-05 and
# power-05), so the tile's repairs keep a margin that leaves the flat figure above 20 ps.
$(TILE)/%: export SETUP_MARGIN = 25
TILE_PLACE_SETTINGS = PLACE_DENSITY SCAN_CHAINS SCAN_COLUMN SCAN_INVERTER SCAN_ENABLE_BUFFER SETUP_MARGIN

# TILE CLOCK TREE AND ROUTING
# The tree and every repair after it see the slow and the fast corner.
$(TILE)/%: export CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
$(TILE)/%: export CTS_MAX_SKEW = 30
# Release 1.2's tile kept +4.0 ps of hold at FF with a margin of 5 ps (run signoff-06), on its input ports' paths, so
# the tile keeps the top's margin of 8 ps.
$(TILE)/%: export HOLD_MARGIN = 8
$(TILE)/%: export HOLD_AREA_LIMIT = 8
TILE_CTS_SETTINGS = CTS_BUFFERS CTS_MAX_SKEW HOLD_MARGIN HOLD_AREA_LIMIT
# Each threshold voltage needs its own fillers, since a gap takes the implant of its neighbours.
$(TILE)/%: export FILL_CELLS = $(foreach vt,$(VTS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
$(TILE)/%: export ROUTE_ADJUSTMENT = 0.25
TILE_ROUTE_SETTINGS = $(TILE_CTS_SETTINGS) FILL_CELLS ROUTE_ADJUSTMENT
TILE_CORNERS = CORNERS="ss ff"

# STAGES
# Each stage hangs on a stamp that changes only with the content of its inputs, settings and tool version.
# $(call stamp,FILES,SETTINGS,VERSION_COMMAND)
stamp = $(STAMP) $@ $(1) $(foreach name,$(2),--set "$(name)=$$$(name)") --set "tool=$$($(3))"

$(TILE)/stamps/synth.stamp: FORCE
	@$(call stamp,$(RTL_FILES) $(wildcard $(addsuffix /*.sv,$(RTL_DIRS))) tools/synth.tcl tools/tools.mk $(TILE_SDC),$(TILE_SETTINGS) $(TILE_SYNTH_SETTINGS),$(synth_version))

$(TILE)/synth/synth.v: $(TILE)/stamps/synth.stamp
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) LIB_FILES="$$LIBS_SS" LEF_FILES="$$TECH_LEF $$SC_LEFS" $(call run_synth,$(@D))
	python3 scripts/cell_stats.py $(SC_LEFS) --netlist $@ > $(@D)/cell_stats.txt

$(TILE)/stamps/floorplan.stamp: $(TILE)/synth/synth.v FORCE
	@$(call stamp,$< flow/zpe_tile/floorplan.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_FLOORPLAN_SETTINGS),$(pnr_version))

$(TILE)/floorplan/floorplan.odb: $(TILE)/stamps/floorplan.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(TILE)/synth/synth.v LIB_FILES="$$LIBS_SS" $(call run_pnr,flow/zpe_tile/floorplan.tcl,$(@D),floorplan)

$(TILE)/stamps/pdn.stamp: $(TILE)/floorplan/floorplan.odb FORCE
	@$(call stamp,$< flow/zpe_tile/pdn.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_PDN_SETTINGS),$(pnr_version))

$(TILE)/pdn/pdn.odb: $(TILE)/stamps/pdn.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/floorplan/floorplan.odb LIB_FILES="$$LIBS_SS" $(call run_pnr,flow/zpe_tile/pdn.tcl,$(@D),pdn)

$(TILE)/stamps/scan.stamp: $(TILE)/pdn/pdn.odb FORCE
	@$(call stamp,$< flow/zpe_tile/scan.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_SPARE_SETTINGS),$(pnr_version))

$(TILE)/scan/scan.odb: $(TILE)/stamps/scan.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/pdn/pdn.odb LIB_FILES="$$LIBS_SS" $(call run_pnr,flow/zpe_tile/scan.tcl,$(@D),scan)

$(TILE)/stamps/gpl.stamp: $(TILE)/scan/scan.odb FORCE
	@$(call stamp,$< flow/zpe_tile/gpl.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_PLACE_SETTINGS),$(pnr_version))

$(TILE)/gpl/gpl.odb: $(TILE)/stamps/gpl.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/scan/scan.odb LIB_FILES="$$LIBS_SS" $(call run_pnr,flow/zpe_tile/gpl.tcl,$(@D),gpl)

$(TILE)/stamps/stitch.stamp: $(TILE)/gpl/gpl.odb FORCE
	@$(call stamp,$< flow/zpe_tile/stitch.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_PLACE_SETTINGS),$(pnr_version))

$(TILE)/stitch/stitch.odb: $(TILE)/stamps/stitch.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/gpl/gpl.odb LIB_FILES="$$LIBS_SS" $(call run_pnr,flow/zpe_tile/stitch.tcl,$(@D),stitch)

$(TILE)/stamps/place.stamp: $(TILE)/stitch/stitch.odb FORCE
	@$(call stamp,$< flow/zpe_tile/place.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_PLACE_SETTINGS),$(pnr_version))

$(TILE)/place/place.odb: $(TILE)/stamps/place.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/stitch/stitch.odb LIB_FILES="$$LIBS_SS" $(call run_pnr,flow/zpe_tile/place.tcl,$(@D),place)
	python3 scripts/cell_stats.py $(SC_LEFS) --def $(@D)/place.def > $(@D)/cell_stats.txt

$(TILE)/stamps/cts.stamp: $(TILE)/place/place.odb FORCE
	@$(call stamp,$< flow/zpe_tile/cts.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_PLACE_SETTINGS) $(TILE_CTS_SETTINGS),$(pnr_version))

$(TILE)/cts/cts.odb: $(TILE)/stamps/cts.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/place/place.odb $(TILE_CORNERS) CTS_OPTIONS="$(cts_options)" \
	  $(call run_pnr,flow/zpe_tile/cts.tcl,$(@D),cts)

$(TILE)/stamps/route.stamp: $(TILE)/cts/cts.odb FORCE
	@$(call stamp,$< flow/zpe_tile/route.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_PLACE_SETTINGS) $(TILE_ROUTE_SETTINGS),$(pnr_version))

$(TILE)/route/route.odb: $(TILE)/stamps/route.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/cts/cts.odb $(TILE_CORNERS) $(call run_pnr,flow/zpe_tile/route.tcl,$(@D),route)

$(TILE)/stamps/eco.stamp: $(TILE)/route/route.odb FORCE
	@$(call stamp,$< flow/zpe_tile/eco.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_PLACE_SETTINGS) $(TILE_ROUTE_SETTINGS),$(pnr_version))

$(TILE)/eco/eco.odb: $(TILE)/stamps/eco.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/route/route.odb $(TILE_CORNERS) $(call run_pnr,flow/zpe_tile/eco.tcl,$(@D),eco)

# FINAL
$(TILE)/stamps/final.stamp: $(TILE)/eco/eco.odb FORCE
	@$(call stamp,$< flow/zpe_tile/final.tcl flow/common/gds.py $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS) $(TILE_ROUTE_SETTINGS),$(pnr_version))

$(TILE)/final/final.odb: $(TILE)/stamps/final.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/eco/eco.odb CORNERS="ss tt ff" $(call run_pnr,flow/zpe_tile/final.tcl,$(@D),final)
	python3 flow/common/gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(SC_LEFS) \
	  --cells $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) --def $(@D)/final.def --out $(@D)/final.gds \
	  > $(@D)/gds.log 2>&1 || { tail -n 30 $(@D)/gds.log; exit 1; }

$(addprefix $(TILE)/final/final,.def .gds .v _ss.spef _tt.spef _ff.spef): $(TILE)/final/final.odb

# VIEWS
# The views come from the routed tile with its extracted parasitics, one corner a session, and are timed without input
# drivers, from zpe_tile_abstract.sdc.
$(TILE)/stamps/abstract.stamp: $(TILE)/final/final.odb FORCE
	@$(call stamp,$< flow/zpe_tile/abstract.tcl $(COMMON_TCL) $(TILE_SDC),$(TILE_SETTINGS),$(pnr_version))

$(TILE)/abstract/zpe_tile_ss.lib: $(TILE)/stamps/abstract.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/final/final.odb SPEF=$(TILE)/final/final_ss.spef LIB_FILES="$$LIBS_SS" CORNER=ss \
	  SDC_FILE=constraints/zpe_tile_abstract.sdc $(call run_pnr,flow/zpe_tile/abstract.tcl,$(@D),abstract_ss)

$(TILE)/abstract/zpe_tile_ff.lib: $(TILE)/stamps/abstract.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/final/final.odb SPEF=$(TILE)/final/final_ff.spef LIB_FILES="$$LIBS_FF" CORNER=ff \
	  SDC_FILE=constraints/zpe_tile_abstract.sdc $(call run_pnr,flow/zpe_tile/abstract.tcl,$(@D),abstract_ff)

$(TILE)/abstract/zpe_tile_tt.lib: $(TILE)/stamps/abstract.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TILE)/final/final.odb SPEF=$(TILE)/final/final_tt.spef LIB_FILES="$$LIBS_TT" CORNER=tt \
	  SDC_FILE=constraints/zpe_tile_abstract.sdc $(call run_pnr,flow/zpe_tile/abstract.tcl,$(@D),abstract_tt)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gpl tile-stitch tile-place tile-cts tile-route tile-eco tile-final
.PHONY: tile-abstract
tile-synth: $(TILE)/synth/synth.v
tile-floorplan: $(TILE)/floorplan/floorplan.odb
tile-pdn: $(TILE)/pdn/pdn.odb
tile-scan: $(TILE)/scan/scan.odb
tile-gpl: $(TILE)/gpl/gpl.odb
tile-stitch: $(TILE)/stitch/stitch.odb
tile-place: $(TILE)/place/place.odb
tile-cts: $(TILE)/cts/cts.odb
tile-route: $(TILE)/route/route.odb
tile-eco: $(TILE)/eco/eco.odb
tile-final: $(TILE)/final/final.odb
tile-abstract: $(TILE)/abstract/zpe_tile_ss.lib $(TILE)/abstract/zpe_tile_ff.lib $(TILE)/abstract/zpe_tile_tt.lib

# TILE CHECKS AND PICTURE
# The floorplan check reads the last placement before routing, with the tree and hold buffers, since the utilization
# target counts them. make checks reads the routed tile.
.PHONY: tile-check tile-image
tile-check: $(TILE)/cts/cts.odb
	python3 scripts/check_floorplan.py $(TILE)/cts/cts.def $(TILE)/floorplan/floorplan.txt $(SC_LEFS)

tile-image: $(TILE)/final/final.png

# The tile's clock is drawn down to its leaf buffers, whose nets reach every flop and would hide the rest. The spare
# cells are marked.
$(TILE)/final/final.png: $(TILE)/final/final.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --gds $< --clock '^clk($$|net_[0-9]|buf_)' --wires M5 M6 --spares '^spare_' \
	  --width 600 --out $@ \
	  > $(TILE)/final/image.log 2>&1 || { tail -n 30 $(TILE)/final/image.log; exit 1; }

# TILE GATE
# The globally placed and stitched tile must have every endpoint constrained, every constraint matched, legal macros and every
# supply pin connected.
$(TILE)/gate/gate.txt: $(TILE)/stitch/stitch.odb flow/common/gate.tcl $(TILE_SDC)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$< LIB_FILES="$$LIBS_SS" $(call run_pnr,flow/common/gate.tcl,$(@D),gate)

.PHONY: tile-gate
tile-gate: $(TILE)/gate/gate.txt

# ALIASES
tile: tile-final tile-abstract tile-check tile-image
ci-tile: tile-gate

clean:
	rm -rf $(BUILD)/zpe_tile

# CI
# The checks of every landing, each with its log under $(BUILD)/ci. Sign-off runs get folders of their own.
CI_LOGS = $(BUILD)/ci
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: ci
ci:
	python3 scripts/run_checks.py --logs $(CI_LOGS) \
	  "model=python3 -m pytest -q -p no:cacheprovider model" \
	  "function_tile=signoff run signoff/zpe_tile.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_zpe_tile" \
	  "function_top=signoff run signoff/zpe.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_zpe" \
	  "tile_flow=$(MAKE) ci-tile" \
	  "tile_floorplan=$(MAKE) tile-check" \
	  "tile_equivalence=$(MAKE) tile-equivalence" \
	  "tile_early=signoff run signoff/zpe_tile.toml --early $(TILE)/stitch/stitch.def --out $(SIGNOFF_OUT)/ci_zpe_tile_early" \
	  "top_synth=$(MAKE) tile-abstract top-synth" \
	  "top_early=signoff run signoff/zpe.toml --early $(BUILD)/zpe/synth/synth.v --out $(SIGNOFF_OUT)/ci_zpe_early"

# SIGN-OFF
# Every level from the sources to GDS, then one whole sign-off run at a time with the release
# bars, tile first, and the project's own checks. Sign-off reads the build under build/, so this target runs only with
# the default BUILD. Its runs use THREADS cores, like the flow's stages. The release bars compare the main figures with
# runs/signoff.csv, which only a run of its own writes (signoff run ... --record) after a change that moves them.
.PHONY: signoff
signoff:
	test "$(BUILD)" = build
	$(MAKE) tile top
	python3 scripts/run_checks.py --logs $(BUILD)/signoff_logs \
	  "signoff_tile=signoff run signoff/zpe_tile.toml -j $(THREADS) --release" \
	  "signoff_top=signoff run signoff/zpe.toml -j $(THREADS) --release" \
	  "checks=$(MAKE) checks"

FORCE:

-include flow/zpe.mk
-include flow/handoff.mk
-include tools/power.mk
include formal/ring.mk
