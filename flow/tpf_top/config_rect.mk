include $(dir $(DESIGN_CONFIG))config.mk

# The rectangular derivative of the top at 850 MHz, on the 850 MHz grade's slice.

# OUTLINE
# A rectangle in a slot 350.000 um wide and 228.560 um tall. Observation and prefetch
# pins are on the north edge and nothing is on the east edge.
export TOP_OUTLINE = rect
export TOP_SLOT    = 350.000 228.560
export PIN_EDGES   = obs_*:north pf_*:north fb_*:west *:south
export FEED_BUMPS  = VDD=14,VSS=14
export TOP_PLAN    = $(FLOW_SCRIPTS)/top_plan_rect.tcl

# PINS
# Feedback, AHB-Lite, clock, reset and test pins keep release 1.1's shapes, which lie on
# the west edge and under the top column as in the L. The observation and prefetch pins
# are placed on the north edge by the plan.
export TOP_PIN_SHAPES_EXCEPT = obs_* pf_*

# FLOORPLAN
# The L's margins, keep-outs, slice gap, column and ring banks. Slices 2 and 3 stand
# stacked east of the column, so there is no corridor.
export CORRIDOR = 0
