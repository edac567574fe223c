# Options of the layout steps' hold repair, in laypnr's own terms; the layout scripts pass hold_repair_options

# Pad only the ends that miss the hold margin. laypnr's repair_timing also pads ends that meet the margin narrowly,
# unless -hold_missed_only is given.
set hold_repair_options {-hold_missed_only}
