# Metal-only ECO of d2d_top on release 2.4's routed top: the top's
# configuration, with build pointing at the variant's folder, where the
# partition's views and sign-off report are the base's, or a patched
# partition's
include = ["signoff/d2d_top.toml"]

# the release's build folder, which holds the base
[vars]
base = "build/1.2"

# Spare cells are connected and pins moved between nets. Function stays as
# it was, so the synthesis netlist is still the reference.
[frozen]
start = "$base/d2d_top/final/d2d_top.def"
keep = ["base_layers", "pins", "outline", "ports", "logic"]
