# ============================================================================
# probe_mirror.tcl : mirroring alone on a saved database
# ============================================================================

read_db $::env(IN_DB)
optimize_mirroring
write_db $::env(OUT_DB)
