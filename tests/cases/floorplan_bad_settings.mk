# Stripe settings that break the floorplan rules

include $(dir $(DESIGN_CONFIG))../../flow/langur_stripe/config.mk

# Route above the stripe's top layer and leave no keep-out beside the SRAMs
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 0
