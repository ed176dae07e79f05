# Vardar-DDNP sign-off configuration, the metal-only ECO trial on the 1.0 GHz grade's spare cells

include = ["signoff/vardar_ddnp_1ghz.limits.toml", "signoff/vardar_ddnp_common.toml"]
# design.json of the patched copy of the sources, written by make eco-source
design = "$eco/design.json"

# The ECO's build folder (make eco_metal_test_case) and its start layout, the mainline's
[vars]
eco = "build/1ghz/eco_metal_trial/1ghz"
start = "build/1ghz/layout"

[files]
synth = "$eco/synth/vardar_ddnp.v"
def = "$eco/metal/layout/final.def"
gds = "$eco/metal/layout/vardar_ddnp.gds"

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

# The change is made in metal on the start layout's spare cells
[frozen]
start = "$start/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO connects spare cells and reroutes nets, so every cell, fill and tap stays as placed, and the pins and outline stay as the start layout has them"
