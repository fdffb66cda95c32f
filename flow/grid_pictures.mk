# SUPPLY GRID PICTURES
# The special nets by layer group, the drop maps of both rails from the voltage files of a sign-off
# run, and a window of the routed layout at the worst VSS place. The drop maps share one fixed
# scale, so that pictures of two runs can be set side by side.
GRID_PICTURE_DEF ?= $(FINAL_RESULTS)/6_final.def
GRID_PICTURE_GDS ?= $(FINAL_RESULTS)/6_final.gds
GRID_PICTURE_IR  ?= $(FLOW_ROOT)/build/signoff/aoa_grid/ir
GRID_PICTURE_DIR ?= $(FINAL_DIR)/pictures/grid
# The window's centre in um, the worst VSS place of the voltage files unless given.
GRID_PICTURE_CENTRE ?=

.PHONY: grid-pictures
grid-pictures:
	@mkdir -p $(GRID_PICTURE_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/grid_pictures.py --def $(GRID_PICTURE_DEF) --gds $(GRID_PICTURE_GDS) \
	  --ir $(GRID_PICTURE_IR) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(MACRO_LEFS) \
	  $(if $(GRID_PICTURE_CENTRE),--centre $(GRID_PICTURE_CENTRE)) --out $(GRID_PICTURE_DIR)
