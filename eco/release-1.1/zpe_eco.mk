.PHONY: eco-rtl eco-synth

# ECO
# Release 1.1 is an ECO on the routed top of release 1.0. rtl/ keeps the released RTL, from which make
# rebuilds the start database, and the change stands in eco/ as patches that are applied to a copy.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SRC = $(ECO)/src

$(ECO)/stamps/src.stamp: FORCE
	@$(call stamp,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES),,patch --version)

$(ECO_SRC)/rtl/zpe.sv: $(ECO)/stamps/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done

eco-rtl: $(ECO_SRC)/rtl/zpe.sv

# Resynthesis
# The whole top is synthesized again with the settings of the released one, so that its changed logic can be
# found by comparing the two netlists.
$(ECO)/%: export DESIGN = zpe
$(ECO)/%: export SDC_FILE = constraints/zpe_func.sdc
$(ECO)/%: export MIN_ROUTING_LAYER = M2
$(ECO)/%: export MAX_ROUTING_LAYER = M7
$(ECO)/%: export MIN_CLOCK_LAYER = M4
$(ECO)/%: export RTL_FILES = $(ECO_SRC)/rtl/zpe_pkg.sv $(filter-out $(ECO_SRC)/rtl/zpe_pkg.sv $(ECO_SRC)/rtl/zpe_tile.sv, \
  $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
$(ECO)/%: export RTL_DIRS =
$(ECO)/%: export SYNTH_EFFORT = medium

$(ECO)/stamps/synth.stamp: $(ECO_SRC)/rtl/zpe.sv $(TILE_LIB_SS) FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl $(TOP_SDC) $(TILE_LIB_SS),$(TOP_SETTINGS) $(TOP_SYNTH_SETTINGS),$(synth_version))

$(ECO)/synth/synth.v: $(ECO)/stamps/synth.stamp
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" LEF_FILES="$$TECH_LEF $$SC_LEFS" $(call run_synth,$(@D))
	python3 scripts/cell_stats.py $(SC_LEFS) --netlist $@ > $(@D)/cell_stats.txt

eco-synth: $(ECO)/synth/synth.v

# Changed logic
# The equivalence tool lists the registers whose next state the change alters, eco_patch.py copies their cones from
# the new netlist, reusing released nets that compute the same, and the patched released netlist must then be proved
# equal to the new one. Nets that are reused by their simulated values alone and fail that proof are copied in the
# second pass.
ECO_LEFS = $(SC_LEFS) $(TILE_LEF) $(SRAM_LEF)
ECO_LIBS = $(LIBS_SS) $(TILE_LIB_SS) $(SRAM_LIB)
ECO_PATCH = python3 flow/zpe/eco_patch.py --released $(TOP)/synth/synth.v --new $(ECO)/synth/synth.v --lefs $(ECO_LEFS)
ECO_PATCH_DATA = --routed $(TOP)/final/final.v --libs $(LIBS_SS) --changed $(@D)/points/report.json

$(ECO)/stamps/patch.stamp: $(ECO)/synth/synth.v $(TOP)/final/final.v FORCE
	@$(call stamp,$< $(TOP)/synth/synth.v $(TOP)/final/final.v $(TILE_LEF) $(TILE_LIB_SS) flow/zpe/eco_patch.py tools/compare_netlists.sh,$(TOP_SETTINGS),$(lec_version))

$(ECO)/patch/patch.tcl: $(ECO)/stamps/patch.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	$(ECO_PATCH) --stubs $(@D)/stubs.v
	$(call compare_netlists,points,$(@D)/stubs.v,$(ECO)/synth/synth.v,$(@D)/points,$(ECO_LIBS))
	$(ECO_PATCH) $(ECO_PATCH_DATA) --out $(@D)/first.tcl --patched $(@D)/first.v --report $(@D)/first.txt
	if $(call compare_netlists,prove,$(@D)/first.v,$(ECO)/synth/synth.v,$(@D)/first_proof,$(ECO_LIBS)); then \
	  cp $(@D)/first.tcl $@.new; cp $(@D)/first.txt $(@D)/patch.txt; \
	else \
	  $(ECO_PATCH) $(ECO_PATCH_DATA) --exact $(@D)/first_proof/report.json --out $@.new --patched $(@D)/patched.v \
	    --report $(@D)/patch.txt && \
	  $(call compare_netlists,prove,$(@D)/patched.v,$(ECO)/synth/synth.v,$(@D)/proof,$(ECO_LIBS)); \
	fi
	mv $@.new $@

eco-patch: $(ECO)/patch/patch.tcl

# Start
# The rebuilt release must be release 1.0 itself: the top's routed DEF and the tile's layout and views carry the
# SHA-256 sums of the build of run signoff-04 at commit 68dc4b6. Another thread count or tool version would give
# another layout, and the ECO stops there.
$(ECO)/start/start.txt: eco/release-1.0.sha256 $(TOP)/final/final.def $(TILE)/final/final.gds $(TILE)/abstract/zpe_tile_tt.lib
	mkdir -p $(@D)
	cd $(BUILD) && sha256sum -c $(CURDIR)/eco/release-1.0.sha256 > $(abspath $@).new || { cat $(abspath $@).new; exit 1; }
	mv $@.new $@

eco-start: $(ECO)/start/start.txt
.PHONY: eco-start

# Layout change
# The released routed top is the start. The stage adds the changed logic, the new registers and the spare cells in
# free sites of the strip, repairs the new nets by sizing and buffering, and routes the touched nets again.
ECO_CORNERS = CORNERS="ss ff" LIBS_SS="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" LIBS_FF="$$LIBS_FF $(TILE_LIB_FF) $(SRAM_LIB)"

