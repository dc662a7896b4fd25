include = ["signoff/txffe_eco.toml"]

[power]
workload = "+test=patterns +reg_ns=10 +cap_ns=4"
