# ==========================================================================
# synth_keep.tcl : kept modules of the flight revision
# ==========================================================================

# The power monitor keeps its hierarchy, so that its cells can be fenced
source [file join [file dirname [info script]] .. synth_keep.tcl]
setattr -mod -set keep_hierarchy 1 dbf_powermon*