$(ECO)/stamps/change.stamp: $(ECO)/patch/patch.tcl $(TOP)/final/final.odb $(ECO)/start/start.txt FORCE
	@$(call stamp,$< $(TOP)/final/final.odb $(TOP)/cts/scan_chains.txt $(TOP)/final/final_ss.spef $(TOP)/final/final_ff.spef $(TOP_VIEWS) \
	  flow/zpe/eco_change.tcl flow/zpe/spares.tcl flow/zpe/hold_margins.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_REPAIR_SETTINGS) $(TOP_ROUTE_SETTINGS),$(pnr_version))

$(ECO)/change/change.odb: $(ECO)/stamps/change.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DB_IN=$(TOP)/final/final.odb ECO_PATCH=$(ECO)/patch/patch.tcl SCAN_RECORD=$(TOP)/cts/scan_chains.txt \
	  SPEF_SS=$(TOP)/final/final_ss.spef \
	  SPEF_FF=$(TOP)/final/final_ff.spef $(ECO_CORNERS) $(call run_pnr,flow/zpe/eco_change.tcl,$(@D),change)
	python3 scripts/check_frozen_list.py signoff/zpe.toml $(@D)/removed.txt

eco-change: $(ECO)/change/change.odb
.PHONY: eco-patch eco-change

# Final
# The changed top is extracted and timed at every corner as the released one was, and its GDS is merged with the
# tile's.
$(ECO)/stamps/final.stamp: $(ECO)/change/change.odb $(TILE_LIB_TT) FORCE
	@$(call stamp,$< $(TOP_VIEWS) $(TILE_LIB_TT) flow/zpe/final.tcl flow/zpe/report.tcl flow/zpe/clock_report.tcl flow/zpe/tile_clock.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS),$(pnr_version))

$(ECO)/final/final.odb: $(ECO)/stamps/final.stamp
	mkdir -p $(@D)/shift
	STAGE_DIR=$(@D) DB_IN=$(ECO)/change/change.odb CORNERS="ss tt ff" LIBS_SS="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" \
	  LIBS_TT="$$LIBS_TT $(TILE_LIB_TT) $(SRAM_LIB)" LIBS_FF="$$LIBS_FF $(TILE_LIB_FF) $(SRAM_LIB)" \
	  $(call run_pnr,flow/zpe/final.tcl,$(@D),final)
	STAGE_DIR=$(@D) DB_IN=$@ SPEF=$(@D)/final_ss.spef TILE_LIB_SS=$(TILE_LIB_SS) LIB_FILES="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" \
	  $(call run_pnr,flow/zpe/clock_report.tcl,$(@D),clock_report)
	STAGE_DIR=$(@D)/shift DB_IN=$@ CLOCK_TREE=1 SDC_FILE=constraints/zpe_shift.sdc SPEF_FILES="ss $(@D)/final_ss.spef ff $(@D)/final_ff.spef" \
	  $(ECO_CORNERS) $(call run_pnr,flow/zpe/report.tcl,$(@D)/shift,report)
	python3 scripts/cell_stats.py $(SC_LEFS) $(TILE_LEF) $(SRAM_LEF) --def $(@D)/final.def > $(@D)/cell_stats.txt

$(ECO)/final/final.def $(ECO)/final/final.v $(ECO)/final/final_ss.spef $(ECO)/final/final_tt.spef $(ECO)/final/final_ff.spef: $(ECO)/final/final.odb

$(ECO)/final/final.gds: $(ECO)/final/final.odb $(TILE_GDS) scripts/top_gds.py
	$(PYTHON_EXE) scripts/top_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(SC_LEFS) $(TILE_LEF) $(SRAM_LEF) \
	  --cells $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds) --blocks $(TILE_GDS) --black-boxes fakeram_256x128 \
	  --def $(ECO)/final/final.def --out $@ > $(ECO)/final/gds.log 2>&1 || { tail -n 30 $(ECO)/final/gds.log; exit 1; }

eco-final: $(ECO)/final/final.odb $(ECO)/final/final.gds
.PHONY: eco-final

# Pictures
# The block as the released one is drawn, and the strip with the ECO's cells and the spares marked.
$(ECO)/final/final.png: $(ECO)/final/final.gds $(TILE_LEF) $(SRAM_LEF) scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --gds $< --lefs $(TILE_LEF) $(SRAM_LEF) --clock '^clk$$|^clk_(trunk|tap|strip)_' \
	  --width 1200 --out $@ > $(ECO)/final/image.log 2>&1 || { tail -n 30 $(ECO)/final/image.log; exit 1; }

$(ECO)/final/strip.png: $(ECO)/final/final.gds $(TOP)/final/final.def $(SRAM_LEF) scripts/eco_image.py
	$(PYTHON_EXE) scripts/eco_image.py --gds $< --released-def $(TOP)/final/final.def --sram-lef $(SRAM_LEF) --width 400 \
	  --out $@ > $(ECO)/final/strip.log 2>&1 || { tail -n 30 $(ECO)/final/strip.log; exit 1; }

eco-image: $(ECO)/final/final.png $(ECO)/final/strip.png
eco: eco-final eco-image
.PHONY: eco eco-image

# The spare cells' table of the integration notes.
spare-map: $(ECO)/final/final.def scripts/spare_map.py
	python3 scripts/spare_map.py $< -o doc/spares.rst
.PHONY: spare-map
