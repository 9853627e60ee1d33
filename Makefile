THREADS ?= 12
# rounds of a level's initial global placement, for a build with a perturbed start, as
# dmp_top_PLACE_INITIAL_ITER=21 (default: the tool's 20)
RTL_DIR ?= rtl
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit

LEVELS := dmp_lane dmp_top
# hardened blocks whose views a level reads
dmp_top_blocks := dmp_lane
# further inputs of a level's tree stage: the top's clock routes and the layer rule they are held to
dmp_top_cts_inputs := flow/clock_routes_dmp_top.tcl flow/clock_route_pass.tcl flow/htree_stack.tcl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
comma := ,
OPENROAD_COMMON := flow/platform.tcl flow/openroad.tcl

.PHONY: all lane top ci-flow check-floorplan check-floorplan-case check-floorplan-top check-floorplan-top-case clean FORCE
all: lane

lane: $(BUILD)/dmp_lane/2_constraints.ok $(BUILD)/dmp_lane/6_final.gds $(BUILD)/dmp_lane/views.ok
top: $(BUILD)/dmp_top/2_constraints.ok $(BUILD)/dmp_top/6_final.gds

# each stage reruns when the content of its inputs changes, not their dates. A stamp holds the inputs'
# hashes and is rewritten only when they differ. settings are hashed up to the stage's own section, so
# that a placement setting reruns placement alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; $(if $(3),sed '/^# $(3)$$/$(comma)$$d',cat) $(4); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(1): $(2)"
	@SETTINGS=flow/settings/$(1).tcl BUILD_DIR=$(@D) THREADS=$(THREADS) RTL_DIR=$(RTL_DIR) PLACE_INITIAL_ITER=$($(1)_PLACE_INITIAL_ITER) \
	  $(3) > $(@D)/logs/$(2).log 2>&1 || { tail -20 $(@D)/logs/$(2).log; exit 1; }
endef

