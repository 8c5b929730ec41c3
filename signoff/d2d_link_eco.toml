# Metal-only ECO of d2d_link on release 2.4's routed partition: the
# partition's configuration, with build pointing at the variant's folder
include = ["signoff/d2d_link.toml"]

# the release's build folder, which holds the base
[vars]
base = "build/1.2"

# Spare cells are connected and pins moved between nets. Function stays as
# it was, so the synthesis netlist is still the reference.
[frozen]
start = "$base/d2d_link/final/d2d_link.def"
keep = ["base_layers", "pins", "outline", "ports", "logic"]
