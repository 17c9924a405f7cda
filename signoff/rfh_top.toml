include = ["signoff/rfh_top.limits.toml", "signoff/rfh_top.common.toml"]
design = "design.json"
# the top's checks read eight partitions beside some 90,000 cells of its own
patience = 3

[vars]
final = "build/rfh_top/final"

[files]
synth = "$final/rfh_top.synth.v"
def = "$final/rfh_top.def"
gds = "$final/rfh_top.gds"
