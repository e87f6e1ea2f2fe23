# Interference detector build

# Level: ifd, the released one-lane block, or ifd2, its two-lane derivative
DESIGN ?= ifd
ifeq ($(DESIGN),ifd)
LANES ?= 1
CASES := tests/cases
else ifeq ($(DESIGN),ifd2)
LANES := 2
CASES := tests/cases/ifd2
else
$(error DESIGN must be ifd or ifd2)
endif
export IFD_DESIGN := $(DESIGN)

THREADS ?= 4
FLOW_VARIANT ?= $(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := $(CURDIR)/build/$(FLOW_VARIANT)
ORFS_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
SYNTH_STAT := $(BUILD)/reports/asap7/$(DESIGN)/base/synth_stat.txt
CONFIG := signoff/$(DESIGN).toml

# Platform defaults, plus DFFHQx4 (no scan twin) and the RVT and SLVT cells,
# which synthesis must leave to later repair. ORFS needs the list on the
# command line because the platform overwrites it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
                  *_ASAP7_75t_R *_ASAP7_75t_SL

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(BUILD) FLOW_VARIANT=base \
        NUM_CORES=$(THREADS) LANES=$(LANES) \
        DONT_USE_CELLS="$(SYNTH_DONT_USE)"

OPENROAD := openroad -no_init -threads $(THREADS) -exit
PYTHON_EXE ?= python3

.PHONY: synth floorplan floorplan-image placed-image place cts clock-report slew-survey grt route eco final gds views views-commit signoff scan-shift layout-report check-layout ir-estimate early proofs wrap-test \
        readback cases cases-check model-test bench fourstate ci clean

# Record LANES so that a change forces a new synthesis
$(shell mkdir -p $(BUILD) && (echo $(LANES) | cmp -s - $(BUILD)/lanes.txt || echo $(LANES) > $(BUILD)/lanes.txt))

# Synthesis
synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(BUILD)/lanes.txt flow/config.mk flow/scripts/synth_keep.tcl \
                      constraints/ifd_func.sdc constraints/ifd_common.tcl $(wildcard rtl/*.sv) \
                      $(wildcard rtl/$(DESIGN)/*.sv)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@sed -n '/=== design hierarchy ===/,$$p' $(SYNTH_STAT) | awk \
	  '/ cells$$/ && !cells {cells = $$1} /DFFHQN/ {flops += $$1} /Chip area for top/ {area = $$NF} \
	  END {printf "LANES=$(LANES): %d cells, %d flops, %.0f um2 with macros\n", cells, flops, area}'

# Floorplan
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb flow/scripts/floorplan.tcl \
                          flow/scripts/floorplan_checks.tcl flow/pin_order.txt
	IFD_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/2_floorplan.log flow/scripts/floorplan.tcl

floorplan-image: $(BUILD)/2_floorplan.png

$(BUILD)/2_floorplan.png: $(BUILD)/2_floorplan.odb flow/scripts/floorplan_image.py
	$(PYTHON_EXE) flow/scripts/floorplan_image.py $(BUILD)/2_floorplan.def $@

# Small copy of the placement picture for the documents (ImageMagick)
placed-image: $(BUILD)/3_place.odb
	convert $(BUILD)/reports/3_place.png -resize 800x -colors 64 doc/images/$(DESIGN)_placed.png

# Placement, from the floorplan's database
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb flow/scripts/place.tcl flow/scripts/scan_insert.tcl \
                      flow/scripts/scan_stitch.tcl flow/scripts/scan_common.tcl flow/scripts/scan_enable_tree.tcl \
                      flow/scripts/fence_group.tcl flow/scripts/libraries.tcl \
                      flow/scripts/stage_common.tcl
	IFD_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/3_place.log flow/scripts/place.tcl

# Clock trees, from the placement
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/scripts/cts.tcl flow/scripts/shift_hold.tcl \
                    flow/scripts/stage_common.tcl constraints/ifd_shift.sdc
	IFD_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/4_cts.log flow/scripts/cts.tcl
	IFD_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/4_cts_shift.log flow/scripts/shift_hold.tcl

# Insertion delay, skew and port registers, one corner a session
# The final stage is read with sign-off's parasitics of the final database.
STAGE ?= 4_cts
SIGNOFF_SPEF ?= $(BUILD)/final_parasitics/parasitics

clock-report: $(BUILD)/$(STAGE).odb flow/scripts/clock_report.tcl
	for corner in slow typical fast; do \
	  IFD_BUILD=$(BUILD) IFD_STAGE=$(STAGE) IFD_CORNER=$$corner IFD_SPEF=$(SIGNOFF_SPEF) \
	    $(OPENROAD) -log $(BUILD)/clock_report_$$corner.log flow/scripts/clock_report.tcl || exit 1; \
	done

# Nets with more than 32 loads or a load pin above 85% of the slew limit,
# one corner a session, on the stage's estimates or, once routed, on SPEF
slew-survey: $(BUILD)/$(STAGE).odb flow/scripts/slew_survey.tcl
	for corner in slow fast; do \
	  IFD_BUILD=$(BUILD) IFD_STAGE=$(STAGE) IFD_CORNER=$$corner IFD_SPEF=$(SIGNOFF_SPEF) \
	    $(OPENROAD) -log $(BUILD)/slew_survey_$$corner.log flow/scripts/slew_survey.tcl || exit 1; \
	done

# Global and detailed routing
grt: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/scripts/global_route.tcl
	IFD_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/5_1_grt.log flow/scripts/global_route.tcl

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/scripts/detail_route.tcl
	IFD_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/5_2_route.log flow/scripts/detail_route.tcl

# ECO on the routed block, on sign-off's parasitics of its routes
# Two passes: the first mends clock pins, slow nets, setup and hold, and its
# new wires are extracted again for the second, which repairs what the new
# routes moved. Each pass repairs the functional mode first and then hold in
# scan shift, one session a mode, and then routes from the guides with every
# signal wire dropped: routes of only the changed nets stopped on DRT-1231 at
# pins that the pass had not touched, after 10 to 71 minutes (runs main-9 and
# main-10), while a route from the guides took about 78 minutes and was clean.
eco: $(BUILD)/5_4_eco.odb

define eco_pass
$(BUILD)/$(2)_parasitics/parasitics/SS.spef: $(BUILD)/$(1).odb
	signoff run $(CONFIG) --only parasitics -D odb=$$< --out $(BUILD)/$(2)_parasitics -j $(THREADS)
	test -s $$@ && test -s $(BUILD)/$(2)_parasitics/parasitics/FF.spef

$(BUILD)/$(2).odb: $(BUILD)/$(1).odb $(BUILD)/$(2)_parasitics/parasitics/SS.spef flow/scripts/eco.tcl \
                   flow/scripts/eco_func.tcl flow/scripts/eco_route.tcl flow/scripts/stage_common.tcl \
                   flow/scripts/port_paths.tcl
	for mode in func shift; do \
	  IFD_BUILD=$(BUILD) IFD_ECO_IN=$(1) IFD_ECO=$(2) IFD_ECO_MODE=$$$$mode \
	    IFD_PARASITICS=$(BUILD)/$(2)_parasitics/parasitics \
	    $(OPENROAD) -log $(BUILD)/$(2)_$$$$mode.log flow/scripts/eco.tcl || exit 1; \
	done
	IFD_BUILD=$(BUILD) IFD_ECO=$(2) \
	  $(OPENROAD) -log $(BUILD)/$(2)_route.log flow/scripts/eco_route.tcl
	test -s $$@
endef

$(eval $(call eco_pass,5_2_route,5_3_eco))
$(eval $(call eco_pass,5_3_eco,5_4_eco))

# Fill, final database and GDS
final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/5_4_eco.odb flow/scripts/final.tcl
	IFD_BUILD=$(BUILD) IFD_ROUTED=5_4_eco IFD_RESULTS=$(ORFS_RESULTS) \
	  $(OPENROAD) -log $(BUILD)/6_final.log flow/scripts/final.tcl

# The fakeram macros have no layout, only their LEF abstracts.
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS) GDS_ALLOW_EMPTY='fakeram.*' do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Layout facts and the floorplan and scan check
layout-report: $(BUILD)/reports/3_place_layout.txt

$(BUILD)/reports/3_place_layout.txt: $(BUILD)/3_place.odb flow/scripts/layout_report.tcl
	IFD_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/3_place_layout.log flow/scripts/layout_report.tcl

check-layout: $(BUILD)/reports/3_place_layout.txt
	python3 scripts/check_layout.py $(BUILD)

# Static IR drop estimate at placement
ir-estimate: $(BUILD)/3_place.odb
	IFD_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/3_place_ir.log flow/scripts/ir_estimate.tcl

# Constraints and taps on the placed database
early: $(BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/3_place.odb --out $(BUILD)/early -j $(THREADS)

# Sign-off's parasitics of the final database, in a run of their own
$(BUILD)/final_parasitics/parasitics/SS.spef: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	signoff run $(CONFIG) --only parasitics --out $(BUILD)/final_parasitics -j $(THREADS)
	test -s $@ && test -s $(BUILD)/final_parasitics/parasitics/FF.spef

# Hand-off views: GDS, LEF, netlist, SDC of both modes, and SPEF and Liberty
# at SS and FF, one session for each timing model and each SDC
views: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(SIGNOFF_SPEF)/SS.spef flow/scripts/views.tcl \
       flow/scripts/libraries.tcl constraints/ifd_func.sdc constraints/ifd_shift.sdc constraints/ifd_common.tcl
	for view in slow fast func shift; do \
	  IFD_BUILD=$(BUILD) IFD_VIEW=$$view IFD_SPEF=$(SIGNOFF_SPEF) \
	    $(OPENROAD) -log $(BUILD)/views_$$view.log flow/scripts/views.tcl || exit 1; \
	done
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN).gds
	cp flow/pin_order.txt $(BUILD)/views/

# Copy the views that sign-off compares with a build ([[rebuilt]]) into
# views/, after a make signoff at THREADS=14, for a commit
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib

views-commit:
	mkdir -p views
	for view in $(COMMITTED_VIEWS); do \
	  test -s $(BUILD)/views/$$view || { echo "views-commit: $(BUILD)/views/$$view is missing"; exit 1; }; \
	  cp $(BUILD)/views/$$view views/$$view || exit 1; \
	done

# Read the views back on a wrapper as the chip would, one corner a session
# The block part times the final database itself for the comparison, and
# READBACK_PARTS=views reuses its figures. Both corners run before it fails.
READBACK_PARTS ?= block views

readback: flow/scripts/view_readback.tcl tests/readback/$(DESIGN)_wrapper.v
	status=0; \
	for corner in slow fast; do \
	  for part in $(READBACK_PARTS); do \
	    IFD_BUILD=$(BUILD) IFD_CORNER=$$corner IFD_PART=$$part IFD_SPEF=$(SIGNOFF_SPEF) \
	      $(OPENROAD) -log $(BUILD)/readback_$${part}_$$corner.log flow/scripts/view_readback.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Scan shift through every chain of the final netlist
# The second run clocks clk 3 ns behind pclk, which only the lock-up latch
# at the end of the pclk segment survives.
scan-shift: $(BUILD)/6_final.odb
	scripts/scan_shift.sh $(BUILD) $(BUILD)/6_final.odb
	scripts/scan_shift.sh --clk-lag 3 --work $(BUILD)/scan_shift/6_final_lag $(BUILD) $(BUILD)/6_final.odb

# Everything from a clean checkout to GDS, the project's own checks and the
# full sign-off. Every check runs, and the target fails if any did. The
# views come first, so that sign-off can compare them with the committed
# ones. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) gds check-layout THREADS=$(THREADS)
	status=0; \
	$(MAKE) views THREADS=$(THREADS) || status=1; \
	$(MAKE) readback THREADS=$(THREADS) || status=1; \
	$(MAKE) clock-report STAGE=6_final THREADS=$(THREADS) || status=1; \
	$(MAKE) scan-shift THREADS=$(THREADS) || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) wrap-test || status=1; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Reference model, cases and the testbench
cases:
	python3 model/make_cases.py --lanes $(LANES) --out $(CASES)

# The one-lane folder also holds the two-lane cases, in ifd2/
cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/make_cases.py --lanes $(LANES) --out $(BUILD)/cases
	diff -r -q $(BUILD)/cases $(CASES) --exclude=README.rst --exclude=ifd2

model-test:
	python3 -m pytest -q model/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

fourstate:
	LANES=$(LANES) scripts/fourstate.sh

# The proofs behind the mutants that survive the bench, each also seen to
# fail on its bad input
proofs:
	scripts/mutant_proofs.sh $(BUILD)/proofs

# Integration number wrap and count saturation, about eight minutes on one
# thread, too long for CI
wrap-test:
	scripts/wrap_test.sh $(BUILD)/wrap

# Short checks for every landing, on both levels
# The model tests run once, and the mutant proofs in the one-lane chain.
# Each level's chain runs in a make of its own, both started together at
# THREADS threads each, with every line tagged by its level. Both chains run to the end, and the target fails
# if either fails. CI_VARIANT_ifd and CI_VARIANT_ifd2 name their build folders.
CI_LEVELS := ifd ifd2
CI_VARIANT_ifd ?= ifd
CI_VARIANT_ifd2 ?= ifd2

.PHONY: ci-level

ci: model-test
	@status=$$(mktemp -d /tmp/ifd-ci.XXXXXX); \
	$(foreach level,$(CI_LEVELS), \
	  { start=$$(date +%s); \
	    $(MAKE) -j 2 ci-level DESIGN=$(level) FLOW_VARIANT=$(CI_VARIANT_$(level)) THREADS=$(THREADS) 2>&1; \
	    code=$$?; \
	    echo $$code > $$status/$(level); \
	    echo "finished with status $$code after $$(($$(date +%s) - start)) s"; \
	  } | sed -u 's/^/$(level): /' &) \
	wait; \
	failed=; \
	for level in $(CI_LEVELS); do \
	  [ "$$(cat $$status/$$level 2>/dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	rm -rf $$status; \
	if [ -n "$$failed" ]; then echo "ci: FAIL on$$failed"; exit 1; fi; \
	echo "ci: PASS on $(CI_LEVELS)"

# One level's chain, for DESIGN
# It runs with two jobs, so that the bench runs beside synthesis and
# placement. The early check writes its report to a folder of its own, away
# from the bench's.
ci-level: cases-check fourstate bench check-layout early $(if $(filter ifd,$(DESIGN)),proofs)

clean:
	rm -rf $(BUILD)
