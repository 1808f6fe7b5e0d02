# laypnr's repair_timing -hold also pads ends that already meet the hold
# margin, against coupling and variation that no limit of this project or of
# sign-off asks for (RSZ-9495). -hold_missed_only keeps nothing in hand at
# ends that meet the margin, as OpenROAD's repair does by default. See
# README.rst, Hold repair.
set ::hold_repair_options {-hold_missed_only}
