source [file join [file dirname [info script]] setup.tcl]

open_stage final
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$top.lef
