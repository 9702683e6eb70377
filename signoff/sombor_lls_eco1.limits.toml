include = "signoff/sombor_lls.limits.toml"
