# The flow applies the list of barred cells only in some steps; the repairs of the others
# would else take xp cells, which the platform bars for routability.
set_dont_use $::env(DONT_USE_CELLS)
