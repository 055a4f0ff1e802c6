include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.common.toml", "signoff/dpd_top.feed_two_taps.toml", "signoff/dpd_top.grade_133.toml"]
design = "designs/dpd_top.json"

[files]
synth = "build/dpd_top/synth/dpd_top.v"
def = "build/dpd_top/6_final.def"
gds = "build/dpd_top/6_final.gds"

[[macro]]
name = "dpd_path"
lef = "build/dpd_path/views/dpd_path.lef"
gds = "build/dpd_path/6_final.gds"
lib = { slow = "build/dpd_path/views/dpd_path_slow.lib", typical = "build/dpd_path/views/dpd_path_typ.lib", fast = "build/dpd_path/views/dpd_path_fast.lib" }
