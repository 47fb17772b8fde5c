include $(dir $(DESIGN_CONFIG))config.mk

# CLOCK TREE
# At 1.000 ns the ring banks' read paths through the collars to the walkers are the
# tighter side (56 ps against 94 ps into the banks, routed, in the first run), so the banks
# are clocked one buffer stage ahead of the registers.
export RING_CLOCK_EARLY_LEVELS = 1
