.PHONY: handoff handoff-views handoff-sdc handoff-manifest handoff-timing

# HAND-OFF
# Everything that chip integration takes, gathered from the final databases into one folder. Nothing here builds a
# layout, so a missing view fails the target, and the flat timing of make check-timing must have run on the same
# final views.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_TIMEOUT = 1800
HANDOFF_CORNERS = ss tt ff
HANDOFF_FLAT_RUNS = func_SS func_FF shift_SS shift_FF
HANDOFF_LEVELS = zpe_tile zpe

# $(call lower,CORNER)
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# $(call handoff_sta,SCRIPT,LOG): one OpenSTA session under the time limit, log in LOG.
handoff_sta = timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1

# VIEWS
# Each entry is FILE:SOURCE:CORNER:TARGET, with the make target that writes the source.
HANDOFF_VIEWS = \
  gds/zpe_tile.gds:$(TILE)/final/final.gds:all:tile-final \
  gds/zpe.gds:$(TOP)/final/final.gds:all:top-final \
  lef/zpe_tile.lef:$(TILE)/abstract/zpe_tile.lef:all:tile-abstract \
  lef/zpe.lef:$(TOP)/abstract/zpe.lef:all:top-abstract \
  netlist/zpe_tile.v:$(TILE)/final/final.v:all:tile-final \
  netlist/zpe.v:$(TOP)/final/final.v:all:top-final \
  $(foreach corner,$(HANDOFF_CORNERS), \
    lib/zpe_tile_$(corner).lib:$(TILE)/abstract/zpe_tile_$(corner).lib:$(corner):tile-abstract \
    spef/zpe_tile_$(corner).spef:$(TILE)/final/final_$(corner).spef:$(corner):tile-final \
    spef/zpe_$(corner).spef:$(TOP)/final/final_$(corner).spef:$(corner):top-final) \
  $(foreach run,$(HANDOFF_FLAT_RUNS),$(foreach report,setup.rpt hold.rpt metrics.txt, \
    timing/zpe_flat_$(call lower,$(run))_$(report):$(CHECKS)/timing/$(run)/$(report):$(call lower,$(lastword $(subst _, ,$(run)))):check-timing))

HANDOFF_SDC = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
  sdc/$(level)_$(mode)_$(corner).sdc:constraints/$(level)_$(mode).sdc:$(corner):handoff-sdc)))

# SPEED GRADES
# The layout is signed off at the 1.25 GHz grade of the committed constraints. The 1.1 GHz grade takes them with clk
# at 909.1 ps and every port budget as it is, the tile's own budgets included. Only func mode differs, since shift
# runs at 200 MHz in both grades.
# Sign-off judges the fabric clock at 1601.6 ps, for the power workload's sake (constraints/zpe_func.sdc), and the
# hand-off gives it at the 1818.2 ps at which it runs, in both grades.
HANDOFF_GRADE = 1100mhz
HANDOFF_GRADE_PERIOD = 909.1
HANDOFF_FABRIC = --set hclk_period=1818.2
HANDOFF_SDC += $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  sdc/$(HANDOFF_GRADE)/$(level)_func_$(corner).sdc:constraints/$(level)_func.sdc:$(corner):handoff-sdc))

# The flat reports count only if they passed and are newer than every final view that they read.
HANDOFF_FLAT_INPUTS = $(TILE)/final/final.v $(TOP)/final/final.v \
  $(foreach corner,ss ff,$(TILE)/final/final_$(corner).spef $(TOP)/final/final_$(corner).spef)

