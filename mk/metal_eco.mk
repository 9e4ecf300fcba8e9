# Spare cells and the metal-only ECO stage

.PHONY: spares spares-bad metal-eco metal-eco-xor metal-eco-xor-bad trial-synth trial-patch-search trial-equiv

# Spare cells of a database: count, mix, area share, distance from each logic cell, utilization with and without
# (scripts/spare_report.py); the placed database unless SPARE_DB names another
SPARE_DB ?= $(FLOW_RESULTS)/3_place.odb
SPARE_DIR := $(PROJECT_DIR)/build/spares
SPARE_REPORT ?= $(SPARE_DIR)/$(notdir $(basename $(SPARE_DB)))_$(notdir $(patsubst %/,%,$(dir $(SPARE_DB)))).txt

spares:
	mkdir -p $(SPARE_DIR)
	openroad -python -no_splash -exit scripts/spare_report.py $(SPARE_DB) $(SPARE_REPORT)

# Pass only if the report fails a reading with the AO22 spares left out
spares-bad:
	mkdir -p $(SPARE_DIR)
	@if SPARE_DROP=ao22 openroad -python -no_splash -exit scripts/spare_report.py $(SPARE_DB) \
		$(SPARE_DIR)/bad.txt > $(SPARE_DIR)/bad.log 2>&1; then \
		cat $(SPARE_DIR)/bad.log; echo "spares-bad: the report passed a layout without AO22 spares"; exit 1; \
	fi
	@grep -q "no spare of kind ao22" $(SPARE_DIR)/bad.txt || \
		{ cat $(SPARE_DIR)/bad.log; echo "spares-bad: the report failed, but not on the missing kind"; exit 1; }
	@echo "spares-bad: the report rejected the layout without AO22 spares, as it must"

# Metal-only ECO: a patch of new gates and changed connections, mapped onto the spares of a routed database
# (flow/metal_eco.tcl), into the metal variant; then the flow's final report and GDS, and the base-layer XOR between
# the input's GDS and the result's. METAL_INPUT names the variant whose final layout is patched (a working copy: the
# stage reads it and writes only into its own variant).
METAL_INPUT ?= eco
METAL_VARIANT ?= metal
METAL_PATCH ?= trials/id_version/id_version.patch
METAL_ORFS = $(STAGE_ORFS) FLOW_VARIANT=$(METAL_VARIANT)
METAL_RESULTS = $(FLOW_WORK)/results/asap7/malatya_bist/$(METAL_VARIANT)
METAL_OBJECTS = $(FLOW_WORK)/objects/asap7/malatya_bist/$(METAL_VARIANT)
METAL_REPORTS = $(FLOW_WORK)/reports/asap7/malatya_bist/$(METAL_VARIANT)
INPUT_RESULTS = $(FLOW_WORK)/results/asap7/malatya_bist/$(METAL_INPUT)

metal-eco:
	@test -f $(INPUT_RESULTS)/6_final.odb || { echo "metal-eco: $(INPUT_RESULTS)/6_final.odb is missing"; exit 1; }
	@test -f $(INPUT_RESULTS)/6_final.gds || { echo "metal-eco: $(INPUT_RESULTS)/6_final.gds is missing"; exit 1; }
	$(METAL_ORFS) vars
	PROJECT_DIR=$(PROJECT_DIR) FLOW_VARS=$(METAL_OBJECTS)/vars.tcl DATABASE=$(INPUT_RESULTS)/6_final.odb \
		PATCH=$(abspath $(METAL_PATCH)) METAL_RECORD=$(METAL_REPORTS)/metal_eco.txt METAL_OBJECTS=$(METAL_OBJECTS) \
		METAL_OPENROAD="$(ECO_OPENROAD)" scripts/metal_eco_round.sh
	$(METAL_ORFS) do-6_report do-gds
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory metal-eco-xor

