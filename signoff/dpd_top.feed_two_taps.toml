# Supply feed points of the two-tap outline, releases 1.0 to 2.1

# Feed points written by scripts/feed_points.py ends build/dpd_top/6_final.def
[power]
sources.VDD = [
    ["TopMetal2", 0, 58.24],
    ["TopMetal2", 0, 133.84],
    ["TopMetal2", 0, 209.44],
    ["TopMetal2", 0, 285.04],
    ["TopMetal2", 0, 360.64],
    ["TopMetal2", 0, 436.24],
    ["TopMetal2", 0, 511.84],
    ["TopMetal2", 0, 587.44],
    ["TopMetal2", 0, 663.04],
    ["TopMetal2", 0, 738.64],
    ["TopMetal2", 0, 814.24],
    ["TopMetal2", 0, 889.84],
    ["TopMetal2", 0, 965.44],
    ["TopMetal2", 0, 1041.04],
    ["TopMetal2", 0, 1116.64],
    ["TopMetal2", 0, 1192.24],
    ["TopMetal2", 0, 1267.84],
    ["TopMetal2", 0, 1343.44],
    ["TopMetal2", 0, 1419.04],
    ["TopMetal2", 0, 1494.64],
    ["TopMetal2", 0, 1570.24],
    ["TopMetal2", 0, 1645.84],
    ["TopMetal2", 0, 1721.44],
    ["TopMetal2", 0, 1797.04],
    ["TopMetal2", 0, 1872.64],
    ["TopMetal2", 0, 1948.24],
    ["TopMetal2", 2600.64, 58.24],
    ["TopMetal2", 2600.64, 133.84],
    ["TopMetal2", 2600.64, 209.44],
    ["TopMetal2", 2600.64, 285.04],
    ["TopMetal2", 2600.64, 360.64],
    ["TopMetal2", 2600.64, 436.24],
    ["TopMetal2", 2600.64, 511.84],
    ["TopMetal2", 2600.64, 587.44],
    ["TopMetal2", 2600.64, 663.04],
    ["TopMetal2", 2600.64, 738.64],
    ["TopMetal2", 2600.64, 814.24],
    ["TopMetal2", 2600.64, 889.84],
    ["TopMetal2", 2600.64, 965.44],
    ["TopMetal2", 2600.64, 1041.04],
    ["TopMetal2", 2600.64, 1116.64],
    ["TopMetal2", 2600.64, 1192.24],
    ["TopMetal2", 2600.64, 1267.84],
    ["TopMetal2", 2600.64, 1343.44],
    ["TopMetal2", 2600.64, 1419.04],
    ["TopMetal2", 2600.64, 1494.64],
    ["TopMetal2", 2600.64, 1570.24],
    ["TopMetal2", 2600.64, 1645.84],
    ["TopMetal2", 2600.64, 1721.44],
    ["TopMetal2", 2600.64, 1797.04],
    ["TopMetal2", 2600.64, 1872.64],
    ["TopMetal2", 2600.64, 1948.24],
]
sources.VSS = [
    ["TopMetal2", 0, 50.24],
    ["TopMetal2", 0, 125.84],
    ["TopMetal2", 0, 201.44],
    ["TopMetal2", 0, 277.04],
    ["TopMetal2", 0, 352.64],
    ["TopMetal2", 0, 428.24],
    ["TopMetal2", 0, 503.84],
    ["TopMetal2", 0, 579.44],
    ["TopMetal2", 0, 655.04],
    ["TopMetal2", 0, 730.64],
    ["TopMetal2", 0, 806.24],
    ["TopMetal2", 0, 881.84],
    ["TopMetal2", 0, 957.44],
    ["TopMetal2", 0, 1033.04],
    ["TopMetal2", 0, 1108.64],
    ["TopMetal2", 0, 1184.24],
    ["TopMetal2", 0, 1259.84],
    ["TopMetal2", 0, 1335.44],
    ["TopMetal2", 0, 1411.04],
    ["TopMetal2", 0, 1486.64],
    ["TopMetal2", 0, 1562.24],
    ["TopMetal2", 0, 1637.84],
    ["TopMetal2", 0, 1713.44],
    ["TopMetal2", 0, 1789.04],
    ["TopMetal2", 0, 1864.64],
    ["TopMetal2", 0, 1940.24],
    ["TopMetal2", 2600.64, 50.24],
    ["TopMetal2", 2600.64, 125.84],
    ["TopMetal2", 2600.64, 201.44],
    ["TopMetal2", 2600.64, 277.04],
    ["TopMetal2", 2600.64, 352.64],
    ["TopMetal2", 2600.64, 428.24],
    ["TopMetal2", 2600.64, 503.84],
    ["TopMetal2", 2600.64, 579.44],
    ["TopMetal2", 2600.64, 655.04],
    ["TopMetal2", 2600.64, 730.64],
    ["TopMetal2", 2600.64, 806.24],
    ["TopMetal2", 2600.64, 881.84],
    ["TopMetal2", 2600.64, 957.44],
    ["TopMetal2", 2600.64, 1033.04],
    ["TopMetal2", 2600.64, 1108.64],
    ["TopMetal2", 2600.64, 1184.24],
    ["TopMetal2", 2600.64, 1259.84],
    ["TopMetal2", 2600.64, 1335.44],
    ["TopMetal2", 2600.64, 1411.04],
    ["TopMetal2", 2600.64, 1486.64],
    ["TopMetal2", 2600.64, 1562.24],
    ["TopMetal2", 2600.64, 1637.84],
    ["TopMetal2", 2600.64, 1713.44],
    ["TopMetal2", 2600.64, 1789.04],
    ["TopMetal2", 2600.64, 1864.64],
    ["TopMetal2", 2600.64, 1940.24],
]
