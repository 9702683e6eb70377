include = "signoff/sombor_lls_1500.limits.toml"
