# Supply feed points of the three-tap outline, release 3.0

# Feed points written by scripts/feed_points.py ends build/release_3_0/dpd_top/6_final.def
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
    ["TopMetal2", 0, 2023.84],
    ["TopMetal2", 0, 2099.44],
    ["TopMetal2", 0, 2175.04],
    ["TopMetal2", 2934.72, 58.24],
    ["TopMetal2", 2934.72, 133.84],
    ["TopMetal2", 2934.72, 209.44],
    ["TopMetal2", 2934.72, 285.04],
    ["TopMetal2", 2934.72, 360.64],
    ["TopMetal2", 2934.72, 436.24],
    ["TopMetal2", 2934.72, 511.84],
    ["TopMetal2", 2934.72, 587.44],
    ["TopMetal2", 2934.72, 663.04],
    ["TopMetal2", 2934.72, 738.64],
    ["TopMetal2", 2934.72, 814.24],
    ["TopMetal2", 2934.72, 889.84],
    ["TopMetal2", 2934.72, 965.44],
    ["TopMetal2", 2934.72, 1041.04],
    ["TopMetal2", 2934.72, 1116.64],
    ["TopMetal2", 2934.72, 1192.24],
    ["TopMetal2", 2934.72, 1267.84],
    ["TopMetal2", 2934.72, 1343.44],
    ["TopMetal2", 2934.72, 1419.04],
    ["TopMetal2", 2934.72, 1494.64],
    ["TopMetal2", 2934.72, 1570.24],
    ["TopMetal2", 2934.72, 1645.84],
    ["TopMetal2", 2934.72, 1721.44],
    ["TopMetal2", 2934.72, 1797.04],
    ["TopMetal2", 2934.72, 1872.64],
    ["TopMetal2", 2934.72, 1948.24],
    ["TopMetal2", 2934.72, 2023.84],
    ["TopMetal2", 2934.72, 2099.44],
    ["TopMetal2", 2934.72, 2175.04],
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
    ["TopMetal2", 0, 2015.84],
    ["TopMetal2", 0, 2091.44],
    ["TopMetal2", 0, 2167.04],
    ["TopMetal2", 2934.72, 50.24],
    ["TopMetal2", 2934.72, 125.84],
    ["TopMetal2", 2934.72, 201.44],
    ["TopMetal2", 2934.72, 277.04],
    ["TopMetal2", 2934.72, 352.64],
    ["TopMetal2", 2934.72, 428.24],
    ["TopMetal2", 2934.72, 503.84],
    ["TopMetal2", 2934.72, 579.44],
    ["TopMetal2", 2934.72, 655.04],
    ["TopMetal2", 2934.72, 730.64],
    ["TopMetal2", 2934.72, 806.24],
    ["TopMetal2", 2934.72, 881.84],
    ["TopMetal2", 2934.72, 957.44],
    ["TopMetal2", 2934.72, 1033.04],
    ["TopMetal2", 2934.72, 1108.64],
    ["TopMetal2", 2934.72, 1184.24],
    ["TopMetal2", 2934.72, 1259.84],
    ["TopMetal2", 2934.72, 1335.44],
    ["TopMetal2", 2934.72, 1411.04],
    ["TopMetal2", 2934.72, 1486.64],
    ["TopMetal2", 2934.72, 1562.24],
    ["TopMetal2", 2934.72, 1637.84],
    ["TopMetal2", 2934.72, 1713.44],
    ["TopMetal2", 2934.72, 1789.04],
    ["TopMetal2", 2934.72, 1864.64],
    ["TopMetal2", 2934.72, 1940.24],
    ["TopMetal2", 2934.72, 2015.84],
    ["TopMetal2", 2934.72, 2091.44],
    ["TopMetal2", 2934.72, 2167.04],
]
