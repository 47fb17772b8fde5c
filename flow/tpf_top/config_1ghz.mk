include $(dir $(DESIGN_CONFIG))config.mk

# CLOCK TREE
# At 1.000 ns the ring banks' read paths through the collars to the walkers are the
# tighter side (56 ps against 94 ps into the banks, routed, in the first run), so the banks
# are clocked one buffer stage ahead of the registers.
export RING_CLOCK_EARLY_LEVELS = 1

# The core reset synchronizer's second stage gates obs_ready and fb_ready, whose output
# budgets leave the flat design's worst paths (obs_ready +0.8 ps, fb_ready +35.4 ps in
# flat timing of the second run), while its only path in comes from the first stage
# beside it. It is clocked one buffer stage early.
export EARLY_CLOCK_REGISTERS = u_core_reset_sync*stage2_q*
