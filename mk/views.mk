# Hand-off views

# VARIANT names the flow variant whose routed database the views come from: base, or eco after the ECO stage.
# The views are written from that database as it stands: make views builds no stage of the flow.
.PHONY: views views-check views-check-bad

VARIANT ?= base
VIEWS_DIR := $(PROJECT_DIR)/build/views
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_DB ?= $(FLOW_WORK)/results/asap7/malatya_bist/$(VARIANT)/6_final.odb
VIEWS_ENV = PROJECT_DIR=$(PROJECT_DIR) DESIGN_NAME=malatya_bist NUM_CORES=$(NUM_CORES) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_DB=$(VIEWS_DB) FLOW_VARS=$(FLOW_WORK)/objects/asap7/malatya_bist/$(VARIANT)/vars.tcl
STA = sta -no_init -no_splash -threads $(NUM_CORES) -exit

# GDS, LEF abstract, SS, TT and FF timing models and parasitics, netlist and the constraints of both modes,
# each read back in the tool that uses it
views:
	$(ORFS) FLOW_VARIANT=$(VARIANT) vars
	$(VIEWS_ENV) scripts/views.sh

# The views must exist before they are checked
$(VIEWS_DIR)/malatya_bist_ss.spef $(VIEWS_DIR)/malatya_bist_ss.lib $(VIEWS_DIR)/malatya_bist_ff.lib:
	@echo "views: $@ is missing; run make views first"
	@exit 1

# Port timing of the routed layout at SS, from its own parasitics
$(VIEWS_CHECK)/layout_ss.txt: $(VIEWS_DIR)/malatya_bist_ss.spef scripts/views_check.tcl
	$(VIEWS_ENV) VIEWS_SIDE=layout VIEWS_TABLE=$@.part $(OPENROAD) scripts/views_check.tcl
	mv $@.part $@

# Compare the SS timing model with the layout at the DFE and AHB ports
views-check: $(VIEWS_CHECK)/layout_ss.txt $(VIEWS_DIR)/malatya_bist_ss.lib
	$(VIEWS_ENV) VIEWS_SIDE=model VIEWS_LIBERTY=$(VIEWS_DIR)/malatya_bist_ss.lib VIEWS_TABLE=$(VIEWS_CHECK)/model_ss.txt \
		$(STA) scripts/views_check.tcl
	python3 scripts/views_check.py $(VIEWS_CHECK)/layout_ss.txt $(VIEWS_CHECK)/model_ss.txt \
		--liberty $(VIEWS_DIR)/malatya_bist_ss.lib --table $(VIEWS_CHECK)/views_check_ss.txt

# Pass only if the comparison rejects the FF model in place of the SS one
views-check-bad: $(VIEWS_CHECK)/layout_ss.txt $(VIEWS_DIR)/malatya_bist_ff.lib
	$(VIEWS_ENV) VIEWS_SIDE=model VIEWS_LIBERTY=$(VIEWS_DIR)/malatya_bist_ff.lib VIEWS_TABLE=$(VIEWS_CHECK)/model_bad.txt \
		$(STA) scripts/views_check.tcl
	@if python3 scripts/views_check.py $(VIEWS_CHECK)/layout_ss.txt $(VIEWS_CHECK)/model_bad.txt \
		--liberty $(VIEWS_DIR)/malatya_bist_ff.lib > $(VIEWS_CHECK)/bad.log 2>&1; then \
		cat $(VIEWS_CHECK)/bad.log; \
		echo "views-check-bad: the comparison passed the FF model against the SS layout"; \
		exit 1; \
	fi
	@cat $(VIEWS_CHECK)/bad.log
	@grep -Eq "^views_check: [1-9][0-9]* of [0-9]+ figures off by more than the tolerance" $(VIEWS_CHECK)/bad.log || \
		{ echo "views-check-bad: the comparison failed, but not on the figures"; exit 1; }
	@echo "views-check-bad: the comparison rejected the FF model, as it must"
