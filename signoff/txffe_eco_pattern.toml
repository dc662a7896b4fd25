# release 1.1's top on the pattern workload: the locked testbench's run that reads every lane's
# pattern memories longest, at the constraints' clock periods; run with --only power
include = ["signoff/txffe_eco.toml"]

[power]
workload = "+test=patterns +reg_ns=10 +cap_ns=4"
