# DESKEW RING PROOF
# The deskew ring against release 1.1's deskew line, a sequential proof of the two deskew sections for each column
# with SymbiYosys. It stands in for the equivalence tool here, which ended INCONCLUSIVE on the tile because the ring's
# entries do not pair with the line's stages. The golden tile is read from git at run time.
RING_REVISION = 1e7b22a
RING_COLUMNS = 0 1 2 3 4 5 6 7
RING_TIMEOUT = 2400

# RING_PATCH is applied to the copy of rtl/, and a wrong ring must fail
# (make ring-proof RING_PATCH=tests/cases/ring_wraps_at_8.patch).
RING_PATCH ?=
RING = $(BUILD)/ring_proof/$(if $(RING_PATCH),$(basename $(notdir $(RING_PATCH))),rtl)

$(RING)/sources/ring.sby: formal/ring.sby formal/ring_miter.sv formal/icg_model.sv formal/ring.mk scripts/golden_rtl.py \
  $(wildcard rtl/*.sv) $(RING_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/golden_rtl.py $(RING_REVISION) $(@D)/golden_rtl
	cp -r rtl $(@D)/rtl
	$(if $(RING_PATCH),patch -s -p1 -d $(@D) < $(RING_PATCH))
	cp formal/ring_miter.sv formal/icg_model.sv $(@D)
	cp formal/ring.sby $@

# The run is killed after RING_TIMEOUT seconds, and only PASS writes the verdict.
$(RING)/column_%/verdict.txt: $(RING)/sources/ring.sby
	cd $(<D) && timeout -k 60 $(RING_TIMEOUT) sby -f -d $(abspath $(@D)) ring.sby column$* > $(abspath $(RING))/column_$*.log 2>&1; \
	  status=$$?; \
	  grep -h 'DONE\|Elapsed clock' $(abspath $(RING))/column_$*.log; \
	  if [ $$status -ne 0 ] || [ ! -f $(abspath $(@D))/PASS ]; then \
	    echo "ring-proof: column $* exit $$status, not proved"; tail -n 20 $(abspath $(RING))/column_$*.log; exit 1; \
	  fi
	{ echo "column $*: PASS"; grep -h 'Elapsed clock' $(RING)/column_$*.log | sed 's/.*summary: //'; } > $@

$(RING)/verdict.txt: $(foreach column,$(RING_COLUMNS),$(RING)/column_$(column)/verdict.txt)
	cat $^ > $@

.PHONY: ring-proof
ring-proof: $(RING)/verdict.txt
