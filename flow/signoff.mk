SIGNOFF_OUT ?= build/signoff/full

.PHONY: signoff own_checks layout_picture

# the project's own checks on the final layout
own_checks: gds
	$(MAKE) clock_report gray_report check_floorplan check_trunk scan_sim fourstate check_macro_inputs check_tm2

# the whole sign-off, from the RTL to the GDS
signoff: gds own_checks
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log

# the picture in the README, from the routed layout (ImageMagick scales it)
layout_picture: gds
	$(MAKE) picture STAGE=final
	convert $(FLOW_DIR)/final.png -resize 640x -colors 64 doc/images/layout_routed.png
