include = ["signoff/dpd_top_fast.limits.toml", "signoff/dpd_top.common.toml", "signoff/dpd_top.feed_two_taps.toml", "signoff/dpd_top.grade_153.toml"]
design = "build/release_2_0/designs/dpd_top.json"

# Release 2.0 lays out release 1.3's design again at 153.6 MHz, in both levels
[files]
synth = "build/release_2_0/dpd_top/synth/dpd_top.v"
def = "build/release_2_0/dpd_top/6_final.def"
gds = "build/release_2_0/dpd_top/6_final.gds"

[[macro]]
name = "dpd_path"
lef = "build/release_2_0/dpd_path/views/dpd_path.lef"
gds = "build/release_2_0/dpd_path/6_final.gds"
lib = { slow = "build/release_2_0/dpd_path/views/dpd_path_slow.lib", typical = "build/release_2_0/dpd_path/views/dpd_path_typ.lib", fast = "build/release_2_0/dpd_path/views/dpd_path_fast.lib" }
report = "build/signoff/dpd_path_2_0/report.json"
