# Read-route reset proof with the retrainer allowed to start one cycle after a reset, before the stale read has left the route
s/parameter logic \[2:0\] START_GAP = 3'd2/parameter logic [2:0] START_GAP = 3'd1/
