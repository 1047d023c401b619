# The flow's timing repair after placement does not bar DONT_USE_CELLS on its
# own, and swapped thousands of cells to the barred xp sizes without this.
set_dont_use $::env(DONT_USE_CELLS)
