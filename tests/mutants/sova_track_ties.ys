# Proof ties of the flush tracking proof

# Cut the add-compare-select outputs, so that both survivor units take the same free values
connect -set u_lane.path_metric path_metric
connect -set u_lane.decision decision
connect -set u_lane.delta delta
