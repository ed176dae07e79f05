# Vardar-DDNP sign-off configuration, 900 MHz grade

include = ["signoff/vardar_ddnp.limits.toml", "signoff/vardar_ddnp_common.toml"]
design = "design.json"

# The layout to judge; -D layout=FOLDER judges a trial layout built elsewhere
[vars]
layout = "build/900mhz/layout"

[files]
synth = "build/900mhz/synth/vardar_ddnp.v"
def = "$layout/final.def"
gds = "$layout/vardar_ddnp.gds"

# Function mode: scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/vardar_ddnp.sdc"]
vars = { GRADE = "900mhz" }

# Scan shift at 100 MHz: scan_en held at 1
[[mode]]
name = "shift"
sdc = ["constraints/vardar_ddnp.sdc"]
vars = { GRADE = "900mhz" }

# Release 1.3 is a new layout of release 1.2's function, which integration
# swaps in for release 1.2's block of the same grade
[frozen]
start = "build/900mhz/frozen_start/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the block replaces release 1.2's layout of the same grade in place, so its pins, pin order and outline stay as they were"
