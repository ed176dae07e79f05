# Vardar-DDNP sign-off settings shared by every speed grade

# Sample and decision memories
[[macro]]
name = "fakeram7_2048x39"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }
model = ["models/fakeram7_2048x39.sv"]

# Working memory of the retrainer
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

# Scan chains are stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Resets, each taken through a two-flop synchronizer of its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset, asynchronous at the pin, synchronized by two clk flops"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "fabric reset, asynchronous at the pin, synchronized by two fab_clk flops"

# Command bits that no command uses
[[allow]]
what = "unread_input"
names = ["seq_cmd_data[25]", "seq_cmd_data[26]", "seq_cmd_data[27]"]
reason = "no command has a field in bits 27:25, which the interface page says are ignored"

# Re-detect activity for power
[power]
workload = "test=workload,seed=1"
