.PHONY: top top-synth top-floorplan top-place top-clean

TOP = $(BUILD)/zpe
TOP_SDC = constraints/zpe_func.sdc constraints/zpe_shift.sdc

# The tiles' views come from the tile flow. Other views can be given on make's command line.
TILE_LEF ?= $(TILE)/abstract/zpe_tile.lef
TILE_LIB_SS ?= $(TILE)/abstract/zpe_tile_ss.lib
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
$(TOP)/%: export RTL_FILES = rtl/zpe_pkg.sv $(filter-out rtl/zpe_pkg.sv rtl/zpe_tile.sv,$(sort $(wildcard rtl/*.sv)))
$(TOP)/%: export RTL_DIRS =
$(TOP)/%: export SYNTH_EFFORT = medium
TOP_SYNTH_SETTINGS = RTL_FILES RTL_DIRS SYNTH_EFFORT

# Floorplan
$(TOP)/%: export CONTROL_UTILIZATION = 54
$(TOP)/%: export WEST_GAP = 1.0
$(TOP)/%: export LAUNCH_WIDTH = 6.0
TOP_FLOORPLAN_SETTINGS = CONTROL_UTILIZATION WEST_GAP LAUNCH_WIDTH

# Placement
$(TOP)/%: export PLACE_DENSITY = 0.60
$(TOP)/%: export SCAN_COLUMN = 5.0
$(TOP)/%: export SCAN_INVERTER = INVx2_ASAP7_75t_R
$(TOP)/%: export SETUP_MARGIN = 10
TOP_PLACE_SETTINGS = PLACE_DENSITY SCAN_COLUMN SCAN_INVERTER SETUP_MARGIN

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
	@$(call stamp,$< flow/zpe/place.tcl flow/zpe/chains.tcl flow/zpe/report.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_PLACE_SETTINGS),$(pnr_version))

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

top-synth: $(TOP)/synth/synth.v
top-floorplan: $(TOP)/floorplan/floorplan.odb
top-place: $(TOP)/place/place.odb
top: top-place

top-clean:
	rm -rf $(TOP)
