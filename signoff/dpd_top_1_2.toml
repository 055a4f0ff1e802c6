include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.common.toml", "signoff/dpd_top.feed_two_taps.toml", "signoff/dpd_top.grade_133.toml"]
design = "build/release_1_1/designs/dpd_top.json"

# Release 1.2 lays out release 1.1's design again, with spare cells
[files]
synth = "build/release_1_2/dpd_top/synth/dpd_top.v"
def = "build/release_1_2/dpd_top/6_final.def"
gds = "build/release_1_2/dpd_top/6_final.gds"

[[macro]]
name = "dpd_path"
lef = "build/release_1_2/dpd_path/views/dpd_path.lef"
gds = "build/release_1_2/dpd_path/6_final.gds"
lib = { slow = "build/release_1_2/dpd_path/views/dpd_path_slow.lib", typical = "build/release_1_2/dpd_path/views/dpd_path_typ.lib", fast = "build/release_1_2/dpd_path/views/dpd_path_fast.lib" }
report = "build/signoff/dpd_path_1_2/report.json"
