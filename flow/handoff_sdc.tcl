# Constraints of one mode (HANDOFF_MODE) as plain SDC for the hand-off, with the port budgets
# already counted from the routed tree's mean arrival

source [file join [file dirname [info script]] setup.tcl]
load_stage final
read_constraints_after_tree $::env(HANDOFF_MODE)
write_sdc $::env(HANDOFF_DIR)/${design}_$::env(HANDOFF_MODE).sdc
