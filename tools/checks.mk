SIM = poppy

# CHECKS
# The project's own checks beside sign-off. Each reads the layouts that the flow has written and builds none of them,
# so a missing input fails the check. This file is read before the Makefile sets TILE and TOP, so targets and
# prerequisites name the folders in full.
CHECKS = $(BUILD)/checks
CHECK_TIMEOUT = 1800
CHECK_PYTHON = timeout $(CHECK_TIMEOUT) python3

# The final views by default. CHECK_STAGE=place times the placed databases instead, with netlists and estimated
# parasitics written from them into $(CHECKS)/views, and reads the placed DEFs.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),final)
TILE_NETLIST ?= $(BUILD)/zpe_tile/final/final.v
TOP_NETLIST ?= $(BUILD)/zpe/final/final.v
TILE_SPEF_SS ?= $(BUILD)/zpe_tile/final/final_ss.spef
TILE_SPEF_FF ?= $(BUILD)/zpe_tile/final/final_ff.spef
TOP_SPEF_SS ?= $(BUILD)/zpe/final/final_ss.spef
TOP_SPEF_FF ?= $(BUILD)/zpe/final/final_ff.spef
TILE_DEF ?= $(BUILD)/zpe_tile/final/final.def
TOP_DEF ?= $(BUILD)/zpe/final/final.def
else
TILE_NETLIST ?= $(CHECKS)/views/zpe_tile.v
TOP_NETLIST ?= $(CHECKS)/views/zpe.v
TILE_SPEF_SS ?= $(CHECKS)/views/zpe_tile.spef
TILE_SPEF_FF ?= $(CHECKS)/views/zpe_tile.spef
TOP_SPEF_SS ?= $(CHECKS)/views/zpe.spef
TOP_SPEF_FF ?= $(CHECKS)/views/zpe.spef
TILE_DEF ?= $(BUILD)/zpe_tile/$(CHECK_STAGE)/$(CHECK_STAGE).def
TOP_DEF ?= $(BUILD)/zpe/$(CHECK_STAGE)/$(CHECK_STAGE).def
CHECK_VIEWS = check-views
endif
TILE_CHECK_LEF ?= $(BUILD)/zpe_tile/abstract/zpe_tile.lef
TILE_PRE_CTS_DEF ?= $(BUILD)/zpe_tile/place/place.def
TOP_PRE_CTS_DEF ?= $(BUILD)/zpe/place/place.def
TILE_FLOORPLAN_TXT ?= $(BUILD)/zpe_tile/floorplan/floorplan.txt
TOP_SYNTH_NETLIST ?= $(BUILD)/zpe/synth/synth.v
TILE_SCAN_RECORD ?= $(BUILD)/zpe_tile/stitch/scan_chains.txt
TOP_SCAN_RECORD ?= $(BUILD)/zpe/cts/scan_chains.txt

# $(call check_pnr,SCRIPT,LOG): a layout tool session under the checks' time limit, log in LOG.
check_pnr = timeout $(CHECK_TIMEOUT) $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# PLACED VIEWS
.PHONY: check-views
check-views:
	mkdir -p $(CHECKS)/views
	DB_IN=$(BUILD)/zpe_tile/place/place.odb LEF_FILES="$(SC_LEFS)" LIB_FILES="$(LIBS_SS)" \
	  SPEF_OUT=$(CHECKS)/views/zpe_tile.spef NETLIST_OUT=$(CHECKS)/views/zpe_tile.v \
	  $(call check_pnr,scripts/placed_views.tcl,$(CHECKS)/views/zpe_tile.log) \
	  || { tail -n 20 $(CHECKS)/views/zpe_tile.log; exit 1; }
	DB_IN=$(BUILD)/zpe/place/place.odb LEF_FILES="$(SC_LEFS) $(TILE_LEF) $(SRAM_LEF)" \
	  LIB_FILES="$(LIBS_SS) $(TILE_LIB_SS) $(SRAM_LIB)" \
	  SPEF_OUT=$(CHECKS)/views/zpe.spef NETLIST_OUT=$(CHECKS)/views/zpe.v \
	  $(call check_pnr,scripts/placed_views.tcl,$(CHECKS)/views/zpe.log) \
	  || { tail -n 20 $(CHECKS)/views/zpe.log; exit 1; }

