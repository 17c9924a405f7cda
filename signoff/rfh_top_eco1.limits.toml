# the top after its first functional ECO: the same limits as the frozen top
include = "signoff/rfh_top.limits.toml"
