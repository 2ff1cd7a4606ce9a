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
