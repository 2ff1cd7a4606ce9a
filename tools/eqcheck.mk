LEC = eqcheck
lec_version = $(LEC) --version && $(SYNTH) --version

# TILE EQUIVALENCE
# The stitched tile against its RTL. This file is read before the Makefile sets TILE, so its rules name the tile's
# folder in full.
TILE_LEC = $(BUILD)/zpe_tile/eqcheck
TILE_LEC_SETTINGS = DESIGN RTL_FILES RTL_DIRS PLATFORM_DIR
TILE_LEC_BUDGET = 900
comma = ,

$(BUILD)/zpe_tile/stamps/eqcheck.stamp: $(BUILD)/zpe_tile/stitch/stitch.odb FORCE
	@$(call stamp,$(BUILD)/zpe_tile/stitch/stitch.v $(wildcard $(BUILD)/zpe_tile/synth/stages/*) $(RTL_FILES) \
	  $(wildcard $(addsuffix /*.sv,$(RTL_DIRS))) tools/eqcheck.mk scripts/remove_ports.py,$(TILE_LEC_SETTINGS),$(lec_version))

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder with every
# input copied into in/.
$(TILE_LEC)/verdict.txt: $(BUILD)/zpe_tile/stamps/eqcheck.stamp
	rm -rf $(@D)
	mkdir -p $(@D)/in

	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
	  --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(RTL_FILES) $(foreach dir,$(RTL_DIRS),-y $(dir)) +libext+.sv \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }
	python3 scripts/remove_ports.py --top $(DESIGN) $(BUILD)/zpe_tile/stitch/stitch.v $(@D)/in/net.v scan_out
	cp -r $(BUILD)/zpe_tile/synth/stages $(@D)/in/stages

	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(LIBS_SS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "no_guess: true"; \
	  echo "budget_wall_s: $(TILE_LEC_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(@D)/job.yaml

	cd $$(realpath $(@D)) && timeout $$(($(TILE_LEC_BUDGET) + 300)) $(LEC) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep 'Verdict:' eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "tile-equivalence: exit $$status, no proof"; tail -n 20 eqcheck.out; exit 1; fi
	grep 'Verdict: EQUIVALENT (exit 0)' $(@D)/eqcheck.out > $@

.PHONY: tile-equivalence
tile-equivalence: $(TILE_LEC)/verdict.txt

# NETLIST COMPARISON
# $(call compare_netlists,points|prove,GOLDEN,CANDIDATE,FOLDER,LIBERTY): two netlists of the top, register by
# register. points lists the differing registers in FOLDER/report.json, prove passes only on a proof.
compare_netlists = THREADS=$(THREADS) bash tools/compare_netlists.sh $(1) $(2) $(3) $(4) $(5)

# UNIT EQUIVALENCE
# The units are compared with the RTL of RELEASE_REVISION, read from git: release 1.4 (d2194fc) by default, release 1.3
# (545c226), 1.2 (5219e65) or 1.1 (1e7b22a) for earlier changes. The units in CHANGED_UNITS, release 1.5's compute
# sides of the two handshakes by default, are taken from rtl/ into the golden, so that the proof shows every other unit
# unchanged. The tile's registers need not pair, so it is compared from its chain reset on. The top pairs register by register, with the tiles and SRAMs
# compared at their pins, so it reads their Liberty views, which flow/zpe.mk names. The top's netlist is rtl/ as
# synthesized apart from the base layout.
RELEASE_REVISION ?= 5280af0
CHANGED_UNITS ?=
export CHANGED_UNITS
UNIT_LEC = $(BUILD)/unit_equivalence/$(RELEASE_REVISION)

# The tile is proved once for each column, with its strap held, since the strap is tied at the top and the two
# designs need not agree while it moves.
TILE_COLUMNS = 0 1 2 3 4 5 6 7
column_constants = $(foreach bit,0 1 2,, 'tile_column[$(bit)]': $(shell echo $$(( ($(1) >> $(bit)) & 1 ))))

$(UNIT_LEC)/zpe_tile/column_%/verdict.txt: $(BUILD)/zpe_tile/synth/synth.v tools/unit_equivalence.sh scripts/golden_rtl.py
	THREADS=$(THREADS) bash tools/unit_equivalence.sh zpe_tile $(RELEASE_REVISION) $< $(@D) 'chain_in[0]' \
	  "$(call column_constants,$*)"
	echo "zpe_tile column $* equivalent to $(RELEASE_REVISION)" > $@

$(UNIT_LEC)/zpe_tile/verdict.txt: $(foreach column,$(TILE_COLUMNS),$(UNIT_LEC)/zpe_tile/column_$(column)/verdict.txt)
	cat $^ > $@

$(UNIT_LEC)/zpe/verdict.txt: $(BUILD)/zpe/synth/synth.v tools/unit_equivalence.sh scripts/golden_rtl.py \
  tests/cases/r11_sram_clock_gate.patch
	THREADS=$(THREADS) LIBS_SS="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" \
	  bash tools/unit_equivalence.sh zpe $(RELEASE_REVISION) $< $(@D) paired
	echo "zpe equivalent to $(RELEASE_REVISION) with $(or $(CHANGED_UNITS),no unit) taken from rtl/" > $@

# TOP EQUIVALENCE
# The final netlist against rtl/ as it stands.
TOP_LEC = $(BUILD)/zpe/eqcheck

$(TOP_LEC)/verdict.txt: $(BUILD)/zpe/final/final.v $(wildcard rtl/*.sv) $(BUILD)/zpe_tile/abstract/zpe_tile_ss.lib \
  tools/unit_equivalence.sh scripts/remove_ports.py
	THREADS=$(THREADS) LIBS_SS="$$LIBS_SS $(TILE_LIB_SS) $(SRAM_LIB)" \
	  bash tools/unit_equivalence.sh zpe worktree $< $(@D) paired
	echo "zpe final netlist equivalent to rtl/" > $@

.PHONY: top-equivalence
top-equivalence: $(TOP_LEC)/verdict.txt

.PHONY: unit-equivalence unit-equivalence-tile unit-equivalence-top
# The top runs first, since the tile against release 1.1 ends undecided after its budget.
unit-equivalence: unit-equivalence-top unit-equivalence-tile
unit-equivalence-tile: $(UNIT_LEC)/zpe_tile/verdict.txt
unit-equivalence-top: $(UNIT_LEC)/zpe/verdict.txt