# FLAT TIMING
# Both modes at both corners, each in a session of its own. Every session is run, and the check fails if any does.
FLAT_RUNS = func:SS func:FF shift:SS shift:FF
# FLAT_GRADE=CLK_PS:HCLK_PS times func mode alone, from a copy of its constraints with both periods set, for the
# slower speed grade (FLAT_GRADE=909.1:1818.2).
FLAT_GRADE ?=
ifneq ($(FLAT_GRADE),)
FLAT_RUNS = func:SS func:FF
endif
CHECK_CLOCKS ?= propagated

.PHONY: check-timing
check-timing:
	rm -rf $(CHECKS)/timing
	status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; dir=$(CHECKS)/timing/$${mode}_$${corner}; mkdir -p $$dir; \
	  if [ $$corner = SS ]; then \
	    libs="$(LIBS_SS) $(SRAM_LIB)"; tile_spef=$(TILE_SPEF_SS); top_spef=$(TOP_SPEF_SS); \
	  else \
	    libs="$(LIBS_FF) $(SRAM_LIB)"; tile_spef=$(TILE_SPEF_FF); top_spef=$(TOP_SPEF_FF); \
	  fi; \
	  sdc=constraints/zpe_$$mode.sdc; \
	  if [ -n "$(FLAT_GRADE)" ]; then \
	    sdc=$$dir/zpe_$$mode.sdc; \
	    sed -e 's/^set clk_period .*/set clk_period $(word 1,$(subst :, ,$(FLAT_GRADE)))/' \
	      -e 's/^set hclk_period .*/set hclk_period $(word 2,$(subst :, ,$(FLAT_GRADE)))/' constraints/zpe_$$mode.sdc > $$sdc; \
	    test $$(grep -c -e '^set clk_period $(word 1,$(subst :, ,$(FLAT_GRADE)))$$' -e '^set hclk_period $(word 2,$(subst :, ,$(FLAT_GRADE)))$$' $$sdc) = 2 \
	      || { echo "check-timing: no period to set in constraints/zpe_$$mode.sdc"; status=1; continue; }; \
	  fi; \
	  MODE=$$mode CORNER=$$corner REPORT_DIR=$$dir SDC_FILE=$$sdc LIB_FILES="$$libs" \
	    TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) TILE_SPEF=$$tile_spef TOP_SPEF=$$top_spef \
	    CLOCKS=$(CHECK_CLOCKS) INSERTION_LIMIT_PS=595 SKEW_LIMIT_PS=100 \
	    $(call check_pnr,scripts/flat_timing.tcl,$$dir/flat_timing.log); \
	  result=$$?; \
	  cat $$dir/metrics.txt 2>/dev/null | tr '\n' ' '; echo; \
	  grep -h -e '^FAULT' -e '^Error' -e '^\[ERROR' -e 'flat_timing:' $$dir/flat_timing.log; \
	  if [ $$result -ne 0 ]; then echo "check-timing: $$mode $$corner exit $$result"; status=1; fi; \
	done; \
	exit $$status

# SCAN SHIFT
# The kit's cell models are RVT only. Copies renamed for LVT and SLVT are written at run time into $(CHECKS)/models.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_SEED ?= 1

# $(call check_sim,FILE_LIST,TOP,LOG,PASS_LINE,OPTIONS): a four-state simulation, which passes only on exit 0 with
# PASS_LINE in its log.
check_sim = timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(1) --top $(2) --seed $(SCAN_SEED) $(5) > $(3) 2>&1; \
  status=$$?; grep -i -e 'error' -e 'scan:' -e 'reset_x:' $(3) | head -n 40; \
  if [ $$status -ne 0 ] || ! grep -q '$(4)' $(3); then echo "$(2): exit $$status"; exit 1; fi

.PHONY: check-models check-scan-tile check-scan-top
check-models:
	rm -rf $(CHECKS)/models
	$(CHECK_PYTHON) scripts/cell_models.py $(CHECKS)/models $(CELL_MODELS) > /dev/null

