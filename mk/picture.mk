# Layout picture by unit

# VARIANT names the flow variant whose final database is drawn. The database is read as it stands: make picture
# builds no stage of the flow.
.PHONY: picture

VARIANT ?= base
PICTURE_DB ?= $(FLOW_WORK)/results/asap7/malatya_bist/$(VARIANT)/6_final.odb
PICTURE_DUMP := $(PROJECT_DIR)/build/picture/$(VARIANT)_units.txt
PICTURE_WIDTH ?= 900

# Dump the units in OpenROAD's Python, then draw them in KLayout's
picture:
	@test -n "$(PYTHON_EXE)" || { echo "picture: PYTHON_EXE is not set; it names the Python with KLayout's module"; exit 1; }
	mkdir -p $(dir $(PICTURE_DUMP))
	openroad -python -no_splash -exit scripts/unit_picture.py dump $(PICTURE_DB) $(PICTURE_DUMP)
	$(PYTHON_EXE) scripts/unit_picture.py draw $(PICTURE_DUMP) runs/layout_units.png $(PICTURE_WIDTH)
