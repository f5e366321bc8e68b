# Hold repair

# Free the kit's hold-delay cells for hold repair alone. One HB4xp67 adds
# 35 to 50 ps at FF where a BUFx2 adds 13 to 20, but the bar on the weak xp
# sizes must still keep them from setup repair, port buffers and the tree.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}
