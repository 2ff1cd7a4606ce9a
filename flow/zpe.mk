.PHONY: top top-check top-synth top-floorplan top-place top-cts top-repair top-route top-eco top-final top-image top-abstract top-clean

TOP = $(BUILD)/zpe
TOP_SDC = constraints/zpe_func.sdc constraints/zpe_shift.sdc

# The tiles' views come from the tile flow. Other views can be given on make's command line.
TILE_LEF ?= $(TILE)/abstract/zpe_tile.lef
TILE_LIB_SS ?= $(TILE)/abstract/zpe_tile_ss.lib
TILE_LIB_FF ?= $(TILE)/abstract/zpe_tile_ff.lib
TILE_LIB_TT ?= $(TILE)/abstract/zpe_tile_tt.lib
TILE_GDS ?= $(TILE)/final/final.gds
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(LIB_DIR)/fakeram_256x128.lib

# The tile flow writes the LEF in the session of the slow view.
$(TILE)/abstract/zpe_tile.lef: $(TILE)/abstract/zpe_tile_ss.lib

# Exported settings of the top's targets also reach the tile flow when it runs as their
# prerequisite, so the macro views are passed on the floorplan's command line alone.
$(TOP)/%: export DESIGN = zpe
$(TOP)/%: export SDC_FILE = constraints/zpe_func.sdc
$(TOP)/%: export MIN_ROUTING_LAYER = M2
$(TOP)/%: export MAX_ROUTING_LAYER = M7
$(TOP)/%: export MIN_CLOCK_LAYER = M4
TOP_SETTINGS = THREADS DESIGN SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER $(PLATFORM_SETTINGS)

