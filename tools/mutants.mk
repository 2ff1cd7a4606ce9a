# MUTANT EQUIVALENCE
# Each tile_*.patch under tests/cases/mutants is a surviving mutant that must be proved equal to the RTL. Other patches
# there are kept for the record and run only by name, as $(BUILD)/mutants/NAME/verdict.txt.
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
