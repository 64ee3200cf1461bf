# Top level cmt, revision A0, as implemented
include = ["signoff/cmt.limits.toml", "signoff/cmt.common.toml"]

[files]
synth = "build/cmt/results/1_2_yosys.v"
odb = "build/cmt/results/6_final.odb"
gds = "build/cmt/results/6_final.gds"
