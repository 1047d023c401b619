# The 1.15 GHz grade (release 1.2), lzc_top, func mode: the constraints of
# the 1.06 GHz grade at the grade's core period. Read from the project's root.
source constraints/lzc_fast.period.sdc
source constraints/lzc_top.func.sdc
