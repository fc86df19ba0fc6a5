# ============================================================================
# floorplan_wrong_outline.tcl : settings with a narrower core
# ============================================================================

# check_floorplan must reject these, because the database's core is wider.
set core_width 3800.00
