# dpd_top settings of three taps

# Spare cells
# Each path's own coefficient request registers spread the top's registers
# over more of the spine, which is also longer, so nine columns keep each
# register within 170 um of a cluster after the first placement. The first
# outline, 83 um narrower, needed eight.
set spare_columns 9
