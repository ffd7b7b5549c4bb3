# ==============================================================================
# vsc_pipe.bist.sdc : partition with the memory BIST running
# ==============================================================================

# The BIST controller drives the macros at the core clock through the same
# boundary registers, so the functional constraints cover this mode as well.
source [file join [file dirname [info script]] vsc_pipe.func.sdc]
