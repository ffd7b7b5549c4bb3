# ==============================================================================
# vsc_pipe.func.sdc : partition in functional mode
# ==============================================================================

source [file join [file dirname [info script]] vsc_pipe.sdc]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# The tester holds both low outside scan. The flow leaves them free so that
# shift paths get hold repair, and this mode removes the scan paths again.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
