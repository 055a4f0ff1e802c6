include = ["signoff/dpd_top_taps3.limits.toml", "signoff/dpd_top.common.toml", "signoff/dpd_top.feed_three_taps.toml", "signoff/dpd_top.grade_133.toml"]
design = "build/release_3_0/designs/dpd_top.json"

# Release 3.0: three memory taps and the coefficient burst, at 133 MHz, in both levels
[files]
synth = "build/release_3_0/dpd_top/synth/dpd_top.v"
def = "build/release_3_0/dpd_top/6_final.def"
gds = "build/release_3_0/dpd_top/6_final.gds"

# The partition's views; CI's early run of the placed top takes those of the
# placed partition (-D partition_views=...)
[vars]
partition_views = "build/release_3_0/dpd_path/views"

[[macro]]
name = "dpd_path"
lef = "$partition_views/dpd_path.lef"
gds = "build/release_3_0/dpd_path/6_final.gds"
lib = { slow = "$partition_views/dpd_path_slow.lib", typical = "$partition_views/dpd_path_typ.lib", fast = "$partition_views/dpd_path_fast.lib" }
report = "build/signoff/dpd_path_3_0/report.json"
