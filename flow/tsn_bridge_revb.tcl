# ============================================================================
# tsn_bridge_revb.tcl : revision B sizes in the frozen outline
# ============================================================================

# ============================================================================
# 2 Floorplan
# ============================================================================
# The core, regions, macros, pins and grid are revision A's. Only the planned
# cell area changes, scaled with the planned size.
#   cells    2.941 mm2 x 165,000 / 153,000 = 3.172 mm2
#   free     7.497 - 1.731 = 5.766 mm2 of core less the macros
#   target   3.172 / 5.766 = 55%
set planned_cell_area_um2  3.172e6
set target_utilization     0.55