define level
$(1)_views := $(foreach block,$($(1)_blocks),$(BUILD)/$(block)/views.ok)
$(1)_view_files = $(foreach block,$($(1)_blocks),$$(wildcard $(BUILD)/$(block)/views/*))

$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(call stamp,flow/synth.tcl flow/platform.tcl $(RTL),rtl $(RTL) threads $(THREADS),floorplan,flow/settings/$(1).tcl)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	$$(call run,$(1),1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $$($(1)_views) FORCE
	$$(call stamp,$$< $$($(1)_view_files) flow/floorplan.tcl flow/floorplan_$(1).tcl $(OPENROAD_COMMON) constraints/$(1).sdc constraints/$(1).func.sdc,threads $(THREADS),power grid,flow/settings/$(1).tcl)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	$$(call run,$(1),2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# every mode's constraints, read on the floorplan once its scan flops are in
$(BUILD)/$(1)/2_constraints.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< flow/constraints.tcl $(OPENROAD_COMMON) $$(wildcard constraints/$(1)*.sdc),,power grid,flow/settings/$(1).tcl)
$(BUILD)/$(1)/2_constraints.ok: $(BUILD)/$(1)/2_constraints.stamp
	$$(call run,$(1),2_constraints_func,MODE=func $(OPENROAD) flow/constraints.tcl)
	$$(call run,$(1),2_constraints_shift,MODE=shift $(OPENROAD) flow/constraints.tcl)
	@touch $$@

$(BUILD)/$(1)/3_pdn.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< flow/pdn.tcl flow/pdn_$(1).tcl $(OPENROAD_COMMON),threads $(THREADS),placement,flow/settings/$(1).tcl)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp
	$$(call run,$(1),3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/$(1)/4_1_global.stamp: $(BUILD)/$(1)/3_pdn.odb $$($(1)_views) FORCE
	$$(call stamp,$$< $$($(1)_view_files) flow/place_global.tcl $(OPENROAD_COMMON) constraints/$(1).sdc constraints/$(1).func.sdc,threads $(THREADS)$(if $($(1)_PLACE_INITIAL_ITER), initial rounds $($(1)_PLACE_INITIAL_ITER)),scan,flow/settings/$(1).tcl)
$(BUILD)/$(1)/4_1_global.odb: $(BUILD)/$(1)/4_1_global.stamp
	$$(call run,$(1),4_1_global,$(OPENROAD) flow/place_global.tcl)

$(BUILD)/$(1)/4_place.stamp: $(BUILD)/$(1)/4_1_global.odb $$($(1)_views) FORCE
	$$(call stamp,$$< $$($(1)_view_files) flow/place.tcl $(OPENROAD_COMMON) constraints/$(1).sdc constraints/$(1).func.sdc,threads $(THREADS),scan,flow/settings/$(1).tcl)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp
	$$(call run,$(1),4_place,$(OPENROAD) flow/place.tcl)

$(BUILD)/$(1)/5_1_scan.stamp: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call stamp,$$< flow/scan.tcl $(OPENROAD_COMMON),threads $(THREADS),clock tree,flow/settings/$(1).tcl)
$(BUILD)/$(1)/5_1_scan.odb: $(BUILD)/$(1)/5_1_scan.stamp
	$$(call run,$(1),5_1_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/$(1)/5_2_cts.stamp: $(BUILD)/$(1)/5_1_scan.odb $$($(1)_views) FORCE
	$$(call stamp,$$< $$($(1)_view_files) flow/cts.tcl flow/cts_$(1).tcl $($(1)_cts_inputs) flow/corners.tcl $(OPENROAD_COMMON) constraints/$(1).sdc constraints/$(1).func.sdc,threads $(THREADS),global route,flow/settings/$(1).tcl)
$(BUILD)/$(1)/5_2_cts.odb: $(BUILD)/$(1)/5_2_cts.stamp
	$$(call run,$(1),5_2_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/$(1)/6_1_global_route.stamp: $(BUILD)/$(1)/5_2_cts.odb $$($(1)_views) FORCE
	$$(call stamp,$$< $$($(1)_view_files) flow/global_route.tcl flow/clock_layers.tcl flow/corners.tcl $(OPENROAD_COMMON) constraints/$(1).sdc constraints/$(1).func.sdc,threads $(THREADS),detailed route,flow/settings/$(1).tcl)
$(BUILD)/$(1)/6_1_global_route.odb: $(BUILD)/$(1)/6_1_global_route.stamp
	$$(call run,$(1),6_1_global_route,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/$(1)/6_2_route.stamp: $(BUILD)/$(1)/6_1_global_route.odb FORCE
	$$(call stamp,$$< flow/route.tcl flow/route_repair.tcl $(OPENROAD_COMMON),threads $(THREADS),finishing,flow/settings/$(1).tcl)
$(BUILD)/$(1)/6_2_route.odb: $(BUILD)/$(1)/6_2_route.stamp
	$$(call run,$(1),6_2_route,$(OPENROAD) flow/route.tcl)

$(BUILD)/$(1)/6_3_fill.stamp: $(BUILD)/$(1)/6_2_route.odb FORCE
	$$(call stamp,$$< flow/fill.tcl $(OPENROAD_COMMON),threads $(THREADS),views,flow/settings/$(1).tcl)
$(BUILD)/$(1)/6_3_fill.odb: $(BUILD)/$(1)/6_3_fill.stamp
	$$(call run,$(1),6_3_fill,$(OPENROAD) flow/fill.tcl)

# threshold swaps for the last violations, on the routed and filled database
$(BUILD)/$(1)/6_4_eco.stamp: $(BUILD)/$(1)/6_3_fill.odb $$($(1)_views) FORCE
	$$(call stamp,$$< $$($(1)_view_files) flow/eco.tcl flow/eco_apply.tcl flow/corners.tcl $(OPENROAD_COMMON) constraints/$(1).sdc constraints/$(1).func.sdc,threads $(THREADS),,flow/settings/$(1).tcl)
$(BUILD)/$(1)/6_4_eco.odb: $(BUILD)/$(1)/6_4_eco.stamp
	$$(call run,$(1),6_4_eco,$(OPENROAD) flow/eco.tcl)
	$$(call run,$(1),6_4_eco_apply,$(OPENROAD) flow/eco_apply.tcl)

$(BUILD)/$(1)/6_final.stamp: $(BUILD)/$(1)/6_4_eco.odb $$($(1)_views) FORCE
	$$(call stamp,$$< $$($(1)_view_files) flow/final.tcl flow/pins.tcl flow/corners.tcl $(OPENROAD_COMMON) constraints/$(1).sdc constraints/$(1).func.sdc,threads $(THREADS),views,flow/settings/$(1).tcl)
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.stamp
	$$(call run,$(1),6_final,$(OPENROAD) flow/final.tcl)
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb

# views of the routed block for the level above, one corner a session
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/6_final.odb FORCE
	$$(call stamp,$$< flow/views.tcl flow/pins.tcl $(OPENROAD_COMMON) constraints/$(1).sdc constraints/$(1).func.sdc,source 6_final,,flow/settings/$(1).tcl)
$(BUILD)/$(1)/views.ok: $(BUILD)/$(1)/views.stamp
	$$(call run,$(1),views_SS,CORNER=SS VIEW_SOURCE=6_final $(OPENROAD) flow/views.tcl)
	$$(call run,$(1),views_TT,CORNER=TT VIEW_SOURCE=6_final $(OPENROAD) flow/views.tcl)
	$$(call run,$(1),views_FF,CORNER=FF VIEW_SOURCE=6_final $(OPENROAD) flow/views.tcl)
	@touch $$@

.PHONY: $(1)-synth $(1)-constraints $(1)-floorplan $(1)-pdn $(1)-global $(1)-place $(1)-scan $(1)-cts $(1)-global-route $(1)-route $(1)-fill $(1)-eco $(1)-final $(1)-views clean-$(1)
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-constraints: $(BUILD)/$(1)/2_constraints.ok
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-global: $(BUILD)/$(1)/4_1_global.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-scan: $(BUILD)/$(1)/5_1_scan.odb
$(1)-cts: $(BUILD)/$(1)/5_2_cts.odb
$(1)-global-route: $(BUILD)/$(1)/6_1_global_route.odb
$(1)-route: $(BUILD)/$(1)/6_2_route.odb
$(1)-fill: $(BUILD)/$(1)/6_3_fill.odb
$(1)-eco: $(BUILD)/$(1)/6_4_eco.odb
$(1)-final: $(BUILD)/$(1)/6_final.gds
$(1)-views: $(BUILD)/$(1)/views.ok
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef
$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

# checks
FLOORPLAN_DB ?= $(BUILD)/dmp_lane/4_place.odb
FLOORPLAN_SETTINGS ?= flow/settings/dmp_lane.tcl

GLOBAL_ONLY ?= 0

check-floorplan:
	SETTINGS=$(FLOORPLAN_SETTINGS) DB=$(FLOORPLAN_DB) GLOBAL_ONLY=$(GLOBAL_ONLY) $(OPENROAD) scripts/check_floorplan.tcl

# a wrong settings file must fail the check
check-floorplan-case: $(FLOORPLAN_DB)
	@if SETTINGS=tests/cases/pin_on_wrong_edge.tcl DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/check_floorplan_case.log; echo "check_floorplan caught the wrong edge"; \
	fi

# the top's floorplan, from its database as it stands: a missing database fails
TOP_FLOORPLAN_DB ?= $(BUILD)/dmp_top/4_place.odb

check-floorplan-top:
	BUILD_DIR=$(BUILD)/dmp_top SETTINGS=flow/settings/dmp_top.tcl DB=$(TOP_FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl

# a scan input on the west edge, once in the settings and once in the database, must fail its own rule
check-floorplan-top-case:
	@mkdir -p $(BUILD)
	@BUILD_DIR=$(BUILD)/dmp_top SETTINGS=tests/cases/scan_in_west_settings.tcl DB=$(TOP_FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_top_settings.log 2>&1; \
	if ! grep "^FAIL pin_sides_settings:.*scan_in" $(BUILD)/check_floorplan_top_settings.log; then \
	  echo "check_floorplan passed scan inputs on the west edge in the settings"; exit 1; fi
	@CASE=tests/cases/scan_in_on_west_edge.tcl BUILD_DIR=$(BUILD)/dmp_top SETTINGS=flow/settings/dmp_top.tcl DB=$(TOP_FLOORPLAN_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_top_pin.log 2>&1; \
	if ! grep "^FAIL pin_sides:.*scan_in" $(BUILD)/check_floorplan_top_pin.log; then \
	  echo "check_floorplan passed a scan input pin on the west edge"; exit 1; fi
	@echo "check_floorplan caught the scan inputs on the west edge"

ci-flow: $(BUILD)/dmp_lane/2_constraints.ok $(BUILD)/dmp_lane/4_1_global.odb
	$(MAKE) check-floorplan FLOORPLAN_DB=$(BUILD)/dmp_lane/4_1_global.odb GLOBAL_ONLY=1

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# verification and continuous integration
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
PYTHON ?= python3

.PHONY: model-test cases cases-check ci ci-function ci-early bench xcheck

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# the committed cases must equal the generator's output
cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	for file in $(BUILD)/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	for file in tests/cases/*.stim tests/cases/*.exp; do test -f $(BUILD)/cases/$$(basename $$file) || { echo "$$file has no generator"; exit 1; }; done
	$(PYTHON) model/dmp_model.py tests/cases/*.stim

bench:
	$(SIGNOFF) run signoff/dmp_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top -j $(SIGNOFF_JOBS)

ci-function:
	$(SIGNOFF) run signoff/dmp_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_lane -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dmp_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top -j $(SIGNOFF_JOBS)

ci-early: $(BUILD)/dmp_lane/4_1_global.odb $(BUILD)/dmp_top/1_synth.v
	$(SIGNOFF) run signoff/dmp_lane.toml --early $(BUILD)/dmp_lane/4_1_global.odb --out $(BUILD)/signoff/ci_lane_early -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dmp_top.toml --early $(BUILD)/dmp_top/1_synth.v --out $(BUILD)/signoff/ci_top_early -j $(SIGNOFF_JOBS)

# four-state reset check in Icarus; XCHECK_DEFINES=-DXCHECK_NO_RESET shows it failing
xcheck:
	@mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -gno-assertions $(XCHECK_DEFINES) -s reset_xcheck -o $(BUILD)/xcheck/reset_xcheck.vvp \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeram_256x128.sv \
	  $(RTL) tb/reset_xcheck.sv > $(BUILD)/xcheck/compile.log 2>&1 || { tail -20 $(BUILD)/xcheck/compile.log; exit 1; }
	vvp -n $(BUILD)/xcheck/reset_xcheck.vvp

ci: model-test cases-check xcheck ci-function ci-flow check-floorplan-case ci-early
	@echo "ci: 9 passed, 0 failed"

# the whole sign-off, from an empty build folder: both levels to GDS and their views, a full signoff
# run at each level (the lane's first, since the top's levels check reads it), the own checks and the
# hand-off views.
# every step runs even where an earlier one fails, and build/signoff/outcome.txt lists each verdict.
.PHONY: signoff
signoff:
	@if [ -n "$$(ls -A $(BUILD)/ 2>/dev/null)" ]; then echo "make signoff needs an empty $(BUILD)/"; exit 1; fi
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) lane top > $(BUILD)/signoff/flow.log 2>&1 && echo "flow: both levels built" >> $(BUILD)/signoff/outcome.txt \
	  || { echo "flow: FAILED, see flow.log" >> $(BUILD)/signoff/outcome.txt; status=1; }; \
	for level in dmp_lane dmp_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(tail -1 $(BUILD)/signoff/$$level.log)" >> $(BUILD)/signoff/outcome.txt; \
	done; \
	$(MAKE) -k own-checks > $(BUILD)/signoff/own_checks.log 2>&1 && echo "own checks: passed" >> $(BUILD)/signoff/outcome.txt \
	  || { echo "own checks: FAILED, see own_checks.log" >> $(BUILD)/signoff/outcome.txt; status=1; }; \
	$(MAKE) views > $(BUILD)/signoff/views.log 2>&1 && echo "views: built in $(BUILD)/handoff" >> $(BUILD)/signoff/outcome.txt \
	  || { echo "views: FAILED, see views.log" >> $(BUILD)/signoff/outcome.txt; status=1; }; \
	cat $(BUILD)/signoff/outcome.txt; exit $$status

# layout pictures for the documents, from a stage's database
PICTURE_STAGE ?= 4_place
KLAYOUT ?= klayout

.PHONY: pictures
pictures: $(BUILD)/dmp_lane/$(PICTURE_STAGE).odb $(BUILD)/dmp_top/$(PICTURE_STAGE).odb
	@mkdir -p $(BUILD)/pictures doc/images
	for level in dmp_lane dmp_top; do \
	  echo "read_db $(BUILD)/$$level/$(PICTURE_STAGE).odb" > $(BUILD)/pictures/$$level.tcl; \
	  echo "write_def $(BUILD)/pictures/$$level.def" >> $(BUILD)/pictures/$$level.tcl; \
	  $(OPENROAD) $(BUILD)/pictures/$$level.tcl > $(BUILD)/pictures/$$level.log 2>&1 || exit 1; \
	done
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/pictures/dmp_lane.def \
	  -rd hide='M1*,M2*,M3*,M4*,M5*' -rd instances=1 -rd cells=outline -rd pins=1 \
	  -rd png_file=doc/images/dmp_lane_$(PICTURE_STAGE).png -rd width=400 -rd height=480
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/pictures/dmp_top.def \
	  -rd extra_lefs=$(abspath $(BUILD)/dmp_lane/views/dmp_lane.lef) \
	  -rd hide='M4*,M5*,M6.*,M7.*,M8*,M9*' -rd faint=M6,M7 -rd highlight='htree_*' -rd instances=1 \
	  -rd png_file=doc/images/dmp_top_$(PICTURE_STAGE).png -rd width=640 -rd height=416

# own checks of the targets that signoff does not measure; a line starting with ! must fail
OWN_THREADS := -threads 2
STA ?= sta -no_init -no_splash $(OWN_THREADS) -exit

.PHONY: eco-reroute-case check-targets-lane check-targets-top check-targets-case check-targets-hold-case check-htree-layers check-htree-layers-case flat-timing flat-timing-case flat-timing-eq-case port-budgets scan-shift-lane scan-shift-top scan-shift-case own-checks

check-targets-lane:
	LEVEL=dmp_lane DB=$(BUILD)/dmp_lane/6_final.odb $(OPENROAD) $(OWN_THREADS) scripts/check_targets.tcl

check-targets-top: flat-timing
	LEVEL=dmp_top DB=$(BUILD)/dmp_top/6_final.odb LANE_DB=$(BUILD)/dmp_lane/6_final.odb $(OPENROAD) $(OWN_THREADS) scripts/check_targets.tcl

check-targets-case:
	! LIMITS=tests/cases/targets_tight.tcl LEVEL=dmp_lane DB=$(BUILD)/dmp_lane/6_final.odb $(OPENROAD) $(OWN_THREADS) scripts/check_targets.tcl

# an endpoint hold buffer and an ECO delay cell added to the lane in memory must both be counted and fail the limit
check-targets-hold-case:
	@mkdir -p $(BUILD)
	@CASE=tests/cases/hold_endpoint_buffer.tcl LEVEL=dmp_lane DB=$(BUILD)/dmp_lane/6_final.odb $(OPENROAD) $(OWN_THREADS) scripts/check_targets.tcl \
	  > $(BUILD)/check_targets_hold_case.log 2>&1; \
	grep "^case:\|hold_buffers" $(BUILD)/check_targets_hold_case.log; \
	if ! grep -q "^FAIL hold_buffers:.* 1 endpoint, 1 ECO" $(BUILD)/check_targets_hold_case.log; then \
	  echo "check_targets missed a hold cell of the case"; exit 1; fi

# the H-tree's routed wire, on M6 and M7 outside the via stacks at its pins
check-htree-layers:
	DB=$(BUILD)/dmp_top/6_final.odb OUT=$(BUILD)/htree_layers.txt $(OPENROAD) $(OWN_THREADS) scripts/check_htree_layers.tcl

# an M4 detour on htree_level_1, a piece beyond a pin and an M5 run into a lane's clk pin must fail the check
check-htree-layers-case:
	@mkdir -p $(BUILD)
	@if CASE=tests/cases/htree_wire_on_m4.tcl DB=$(BUILD)/dmp_top/6_final.odb $(OPENROAD) $(OWN_THREADS) scripts/check_htree_layers.tcl \
	    > $(BUILD)/htree_layers_case.log 2>&1; then \
	  echo "check_htree_layers passed an M4 detour"; exit 1; \
	else \
	  grep "FAIL htree_level_1" $(BUILD)/htree_layers_case.log || { tail -5 $(BUILD)/htree_layers_case.log; exit 1; }; \
	fi
	@if CASE=tests/cases/htree_piece_beyond_pin.tcl DB=$(BUILD)/dmp_top/6_final.odb $(OPENROAD) $(OWN_THREADS) scripts/check_htree_layers.tcl \
	    > $(BUILD)/htree_layers_case_piece.log 2>&1; then \
	  echo "check_htree_layers passed a 0.9-um piece across a pin"; exit 1; \
	else \
	  grep "FAIL htree_level_3_2" $(BUILD)/htree_layers_case_piece.log || { tail -5 $(BUILD)/htree_layers_case_piece.log; exit 1; }; \
	fi
	@if CASE=tests/cases/htree_lane_hop_on_m5.tcl DB=$(BUILD)/dmp_top/6_final.odb $(OPENROAD) $(OWN_THREADS) scripts/check_htree_layers.tcl \
	    > $(BUILD)/htree_layers_case_hop.log 2>&1; then \
	  echo "check_htree_layers passed 2 um of M5 into a lane's clk pin"; exit 1; \
	else \
	  grep -E "FAIL (htree_tap_net|tap_delay_net)_u_lane0" $(BUILD)/htree_layers_case_hop.log || { tail -5 $(BUILD)/htree_layers_case_hop.log; exit 1; }; \
	fi

# the ECO's reroute on the lane's routed and filled database: with the ECO's slew limit lowered to 280 ps
# (tests/cases/eco_slew_limit_low.tcl), flow/eco.tcl resizes drivers and flow/eco_apply.tcl must route
# their nets again and write the database with no violation left
ECO_CASE := $(BUILD)/eco_reroute_case
eco-reroute-case:
	@test -f $(BUILD)/dmp_lane/6_3_fill.odb || { echo "$(BUILD)/dmp_lane/6_3_fill.odb is missing"; exit 1; }
	@rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)/logs $(ECO_CASE)/reports
	@cp $(BUILD)/dmp_lane/6_3_fill.odb $(ECO_CASE)/
	@for step in eco eco_apply; do \
	  SETTINGS=tests/cases/eco_slew_limit_low.tcl BUILD_DIR=$(ECO_CASE) THREADS=$(THREADS) \
	    $(OPENROAD) flow/$$step.tcl > $(ECO_CASE)/logs/6_4_$$step.log 2>&1 \
	    || { echo "FAIL eco-reroute-case: flow/$$step.tcl stopped"; grep -m 3 ERROR $(ECO_CASE)/logs/6_4_$$step.log; exit 1; }; \
	done
	@grep "resized from" $(ECO_CASE)/reports/6_4_eco.txt || true
	@cat $(ECO_CASE)/reports/6_4_eco_route.txt 2>/dev/null || true
	@grep -q "^cells resized for slew: [1-9]" $(ECO_CASE)/reports/6_4_eco_route.txt 2>/dev/null \
	  || { echo "FAIL eco-reroute-case: the case resized no cell, so the reroute was not driven"; exit 1; }
	@grep -q "^violations after routing: 0$$" $(ECO_CASE)/reports/6_4_eco_route.txt \
	  || { echo "FAIL eco-reroute-case: violations left after the ECO's route"; exit 1; }
	@test -f $(ECO_CASE)/6_4_eco.odb || { echo "FAIL eco-reroute-case: no 6_4_eco.odb"; exit 1; }
	@echo "PASS eco-reroute-case"

flat-timing:
	status=0; for mode in func shift; do for corner in SS FF; do MODE=$$mode CORNER=$$corner $(STA) scripts/flat_timing.tcl || status=1; done; done; exit $$status

# equalizer margins beyond any build must fail flat timing's equalizer check
flat-timing-eq-case:
	@mkdir -p $(BUILD)
	@MODE=func CORNER=SS OUT=$(BUILD)/flat_timing_eq_case EQ_MARGINS=tests/cases/equalizer_margin_high.tcl $(STA) scripts/flat_timing.tcl \
	  > $(BUILD)/flat_timing_eq_case.log 2>&1; \
	grep "^FAIL flat_equalizer_func_SS" $(BUILD)/flat_timing_eq_case.log || { echo "flat timing passed equalizer margins of 1000 ps"; exit 1; }

# each lane port group against its budget and hold figure, inside the lane and outside it at the top
port-budgets:
	status=0; for mode in func shift; do for corner in SS FF; do \
	  LEVEL=dmp_lane MODE=$$mode CORNER=$$corner $(STA) scripts/port_slack.tcl || status=1; \
	  LEVEL=dmp_top MODE=$$mode CORNER=$$corner $(STA) scripts/port_slack.tcl || status=1; \
	done; done; exit $$status

# a lane that must hold word_ for 1 ns after its clock must fail its inside hold check
port-budgets-case:
	@mkdir -p $(BUILD)
	@if LEVEL=dmp_lane MODE=func CORNER=FF OUT=$(BUILD)/port_slack_case CASE=tests/cases/port_hold_figure_high.tcl \
	    $(STA) scripts/port_slack.tcl > $(BUILD)/port_slack_case.log 2>&1; then \
	  echo "port_slack passed a hold figure of 1 ns on word_"; exit 1; \
	else \
	  grep "^FAIL port_slack_dmp_lane_func_FF word_:" $(BUILD)/port_slack_case.log || { tail -5 $(BUILD)/port_slack_case.log; exit 1; }; \
	fi

flat-timing-case:
	! MODE=func CORNER=SS OUT=$(BUILD)/flat_timing_case LANE_NETLIST=tests/cases/dmp_lane_ports_only.v $(STA) scripts/flat_timing.tcl

scan-shift-lane:
	LEVEL=dmp_lane DB=$(BUILD)/dmp_lane/6_final.odb scripts/scan_shift.sh

scan-shift-top:
	LEVEL=dmp_top DB=$(BUILD)/dmp_top/6_final.odb LANE_DB=$(BUILD)/dmp_lane/6_final.odb scripts/scan_shift.sh

scan-shift-case:
	! CASE=tests/cases/scan_enable_tied.tcl OUT=$(BUILD)/scan_shift/case_enable LEVEL=dmp_lane DB=$(BUILD)/dmp_lane/6_final.odb scripts/scan_shift.sh
	! CASE=tests/cases/scan_flop_skipped.tcl OUT=$(BUILD)/scan_shift/case_skipped LEVEL=dmp_lane DB=$(BUILD)/dmp_lane/6_final.odb scripts/scan_shift.sh

own-checks: xcheck check-targets-lane check-targets-case check-targets-hold-case scan-shift-lane scan-shift-case \
  check-floorplan-top check-floorplan-top-case check-targets-top flat-timing-case scan-shift-top check-htree-layers \
  check-htree-layers-case flat-timing-eq-case port-budgets port-budgets-case views-case views-sdc-case eco-reroute-case

# hand-off views of both levels, in one folder, from the routed databases as they stand in $(BUILD). these
# rules never rebuild a level, and a missing input fails them.
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
# run names for the manifest, such as LANE_RUN=lane-rtl-15; without one it names the database and its hash
LANE_RUN ?=
TOP_RUN ?=

define handoff_log
	@echo "$(1): $(2)"
	@$(3) > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }
endef

define handoff_step
$(call handoff_log,$(1),$(2),$(3) SETTINGS=flow/settings/$(1).tcl BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$(HANDOFF) \
	  THREADS=$(HANDOFF_THREADS) nice $(OPENROAD) flow/handoff.tcl)
endef

define handoff_inputs
	@for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
endef

.PHONY: views views-lane views-top views-sdc views-reports views-case views-sdc-case
views:
	@rm -rf $(HANDOFF)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-lane
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-top
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-sdc
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-reports
	@LANE_RUN=$(LANE_RUN) TOP_RUN=$(TOP_RUN) $(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(BUILD)

views-lane:
	$(call handoff_inputs,$(addprefix $(BUILD)/dmp_lane/,6_final.odb 6_final.gds views/dmp_lane.lef views.stamp))
	@mkdir -p $(HANDOFF)/logs
	$(call handoff_step,dmp_lane,layout,STEP=layout)
	$(call handoff_step,dmp_lane,timing_SS,STEP=timing MODE=func CORNER=SS)
	$(call handoff_step,dmp_lane,timing_TT,STEP=timing MODE=func CORNER=TT)
	$(call handoff_step,dmp_lane,timing_FF,STEP=timing MODE=func CORNER=FF)
	$(call handoff_step,dmp_lane,timing_shift_SS,STEP=timing MODE=shift CORNER=SS)
	$(call handoff_step,dmp_lane,timing_shift_FF,STEP=timing MODE=shift CORNER=FF)
	$(call handoff_step,dmp_lane,constraints_func_SS,STEP=constraints MODE=func CORNER=SS)
	$(call handoff_step,dmp_lane,constraints_func_TT,STEP=constraints MODE=func CORNER=TT)
	$(call handoff_step,dmp_lane,constraints_func_FF,STEP=constraints MODE=func CORNER=FF)
	$(call handoff_step,dmp_lane,constraints_shift_SS,STEP=constraints MODE=shift CORNER=SS)
	$(call handoff_step,dmp_lane,constraints_shift_TT,STEP=constraints MODE=shift CORNER=TT)
	$(call handoff_step,dmp_lane,constraints_shift_FF,STEP=constraints MODE=shift CORNER=FF)
	$(call handoff_log,dmp_lane,gds,nice $(KLAYOUT) -zz -rd mode=block -rd design=dmp_lane \
	  -rd in_gds=$(BUILD)/dmp_lane/6_final.gds -rd lef=$(HANDOFF)/dmp_lane.lef -rd out_gds=$(HANDOFF)/dmp_lane.gds \
	  -r scripts/handoff_gds.py)
	$(call handoff_log,dmp_lane,pin_order,DB=$(BUILD)/dmp_lane/6_final.odb OUT=$(HANDOFF)/dmp_lane.pins \
	  nice $(OPENROAD) -threads $(HANDOFF_THREADS) scripts/pin_order.tcl)

# the top is read on the lane's views, which must come from the lane's database, as the top's stamp names them
views-top:
	$(call handoff_inputs,$(addprefix $(BUILD)/dmp_top/,6_final.odb 6_final.gds 6_final.stamp) $(BUILD)/dmp_lane/6_final.gds)
	@grep -q $$(sha256sum < $(BUILD)/dmp_lane/6_final.odb | cut -c1-64) $(BUILD)/dmp_lane/views.stamp \
	  || { echo "$(BUILD)/dmp_lane/views do not come from $(BUILD)/dmp_lane/6_final.odb"; exit 1; }
	@for file in $(BUILD)/dmp_lane/views/*; do grep -q $$(sha256sum < $$file | cut -c1-64) $(BUILD)/dmp_top/6_final.stamp \
	  || { echo "$(BUILD)/dmp_top/6_final.odb was not built on $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF)/logs
	$(call handoff_step,dmp_top,layout,STEP=layout)
	$(call handoff_step,dmp_top,timing_SS,STEP=timing MODE=func CORNER=SS)
	$(call handoff_step,dmp_top,timing_TT,STEP=timing MODE=func CORNER=TT)
	$(call handoff_step,dmp_top,timing_FF,STEP=timing MODE=func CORNER=FF)
	$(call handoff_step,dmp_top,timing_shift_SS,STEP=timing MODE=shift CORNER=SS)
	$(call handoff_step,dmp_top,timing_shift_FF,STEP=timing MODE=shift CORNER=FF)
	$(call handoff_step,dmp_top,constraints_func_SS,STEP=constraints MODE=func CORNER=SS)
	$(call handoff_step,dmp_top,constraints_func_TT,STEP=constraints MODE=func CORNER=TT)
	$(call handoff_step,dmp_top,constraints_func_FF,STEP=constraints MODE=func CORNER=FF)
	$(call handoff_step,dmp_top,constraints_shift_SS,STEP=constraints MODE=shift CORNER=SS)
	$(call handoff_step,dmp_top,constraints_shift_TT,STEP=constraints MODE=shift CORNER=TT)
	$(call handoff_step,dmp_top,constraints_shift_FF,STEP=constraints MODE=shift CORNER=FF)
	$(call handoff_log,dmp_top,gds,nice $(KLAYOUT) -zz -rd mode=top -rd design=dmp_top \
	  -rd in_gds=$(BUILD)/dmp_top/6_final.gds -rd lef=$(HANDOFF)/dmp_top.lef -rd out_gds=$(HANDOFF)/dmp_top.gds \
	  -rd block=dmp_lane -rd block_gds=$(BUILD)/dmp_lane/6_final.gds -rd settings=flow/settings/dmp_top.tcl \
	  -r scripts/handoff_gds.py)
	$(call handoff_log,dmp_top,pin_order,DB=$(BUILD)/dmp_top/6_final.odb OUT=$(HANDOFF)/dmp_top.pins \
	  nice $(OPENROAD) -threads $(HANDOFF_THREADS) scripts/pin_order.tcl)

# each resolved SDC read by sta in an empty folder, with the hand-off's netlist, SPEF and Liberty and the
# kit's libraries only, must give the worst slacks of the project's session within 0.05 ps
define sdc_check
	folder=$$(mktemp -d) && cd $$folder && HANDOFF=$(abspath $(HANDOFF)) $(1) \
	  nice sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(CURDIR)/scripts/handoff_sdc_check.tcl; \
	status=$$?; cd $(CURDIR); rm -rf $$folder; exit $$status
endef

views-sdc:
	@mkdir -p $(HANDOFF)/reports
	@rm -f $(HANDOFF)/reports/sdc_check.txt
	@status=0; for level in dmp_lane dmp_top; do for mode in func shift; do for corner in SS TT FF; do \
	  echo "$$level: sdc_check_$${mode}_$$corner"; \
	  ( $(call sdc_check,LEVEL=$$level MODE=$$mode CORNER=$$corner TABLE=$(abspath $(HANDOFF))/reports/sdc_check.txt) ) \
	    > $(HANDOFF)/logs/$${level}_sdc_check_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/$${level}_sdc_check_$${mode}_$$corner.log; status=1; }; \
	done; done; done; exit $$status

# the H-tree's tap report, and the flat timing summaries where make flat-timing has run
views-reports:
	$(call handoff_inputs,$(BUILD)/dmp_top/reports/5_2_cts_htree.txt)
	@mkdir -p $(HANDOFF)/reports
	cp $(BUILD)/dmp_top/reports/5_2_cts_htree.txt $(HANDOFF)/reports/dmp_top_5_2_cts_htree.txt
	@for file in $(wildcard $(BUILD)/flat_timing/*.txt); do cp -v $$file $(HANDOFF)/reports/flat_timing_$$(basename $$file); done

# the lane's resolved func constraints at SS, written afresh into a folder of their own, must pass the
# check as written and fail it with the lane's data inputs counted from the clock pin
SDC_CASE := $(BUILD)/handoff_sdc_case
views-sdc-case:
	$(call handoff_inputs,$(addprefix $(BUILD)/dmp_lane/,6_final.odb views/dmp_lane.lef))
	@rm -rf $(SDC_CASE) && mkdir -p $(SDC_CASE)/logs
	@for step in "STEP=layout" "STEP=constraints MODE=func CORNER=SS"; do \
	  env $$step SETTINGS=flow/settings/dmp_lane.tcl BUILD_DIR=$(BUILD)/dmp_lane HANDOFF_DIR=$(SDC_CASE) THREADS=$(HANDOFF_THREADS) \
	    nice $(OPENROAD) flow/handoff.tcl >> $(SDC_CASE)/logs/views.log 2>&1 || { tail -20 $(SDC_CASE)/logs/views.log; exit 1; }; \
	done
	@( $(call sdc_check,LEVEL=dmp_lane MODE=func CORNER=SS HANDOFF=$(abspath $(SDC_CASE))) ) > $(SDC_CASE)/logs/check.log 2>&1 \
	  || { tail -5 $(SDC_CASE)/logs/check.log; echo "handoff_sdc_check failed on the resolved constraints as written"; exit 1; }
	@if ( $(call sdc_check,LEVEL=dmp_lane MODE=func CORNER=SS HANDOFF=$(abspath $(SDC_CASE)) CASE=$(CURDIR)/tests/cases/handoff_sdc_unreferenced.tcl) ) \
	    > $(SDC_CASE)/logs/case.log 2>&1; then \
	  echo "handoff_sdc_check passed the data inputs counted from the clock pin"; exit 1; \
	else \
	  grep "differ by more than" $(SDC_CASE)/logs/case.log || { tail -5 $(SDC_CASE)/logs/case.log; exit 1; }; \
	fi

# a lane pin moved off its edge must fail the pin order
views-case:
	@mkdir -p $(BUILD)/handoff_case
	@if CASE=tests/cases/pin_off_edge.tcl DB=$(BUILD)/dmp_lane/6_final.odb OUT=$(BUILD)/handoff_case/dmp_lane.pins \
	    $(OPENROAD) -threads $(HANDOFF_THREADS) scripts/pin_order.tcl > $(BUILD)/handoff_case/pin_order.log 2>&1; then \
	  echo "pin_order passed a pin off its edge"; exit 1; \
	else \
	  grep "not on one edge" $(BUILD)/handoff_case/pin_order.log || { tail -5 $(BUILD)/handoff_case/pin_order.log; exit 1; }; \
	fi
