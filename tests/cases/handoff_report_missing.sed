# Sign-off's figures without the functional hold slack at ff
/^  "hold_slack_func_ff_n40C_1v95_ns": /d
