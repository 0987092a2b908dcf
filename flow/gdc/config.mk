# gdc flow configuration

# Synthesis and floorplan, placement, then clock trees to GDS
include $(GDC_ROOT)/flow/gdc/setup.mk
include $(GDC_ROOT)/flow/gdc/place.mk
include $(GDC_ROOT)/flow/gdc/backend.mk
