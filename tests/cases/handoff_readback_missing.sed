# Read-back without its hold figure
/^hold_slack\t/d
