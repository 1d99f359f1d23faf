# ----------------------------------------------------------------------------
# bfr_1600_func.sdc  Functional mode constraints of the 1.6 GHz grade
# ----------------------------------------------------------------------------

# The grade differs from the block's own constraints only in the core period,
# which also bounds the crossings and the reset ports
set core_period 625

# Paths count from the project root, where every tool is started
source constraints/bfr_func.sdc
