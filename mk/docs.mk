# Pictures of the documents

# The README's picture is drawn from the latest layout of A0: the routed one once it exists.
README_PICTURE := doc/images/glb_a0.png
README_PICTURE_DEF := $(firstword $(wildcard $(BUILD)/$(TOP)/final/$(TOP).def) $(BUILD)/$(TOP)/place/4_place.def)

.PHONY: readme-picture
readme-picture: ## redraw the README's layout picture from the latest A0 layout
	@mkdir -p $(dir $(README_PICTURE))
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(README_PICTURE_DEF) PICTURE_PNG=$(abspath $(README_PICTURE)) PICTURE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# The congestion map of the global routes of A0, as flow/congestion_map.py draws it.
CONGESTION_PICTURE := doc/images/glb_a0_congestion.png

.PHONY: congestion-picture
congestion-picture: $(BUILD)/$(TOP)/route/congestion.png ## copy the congestion map of the A0 global routes into the documents
	@mkdir -p $(dir $(CONGESTION_PICTURE))
	cp $< $(CONGESTION_PICTURE)
