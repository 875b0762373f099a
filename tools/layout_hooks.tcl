# Sourced by every layout stage through LAYOUT_HOOKS (tools/tools.mk)

# HOLD REPAIR
# The router's hold repair also pads endpoints that already meet the hold margin, for what later wiring may add.
# At the top that put 1,364 buffers on input bits that its own port repair had just brought to the margin (run 7
# trials), so it repairs only the endpoints below the margin.
set hold_repair_options {-hold_missed_only}
