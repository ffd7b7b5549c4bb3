# ==============================================================================
# vsc_top.bist.sdc : top level with the memory BIST running
# ==============================================================================

# u_mbist runs at the core clock and drives the pipes' bist_* ports through
# ordinary core registers, so the functional constraints cover this mode.
source [file join [file dirname [info script]] vsc_top.func.sdc]