check-scan-tile: check-models
	mkdir -p $(CHECKS)/scan
	$(CHECK_PYTHON) scripts/scan_chains.py $(TILE_SCAN_RECORD) -o $(CHECKS)/scan/tile_chains.txt
	{ echo rtl/zpe_pkg.sv; ls $(CHECKS)/models/*.v; echo $(TILE_NETLIST); \
	  echo tb/zpe_scan_checker.sv; echo tb/zpe_tile_scan_tb.sv; } > $(CHECKS)/scan/tile.f
	$(call check_sim,$(CHECKS)/scan/tile.f,zpe_tile_scan_tb,$(CHECKS)/scan/tile.log,scan: PASS,\
	  -nospecify +chains=$(CHECKS)/scan/tile_chains.txt)

check-scan-top: check-models
	mkdir -p $(CHECKS)/scan
	$(CHECK_PYTHON) scripts/scan_chains.py $(TILE_SCAN_RECORD) --top $(TOP_SCAN_RECORD) -o $(CHECKS)/scan/top_chains.txt
	{ echo rtl/zpe_pkg.sv; ls $(CHECKS)/models/*.v; echo tb/models/fakeram_256x128.sv; echo $(TILE_NETLIST); \
	  echo $(TOP_NETLIST); echo tb/zpe_scan_checker.sv; echo tb/zpe_scan_tb.sv; } > $(CHECKS)/scan/top.f
	$(call check_sim,$(CHECKS)/scan/top.f,zpe_scan_tb,$(CHECKS)/scan/top.log,scan: PASS,\
	  -nospecify +chains=$(CHECKS)/scan/top_chains.txt)

# RESET FROM X
# The top from power-up X through both resets in either order and through rst_n alone after hresetn, seen at the ports:
# its RTL with the bench's models of the clock gate and the SRAM, then the netlists with the kit's cell models.
TILE_SYNTH_NETLIST ?= $(BUILD)/zpe_tile/synth/synth.v
TOP_RESYNTH_NETLIST ?= $(BUILD)/zpe/synth/synth.v

# $(call reset_x_trials,FILE_LIST,LOG_DIR,OPTIONS): the trials bench's 22 required trials, each a simulation of its own
# from power-up X, and one line for all of them.
reset_x_trials = failed=0; \
  for trial in $$(seq 0 21); do \
    log=$(2)/$$trial.log; \
    timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(1) --top zpe_reset_trials_tb --seed 1 --threads 1 $(3) +trial=$$trial > $$log 2>&1; \
    status=$$?; \
    if [ $$status -ne 0 ] || ! grep -q "reset_x: PASS, trial $$trial " $$log; then \
      failed=$$((failed + 1)); grep -h -m 4 -e 'reset_x:' -e 'rror' $$log; echo "trial $$trial: exit $$status"; \
    fi; \
  done; \
  if [ $$failed -ne 0 ]; then echo "reset_x: FAIL, $$failed of 22 trials"; exit 1; fi; \
  echo "reset_x: PASS, 22 trials"

# The specification's bench (tb/zpe_reset_x_tb.sv) and the trials bench (tb/zpe_reset_trials_tb.sv), which also sees
# both handshakes reach known values, through both resets in either order and rst_n alone.
.PHONY: check-reset-x check-reset-x-netlist
check-reset-x:
	rm -rf $(CHECKS)/reset_x/rtl
	mkdir -p $(CHECKS)/reset_x/rtl
	python3 -c "import json; print('\n'.join(json.load(open('designs/zpe.json'))['files']))" > $(CHECKS)/reset_x/design.f
	{ cat $(CHECKS)/reset_x/design.f; printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/zpe_reset_x_tb.sv; } \
	  > $(CHECKS)/reset_x/rtl.f
	{ cat $(CHECKS)/reset_x/design.f; printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/zpe_reset_trials_tb.sv; } \
	  > $(CHECKS)/reset_x/rtl_trials.f
	$(call check_sim,$(CHECKS)/reset_x/rtl.f,zpe_reset_x_tb,$(CHECKS)/reset_x/rtl.log,reset_x: PASS,)
	$(call reset_x_trials,$(CHECKS)/reset_x/rtl_trials.f,$(CHECKS)/reset_x/rtl,)

# The netlists: the specification's bench on rtl/ as synthesized apart, and the trials bench on that and on the final
# netlists of both levels.
check-reset-x-netlist: check-models
	rm -rf $(CHECKS)/reset_x/resynth $(CHECKS)/reset_x/final
	mkdir -p $(CHECKS)/reset_x/resynth $(CHECKS)/reset_x/final
	{ echo rtl/zpe_pkg.sv; ls $(CHECKS)/models/*.v; echo tb/models/fakeram_256x128.sv; echo $(TILE_SYNTH_NETLIST); \
	  echo $(TOP_RESYNTH_NETLIST); } > $(CHECKS)/reset_x/resynth_design.f
	{ echo rtl/zpe_pkg.sv; ls $(CHECKS)/models/*.v; echo tb/models/fakeram_256x128.sv; echo $(TILE_NETLIST); \
	  echo $(TOP_FINAL_NETLIST); echo tb/zpe_reset_trials_tb.sv; } > $(CHECKS)/reset_x/final.f
	{ cat $(CHECKS)/reset_x/resynth_design.f; echo tb/zpe_reset_x_tb.sv; } > $(CHECKS)/reset_x/netlist.f
	{ cat $(CHECKS)/reset_x/resynth_design.f; echo tb/zpe_reset_trials_tb.sv; } > $(CHECKS)/reset_x/resynth.f
	$(call check_sim,$(CHECKS)/reset_x/netlist.f,zpe_reset_x_tb,$(CHECKS)/reset_x/netlist.log,reset_x: PASS,-nospecify)
	$(call reset_x_trials,$(CHECKS)/reset_x/resynth.f,$(CHECKS)/reset_x/resynth,-nospecify)
	$(call reset_x_trials,$(CHECKS)/reset_x/final.f,$(CHECKS)/reset_x/final,-nospecify)

# LAYOUT FIGURES
.PHONY: check-hold-buffers check-vt check-utilization check-tile-links
check-hold-buffers:
	$(CHECK_PYTHON) scripts/check_hold_buffers.py $(TILE_DEF) $(TILE_PRE_CTS_DEF) $(SC_LEFS) --limit 8
	$(CHECK_PYTHON) scripts/check_hold_buffers.py $(TOP_DEF) $(TOP_PRE_CTS_DEF) $(SC_LEFS) --level top \
	  --macros zpe_tile fakeram_256x128 --vt $(TOP_HOLD_BUFFER_VT)

# Each level's own cells, the tiles and SRAMs aside.
check-vt:
	$(CHECK_PYTHON) scripts/cell_stats.py $(SC_LEFS) --netlist $(TILE_NETLIST)
	$(CHECK_PYTHON) scripts/cell_stats.py $(SC_LEFS) --netlist $(TOP_NETLIST)

check-utilization:
	$(CHECK_PYTHON) scripts/check_floorplan.py $(TILE_DEF) $(TILE_FLOORPLAN_TXT) $(SC_LEFS)
	$(CHECK_PYTHON) scripts/check_top_floorplan.py $(TOP_DEF) $(TOP_SYNTH_NETLIST) $(SC_LEFS) --macro-lef $(TILE_CHECK_LEF) $(SRAM_LEF)

check-tile-links:
	$(CHECK_PYTHON) scripts/check_tile_links.py $(TOP_DEF) $(TILE_CHECK_LEF)

# FINAL LAYOUT
TOP_FINAL_GDS ?= $(BUILD)/zpe/final/final.gds
TOP_FINAL_NETLIST ?= $(BUILD)/zpe/final/final.v

# The crossing bound on a bad input, which it must fail: hclk at 1300 ps.
check-crossing-faults:
	rm -rf $(CHECKS)/crossing_faults
	mkdir -p $(CHECKS)/crossing_faults
	! $(MAKE) -s check-crossing-bound CROSSING_HCLK_PS=1300 CHECKS=$(CHECKS)/crossing_faults > $(CHECKS)/crossing_faults/crossings.log 2>&1
	grep 'crossing bound: FAIL' $(CHECKS)/crossing_faults/crossings/bound.txt

# The handshakes' crossing delays on the final layout at SS against the bound that the settle register and a read
# behind an ERROR both rest on, at both grades' clk periods with hclk at 1818.2 ps. CROSSING_HCLK_PS sets another
# hclk period.
CROSSING_HCLK_PS ?= 1818.2
check-crossing-bound:
	mkdir -p $(CHECKS)/crossings
	LIB_FILES="$(LIBS_SS) $(BUILD)/zpe_tile/abstract/zpe_tile_ss.lib $(SRAM_LIB)" TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	  TOP_SPEF=$(BUILD)/zpe/final/final_ss.spef SDC_FILE=constraints/zpe_func.sdc HCLK_PERIOD_PS=$(CROSSING_HCLK_PS) \
	  CLK_PERIODS_PS="800.0 909.1" REPORT=$(CHECKS)/crossings/bound.txt \
	  $(call check_pnr,scripts/crossing_bound.tcl,$(CHECKS)/crossings/bound.log); \
	  status=$$?; cat $(CHECKS)/crossings/bound.txt; grep -h -e '^Error' -e 'crossing_bound:' $(CHECKS)/crossings/bound.log; \
	  test $$status -eq 0 && tail -n 1 $(CHECKS)/crossings/bound.txt | grep -qx 'crossing bound: PASS'

# The final netlist against rtl/ in the equivalence tool, each time, since rtl/ may change after the layout.
check-top-equivalence:
	THREADS=$(THREADS) LIBS_SS="$(LIBS_SS) $(BUILD)/zpe_tile/abstract/zpe_tile_ss.lib $(SRAM_LIB)" timeout $(CHECK_TIMEOUT) \
	  bash tools/unit_equivalence.sh zpe worktree $(TOP_FINAL_NETLIST) $(CHECKS)/top_equivalence paired

# FABRIC RESET BENCH ON THE NETLISTS
# The runs of zpe_fabric_reset_tb's [[extra_bench]] entry on the final netlists of both levels, which must pass each of
# them. The runs on release 1.3's and 1.4's netlists, which failed them, stay with those releases' records.
check-fabric-reset-netlist: check-models
	rm -rf $(CHECKS)/fabric_reset
	mkdir -p $(CHECKS)/fabric_reset
	python3 -c 'import tomllib; config = tomllib.load(open("signoff/zpe.toml", "rb")); \
	  print("\n".join(run for entry in config["extra_bench"] if entry["top"] == "zpe_fabric_reset_tb" for run in entry["plusargs"]))' \
	  > $(CHECKS)/fabric_reset/runs.txt
	test -s $(CHECKS)/fabric_reset/runs.txt
	grep -q '+test=compute_' $(CHECKS)/fabric_reset/runs.txt
	for netlist in final; do \
	  { echo rtl/zpe_pkg.sv; ls $(CHECKS)/models/*.v; echo tb/models/fakeram_256x128.sv; echo $(TILE_NETLIST); \
	    echo $(BUILD)/zpe/$$netlist/final.v; echo tb/zpe_tb_pkg.sv; echo tb/zpe_fabric_reset_tb.sv; } > $(CHECKS)/fabric_reset/$$netlist.f; \
	done
	status=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  for netlist in final; do \
	    log=$(CHECKS)/fabric_reset/$$netlist.$$number.log; \
	    timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(CHECKS)/fabric_reset/$$netlist.f --top zpe_fabric_reset_tb --seed 1 --threads 1 -nospecify \
	      --timescale 1ns/1ps $$plusargs > $$log 2>&1; result=$$?; \
	    if [ $$result -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; else verdict=fail; fi; \
	    echo "$$plusargs: $$netlist netlist $$verdict"; \
	    if [ $$netlist = final ] && [ $$verdict != pass ]; then grep -h -m 3 ERROR $$log; status=1; fi; \
	  done; \
	done < $(CHECKS)/fabric_reset/runs.txt; \
	exit $$status

# HANDSHAKE CROSSING DELAYS
# The handshake bench at the layout's crossing delays, read from check-crossing-bound's report, and at the bound must
# pass, and over the bound and on release 1.4's compute sides must fail; the layout's runs must fail on bad reports
# (tools/mutants.mk). Runs after check-crossing-bound.
check-handshake-delay:
	$(MAKE) -s -j4 handshake-delay-test
	$(MAKE) -s handshake-delay-faults

# ALL CHECKS
# One pass or fail line each, and every log under $(CHECKS)/logs.
CHECK_NAMES = timing hold-buffers vt utilization tile-links scan-tile scan-top reset-x reset-x-netlist \
  crossing-faults fabric-reset-netlist top-equivalence crossing-bound handshake-delay

.PHONY: checks check-crossing-faults check-fabric-reset-netlist check-top-equivalence \
  check-crossing-bound check-handshake-delay
checks: $(CHECK_VIEWS)
	python3 scripts/run_checks.py --logs $(CHECKS)/logs $(foreach name,$(CHECK_NAMES),"$(name)=$(MAKE) -s check-$(name)")
