# Pictures of the documents

# The README's picture is drawn from the latest layout of A0: the routed one once it exists.
README_PICTURE := doc/images/glb_a0.png
README_PICTURE_DEF := $(firstword $(wildcard $(BUILD)/$(TOP)/final/$(TOP).def) $(BUILD)/$(TOP)/place/4_place.def)

.PHONY: readme-picture
readme-picture: ## redraw the README's layout picture from the latest A0 layout
	@mkdir -p $(dir $(README_PICTURE))
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(README_PICTURE_DEF) PICTURE_PNG=$(abspath $(README_PICTURE)) PICTURE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
