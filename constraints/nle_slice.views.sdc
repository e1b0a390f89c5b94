# ============================================================================
# nle_slice.views.sdc : slice constraints for its timing views
# ============================================================================

# Functional mode without port drivers
set sdc_port_drivers 0

source [file join [file dirname [info script]] nle_slice.func.sdc]