handoff-views:
	rm -rf $(addprefix $(HANDOFF)/,gds lef lib netlist spef timing manifest.tsv)
	for run in $(HANDOFF_FLAT_RUNS); do \
	  dir=$(CHECKS)/timing/$$run; \
	  grep -q "^flat_timing: $${run%_*} $${run#*_}: PASS" $$dir/flat_timing.log 2>/dev/null \
	    || { echo "handoff: no passing flat timing in $$dir, from make check-timing"; exit 1; }; \
	  for input in $(HANDOFF_FLAT_INPUTS); do \
	    test -f $$input || { echo "handoff: $$input is missing"; exit 1; }; \
	    test $$dir/flat_timing.log -nt $$input || { echo "handoff: $$dir is older than $$input; run make check-timing"; exit 1; }; \
	  done; \
	done
	for view in $(HANDOFF_VIEWS); do \
	  file=$${view%%:*}; rest=$${view#*:}; source=$${rest%%:*}; \
	  test -s $$source || { echo "handoff: $$source is missing or empty"; exit 1; }; \
	  mkdir -p $(HANDOFF)/$$(dirname $$file) && cp $$source $(HANDOFF)/$$file || exit 1; \
	done

# CONSTRAINTS
# The mean clock arrivals are measured once a level and corner, in func mode, on the hand-off netlist and parasitics,
# and both modes' constraints take them.
handoff-sdc: handoff-views
	rm -rf $(HANDOFF)/sdc $(HANDOFF_WORK)/sdc
	mkdir -p $(HANDOFF)/sdc/$(HANDOFF_GRADE) $(HANDOFF_WORK)/sdc
	for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/handoff_sdc.py head constraints/$${level}_func.sdc -o $(HANDOFF_WORK)/sdc/$${level}_head.sdc || exit 1; \
	  if [ $$level = zpe ]; then database=$(TOP)/final/final.odb; else database=$(TILE)/final/final.odb; fi; \
	  for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in ss) libs="$(LIBS_SS)";; tt) libs="$(LIBS_TT)";; ff) libs="$(LIBS_FF)";; esac; \
	    if [ $$level = zpe ]; then libs="$$libs $(HANDOFF)/lib/zpe_tile_$$corner.lib $(SRAM_LIB)"; fi; \
	    log=$(HANDOFF_WORK)/sdc/$${level}_$$corner.log; \
	    LIB_FILES="$$libs" DESIGN=$$level NETLIST=$(HANDOFF)/netlist/$$level.v SPEF=$(HANDOFF)/spef/$${level}_$$corner.spef \
	      SDC_HEAD=$(HANDOFF_WORK)/sdc/$${level}_head.sdc ARRIVALS=$(HANDOFF_WORK)/sdc/$${level}_$$corner.arrivals \
	      $(call handoff_sta,scripts/mean_arrival.tcl,$$log) \
	      || { grep -v '^Warning 1212' $$log | tail -n 20; echo "handoff: $$level $$corner: arrivals not measured"; exit 1; }; \
	    for mode in func shift; do \
	      case $$level:$$mode in zpe:func) fabric="$(HANDOFF_FABRIC)";; *) fabric="";; esac; \
	      python3 scripts/handoff_sdc.py write constraints/$${level}_$$mode.sdc --arrivals $(HANDOFF_WORK)/sdc/$${level}_$$corner.arrivals \
	        --design $$level --mode $$mode $$fabric --corner $$(echo $$corner | tr a-z A-Z) --database $$database \
	        --netlist $(HANDOFF)/netlist/$$level.v --netlist-name netlist/$$level.v \
	        --spef $(HANDOFF)/spef/$${level}_$$corner.spef --spef-name spef/$${level}_$$corner.spef \
	        -o $(HANDOFF)/sdc/$${level}_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	    if [ $$level = zpe ]; then fabric="$(HANDOFF_FABRIC)"; else fabric=""; fi; \
	    python3 scripts/handoff_sdc.py write constraints/$${level}_func.sdc --arrivals $(HANDOFF_WORK)/sdc/$${level}_$$corner.arrivals \
	      --design $$level --mode func --corner $$(echo $$corner | tr a-z A-Z) --database $$database \
	      --set clk_period=$(HANDOFF_GRADE_PERIOD) $$fabric \
	      --netlist $(HANDOFF)/netlist/$$level.v --netlist-name netlist/$$level.v \
	      --spef $(HANDOFF)/spef/$${level}_$$corner.spef --spef-name spef/$${level}_$$corner.spef \
	      -o $(HANDOFF)/sdc/$(HANDOFF_GRADE)/$${level}_func_$$corner.sdc || exit 1; \
	  done; \
	done

# MANIFEST
handoff-manifest: handoff-views handoff-sdc
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_VIEWS) $(HANDOFF_SDC) --generated handoff-sdc

handoff: handoff-manifest

# HAND-OFF TIMING
# Each level alone, from its hand-off netlist, parasitics and constraints, at SS, TT and FF in both modes, each in a
# session of its own. Every session is run, and the target fails if any fails. Sign-off's figures stand beside them where
# $(HANDOFF_SIGNOFF) holds its reports.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_DEFS ?= zpe_tile=$(TILE)/final/final.def zpe=$(TOP)/final/final.def
HANDOFF_TIMING_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(level):$(mode):$(corner))))
HANDOFF_GRADE_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level):func:$(corner)))

