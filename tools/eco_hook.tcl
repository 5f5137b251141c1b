# laypnr's hold repair also pads ends that meet its margin, which an ECO leaves alone: only the
# ends under the ECO's hold floor are repaired, and aimed at the hold margin of the routing stage
set hold_repair_options [list -hold_margin $eco_hold_floor -hold_beyond [expr {$hold_margin_route - $eco_hold_floor}] -hold_missed_only]
