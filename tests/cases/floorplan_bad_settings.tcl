# Deliberately wrong: sizes the tile for 65% utilization, where the target is 58%
set utilization 0.65
