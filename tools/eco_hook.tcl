# laypnr's hold repair also pads ends that meet hold narrowly, which an ECO leaves alone: only the
# ends that miss hold are repaired, and aimed at the flow's hold margin
set hold_repair_options [list -hold_margin 0 -hold_beyond $hold_margin -hold_missed_only]
