# MUTANT EQUIVALENCE
# Each tile_*.patch under tests/cases/mutants is a surviving mutant that must be proved equal to the RTL. The survivor_*
# and r11_* patches there are kept for the record and proved only by name, as $(BUILD)/mutants/NAME/verdict.txt.
TILE_MUTANTS = $(basename $(notdir $(wildcard tests/cases/mutants/tile_*.patch)))

$(BUILD)/mutants/%/verdict.txt: tests/cases/mutants/%.patch $(wildcard rtl/*.sv) tools/mutant_equivalence.sh \
  tools/synth.tcl constraints/zpe_tile_func.sdc
	bash tools/mutant_equivalence.sh $< $(@D)

.PHONY: mutant-equivalence
mutant-equivalence: $(foreach mutant,$(TILE_MUTANTS),$(BUILD)/mutants/$(mutant)/verdict.txt)
ifeq ($(TILE_MUTANTS),)
	@echo "mutant-equivalence: no tile_*.patch is proved equal to the RTL; the survivors of this RTL are kept as survivor_*.patch, run only by name"
	@exit 1
endif

# MUTANT TESTS
# A mutant that a test of an extra bench answers, as NAME:LEVEL:BENCH[:RUN], where RUN picks the runs whose plusargs
# hold it. $(BUILD)/mutant_tests/NAME/verdict.txt applies tests/cases/mutants/NAME.patch to a copy of rtl/, and is
# written only when every run passes on rtl/ and one fails on the copy.
MUTANT_TESTS = seed2_tile_105:zpe_tile:zpe_tile_flight_tb seed2_top_112:zpe:zpe_cases_tb:+test=marker \
  seed2_top_15:zpe:zpe_cases_tb:+test=prim_count bias_slope_shift_bit7:zpe:zpe_cases_tb:+test=slope \
  survivor_top_1:zpe:zpe_cases_tb:+test=slope bias_const_shift_right:zpe:zpe_bias_ties_tb:+test=constant
# Run by name only: a survivor that the test does not catch.
MUTANT_TESTS_OPEN = survivor_top_1

mutant_test_fields = $(subst :, ,$(filter $(1):%,$(MUTANT_TESTS)))

$(BUILD)/mutant_tests/%/verdict.txt: tests/cases/mutants/%.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
  signoff/zpe.toml signoff/zpe_tile.toml tools/mutant_test.sh
	@test -n "$(call mutant_test_fields,$*)" || { echo "mutant-tests: $* has no entry in MUTANT_TESTS"; exit 1; }
	bash tools/mutant_test.sh $< $(@D) $(wordlist 2,4,$(call mutant_test_fields,$*))

.PHONY: mutant-tests
mutant-tests: $(foreach entry,$(filter-out $(addsuffix :%,$(MUTANT_TESTS_OPEN)),$(MUTANT_TESTS)), \
  $(BUILD)/mutant_tests/$(firstword $(subst :, ,$(entry)))/verdict.txt)
	@cat $^

# RELEASE 1.3'S REGISTER SLAVE
# The fabric reset bench on rtl/ and on a copy with release 1.3's register slave (tests/regression), which it must fail.
FABRIC_RESET_TEST = $(BUILD)/fabric_reset_test

$(FABRIC_RESET_TEST)/verdict.txt: rtl/zpe_ahb.sv tests/regression/zpe_ahb.sv $(wildcard rtl/*.sv) $(wildcard tb/*.sv) signoff/zpe.toml \
  tools/mutant_test.sh
	mkdir -p $(BUILD)
	diff -u --label a/rtl/zpe_ahb.sv --label b/rtl/zpe_ahb.sv rtl/zpe_ahb.sv tests/regression/zpe_ahb.sv > $(BUILD)/release_1_3_slave.patch \
	  || test $$? -eq 1
	test -s $(BUILD)/release_1_3_slave.patch
	bash tools/mutant_test.sh $(BUILD)/release_1_3_slave.patch $(@D) zpe zpe_fabric_reset_tb

.PHONY: fabric-reset-test
fabric-reset-test: $(FABRIC_RESET_TEST)/verdict.txt
	@cat $<

# RELEASE 1.4'S COMPUTE SIDES
# The compute reset runs of the fabric reset bench on rtl/ and on a copy with release 1.4's compute sides of both
# handshakes (tests/regression), which must fail at least one run of each test.
COMPUTE_RESET_TEST = $(BUILD)/compute_reset_test
COMPUTE_RESET_RUNS = compute_commit compute_counter

$(COMPUTE_RESET_TEST)/release_1_4_compute.patch: rtl/zpe_apply.sv rtl/zpe_status.sv tests/regression/zpe_apply.sv tests/regression/zpe_status.sv
	mkdir -p $(@D)
	for unit in zpe_apply zpe_status; do \
	  diff -u --label a/rtl/$$unit.sv --label b/rtl/$$unit.sv rtl/$$unit.sv tests/regression/$$unit.sv || test $$? -eq 1; \
	done > $@.partial
	test -s $@.partial
	mv $@.partial $@

$(COMPUTE_RESET_TEST)/%/verdict.txt: $(COMPUTE_RESET_TEST)/release_1_4_compute.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
  signoff/zpe.toml tools/mutant_test.sh
	bash tools/mutant_test.sh $< $(@D) zpe zpe_fabric_reset_tb +test=$*

.PHONY: compute-reset-test
compute-reset-test: $(foreach run,$(COMPUTE_RESET_RUNS),$(COMPUTE_RESET_TEST)/$(run)/verdict.txt)
	@cat $^

# HANDSHAKE CROSSING DELAYS
# The handshake bench with a crossing delay in every synchronizer, at both clock pairs. It must pass at the final
# layout's delays and at the bound 2 T(hclk) >= 3 T(clk) + r + a less 50 ps, and fail 100 ps over the bound and with
# release 1.4's compute sides (tests/regression) at the layout's delays. A run that ends without BENCH PASS or BENCH FAIL
# meets no expectation. The layout's delays, each handshake's r and a, are read from the crossing-bound report of the
# final layout (make check-crossing-bound), or from HANDSHAKE_REPORT; a missing or unreadable report fails the runs
# that need it.
HANDSHAKE_DELAY_TEST = $(BUILD)/handshake_delay_test
HANDSHAKE_DELAY_RUNS = measured_800 measured_909 bound_800 bound_909 over_800 over_909 release_800 release_909
HANDSHAKE_HCLK_NS = 1.8182
HANDSHAKE_TRIALS = 10000
HANDSHAKE_LIMIT = 120
HANDSHAKE_FILES = rtl/zpe_pkg.sv rtl/zpe_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/zpe_sync_delay.sv \
  rtl/zpe_reset.sv rtl/zpe_ahb.sv rtl/zpe_commit.sv rtl/zpe_apply.sv rtl/zpe_status.sv tb/zpe_tb_pkg.sv \
  tb/zpe_handshake_tb.sv

HANDSHAKE_REPORT ?= $(CHECKS)/crossings/bound.txt
HANDSHAKE_LAYOUT_DELAYS = $(HANDSHAKE_DELAY_TEST)/layout_delays.txt

handshake_clk_800 = 0.8
handshake_clk_909 = 0.9091
handshake_case = $(word 1,$(subst _, ,$(1)))
handshake_clk = $(handshake_clk_$(word 2,$(subst _, ,$(1))))
handshake_expect = $(if $(filter measured bound,$(call handshake_case,$(1))),pass,fail)
handshake_files = $(if $(filter release,$(call handshake_case,$(1))),$(subst rtl/zpe_status.sv,tests/regression/zpe_status.sv,$(subst \
  rtl/zpe_apply.sv,tests/regression/zpe_apply.sv,$(HANDSHAKE_FILES))),$(HANDSHAKE_FILES))

# r and a set equal on both handshakes, with r + a the bound less MARGIN_NS: $(call handshake_even,CLK_NS,MARGIN_NS)
handshake_even = $(shell awk 'BEGIN { d = (2 * $(HANDSHAKE_HCLK_NS) - 3 * $(1) - $(2)) / 2; \
  printf "+request_ns=%.5f +acknowledge_ns=%.5f", d, d }')
handshake_delays = $(if $(filter bound,$(call handshake_case,$(1))),$(call handshake_even,$(call handshake_clk,$(1)),0.05),$(if \
  $(filter over,$(call handshake_case,$(1))),$(call handshake_even,$(call handshake_clk,$(1)),-0.1),$$(cat $(HANDSHAKE_LAYOUT_DELAYS))))

# The layout's delays as plusargs, read from the report each time and rewritten only when they change.
$(HANDSHAKE_LAYOUT_DELAYS): FORCE
	@mkdir -p $(@D)
	@python3 scripts/crossing_delays.py --report $(HANDSHAKE_REPORT) --out $@

$(foreach run,$(filter measured_% release_%,$(HANDSHAKE_DELAY_RUNS)),$(HANDSHAKE_DELAY_TEST)/$(run).txt): \
  $(HANDSHAKE_LAYOUT_DELAYS)

$(HANDSHAKE_DELAY_TEST)/%.txt: $(HANDSHAKE_FILES) tests/regression/zpe_apply.sv tests/regression/zpe_status.sv tools/mutants.mk
	@test -n "$(call handshake_clk,$*)" || { echo "handshake-delay-test: no clock pair in $*"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(call handshake_files,$*) > $(@D)/$*.f
	@start=$$(date +%s.%N); status=0; \
	timeout $(HANDSHAKE_LIMIT) $(SIM) sim -f $(@D)/$*.f --top zpe_handshake_tb --seed 1 --threads 1 --timescale 1ns/1ps \
	  +period_ns=$(call handshake_clk,$*) +hclk_period_ns=$(HANDSHAKE_HCLK_NS) +trials=$(HANDSHAKE_TRIALS) +seed=1 \
	  $(call handshake_delays,$*) > $(@D)/$*.log 2>&1 || status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	last=$$(tail -n 1 $(@D)/$*.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^ERROR' $(@D)/$*.log; then verdict=pass; \
	elif [ $$status -eq 1 ] && [ "$${last#BENCH FAIL }" != "$$last" ] && grep -q '^ERROR at' $(@D)/$*.log; then verdict=fail; \
	else verdict="no verdict (exit $$status)"; fi; \
	first=$$(grep -m 1 '^ERROR at' $(@D)/$*.log || true); \
	line="$*: $$verdict, expected $(call handshake_expect,$*), $$seconds s, $(call handshake_delays,$*)$${first:+; $$first}"; \
	if [ "$$verdict" != "$(call handshake_expect,$*)" ]; then echo "$$line"; tail -n 3 $(@D)/$*.log; exit 1; fi; \
	echo "$$line" > $@

.PHONY: handshake-delay-test
handshake-delay-test: $(foreach run,$(HANDSHAKE_DELAY_RUNS),$(HANDSHAKE_DELAY_TEST)/$(run).txt)
	@cat $^

# The measured runs on bad reports, which they must fail: a report whose status handshake is 104 ps over the bound at
# 800 ps and 431 ps over at 909.1 ps (the bench fails), a report with a line that does not parse, and no report (the
# delays are not read). Each case runs in a folder of its own.
HANDSHAKE_FAULTS = $(HANDSHAKE_DELAY_TEST)_faults
handshake_fault = rm -rf $(HANDSHAKE_FAULTS)/$(1); mkdir -p $(HANDSHAKE_FAULTS)/$(1); \
  ! $(MAKE) -s -k $(HANDSHAKE_FAULTS)/$(1)/measured_800.txt $(HANDSHAKE_FAULTS)/$(1)/measured_909.txt \
    HANDSHAKE_DELAY_TEST=$(HANDSHAKE_FAULTS)/$(1) HANDSHAKE_REPORT=$(2) > $(HANDSHAKE_FAULTS)/$(1).log 2>&1

.PHONY: handshake-delay-faults
handshake-delay-faults:
	$(call handshake_fault,over_bound,tests/cases/crossings/over_bound.txt)
	grep -q '^measured_800: fail, expected pass' $(HANDSHAKE_FAULTS)/over_bound.log
	grep -q '^measured_909: fail, expected pass' $(HANDSHAKE_FAULTS)/over_bound.log
	$(call handshake_fault,unparsed,tests/cases/crossings/unparsed.txt)
	grep -q 'crossing_delays: .*unparsed line' $(HANDSHAKE_FAULTS)/unparsed.log
	$(call handshake_fault,missing,$(HANDSHAKE_FAULTS)/missing/bound.txt)
	grep -q 'crossing_delays: cannot read' $(HANDSHAKE_FAULTS)/missing.log
	! ls $(HANDSHAKE_FAULTS)/unparsed/measured_*.txt $(HANDSHAKE_FAULTS)/missing/measured_*.txt 2> /dev/null
	@grep -h -e '^measured_' -e 'crossing_delays:' $(HANDSHAKE_FAULTS)/over_bound.log $(HANDSHAKE_FAULTS)/unparsed.log \
	  $(HANDSHAKE_FAULTS)/missing.log
