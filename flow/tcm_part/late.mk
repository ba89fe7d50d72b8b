# Partition settings from the clock tree on
# They are kept apart from config.mk, so that a change in them restarts the
# flow at the stage that reads them, not at the floorplan.
include $(TCM_ROOT)/flow/tcm_part/cts.mk
include $(TCM_ROOT)/flow/tcm_part/route.mk
