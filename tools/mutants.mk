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
  survivor_top_1:zpe:zpe_cases_tb:+test=slope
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
# The fabric reset bench on rtl/ and on a copy with release 1.3's register slave (rtl/base), which it must fail.
FABRIC_RESET_TEST = $(BUILD)/fabric_reset_test

$(FABRIC_RESET_TEST)/verdict.txt: rtl/zpe_ahb.sv rtl/base/zpe_ahb.sv $(wildcard rtl/*.sv) $(wildcard tb/*.sv) signoff/zpe.toml \
  tools/mutant_test.sh
	mkdir -p $(BUILD)
	diff -u --label a/rtl/zpe_ahb.sv --label b/rtl/zpe_ahb.sv rtl/zpe_ahb.sv rtl/base/zpe_ahb.sv > $(BUILD)/release_1_3_slave.patch \
	  || test $$? -eq 1
	test -s $(BUILD)/release_1_3_slave.patch
	bash tools/mutant_test.sh $(BUILD)/release_1_3_slave.patch $(@D) zpe zpe_fabric_reset_tb

.PHONY: fabric-reset-test
fabric-reset-test: $(FABRIC_RESET_TEST)/verdict.txt
	@cat $<

# RELEASE 1.4'S COMPUTE SIDES
# The compute reset runs of the fabric reset bench on rtl/ and on a copy with release 1.4's compute sides of both
# handshakes (rtl/base), which must fail at least one run of each test.
COMPUTE_RESET_TEST = $(BUILD)/compute_reset_test
COMPUTE_RESET_RUNS = compute_commit compute_counter

$(COMPUTE_RESET_TEST)/release_1_4_compute.patch: rtl/zpe_apply.sv rtl/zpe_status.sv rtl/base/zpe_apply.sv rtl/base/zpe_status.sv
	mkdir -p $(@D)
	for unit in zpe_apply zpe_status; do \
	  diff -u --label a/rtl/$$unit.sv --label b/rtl/$$unit.sv rtl/$$unit.sv rtl/base/$$unit.sv || test $$? -eq 1; \
	done > $@.partial
	test -s $@.partial
	mv $@.partial $@

$(COMPUTE_RESET_TEST)/%/verdict.txt: $(COMPUTE_RESET_TEST)/release_1_4_compute.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
  signoff/zpe.toml tools/mutant_test.sh
	bash tools/mutant_test.sh $< $(@D) zpe zpe_fabric_reset_tb +test=$*

.PHONY: compute-reset-test
compute-reset-test: $(foreach run,$(COMPUTE_RESET_RUNS),$(COMPUTE_RESET_TEST)/$(run)/verdict.txt)
	@cat $^
