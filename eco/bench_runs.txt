# Bench runs of ECO 1 (scripts/eco_design.py). Sign-off takes at most twelve
# runs and the frozen design has twelve, so the cases of the defer_drop flag
# run after those of test=redefer, in the same run.
+test=redefer -> +test=redefer +defer_drop