# Every base layer equal by XOR between the input's GDS and the ECO's (scripts/gds_xor.py)
metal-eco-xor:
	@test -n "$(PYTHON_EXE)" || { echo "metal-eco-xor: PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_EXE) scripts/gds_xor.py $(INPUT_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
		$(METAL_REPORTS)/gds_xor.txt

# Pass only if the XOR fails on the ECO's database with one cell resized: the cell is given the next drive strength
# in a copy (variant metal_bad), whose DEF is streamed to GDS by the flow's own step
METAL_BAD_RESULTS = $(FLOW_WORK)/results/asap7/malatya_bist/metal_bad
METAL_BAD_REPORTS = $(FLOW_WORK)/reports/asap7/malatya_bist/metal_bad

metal-eco-xor-bad:
	@test -f $(METAL_RESULTS)/6_final.odb || { echo "metal-eco-xor-bad: run make metal-eco first"; exit 1; }
	$(STAGE_ORFS) FLOW_VARIANT=metal_bad vars
	mkdir -p $(METAL_BAD_RESULTS) $(METAL_BAD_REPORTS)
	SOURCE_DB=$(METAL_RESULTS)/6_final.odb BAD_DEF=$(METAL_BAD_RESULTS)/6_final.def \
		$(OPENROAD) tests/cases/metal_eco_resize_bad.tcl
	$(STAGE_ORFS) FLOW_VARIANT=metal_bad do-gds
	@if $(PYTHON_EXE) scripts/gds_xor.py $(INPUT_RESULTS)/6_final.gds $(METAL_BAD_RESULTS)/6_final.gds \
		$(METAL_BAD_REPORTS)/gds_xor.txt > $(METAL_BAD_REPORTS)/gds_xor.log 2>&1; then \
		cat $(METAL_BAD_REPORTS)/gds_xor.log; \
		echo "metal-eco-xor-bad: the XOR passed a layout with one cell resized"; exit 1; \
	fi
	@cat $(METAL_BAD_REPORTS)/gds_xor.log
	@grep -q "shapes differ" $(METAL_BAD_REPORTS)/gds_xor.txt || \
		{ echo "metal-eco-xor-bad: the XOR failed, but not on a base layer"; exit 1; }
	@echo "metal-eco-xor-bad: the XOR rejected the layout with one cell resized, as it must"

# The trial: the ID register's version field from 0x01 to 0x02, in RTL kept in trials/id_version
# trial-synth synthesizes the trial RTL with the flow's own synthesis into build/trial; trial-patch-search compares its
# register bank with the release RTL's and lists the old nets that express the change; trial-equiv proves the patched
# netlist (the metal variant) equal to the trial's synthesis and RTL with sign-off's equiv and rtl checks.
TRIAL_DIR = trials/id_version
TRIAL_WORK = $(PROJECT_DIR)/build/trial
TRIAL_RTL = $(sort $(filter-out $(PROJECT_DIR)/rtl/reg_bank.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
	$(PROJECT_DIR)/$(TRIAL_DIR)/reg_bank.sv)

trial-synth:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
		PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(TRIAL_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
		SDC_FILE=$(abspath $(SDC)) DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(TRIAL_RTL)' synth

trial-patch-search:
	python3 scripts/eco_signatures.py $(FLOW_RESULTS)/1_2_yosys.v \
		$(TRIAL_WORK)/results/asap7/malatya_bist/base/1_2_yosys.v reg_bank --vectors 262144 | tee $(TRIAL_WORK)/patch_search.txt

trial-equiv:
	signoff run $(TRIAL_DIR)/malatya_bist_trial.toml --only equiv,rtl --out $(PROJECT_DIR)/build/signoff-trial

# Repeatability of detailed routing: the global-route database routed again at ROUTE_CORES threads into the variant
# reroute, and the MD5 sums of both routes
.PHONY: route-again stage-md5
REROUTE_RESULTS = $(FLOW_WORK)/results/asap7/malatya_bist/reroute

route-again:
	@test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "route-again: route the base variant first"; exit 1; }
	mkdir -p $(REROUTE_RESULTS)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(REROUTE_RESULTS)/
	rm -f $(REROUTE_RESULTS)/5_2_route.odb
	$(STAGE_ORFS) FLOW_VARIANT=reroute NUM_CORES=$(ROUTE_CORES) do-5_2_route
	md5sum $(FLOW_RESULTS)/5_1_grt.odb $(REROUTE_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_2_route.odb \
		$(REROUTE_RESULTS)/5_2_route.odb
	@if [ "$$(md5sum < $(FLOW_RESULTS)/5_2_route.odb)" = "$$(md5sum < $(REROUTE_RESULTS)/5_2_route.odb)" ]; then \
		echo "route-again: the two routes are equal byte for byte"; \
	else \
		echo "route-again: the two routes differ"; exit 1; \
	fi

# MD5 sum of every stage's database and of the final GDS, for comparison between builds
stage-md5:
	@cd $(FLOW_WORK)/results/asap7/malatya_bist && md5sum base/*.odb base/1_2_yosys.v base/6_final.gds \
		$(wildcard eco/*.odb eco/6_final.gds)

# The GDS of a variant's final layout, by the flow's own step (make eco writes the eco variant's; this serves a base
# layout that the metal-only stage takes as its input)
.PHONY: final-gds
final-gds:
	$(STAGE_ORFS) FLOW_VARIANT=$(VARIANT) do-gds

# The flow's final stage alone on a routed base variant, without make's check of the earlier stages' scripts (for a
# working build that later flow changes would otherwise send back to the tree stage)
.PHONY: finish-only
finish-only:
	$(STAGE_ORFS) finish