handoff-timing:
	rm -rf $(HANDOFF_WORK)/timing
	status=0; \
	for run in $(HANDOFF_TIMING_RUNS); do \
	  level=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
	  dir=$(HANDOFF_WORK)/timing/$${level}_$${mode}_$$corner; mkdir -p $$dir; \
	  case $$corner in ss) libs="$(LIBS_SS)";; tt) libs="$(LIBS_TT)";; ff) libs="$(LIBS_FF)";; \
	    *) echo "handoff-timing: no libraries for corner $$corner"; status=1; continue;; esac; \
	  if [ $$level = zpe ]; then libs="$$libs $(HANDOFF)/lib/zpe_tile_$$corner.lib $(SRAM_LIB)"; fi; \
	  for input in $(HANDOFF)/netlist/$$level.v $(HANDOFF)/spef/$${level}_$$corner.spef $(HANDOFF)/sdc/$${level}_$${mode}_$$corner.sdc; do \
	    test -s $$input || { echo "handoff-timing: $$input is missing, from make handoff"; status=1; continue 2; }; \
	  done; \
	  LIB_FILES="$$libs" DESIGN=$$level NETLIST=$(HANDOFF)/netlist/$$level.v SPEF=$(HANDOFF)/spef/$${level}_$$corner.spef \
	    SDC_FILE=$(HANDOFF)/sdc/$${level}_$${mode}_$$corner.sdc REPORT_DIR=$$dir \
	    $(call handoff_sta,scripts/handoff_timing.tcl,$$dir/timing.log); \
	  result=$$?; \
	  if [ $$result -ne 0 ]; then grep -v '^Warning 1212' $$dir/timing.log | tail -n 10; echo "handoff-timing: $$run exit $$result"; status=1; fi; \
	done; \
	for run in $(HANDOFF_GRADE_RUNS); do \
	  level=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
	  dir=$(HANDOFF_WORK)/timing/$(HANDOFF_GRADE)/$${level}_$${mode}_$$corner; mkdir -p $$dir; \
	  case $$corner in ss) libs="$(LIBS_SS)";; tt) libs="$(LIBS_TT)";; ff) libs="$(LIBS_FF)";; \
	    *) echo "handoff-timing: no libraries for corner $$corner"; status=1; continue;; esac; \
	  if [ $$level = zpe ]; then libs="$$libs $(HANDOFF)/lib/zpe_tile_$$corner.lib $(SRAM_LIB)"; fi; \
	  sdc=$(HANDOFF)/sdc/$(HANDOFF_GRADE)/$${level}_func_$$corner.sdc; \
	  test -s $$sdc || { echo "handoff-timing: $$sdc is missing, from make handoff"; status=1; continue; }; \
	  LIB_FILES="$$libs" DESIGN=$$level NETLIST=$(HANDOFF)/netlist/$$level.v SPEF=$(HANDOFF)/spef/$${level}_$$corner.spef \
	    SDC_FILE=$$sdc REPORT_DIR=$$dir \
	    $(call handoff_sta,scripts/handoff_timing.tcl,$$dir/timing.log); \
	  result=$$?; \
	  if [ $$result -ne 0 ]; then grep -v '^Warning 1212' $$dir/timing.log | tail -n 10; echo "handoff-timing: $(HANDOFF_GRADE) $$run exit $$result"; status=1; fi; \
	done; \
	python3 scripts/handoff_timing.py $(HANDOFF_WORK)/timing $(HANDOFF_TIMING_RUNS) --signoff $(HANDOFF_SIGNOFF) \
	  $(addprefix --layout ,$(HANDOFF_DEFS)) > $(HANDOFF_WORK)/timing/slack.txt \
	  || status=1; \
	python3 scripts/handoff_timing.py $(HANDOFF_WORK)/timing/$(HANDOFF_GRADE) $(HANDOFF_GRADE_RUNS) \
	  > $(HANDOFF_WORK)/timing/$(HANDOFF_GRADE)/slack.txt || status=1; \
	echo "1.25 GHz grade (the committed constraints):"; cat $(HANDOFF_WORK)/timing/slack.txt; \
	echo "1.1 GHz grade (clk at $(HANDOFF_GRADE_PERIOD) ps):"; cat $(HANDOFF_WORK)/timing/$(HANDOFF_GRADE)/slack.txt; \
	exit $$status

# PIN MAP
# The integration notes include the pin map, which is written from the final views and committed.
.PHONY: pin-map
pin-map:
	python3 scripts/pin_map.py --tile-lef $(TILE)/abstract/zpe_tile.lef --block-def $(TOP)/final/final.def -o doc/pin_map.rst \
	  --pins-csv doc/block_pins.csv