# Synthesis
# The tile's RTL stays out and no folder is searched for modules, so the tile is the macro of its
# Liberty view. Macro views are read last.
TOP_RTL = rtl/zpe_pkg.sv $(filter-out rtl/zpe_pkg.sv rtl/zpe_tile.sv,$(sort $(wildcard rtl/*.sv)))
$(TOP)/%: export RTL_FILES = $(TOP_RTL)
$(TOP)/%: export RTL_DIRS =
$(TOP)/%: export SYNTH_EFFORT = medium
TOP_SYNTH_SETTINGS = RTL_FILES RTL_DIRS SYNTH_EFFORT

# Floorplan
# Routed cells and taps in the strip over synthesized cells, 3,881.5 over 2,664.6 um2 in run top-17.
$(TOP)/%: export CONTROL_GROWTH = 1.4567
$(TOP)/%: export CONTROL_UTILIZATION = 54
$(TOP)/%: export WEST_GAP = 1.0
$(TOP)/%: export LAUNCH_WIDTH = 6.0
# Rows outside the tiles' halos, and the vertical channels' width, as the plan's floorplan table derives them.
$(TOP)/%: export SOUTH_ROWS = 5
$(TOP)/%: export CHANNEL_ROWS = 3
$(TOP)/%: export NORTH_ROWS = 4
$(TOP)/%: export EAST_SITES = 22
$(TOP)/%: export VERTICAL_CHANNEL = 1.0
# Spare cells
# About 1% of the strip's own routed cells, 3,889.8 um2 in run top-18, is 38.9 um2, or 24 groups of 1.604 um2
# (flow/common/spares.tcl). Four columns put one in each lane of the strip: the west SRAM column, the channel between
# the columns, the east SRAM column and the band east of it, and the SRAM columns take groups only in the strip's north
# and south ends. Ten rows then give 28 groups, 44.9 um2 (1.15%), and no point at mid-height, where the strip's clock
# root stands.
$(TOP)/%: export SPARE_GRID = 4 10
TOP_FLOORPLAN_SETTINGS = CONTROL_GROWTH CONTROL_UTILIZATION WEST_GAP LAUNCH_WIDTH SOUTH_ROWS CHANNEL_ROWS NORTH_ROWS EAST_SITES \
  VERTICAL_CHANNEL SPARE_GRID

# Placement
$(TOP)/%: export PLACE_DENSITY = 0.60
# The request and primitive ports' paths into the bin control read +21.4 ps at sign-off with a margin of 10 ps (run
# power-05), against the 20 ps that a release keeps.
$(TOP)/%: export SETUP_MARGIN = 20
$(TOP)/%: export PORT_BUFFER = BUFx2_ASAP7_75t_R
# A spare group takes the clock of most of its 32 nearest flops, those of a square of some 7 um of the strip, which
# gives hclk to the groups among the register slave's flops.
$(TOP)/%: export SPARE_NEIGHBOURS = 32
TOP_PLACE_SETTINGS = PLACE_DENSITY SETUP_MARGIN PORT_BUFFER SPARE_NEIGHBOURS

# Clock tree
$(TOP)/%: export CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
$(TOP)/%: export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
$(TOP)/%: export CLOCK_BUFFER_SPACING = 60
$(TOP)/%: export CLOCK_MAX_SKEW = 30
$(TOP)/%: export CLOCK_GATE = ICGx4_ASAP7_75t_SL
$(TOP)/%: export CLOCK_TREE_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
# The strip's chains are stitched behind the tree, leaf by leaf from the latest to the earliest.
$(TOP)/%: export SCAN_LEAF_STEP = 5
$(TOP)/%: export SCAN_COLUMN = 5.0
$(TOP)/%: export SCAN_INVERTER = INVx2_ASAP7_75t_R
# The tile's own tree, from its clock tree report, stands in until its view carries it.
$(TOP)/%: export TILE_CLOCK_ESTIMATE = 165
# The input port registers' gates: the plan's clock section gives the advance and its bound.
$(TOP)/%: export CLOCK_ADVANCE_GROUPS ?=
$(TOP)/%: export CLOCK_ADVANCE ?= 0
TOP_CTS_SETTINGS = CLOCK_ADVANCE CLOCK_ADVANCE_GROUPS SCAN_LEAF_STEP SCAN_COLUMN SCAN_INVERTER CLOCK_BUFFER CLOCK_DELAY_BUFFER CLOCK_BUFFER_SPACING CLOCK_MAX_SKEW CLOCK_GATE CLOCK_TREE_BUFFERS TILE_CLOCK_ESTIMATE

# Repair behind the tree
# Sign-off's hold slack at FF lay at most 6.1 ps under the flow's extracted figure on any endpoint of signoff-01's
# top, and at most 4.7 and 4.1 ps on those of runs top-13 and top-14, SRAM inputs included. With a margin of 5 ps the
# re-spin's top read +2.8 ps at FF and flat timing +1.0 ps (run power-05), so the margin is 8 ps.
$(TOP)/%: export HOLD_MARGIN = 8
$(TOP)/%: export SRAM_HOLD_MARGIN = 0
# Flat timing read the request port's registers of run top-14 at -3.8 ps, where the top's own timing read +5.1 ps.
$(TOP)/%: export INPUT_HOLD_MARGIN = 12
# Hold buffers in SLVT, whose delay spreads least between FF and SS (flow/zpe/hold_margins.tcl).
TOP_HOLD_BUFFER_VT = SL
$(TOP)/%: export HOLD_BUFFER_VT = $(TOP_HOLD_BUFFER_VT)
TOP_REPAIR_SETTINGS = SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN INPUT_HOLD_MARGIN PORT_BUFFER HOLD_BUFFER_VT

# Routing
$(TOP)/%: export ROUTE_ADJUSTMENT = 0.25
$(TOP)/%: export FILL_CELLS = $(foreach vt,$(VTS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
TOP_ROUTE_SETTINGS = ROUTE_ADJUSTMENT FILL_CELLS

$(TOP)/stamps/synth.stamp: $(TILE_LIB_SS) FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl $(TOP_SDC) $(TILE_LIB_SS),$(TOP_SETTINGS) $(TOP_SYNTH_SETTINGS),$(synth_version))

$(TOP)/synth/synth.v: $(TOP)/stamps/synth.stamp
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" LEF_FILES="$$TECH_LEF $$SC_LEFS" $(call run_synth,$(@D))
	python3 scripts/cell_stats.py $(SC_LEFS) --netlist $@ > $(@D)/cell_stats.txt

$(TOP)/stamps/floorplan.stamp: $(TOP)/synth/synth.v $(TILE_LEF) FORCE
	@$(call stamp,$< $(TILE_LEF) $(TILE_LIB_SS) flow/zpe/floorplan.tcl flow/zpe/ports.tcl flow/zpe/grid.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_FLOORPLAN_SETTINGS),$(pnr_version))

$(TOP)/floorplan/floorplan.odb: $(TOP)/stamps/floorplan.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(TOP)/synth/synth.v LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" MACRO_LEFS="$(TILE_LEF) $(SRAM_LEF)" \
	  $(call run_pnr,flow/zpe/floorplan.tcl,$(@D),floorplan)

$(TOP)/stamps/place.stamp: $(TOP)/floorplan/floorplan.odb FORCE
	@$(call stamp,$< flow/zpe/place.tcl flow/zpe/port_buffers.tcl flow/zpe/report.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_PLACE_SETTINGS),$(pnr_version))

# Placed timing is reported in both modes, each in a session of its own.
$(TOP)/place/place.odb: $(TOP)/stamps/place.stamp
	mkdir -p $(@D)/func $(@D)/shift
	STAGE_DIR=$(@D) DB_IN=$(TOP)/floorplan/floorplan.odb LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" $(call run_pnr,flow/zpe/place.tcl,$(@D),place)
	STAGE_DIR=$(@D)/func DB_IN=$@ SDC_FILE=constraints/zpe_func.sdc LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" $(call run_pnr,flow/zpe/report.tcl,$(@D)/func,report)
	STAGE_DIR=$(@D)/shift DB_IN=$@ SDC_FILE=constraints/zpe_shift.sdc LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" $(call run_pnr,flow/zpe/report.tcl,$(@D)/shift,report)
	python3 scripts/cell_stats.py $(SC_LEFS) --netlist $(@D)/place.v > $(@D)/cell_stats.txt
	TOP_LEFS="$(TECH_LEF) $(SC_LEFS) $(TILE_LEF) $(SRAM_LEF)" TOP_DEF=$(@D)/place.def TOP_IMAGE=$(@D)/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/top_image.tcl > $(@D)/image.log 2>&1 \
	  || { tail -n 30 $(@D)/image.log; exit 1; }

$(TOP)/stamps/cts.stamp: $(TOP)/place/place.odb FORCE
	@$(call stamp,$< $(TILE_LIB_SS) flow/zpe/cts.tcl flow/zpe/chains.tcl flow/zpe/clock_report.tcl flow/zpe/tile_clock.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_CTS_SETTINGS),$(pnr_version))

# The tree is built and balanced at the slow corner alone.
$(TOP)/cts/cts.odb: $(TOP)/stamps/cts.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TOP)/place/place.odb TILE_LIB_SS=$(TILE_LIB_SS) LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" \
	  $(call run_pnr,flow/zpe/cts.tcl,$(@D),cts)
	STAGE_DIR=$(@D) DB_IN=$@ TILE_LIB_SS=$(TILE_LIB_SS) LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" \
	  $(call run_pnr,flow/zpe/clock_report.tcl,$(@D),clock_report)

# Later stages see the slow and fast corners, each with its own views of the tiles.
TOP_CORNERS = CORNERS="ss ff" LIBS_SS="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" LIBS_FF="$$LIBS_FF $(TILE_LIB_FF) $(SRAM_LIB)"
TOP_VIEWS = $(TILE_LIB_SS) $(TILE_LIB_FF)

$(TOP)/stamps/repair.stamp: $(TOP)/cts/cts.odb $(TILE_LIB_FF) FORCE
	@$(call stamp,$< $(TOP_VIEWS) flow/zpe/repair.tcl flow/zpe/hold_margins.tcl flow/zpe/port_buffers.tcl flow/zpe/report.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_REPAIR_SETTINGS),$(pnr_version))

$(TOP)/repair/repair.odb: $(TOP)/stamps/repair.stamp
	mkdir -p $(@D)/func $(@D)/shift
	STAGE_DIR=$(@D) DB_IN=$(TOP)/cts/cts.odb $(TOP_CORNERS) $(call run_pnr,flow/zpe/repair.tcl,$(@D),repair)
	STAGE_DIR=$(@D)/func DB_IN=$@ CLOCK_TREE=1 SDC_FILE=constraints/zpe_func.sdc $(TOP_CORNERS) $(call run_pnr,flow/zpe/report.tcl,$(@D)/func,report)
	STAGE_DIR=$(@D)/shift DB_IN=$@ CLOCK_TREE=1 SDC_FILE=constraints/zpe_shift.sdc $(TOP_CORNERS) $(call run_pnr,flow/zpe/report.tcl,$(@D)/shift,report)

$(TOP)/stamps/route.stamp: $(TOP)/repair/repair.odb FORCE
	@$(call stamp,$< $(TOP_VIEWS) flow/zpe/route.tcl flow/zpe/hold_margins.tcl flow/zpe/port_buffers.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_REPAIR_SETTINGS) $(TOP_ROUTE_SETTINGS),$(pnr_version))

$(TOP)/route/route.odb: $(TOP)/stamps/route.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TOP)/repair/repair.odb $(TOP_CORNERS) $(call run_pnr,flow/zpe/route.tcl,$(@D),route)

$(TOP)/stamps/eco.stamp: $(TOP)/route/route.odb FORCE
	@$(call stamp,$< $(TOP_VIEWS) flow/zpe/eco.tcl flow/zpe/hold_margins.tcl flow/zpe/tile_clock.tcl flow/zpe/port_buffers.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_REPAIR_SETTINGS) $(TOP_ROUTE_SETTINGS),$(pnr_version))

# The ECO stage also trims the tile columns' clock on extracted wires.
$(TOP)/eco/eco.odb: $(TOP)/stamps/eco.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TOP)/route/route.odb TILE_LIB_SS=$(TILE_LIB_SS) $(TOP_CORNERS) $(call run_pnr,flow/zpe/eco.tcl,$(@D),eco)

# The final layout is timed at every corner, the clock report at the slow one, and shift mode in a
# session of its own. $(call final_stage,DB_IN) writes the final stage of the layout DB_IN into the target's folder.
define final_stage
	mkdir -p $(@D)/shift
	STAGE_DIR=$(@D) DB_IN=$(1) CORNERS="ss tt ff" LIBS_SS="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" \
	  LIBS_TT="$$LIBS_TT $(TILE_LIB_TT) $(SRAM_LIB)" LIBS_FF="$$LIBS_FF $(TILE_LIB_FF) $(SRAM_LIB)" \
	  $(call run_pnr,flow/zpe/final.tcl,$(@D),final)
	STAGE_DIR=$(@D) DB_IN=$@ SPEF=$(@D)/final_ss.spef TILE_LIB_SS=$(TILE_LIB_SS) LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" \
	  $(call run_pnr,flow/zpe/clock_report.tcl,$(@D),clock_report)
	STAGE_DIR=$(@D)/shift DB_IN=$@ CLOCK_TREE=1 SDC_FILE=constraints/zpe_shift.sdc SPEF_FILES="ss $(@D)/final_ss.spef ff $(@D)/final_ff.spef" \
	  $(TOP_CORNERS) $(call run_pnr,flow/zpe/report.tcl,$(@D)/shift,report)
	python3 scripts/cell_stats.py $(SC_LEFS) $(TILE_LEF) $(SRAM_LEF) --def $(@D)/final.def > $(@D)/cell_stats.txt
endef

# The SRAMs have no layout and stay empty cells.
define gds_stage
	$(PYTHON_EXE) scripts/top_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(SC_LEFS) $(TILE_LEF) $(SRAM_LEF) \
	  --cells $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds) --blocks $(TILE_GDS) --black-boxes fakeram_256x128 \
	  --def $(@D)/final.def --out $@ > $(@D)/gds.log 2>&1 || { tail -n 30 $(@D)/gds.log; exit 1; }
endef

FINAL_INPUTS = $(TOP_VIEWS) $(TILE_LIB_TT) flow/zpe/final.tcl flow/zpe/report.tcl flow/zpe/clock_report.tcl \
  flow/zpe/tile_clock.tcl $(COMMON_TCL) $(TOP_SDC)

# Final
$(TOP)/stamps/final.stamp: $(TOP)/eco/eco.odb $(TILE_LIB_TT) FORCE
	@$(call stamp,$< $(FINAL_INPUTS),$(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS),$(pnr_version))

$(TOP)/final/final.odb: $(TOP)/stamps/final.stamp
	$(call final_stage,$(TOP)/eco/eco.odb)

$(TOP)/final/final.def $(TOP)/final/final.v $(TOP)/final/final_ss.spef $(TOP)/final/final_tt.spef $(TOP)/final/final_ff.spef: $(TOP)/final/final.odb

$(TOP)/final/final.gds: $(TOP)/final/final.odb $(TILE_GDS) scripts/top_gds.py
	$(gds_stage)

# The picture shows the cells, the macros, the clock trunk with its taps and strip buffers, and the ports, but no signal
# wire, which would hide the strip. The spare cells of the strip and of every tile are marked.
$(TOP)/final/final.png: $(TOP)/final/final.gds $(TILE_LEF) $(SRAM_LEF) scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --gds $< --lefs $(TILE_LEF) $(SRAM_LEF) --clock '^clk$$|^clk_(trunk|tap|strip)_' \
	  --spares '^spare_' --width 1200 --out $@ > $(TOP)/final/image.log 2>&1 || { tail -n 30 $(TOP)/final/image.log; exit 1; }

# The control strip alone, closer.
$(TOP)/final/strip.png: $(TOP)/final/final.gds $(TOP)/final/final.def $(TILE_LEF) $(SRAM_LEF) scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --gds $< --lefs $(TILE_LEF) $(SRAM_LEF) --clock '^clk$$|^clk_(trunk|tap|strip)_' \
	  --spares '^spare_' --window 0 0 $$(awk '$$2 == "u_tile_r1_c0" { for (i = 1; i <= NF; i++) if ($$i == "(") { print $$(i + 1) / 1000; exit } }' \
	  $(TOP)/final/final.def) $$(awk '/^DIEAREA/ { print $$8 / 1000 }' $(TOP)/final/final.def) \
	  --width 600 --out $@ > $(TOP)/final/strip.log 2>&1 || { tail -n 30 $(TOP)/final/strip.log; exit 1; }

# The block's LEF for chip integration.
$(TOP)/abstract/zpe.lef: $(TOP)/final/final.odb flow/zpe/abstract.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$< $(call run_pnr,flow/zpe/abstract.tcl,$(@D),abstract)

# The spare cells' tables of the integration notes, from the final DEFs of both levels, which it does not build.
.PHONY: spare-map
spare-map:
	python3 scripts/spare_map.py --tile $(TILE)/final/final.def --top $(TOP)/final/final.def --lefs $(SC_LEFS) -o doc/spares.rst

# The strip check reads the last placement before routing, with the tree and hold buffers. make checks reads the
# routed top.
top-check: $(TOP)/repair/repair.odb $(TILE_LEF)
	python3 scripts/check_top_floorplan.py $(TOP)/repair/repair.def $(TOP)/synth/synth.v $(SC_LEFS) --macro-lef $(TILE_LEF) $(SRAM_LEF)

top-synth: $(TOP)/synth/synth.v
top-floorplan: $(TOP)/floorplan/floorplan.odb
top-place: $(TOP)/place/place.odb
top-cts: $(TOP)/cts/cts.odb
top-repair: $(TOP)/repair/repair.odb
top-route: $(TOP)/route/route.odb
top-eco: $(TOP)/eco/eco.odb
top-final: $(TOP)/final/final.odb $(TOP)/final/final.gds
top-image: $(TOP)/final/final.png $(TOP)/final/strip.png
top-abstract: $(TOP)/abstract/zpe.lef
top: top-final top-image top-check top-abstract

top-clean:
	rm -rf $(TOP)
