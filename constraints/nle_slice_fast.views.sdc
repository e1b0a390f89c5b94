# ============================================================================
# nle_slice_fast.views.sdc : slice constraints at 1.1 GHz for its views
# ============================================================================

# Functional mode without port drivers
set sdc_port_drivers 0

source [file join [file dirname [info script]] nle_slice_fast.func.sdc]
