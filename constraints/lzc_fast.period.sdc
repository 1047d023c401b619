# The 1.15 GHz grade (release 1.2): the core clock's period in ps, set once
# for every mode and level of the grade. The constraints of each mode are the
# 1.06 GHz grade's, which take their budgets that scale with the clock from
# this period; the budgets that the neighbours set stay absolute.
set ::core_clk_period 870
