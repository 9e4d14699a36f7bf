# The flow applies the list of barred cells only in some steps; the repairs of the others
# would else take xp cells, which the platform bars for routability.
set_dont_use $::env(DONT_USE_CELLS)

# The delay cells are freed for hold repair, where one stands for three or four of the
# smallest buffers. They are the only xp cells in the layout (runs/clock-r01.rst).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
