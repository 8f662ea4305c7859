# Bench runs that ECO 1 adds to the frozen design's (scripts/eco_design.py)
+test=defer_drop
