# HOLD REPAIR
# laypnr's hold repair also pads endpoints that already meet the margin, to
# keep slack in hand. On the release database that left a median of 42 ps of
# fast-corner hold slack through its 5,295 hold cells against a 15 ps margin,
# and 3,193 of them could each have gone with the margin still met, as the
# hold cell count of that database gives it. Only the endpoints under the
# margin are padded.
set hold_repair_options {-hold_missed_only}
