# ============================================================================
# pre_repair.tcl : barred cells and held port buffers before repair
# ============================================================================

source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
