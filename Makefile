# Malatya-BIST build

NUM_CORES ?= 4
SDC ?= flow/flow.sdc
FLOW_VARIANT ?= base

PROJECT_DIR := $(CURDIR)
FLOW_WORK := $(PROJECT_DIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/malatya_bist/$(FLOW_VARIANT)
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/malatya_bist/$(FLOW_VARIANT)
FLOW_CHECK := $(FLOW_WORK)/check

# Keep the platform's list and bar DFFHQx4, which has no scan twin.
# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(abspath $(SDC)) \
	DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth outline floorplan place check-floorplan check-floorplan-bad clean

synth:
	$(ORFS) synth

outline: synth
	$(ORFS) vars
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl $(OPENROAD) flow/outline.tcl

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The flow's variables, written again by each check unless FLOW_VARS_STEP names another command (CI writes them once
# and runs the two checks side by side)
FLOW_VARS_STEP ?= $(ORFS) vars

.PHONY: vars
vars:
	$(ORFS) vars

check-floorplan: place
	$(FLOW_VARS_STEP)
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
		$(OPENROAD) flow/check_placed.tcl

# Pass only if the check rejects a copy of the placed database with one macro rotated
check-floorplan-bad: place
	$(FLOW_VARS_STEP)
	mkdir -p $(FLOW_CHECK)
	SOURCE_DB=$(FLOW_RESULTS)/3_place.odb BAD_DB=$(FLOW_CHECK)/rotated_macro.odb \
		$(OPENROAD) tests/cases/rotate_macro.tcl
	@if FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl PLACED_DB=$(FLOW_CHECK)/rotated_macro.odb \
		$(OPENROAD) flow/check_placed.tcl > $(FLOW_CHECK)/rotated_macro.log 2>&1; then \
		cat $(FLOW_CHECK)/rotated_macro.log; \
		echo "check-floorplan-bad: the check passed a rotated macro"; \
		exit 1; \
	fi
	@cat $(FLOW_CHECK)/rotated_macro.log
	@grep -q "^FAIL macro_orientation" $(FLOW_CHECK)/rotated_macro.log || \
		{ echo "check-floorplan-bad: the check failed, but not on the macro orientation"; exit 1; }
	@echo "check-floorplan-bad: the check rejected the rotated macro, as it must"

include mk/views.mk
include mk/picture.mk
include mk/metal_eco.mk

clean:
	rm -rf $(FLOW_WORK)

# Clock tree, routing and the final layout
# Each target restarts the flow from the stage whose scripts or inputs changed. The stages after placement skip
# the flow's metric reports, since report_checks -from an input never ends where test_mode selects the clock ahead
# of the reference pin that the port budgets use once the tree is built.
.PHONY: cts forward-lanes timing grt route final clock-tree-report clock-tree-report-bad

STAGE_ORFS = $(ORFS) SKIP_REPORT_METRICS=1
FLOW_OBJECT_VARS = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl
FORWARD = $(FLOW_OBJECTS)/forward

# The reports read the tree stage's database unless told another; GLOBAL_ROUTE=1 in the environment routes a
# globally routed one again for its parasitics
TIMING_DB ?= $(FLOW_RESULTS)/4_cts.odb

cts: place $(FLOW_RESULTS)/4_cts.odb

# The tree stage ends in 4_1_cts.odb; the forwarding path is sized on it into 4_cts.odb, which global routing reads.
# Every pair of forwarding buffers is predicted at both corners, and the FORWARD_CANDIDATES pairs of the largest
# predicted worst lane slack are then timed exactly at each corner, and the best of those is taken.
FORWARD_CANDIDATES ?= 12
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts.tcl flow/post_cts.tcl flow/leaf_split.tcl flow/scan_reorder.tcl \
		flow/scan_guard.tcl flow/config.mk \
		$(SDC) constraints/func.sdc
	$(ORFS) clean_cts
	$(STAGE_ORFS) cts
	rm -f $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/forward_lanes.tcl flow/forward_size.tcl \
		flow/adc_branch.tcl flow/test_clocks.tcl flow/shift_hold.tcl flow/clock_trim.tcl constraints/shift.sdc
	$(ORFS) vars
	mkdir -p $(FORWARD)
	$(FLOW_OBJECT_VARS) DATABASE=$< TIMING_CORNER=slow TABLE=$(FORWARD)/slow.txt $(OPENROAD) flow/forward_lanes.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$< TIMING_CORNER=fast TABLE=$(FORWARD)/fast.txt $(OPENROAD) flow/forward_lanes.tcl
	SLOW_TABLE=$(FORWARD)/slow.txt FAST_TABLE=$(FORWARD)/fast.txt CANDIDATES=$(FORWARD)/candidates.txt \
		CANDIDATE_COUNT=$(FORWARD_CANDIDATES) $(OPENROAD) flow/forward_size.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$< TIMING_CORNER=slow TRY_PAIRS=$(FORWARD)/candidates.txt \
		EXACT_TABLE=$(FORWARD)/slow_timed.txt $(OPENROAD) flow/forward_lanes.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$< TIMING_CORNER=fast TRY_PAIRS=$(FORWARD)/candidates.txt \
		EXACT_TABLE=$(FORWARD)/fast_timed.txt $(OPENROAD) flow/forward_lanes.tcl
	DATABASE=$< SIZED_DATABASE=$@ SLOW_TABLE=$(FORWARD)/slow_timed.txt FAST_TABLE=$(FORWARD)/fast_timed.txt \
		$(OPENROAD) flow/forward_size.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$@ $(OPENROAD) flow/adc_branch.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$@ $(OPENROAD) flow/test_clocks.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$@ $(OPENROAD) flow/shift_hold.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$@ $(OPENROAD) flow/clock_trim.tcl
	$(MAKE) --no-print-directory forward-lanes

# Per-lane DAC figures against dac_fclk, one corner at a time
forward-lanes:
	$(FLOW_OBJECT_VARS) DATABASE=$(TIMING_DB) TIMING_CORNER=slow $(OPENROAD) flow/forward_lanes.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$(TIMING_DB) TIMING_CORNER=fast $(OPENROAD) flow/forward_lanes.tcl

clock-tree-report:
	$(FLOW_OBJECT_VARS) DATABASE=$(TIMING_DB) $(OPENROAD) scripts/clock_tree_report.tcl

# Pass only if the report rejects a skew limit below the measured skew
clock-tree-report-bad:
	@if $(FLOW_OBJECT_VARS) DATABASE=$(TIMING_DB) SKEW_LIMIT_PS=5 \
		$(OPENROAD) scripts/clock_tree_report.tcl; then \
		echo "clock-tree-report-bad: the report passed a skew limit of 5 ps"; \
		exit 1; \
	fi
	@echo "clock-tree-report-bad: the report rejected a skew limit of 5 ps, as it must"

# Shift-mode endpoints at SS and FF, on the tree stage's database unless SHIFT_DB names another
.PHONY: shift-endpoints shift-endpoints-bad

SHIFT_DB ?= $(FLOW_RESULTS)/4_cts.odb
SHIFT_WORK ?= $(PROJECT_DIR)/build/shift_endpoints
SHIFT_ENDPOINTS = $(FLOW_OBJECT_VARS) DATABASE=$(SHIFT_DB) $(OPENROAD) scripts/shift_endpoints.tcl

# Run both corners, and fail if either does
shift-endpoints:
	status=0; \
	for corner in slow fast; do \
		TIMING_CORNER=$$corner $(SHIFT_ENDPOINTS) || status=1; \
	done; \
	exit $$status

# Pass only if the script rejects the shift constraints with scan_en held at 1, which stops the gated registers' clock
shift-endpoints-bad:
	mkdir -p $(SHIFT_WORK)
	{ echo "# Written by make shift-endpoints-bad from constraints/shift.sdc, with scan_en held at 1"; \
		sed -e '/^set_case_analysis 1 \[get_ports test_mode\]$$/a set_case_analysis 1 [get_ports scan_en]' \
			-e '/^set test_inputs /s/ scan_en / /' constraints/shift.sdc; } > $(SHIFT_WORK)/scan_en_held.sdc
	grep -q "^set_case_analysis 1 \[get_ports scan_en\]$$" $(SHIFT_WORK)/scan_en_held.sdc
	@if TIMING_CORNER=slow SDC=$(SHIFT_WORK)/scan_en_held.sdc $(SHIFT_ENDPOINTS) \
		> $(SHIFT_WORK)/scan_en_held.log 2>&1; then \
		grep "^shift_endpoints: " $(SHIFT_WORK)/scan_en_held.log; \
		echo "shift-endpoints-bad: the script passed with scan_en held at 1"; \
		exit 1; \
	fi
	@grep "^shift_endpoints: " $(SHIFT_WORK)/scan_en_held.log | grep -v "hold_endpoint "
	@grep -Eq "^shift_endpoints: FAIL, [1-9][0-9]* of [0-9]+ scan flops without a rising scan_clk edge" \
		$(SHIFT_WORK)/scan_en_held.log || \
		{ echo "shift-endpoints-bad: the script failed, but not on unclocked scan flops"; exit 1; }
	@echo "shift-endpoints-bad: the script rejected scan_en held at 1, as it must"

# Hold buffers by cause, on the tree stage's database unless HOLD_DB names another
.PHONY: hold-causes hold-causes-bad

HOLD_DB ?= $(FLOW_RESULTS)/4_cts.odb
HOLD_WORK ?= $(PROJECT_DIR)/build/hold_causes

hold-causes:
	mkdir -p $(HOLD_WORK)
	$(FLOW_OBJECT_VARS) DATABASE=$(HOLD_DB) REPORT=$(HOLD_WORK)/hold_causes.txt $(OPENROAD) scripts/hold_causes.tcl

# Pass only if the report rejects a copy of the database with every hold buffer removed
hold-causes-bad:
	mkdir -p $(HOLD_WORK)
	SOURCE_DB=$(HOLD_DB) BAD_DB=$(HOLD_WORK)/no_hold_buffers.odb $(OPENROAD) tests/cases/remove_hold_buffers.tcl
	@if $(FLOW_OBJECT_VARS) DATABASE=$(HOLD_WORK)/no_hold_buffers.odb \
		$(OPENROAD) scripts/hold_causes.tcl > $(HOLD_WORK)/no_hold_buffers.log 2>&1; then \
		cat $(HOLD_WORK)/no_hold_buffers.log; \
		echo "hold-causes-bad: the report passed a database without hold buffers"; \
		exit 1; \
	fi
	@grep "^hold_causes:\|FLW-0981" $(HOLD_WORK)/no_hold_buffers.log
	@grep -q "^\[ERROR FLW-0981\] found no hold buffer" $(HOLD_WORK)/no_hold_buffers.log || \
		{ echo "hold-causes-bad: the report failed, but not on the missing hold buffers"; exit 1; }
	@echo "hold-causes-bad: the report rejected the database without hold buffers, as it must"

# Hold step from one parasitic source to another, per endpoint class
# Writes the hold endpoints of both modes at SS and FF (scripts/hold_endpoints.tcl) from the global routes of
# HOLD_STEP_BEFORE and from the extracted parasitics of HOLD_STEP_AFTER (extracted here unless HOLD_STEP_SPEF names
# them), the eight sessions side by side, and compares them per endpoint (scripts/hold_step.py). The global routes
# are read from a copy of HOLD_STEP_BEFORE with pin access computed again (flow/grt_parasitics.tcl);
# HOLD_STEP_GLOBAL_ROUTE=stored reads them without, as the flow did before, and =fresh routes the database again
# globally in each session; their tables take the prefixes before_stored and before_fresh.
.PHONY: hold-step

HOLD_STEP_BEFORE ?= $(FLOW_RESULTS)/5_1_grt.odb
HOLD_STEP_AFTER ?= $(FLOW_RESULTS)/6_final.odb
HOLD_STEP_WORK ?= $(PROJECT_DIR)/build/hold_step
HOLD_STEP_SPEF ?= $(HOLD_STEP_WORK)/after.spef
HOLD_STEP_GLOBAL_ROUTE ?= 1
HOLD_STEP_TAG = before$(if $(filter fresh stored,$(HOLD_STEP_GLOBAL_ROUTE)),_$(HOLD_STEP_GLOBAL_ROUTE))
HOLD_STEP_ROUTED = $(if $(filter 1,$(HOLD_STEP_GLOBAL_ROUTE)),$(HOLD_STEP_WORK)/before_access.odb,$(HOLD_STEP_BEFORE))
HOLD_ENDPOINTS = $(FLOW_OBJECT_VARS) openroad -no_init -no_splash -threads 1 -exit scripts/hold_endpoints.tcl

hold-step:
	mkdir -p $(HOLD_STEP_WORK)
	test -f $(HOLD_STEP_SPEF) || $(FLOW_OBJECT_VARS) DATABASE=$(HOLD_STEP_AFTER) SPEF=$(HOLD_STEP_SPEF) \
		$(OPENROAD) scripts/extract_spef.tcl > $(HOLD_STEP_WORK)/extract.log 2>&1
	$(if $(filter 1,$(HOLD_STEP_GLOBAL_ROUTE)),$(FLOW_OBJECT_VARS) DATABASE=$(HOLD_STEP_BEFORE) OUTPUT=$(HOLD_STEP_ROUTED) \
		$(OPENROAD) scripts/pin_access_copy.tcl > $(HOLD_STEP_WORK)/pin_access.log 2>&1)
	status=0; pids=; \
	for mode in func shift; do for corner in slow fast; do \
		MODE=$$mode TIMING_CORNER=$$corner DATABASE=$(HOLD_STEP_ROUTED) GLOBAL_ROUTE=$(HOLD_STEP_GLOBAL_ROUTE) \
			TABLE=$(HOLD_STEP_WORK)/$(HOLD_STEP_TAG)_$${mode}_$$corner.txt $(HOLD_ENDPOINTS) \
			> $(HOLD_STEP_WORK)/$(HOLD_STEP_TAG)_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		MODE=$$mode TIMING_CORNER=$$corner DATABASE=$(HOLD_STEP_AFTER) SPEF=$(HOLD_STEP_SPEF) \
			TABLE=$(HOLD_STEP_WORK)/after_$${mode}_$$corner.txt $(HOLD_ENDPOINTS) \
			> $(HOLD_STEP_WORK)/after_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status = 0 || { grep -l "ERROR\|Error" $(HOLD_STEP_WORK)/*.log; exit 1; }
	for mode in func shift; do for corner in slow fast; do \
		echo "== $$mode $$corner"; \
		python3 scripts/hold_step.py $(HOLD_STEP_WORK)/$(HOLD_STEP_TAG)_$${mode}_$$corner.txt \
			$(HOLD_STEP_WORK)/after_$${mode}_$$corner.txt \
			--out $(HOLD_STEP_WORK)/step_$(HOLD_STEP_TAG)_$${mode}_$$corner.txt \
			|| exit 1; \
	done; done

# Per-lane converter table at SS and FF, from the final layout's extracted parasitics
# EXTRACT=0 with SPEF or GLOBAL_ROUTE=1 takes the parasitics from elsewhere, and LANES_DB names another database.
.PHONY: converter-lanes converter-lanes-bad

LANES_DB ?= $(FLOW_RESULTS)/6_final.odb
LANES_WORK = $(PROJECT_DIR)/build/lanes
EXTRACT ?= 1
LANES = $(FLOW_OBJECT_VARS) EXTRACT=$(EXTRACT) $(OPENROAD) scripts/converter_lanes.tcl

# Run both corners, so that both tables are written, and fail if either does
converter-lanes:
	mkdir -p $(LANES_WORK)
	status=0; \
	for corner in slow fast; do \
		DATABASE=$(LANES_DB) TIMING_CORNER=$$corner TABLE=$(LANES_WORK)/$$corner.txt \
			EXTRACTED_SPEF=$(LANES_WORK)/$$corner.spef $(LANES) || status=1; \
	done; \
	exit $$status

# Pass only if the table rejects a lane limit of 1 ps, and a lane with two capture flops
converter-lanes-bad:
	mkdir -p $(LANES_WORK)
	@if DATABASE=$(LANES_DB) TIMING_CORNER=slow LIMIT_PS=1 TABLE=$(LANES_WORK)/bad_limit.txt \
		EXTRACTED_SPEF=$(LANES_WORK)/bad_limit.spef $(LANES) > $(LANES_WORK)/bad_limit.log 2>&1; then \
		cat $(LANES_WORK)/bad_limit.log; \
		echo "converter-lanes-bad: the table passed a lane limit of 1 ps"; \
		exit 1; \
	fi
	@grep "^converter_lanes:" $(LANES_WORK)/bad_limit.log
	@grep -q "^converter_lanes: [1-9][0-9]* of 58 lanes off their clock edge" $(LANES_WORK)/bad_limit.log || \
		{ echo "converter-lanes-bad: the table failed, but not on a lane verdict"; exit 1; }
	@echo "converter-lanes-bad: the table rejected a lane limit of 1 ps, as it must"
	SOURCE_DB=$(LANES_DB) BAD_DB=$(LANES_WORK)/second_lane_flop.odb $(OPENROAD) tests/cases/second_lane_flop.tcl
	@if DATABASE=$(LANES_WORK)/second_lane_flop.odb TIMING_CORNER=slow \
		EXTRACTED_SPEF=$(LANES_WORK)/second_lane_flop.spef $(LANES) > $(LANES_WORK)/second_lane_flop.log 2>&1; then \
		cat $(LANES_WORK)/second_lane_flop.log; \
		echo "converter-lanes-bad: the table passed a lane with two capture flops"; \
		exit 1; \
	fi
	@grep "^converter_lanes:" $(LANES_WORK)/second_lane_flop.log
	@grep -q "^converter_lanes: lane adc_data\[5\] reaches 2 flops" $(LANES_WORK)/second_lane_flop.log || \
		{ echo "converter-lanes-bad: the table failed, but not on the second flop"; exit 1; }
	@echo "converter-lanes-bad: the table rejected a lane with two capture flops, as it must"

# Setup at SS and hold at FF by clock, one corner at a time
timing:
	$(FLOW_OBJECT_VARS) DATABASE=$(TIMING_DB) TIMING_CORNER=slow $(OPENROAD) scripts/stage_timing.tcl
	$(FLOW_OBJECT_VARS) DATABASE=$(TIMING_DB) TIMING_CORNER=fast $(OPENROAD) scripts/stage_timing.tcl

# Global routing, then hold repair by endpoint class and shift-mode hold repair on its routes
# The flow's global-route stage repairs slew and func hold with the margins of flow/pre_global_route.tcl. The func
# classes named in GRT_FUNC_CLASS_MARGINS are then repaired to margins of their own, and the shift constraints are
# applied with the shift classes' margins, each in a session of its own on the same routes, with the changed nets
# routed again globally, so that detailed routing starts from a layout that meets both modes at the estimate. The
# class margins are set in flow/hold_margins.mk from the step between global routes and extraction.
include flow/hold_margins.mk
GRT_DONE = $(FLOW_OBJECTS)/grt_shift_hold.done

grt: cts $(GRT_DONE)

$(GRT_DONE): $(FLOW_RESULTS)/4_cts.odb flow/pre_global_route.tcl flow/shift_hold.tcl flow/hold_classes.tcl \
		flow/hold_margins.mk constraints/shift.sdc
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	$(STAGE_ORFS) grt
	$(ORFS) vars
	$(if $(strip $(GRT_FUNC_CLASS_MARGINS)),$(FLOW_OBJECT_VARS) DATABASE=$(FLOW_RESULTS)/5_1_grt.odb GLOBAL_ROUTE=1 \
		HOLD_MODE=func SHIFT_HOLD_MARGIN=$(GRT_FUNC_HOLD_MARGIN) CLASS_HOLD_MARGINS='$(GRT_FUNC_CLASS_MARGINS)' \
		$(OPENROAD) flow/shift_hold.tcl)
	$(FLOW_OBJECT_VARS) DATABASE=$(FLOW_RESULTS)/5_1_grt.odb GLOBAL_ROUTE=1 \
		SHIFT_HOLD_MARGIN=$(GRT_SHIFT_HOLD_MARGIN) CLASS_HOLD_MARGINS='$(GRT_SHIFT_CLASS_MARGINS)' \
		$(OPENROAD) flow/shift_hold.tcl
	touch $@

# Detailed routing at a thread count of its own, since the router's result follows it
# At 12 threads the first build with scan chains in clock order routed in 52 min with a 39.2 GB peak, which leaves
# 8 GB of the machine's 47 GB (run record "Hold by endpoint class before detailed routing").
ROUTE_CORES ?= 12

route: grt
	$(STAGE_ORFS) NUM_CORES=$(ROUTE_CORES) route

final: route
	$(STAGE_ORFS) finish

# Timing ECO on the routed database, one round of flow/eco.tcl
# The round reads the base variant's filled database and its extracted parasitics, and judges both modes at SS and
# FF before and after. It drives late core_clk leaves from one level up, splits nets near the slew limit, puts delay
# chains ahead of shift-mode hold misses and repairs func hold, each only where the extracted layout shows a need.
# With ECO_REROUTE=near it routes in detail only the nets that it changed and those whose low-layer wires cross the
# changed cells, around the kept wiring, and frees the nets around any marker left for up to two more passes. When the router finds
# a pin without an access point (DRT-1231), scripts/eco_round.sh starts the round again in a new session with the
# wires around that pin's cell freed too, twice at most, and then routes every signal net again. Its 6_1_fill.odb goes
# to the flow's final report and GDS steps, which write the variant's 6_final.odb and 6_final.gds. With nothing to
# change, the round copies the routed layout unchanged.
# SLOW_SPEF and FAST_SPEF on the command line give the parasitics (else they are extracted), and ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN the margins in ps (else the flow's). ECO_ROUND=... sets other options of flow/eco.tcl, such as
# ECO_REROUTE=all, which routes every signal net again from its guides as release 1.0 did.
.PHONY: eco

# The round edits only what falls under the release floors: func hold under 5.5 ps (ECO_HOLD_MARGIN, repaired to it)
# and shift-mode hold under 4 ps (ECO_SHIFT_HOLD_SELECT_PS, chained to 12 ps); a base layout above both is copied
# unchanged and nothing is routed again. Scan inputs capture only in shift mode and are held to the shift floor
# alone: on the fifth 1.2 working build the one endpoint under 5.5 ps in func mode was the scan input of a spare
# flop at +4.0 ps at FF, and its hold buffer would have routed every signal net again (run record "Release 1.2",
# section Scan inputs and the ECO floors). The func floor is release 1.0's func hold at FF: at 6 ps, the fourth release
# 1.1 run's ECO added two hold buffers for endpoints at +5.9 ps and its route of every net left func and shift hold at
# +3.4 ps at FF, where the base layout had +5.9 ps in sign-off (run record "Release 1.1 runs", section Fourth run).
# Where it edits, it routes every signal net again from its guides (ECO_REROUTE=all), as release 1.0 did: the round
# that routes only the changed nets and their neighbours (ECO_REROUTE=near) stopped with DRT-1231 on untouched pins in
# every start on the layouts of the 1.1 flow (both release 1.1 runs and both starts on the second build with scan
# chains in clock order), about 45 minutes into each, and 1.0's changed-nets-only round left 404 markers (run records
# "Release 1.1 runs", "Hold by endpoint class before detailed routing" and "ECO on the closure layout").
ECO_ROUND ?= ECO_REPAIR=hold ECO_REROUTE=all ECO_HOLD_MARGIN=5.5 ECO_SHIFT_HOLD_SELECT_PS=4

# The round runs at a thread count of its own, since the detailed router's result follows it
ECO_CORES ?= 12
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_CORES) -exit

ECO_VARIANT = eco
ECO_ORFS = $(STAGE_ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/malatya_bist/$(ECO_VARIANT)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/malatya_bist/$(ECO_VARIANT)

eco: final
	$(ECO_ORFS) vars
	FLOW_VARS=$(ECO_OBJECTS)/vars.tcl DATABASE=$(FLOW_RESULTS)/6_1_fill.odb ECO_OBJECTS=$(ECO_OBJECTS) \
		ECO_OPENROAD="$(ECO_OPENROAD)" $(ECO_ROUND) scripts/eco_round.sh
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	SPEF=$(ECO_RESULTS)/6_final.spef $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) \
		TIMING_DB=$(ECO_RESULTS)/6_final.odb forward-lanes

# Model and own checks, each with its bad input
.PHONY: model-check fourstate vt-share ci

model-check:
	python3 model/malatya_model.py self-check
	@if python3 model/malatya_model.py self-check --stages 14; then \
		echo "model-check: the self-check passed a rotation cut to 14 stages"; \
		exit 1; \
	fi
	@echo "model-check: the self-check rejected a rotation cut to 14 stages, as it must"

fourstate:
	scripts/fourstate_reset.sh
	@if scripts/fourstate_reset.sh --bad; then \
		echo "fourstate: the check passed a reset released with an unknown input"; \
		exit 1; \
	fi
	@echo "fourstate: the check rejected the bad reset, as it must"

# Utilization and SLVT share, on the placed database unless VT_DB names another
VT_DB ?= $(FLOW_RESULTS)/3_place.odb

vt-share: place
	DATABASE=$(VT_DB) $(OPENROAD) scripts/vt_share.tcl
	@if DATABASE=$(VT_DB) SLVT_LIMIT_PCT=1 $(OPENROAD) scripts/vt_share.tcl; then \
		echo "vt-share: the check passed an SLVT limit of 1%"; \
		exit 1; \
	fi
	@echo "vt-share: the check rejected an SLVT limit of 1%, as it must"

# The test command
ci:
	scripts/ci.sh

# Every level from a clean checkout to GDS, the sign-off command and the project's own checks on the layout
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Scan shift simulation through every chain, on the placed database unless SCAN_DB names another
SCAN_DB ?= $(FLOW_RESULTS)/3_place.odb
.PHONY: scan-shift scan-shift-bad

scan-shift:
	scripts/scan_shift.sh $(SCAN_DB)

# Pass only if the simulation rejects a netlist with one chain link broken
scan-shift-bad:
	@if scripts/scan_shift.sh --bad $(SCAN_DB); then \
		echo "scan-shift-bad: the simulation passed a broken chain"; \
		exit 1; \
	fi
	@echo "scan-shift-bad: the simulation rejected the broken chain, as it must"

# The scan reorder's check of functional connections, on a placed database whose scan outputs are still driven as
# the stitch left them: pass only if it stops when a buffer that drives a scan output and a functional load is moved
.PHONY: scan-guard-bad
SCAN_GUARD_DB ?= $(FLOW_RESULTS)/3_place.odb

scan-guard-bad:
	FLOW_DIR=$(PROJECT_DIR)/flow PROJECT_DIR=$(PROJECT_DIR) SOURCE_DB=$(SCAN_GUARD_DB) \
		$(OPENROAD) tests/cases/scan_guard_bad.tcl
