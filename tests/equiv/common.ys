# ============================================================================
# common.ys
# Shared steps of every mutant equivalence model
# ============================================================================

# ----------------------------------------------------------------------------
# One side, gold or gate
# ----------------------------------------------------------------------------
side:
proc
flatten
memory
opt_clean

# ----------------------------------------------------------------------------
# Miter of the two stashed sides
# ----------------------------------------------------------------------------
miter:
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter

# ----------------------------------------------------------------------------
# Environment around the miter
# ----------------------------------------------------------------------------
# Both sides share one environment, so the clock and reset models are not
# duplicated and identical logic merges. clk2fflogic turns every clock,
# derived clock and gate latch into logic on one global step: a clk_half
# register samples its input as it was before the clk_core edge that raises
# clk_half.
model:
proc
flatten
clk2fflogic
opt -full
opt_clean
