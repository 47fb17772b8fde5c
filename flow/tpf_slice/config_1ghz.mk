include $(dir $(DESIGN_CONFIG))config.mk

# FLOORPLAN
# The 850 MHz grade's core, so that both grades share one slice outline and the top's L.
export SLICE_CORE_SIZE = 102.546 96.120
