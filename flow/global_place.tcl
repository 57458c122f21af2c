source [file join [file dirname [info script]] setup.tcl]

open_stage scan_swap
read_sdc $::env(SDC_FUNC)
set_wire_model

# The placer may not add or remove cells here, because a buffer that it made
# would belong to neither domain. Repair follows once the chains are
# stitched. A target density some eight points above the core's utilisation
# keeps cells near their nets and still leaves room in every bin for repair
# and hold buffers.
global_placement -timing_driven \
  -density 0.62 \
  -keep_resize_below_overflow 0

save_stage global_place
