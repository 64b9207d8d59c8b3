# Partition power for the top's IR drop, in mW per copy: each partition's
# figure from the power check of its own sign-off run (the slice's at
# 6742f83, the evaluator's at 8fb404c)
export POWER_MW_rfu_slice = 25.83
export POWER_MW_rfu_eval = 8.66
