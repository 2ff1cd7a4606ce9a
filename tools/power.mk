# POWER ESTIMATE
# One level of a stage's layout at TT on the testbench's workload run, the other level from its RTL.
# make power-estimate POWER_LEVEL=zpe_tile|zpe POWER_STAGE=place|cts|route|final, with POWER_BUILD for another build
# folder and POWER_FOLDER for a layout folder of another name there (zpe_eco for the top of release 1.1).
POWER_LEVEL ?= zpe_tile
POWER_STAGE ?= cts
POWER_BUILD ?= $(BUILD)
POWER_FOLDER ?= $(POWER_LEVEL)
POWER_NAME ?= $(POWER_LEVEL)_$(POWER_STAGE)_$(POWER_PERIOD_NS)
POWER_THREADS = 4
POWER_TIMEOUT = 3600
# The 1.25 GHz grade by default; POWER_PERIOD_NS=0.9091 gives the 1.1 GHz grade on the same layout.
POWER_PERIOD_NS ?= 0.8
# The TT libraries' supply, for the switching power of single nets.
POWER_VOLTAGE = 0.7

POWER_LAYOUT = $(POWER_BUILD)/$(POWER_FOLDER)/$(POWER_STAGE)
POWER_DB ?= $(POWER_LAYOUT)/$(POWER_STAGE).odb
POWER_SPEF ?= $(firstword $(wildcard $(POWER_LAYOUT)/$(POWER_STAGE)_tt.spef $(POWER_LAYOUT)/$(POWER_STAGE).spef))
POWER_TILE_LEF ?= $(POWER_BUILD)/zpe_tile/abstract/zpe_tile.lef
POWER_TILE_LIB ?= $(POWER_BUILD)/zpe_tile/abstract/zpe_tile_tt.lib
POWER_CLOCK_TREE = $(if $(filter floorplan place,$(POWER_STAGE)),0,1)
POWER_OUT = $(BUILD)/power/$(POWER_NAME)
POWER_MODELS = $(POWER_OUT)/models

ifeq ($(POWER_LEVEL),zpe)
POWER_SDC = constraints/zpe_func.sdc
POWER_MACRO_LEFS = $(POWER_TILE_LEF) $(SRAM_LEF)
POWER_LIBS = $(LIBS_TT) $(POWER_TILE_LIB) $(SRAM_LIB)
POWER_SCOPE = zpe_power_tb/bench/dut
POWER_DEFINES = +define+POWER_TOP
POWER_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/zpe_tile.json'))['files']))")
else
POWER_SDC = constraints/zpe_tile_func.sdc
POWER_MACRO_LEFS =
POWER_LIBS = $(LIBS_TT)
POWER_SCOPE = zpe_power_tb/bench/dut/u_tile_r0_c0
POWER_DEFINES =
POWER_RTL = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/zpe.json'))['files'] if f != 'rtl/zpe_tile.sv'))")
endif
POWER_BENCH = tb/models/fakeram_256x128.sv tb/zpe_tb_pkg.sv tb/zpe_tb.sv flow/power/zpe_power_tb.sv

# Verilator's options through the simulator. Its SAIF writer skips names that begin with an underscore, which are most
# of the synthesized nets, unless --trace-underscore is given.
POWER_SIM_OPTIONS = --binary --timing --trace-saif --trace-underscore --x-initial unique --x-assign unique -Wno-fatal \
  -Wno-lint -Wno-style --timescale 1ns/1ps --top-module zpe_power_tb -j $(POWER_THREADS)
POWER_RUN_OPTIONS = +test=workload +period_ns=$(POWER_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+1

# $(call power_pnr,SCRIPT,LOG): a layout tool session under the estimate's time limit.
power_pnr = timeout $(POWER_TIMEOUT) $(PNR) -threads $(POWER_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -n 30 $(2); exit 1; }

.PHONY: power-estimate
power-estimate: $(POWER_OUT)/breakdown.txt

$(POWER_OUT)/netlist.v: $(POWER_DB) flow/power/power_netlist.tcl
	mkdir -p $(@D)
	DB_IN=$(POWER_DB) NETLIST_OUT=$@ $(call power_pnr,flow/power/power_netlist.tcl,$(@D)/netlist.log)

$(POWER_OUT)/activity.saif: $(POWER_OUT)/netlist.v $(POWER_RTL) $(POWER_BENCH) scripts/cell_models.py
	rm -rf $(POWER_MODELS)
	python3 scripts/cell_models.py $(POWER_MODELS) $(CELL_MODELS) > /dev/null
	{ printf '%s\n' $(POWER_RTL); ls $(POWER_MODELS)/*.v; echo $(POWER_OUT)/netlist.v; printf '%s\n' $(POWER_BENCH); } \
	  > $(POWER_OUT)/sim.f
	rm -rf $(POWER_OUT)/sim
	timeout $(POWER_TIMEOUT) $(SIM) verilate $(POWER_SIM_OPTIONS) $(POWER_DEFINES) -Mdir $(POWER_OUT)/sim \
	  -f $(POWER_OUT)/sim.f > $(POWER_OUT)/build.log 2>&1 || { tail -n 30 $(POWER_OUT)/build.log; exit 1; }
	timeout $(POWER_TIMEOUT) $(POWER_OUT)/sim/Vzpe_power_tb $(POWER_RUN_OPTIONS) +activity=$@.part \
	  > $(POWER_OUT)/sim.log 2>&1 || { tail -n 30 $(POWER_OUT)/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_OUT)/sim.log || { tail -n 30 $(POWER_OUT)/sim.log; exit 1; }
	mv $@.part $@

$(POWER_OUT)/instances.json: $(POWER_OUT)/activity.saif flow/power/power.tcl $(POWER_SDC) $(POWER_SPEF)
	DB_IN=$(POWER_DB) SPEF="$(POWER_SPEF)" CLOCK_TREE=$(POWER_CLOCK_TREE) SDC_FILE=$(POWER_SDC) CLOCK_PERIOD_NS=$(POWER_PERIOD_NS) LIB_FILES="$(POWER_LIBS)" MACRO_LEFS="$(POWER_MACRO_LEFS)" \
	  SAIF=$< SAIF_SCOPE=$(POWER_SCOPE) REPORT_DIR=$(@D) $(call power_pnr,flow/power/power.tcl,$(@D)/power.log)

$(POWER_OUT)/breakdown.txt: $(POWER_OUT)/instances.json scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --level $(POWER_LEVEL) --reports $(@D) --netlist $(@D)/netlist.v \
	  --lefs $(SC_LEFS) $(POWER_MACRO_LEFS) --voltage $(POWER_VOLTAGE) --out $@
