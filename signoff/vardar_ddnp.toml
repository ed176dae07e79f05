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

# Release 2.0 is a smaller block with a new outline, and keeps the ports of
# release 1.3's layout of the same grade on their edges and in their order
[frozen]
start = "build/900mhz/frozen_start/final.def"
keep = ["pin_order"]
reason = "the block replaces release 1.3's layout of the same grade, so every port stays on its edge and in its order, while the outline and the pin positions follow the smaller block"
