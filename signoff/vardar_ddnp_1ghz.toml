# Vardar-DDNP sign-off configuration, 1.0 GHz grade

include = ["signoff/vardar_ddnp_1ghz.limits.toml", "signoff/vardar_ddnp_common.toml"]
# design.json with the grade's compute period, written by make design-json
design = "build/1ghz/design.json"

# The layout to judge; -D layout=FOLDER judges a trial layout built elsewhere
[vars]
layout = "build/1ghz/layout"

[files]
synth = "build/1ghz/synth/vardar_ddnp.v"
def = "$layout/final.def"
gds = "$layout/vardar_ddnp.gds"

# Function mode: scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/vardar_ddnp.sdc"]
vars = { GRADE = "1ghz" }

# Scan shift at 100 MHz: scan_en held at 1
[[mode]]
name = "shift"
sdc = ["constraints/vardar_ddnp.sdc"]
vars = { GRADE = "1ghz" }

# Release 2.3 keeps release 2.0's outline and pins, so the block's abstract stays the same
[frozen]
start = "build/1ghz/frozen_start/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.3 is a new run of the flow from release 2.2's RTL, with a fixed root buffer on the clock trees and the spare cells and memory clock buffers of release 2.1, and keeps every pin shape, the pin order and the outline of release 2.0"
