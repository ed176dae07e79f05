# Vardar-DDNP sign-off configuration, release 1.2: the ABORT ECO on the 900 MHz grade's routed layout

include = ["signoff/vardar_ddnp.limits.toml", "signoff/vardar_ddnp_common.toml",
           "signoff/vardar_ddnp_abort_frozen.toml"]
# design.json of the patched copy of the sources, written by make eco-source
design = "build/eco/abort/900mhz/design.json"

# The ECO's layout; make eco-full-flow sets layout to the full flow's from the same RTL
[vars]
layout = "build/eco/abort/900mhz/layout"

[files]
synth = "build/eco/abort/900mhz/synth/vardar_ddnp.v"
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
