# Supply feed points of the three-tap outline, release 3.0

# R0 and MY give the same points in the partition's coordinates, as do MX and R180.
# MX gave the larger drop, so its instance u_path_a2 is judged.
# Feed points written by scripts/feed_points.py crossings build/release_3_0/dpd_top/6_final.def build/release_3_0/dpd_path/6_final.def --instance u_path_a2
[power]
sources.VDD = [
    ["TopMetal1", 53.8, 43.82],
    ["TopMetal1", 53.8, 119.42],
    ["TopMetal1", 53.8, 195.02],
    ["TopMetal1", 53.8, 270.62],
    ["TopMetal1", 53.8, 346.22],
    ["TopMetal1", 53.8, 421.82],
    ["TopMetal1", 53.8, 497.42],
    ["TopMetal1", 53.8, 573.02],
    ["TopMetal1", 53.8, 648.62],
    ["TopMetal1", 53.8, 724.22],
    ["TopMetal1", 53.8, 799.82],
    ["TopMetal1", 53.8, 875.42],
    ["TopMetal1", 129.4, 43.82],
    ["TopMetal1", 129.4, 119.42],
    ["TopMetal1", 129.4, 195.02],
    ["TopMetal1", 129.4, 270.62],
    ["TopMetal1", 129.4, 346.22],
    ["TopMetal1", 129.4, 421.82],
    ["TopMetal1", 129.4, 497.42],
    ["TopMetal1", 129.4, 573.02],
    ["TopMetal1", 129.4, 648.62],
    ["TopMetal1", 129.4, 724.22],
    ["TopMetal1", 129.4, 799.82],
    ["TopMetal1", 129.4, 875.42],
    ["TopMetal1", 205, 43.82],
    ["TopMetal1", 205, 119.42],
    ["TopMetal1", 205, 195.02],
    ["TopMetal1", 205, 270.62],
    ["TopMetal1", 205, 346.22],
    ["TopMetal1", 205, 421.82],
    ["TopMetal1", 205, 497.42],
    ["TopMetal1", 205, 573.02],
    ["TopMetal1", 205, 648.62],
    ["TopMetal1", 205, 724.22],
    ["TopMetal1", 205, 799.82],
    ["TopMetal1", 205, 875.42],
    ["TopMetal1", 280.6, 43.82],
    ["TopMetal1", 280.6, 119.42],
    ["TopMetal1", 280.6, 195.02],
    ["TopMetal1", 280.6, 270.62],
    ["TopMetal1", 280.6, 346.22],
    ["TopMetal1", 280.6, 421.82],
    ["TopMetal1", 280.6, 497.42],
    ["TopMetal1", 280.6, 573.02],
    ["TopMetal1", 280.6, 648.62],
    ["TopMetal1", 280.6, 724.22],
    ["TopMetal1", 280.6, 799.82],
    ["TopMetal1", 280.6, 875.42],
    ["TopMetal1", 356.2, 43.82],
    ["TopMetal1", 356.2, 119.42],
    ["TopMetal1", 356.2, 195.02],
    ["TopMetal1", 356.2, 270.62],
    ["TopMetal1", 356.2, 346.22],
    ["TopMetal1", 356.2, 421.82],
    ["TopMetal1", 356.2, 497.42],
    ["TopMetal1", 356.2, 573.02],
    ["TopMetal1", 356.2, 648.62],
    ["TopMetal1", 356.2, 724.22],
    ["TopMetal1", 356.2, 799.82],
    ["TopMetal1", 356.2, 875.42],
    ["TopMetal1", 431.8, 43.82],
    ["TopMetal1", 431.8, 119.42],
    ["TopMetal1", 431.8, 195.02],
    ["TopMetal1", 431.8, 270.62],
    ["TopMetal1", 431.8, 346.22],
    ["TopMetal1", 431.8, 421.82],
    ["TopMetal1", 431.8, 497.42],
    ["TopMetal1", 431.8, 573.02],
    ["TopMetal1", 431.8, 648.62],
    ["TopMetal1", 431.8, 724.22],
    ["TopMetal1", 431.8, 799.82],
    ["TopMetal1", 431.8, 875.42],
    ["TopMetal1", 507.4, 43.82],
    ["TopMetal1", 507.4, 119.42],
    ["TopMetal1", 507.4, 195.02],
    ["TopMetal1", 507.4, 270.62],
    ["TopMetal1", 507.4, 346.22],
    ["TopMetal1", 507.4, 421.82],
    ["TopMetal1", 507.4, 497.42],
    ["TopMetal1", 507.4, 573.02],
    ["TopMetal1", 507.4, 648.62],
    ["TopMetal1", 507.4, 724.22],
    ["TopMetal1", 507.4, 799.82],
    ["TopMetal1", 507.4, 875.42],
    ["TopMetal1", 583, 43.82],
    ["TopMetal1", 583, 119.42],
    ["TopMetal1", 583, 195.02],
    ["TopMetal1", 583, 270.62],
    ["TopMetal1", 583, 346.22],
    ["TopMetal1", 583, 421.82],
    ["TopMetal1", 583, 497.42],
    ["TopMetal1", 583, 573.02],
    ["TopMetal1", 583, 648.62],
    ["TopMetal1", 583, 724.22],
    ["TopMetal1", 583, 799.82],
    ["TopMetal1", 583, 875.42],
    ["TopMetal1", 658.6, 43.82],
    ["TopMetal1", 658.6, 119.42],
    ["TopMetal1", 658.6, 195.02],
    ["TopMetal1", 658.6, 270.62],
    ["TopMetal1", 658.6, 346.22],
    ["TopMetal1", 658.6, 421.82],
    ["TopMetal1", 658.6, 497.42],
    ["TopMetal1", 658.6, 573.02],
    ["TopMetal1", 658.6, 648.62],
    ["TopMetal1", 658.6, 724.22],
    ["TopMetal1", 658.6, 799.82],
    ["TopMetal1", 658.6, 875.42],
    ["TopMetal1", 734.2, 43.82],
    ["TopMetal1", 734.2, 119.42],
    ["TopMetal1", 734.2, 195.02],
    ["TopMetal1", 734.2, 270.62],
    ["TopMetal1", 734.2, 346.22],
    ["TopMetal1", 734.2, 421.82],
    ["TopMetal1", 734.2, 497.42],
    ["TopMetal1", 734.2, 573.02],
    ["TopMetal1", 734.2, 648.62],
    ["TopMetal1", 734.2, 724.22],
    ["TopMetal1", 734.2, 799.82],
    ["TopMetal1", 734.2, 875.42],
    ["TopMetal1", 809.8, 43.82],
    ["TopMetal1", 809.8, 119.42],
    ["TopMetal1", 809.8, 195.02],
    ["TopMetal1", 809.8, 270.62],
    ["TopMetal1", 809.8, 346.22],
    ["TopMetal1", 809.8, 421.82],
    ["TopMetal1", 809.8, 497.42],
    ["TopMetal1", 809.8, 573.02],
    ["TopMetal1", 809.8, 648.62],
    ["TopMetal1", 809.8, 724.22],
    ["TopMetal1", 809.8, 799.82],
    ["TopMetal1", 809.8, 875.42],
    ["TopMetal1", 885.4, 43.82],
    ["TopMetal1", 885.4, 119.42],
    ["TopMetal1", 885.4, 195.02],
    ["TopMetal1", 885.4, 270.62],
    ["TopMetal1", 885.4, 346.22],
    ["TopMetal1", 885.4, 421.82],
    ["TopMetal1", 885.4, 497.42],
    ["TopMetal1", 885.4, 573.02],
    ["TopMetal1", 885.4, 648.62],
    ["TopMetal1", 885.4, 724.22],
    ["TopMetal1", 885.4, 799.82],
    ["TopMetal1", 885.4, 875.42],
    ["TopMetal1", 961, 43.82],
    ["TopMetal1", 961, 119.42],
    ["TopMetal1", 961, 195.02],
    ["TopMetal1", 961, 270.62],
    ["TopMetal1", 961, 346.22],
    ["TopMetal1", 961, 421.82],
    ["TopMetal1", 961, 497.42],
    ["TopMetal1", 961, 573.02],
    ["TopMetal1", 961, 648.62],
    ["TopMetal1", 961, 724.22],
    ["TopMetal1", 961, 799.82],
    ["TopMetal1", 961, 875.42],
    ["TopMetal1", 1036.6, 43.82],
    ["TopMetal1", 1036.6, 119.42],
    ["TopMetal1", 1036.6, 195.02],
    ["TopMetal1", 1036.6, 270.62],
    ["TopMetal1", 1036.6, 346.22],
    ["TopMetal1", 1036.6, 421.82],
    ["TopMetal1", 1036.6, 497.42],
    ["TopMetal1", 1036.6, 573.02],
    ["TopMetal1", 1036.6, 648.62],
    ["TopMetal1", 1036.6, 724.22],
    ["TopMetal1", 1036.6, 799.82],
    ["TopMetal1", 1036.6, 875.42],
    ["TopMetal1", 1112.2, 43.82],
    ["TopMetal1", 1112.2, 119.42],
    ["TopMetal1", 1112.2, 195.02],
    ["TopMetal1", 1112.2, 270.62],
    ["TopMetal1", 1112.2, 346.22],
    ["TopMetal1", 1112.2, 421.82],
    ["TopMetal1", 1112.2, 497.42],
    ["TopMetal1", 1112.2, 573.02],
    ["TopMetal1", 1112.2, 648.62],
    ["TopMetal1", 1112.2, 724.22],
    ["TopMetal1", 1112.2, 799.82],
    ["TopMetal1", 1112.2, 875.42],
    ["TopMetal1", 1187.8, 43.82],
    ["TopMetal1", 1187.8, 119.42],
    ["TopMetal1", 1187.8, 195.02],
    ["TopMetal1", 1187.8, 270.62],
    ["TopMetal1", 1187.8, 346.22],
    ["TopMetal1", 1187.8, 421.82],
    ["TopMetal1", 1187.8, 497.42],
    ["TopMetal1", 1187.8, 573.02],
    ["TopMetal1", 1187.8, 648.62],
    ["TopMetal1", 1187.8, 724.22],
    ["TopMetal1", 1187.8, 799.82],
    ["TopMetal1", 1187.8, 875.42],
    ["TopMetal1", 1263.4, 43.82],
    ["TopMetal1", 1263.4, 119.42],
    ["TopMetal1", 1263.4, 195.02],
    ["TopMetal1", 1263.4, 270.62],
    ["TopMetal1", 1263.4, 346.22],
    ["TopMetal1", 1263.4, 421.82],
    ["TopMetal1", 1263.4, 497.42],
    ["TopMetal1", 1263.4, 573.02],
    ["TopMetal1", 1263.4, 648.62],
    ["TopMetal1", 1263.4, 724.22],
    ["TopMetal1", 1263.4, 799.82],
    ["TopMetal1", 1263.4, 875.42],
    ["TopMetal1", 1339, 43.82],
    ["TopMetal1", 1339, 119.42],
    ["TopMetal1", 1339, 195.02],
    ["TopMetal1", 1339, 270.62],
    ["TopMetal1", 1339, 346.22],
    ["TopMetal1", 1339, 421.82],
    ["TopMetal1", 1339, 497.42],
    ["TopMetal1", 1339, 573.02],
    ["TopMetal1", 1339, 648.62],
    ["TopMetal1", 1339, 724.22],
    ["TopMetal1", 1339, 799.82],
    ["TopMetal1", 1339, 875.42],
]
sources.VSS = [
    ["TopMetal1", 16, 51.82],
    ["TopMetal1", 16, 127.42],
    ["TopMetal1", 16, 203.02],
    ["TopMetal1", 16, 278.62],
    ["TopMetal1", 16, 354.22],
    ["TopMetal1", 16, 429.82],
    ["TopMetal1", 16, 505.42],
    ["TopMetal1", 16, 581.02],
    ["TopMetal1", 16, 656.62],
    ["TopMetal1", 16, 732.22],
    ["TopMetal1", 16, 807.82],
    ["TopMetal1", 16, 883.42],
    ["TopMetal1", 91.6, 51.82],
    ["TopMetal1", 91.6, 127.42],
    ["TopMetal1", 91.6, 203.02],
    ["TopMetal1", 91.6, 278.62],
    ["TopMetal1", 91.6, 354.22],
    ["TopMetal1", 91.6, 429.82],
    ["TopMetal1", 91.6, 505.42],
    ["TopMetal1", 91.6, 581.02],
    ["TopMetal1", 91.6, 656.62],
    ["TopMetal1", 91.6, 732.22],
    ["TopMetal1", 91.6, 807.82],
    ["TopMetal1", 91.6, 883.42],
    ["TopMetal1", 167.2, 51.82],
    ["TopMetal1", 167.2, 127.42],
    ["TopMetal1", 167.2, 203.02],
    ["TopMetal1", 167.2, 278.62],
    ["TopMetal1", 167.2, 354.22],
    ["TopMetal1", 167.2, 429.82],
    ["TopMetal1", 167.2, 505.42],
    ["TopMetal1", 167.2, 581.02],
    ["TopMetal1", 167.2, 656.62],
    ["TopMetal1", 167.2, 732.22],
    ["TopMetal1", 167.2, 807.82],
    ["TopMetal1", 167.2, 883.42],
    ["TopMetal1", 242.8, 51.82],
    ["TopMetal1", 242.8, 127.42],
    ["TopMetal1", 242.8, 203.02],
    ["TopMetal1", 242.8, 278.62],
    ["TopMetal1", 242.8, 354.22],
    ["TopMetal1", 242.8, 429.82],
    ["TopMetal1", 242.8, 505.42],
    ["TopMetal1", 242.8, 581.02],
    ["TopMetal1", 242.8, 656.62],
    ["TopMetal1", 242.8, 732.22],
    ["TopMetal1", 242.8, 807.82],
    ["TopMetal1", 242.8, 883.42],
    ["TopMetal1", 318.4, 51.82],
    ["TopMetal1", 318.4, 127.42],
    ["TopMetal1", 318.4, 203.02],
    ["TopMetal1", 318.4, 278.62],
    ["TopMetal1", 318.4, 354.22],
    ["TopMetal1", 318.4, 429.82],
    ["TopMetal1", 318.4, 505.42],
    ["TopMetal1", 318.4, 581.02],
    ["TopMetal1", 318.4, 656.62],
    ["TopMetal1", 318.4, 732.22],
    ["TopMetal1", 318.4, 807.82],
    ["TopMetal1", 318.4, 883.42],
    ["TopMetal1", 394, 51.82],
    ["TopMetal1", 394, 127.42],
    ["TopMetal1", 394, 203.02],
    ["TopMetal1", 394, 278.62],
    ["TopMetal1", 394, 354.22],
    ["TopMetal1", 394, 429.82],
    ["TopMetal1", 394, 505.42],
    ["TopMetal1", 394, 581.02],
    ["TopMetal1", 394, 656.62],
    ["TopMetal1", 394, 732.22],
    ["TopMetal1", 394, 807.82],
    ["TopMetal1", 394, 883.42],
    ["TopMetal1", 469.6, 51.82],
    ["TopMetal1", 469.6, 127.42],
    ["TopMetal1", 469.6, 203.02],
    ["TopMetal1", 469.6, 278.62],
    ["TopMetal1", 469.6, 354.22],
    ["TopMetal1", 469.6, 429.82],
    ["TopMetal1", 469.6, 505.42],
    ["TopMetal1", 469.6, 581.02],
    ["TopMetal1", 469.6, 656.62],
    ["TopMetal1", 469.6, 732.22],
    ["TopMetal1", 469.6, 807.82],
    ["TopMetal1", 469.6, 883.42],
    ["TopMetal1", 545.2, 51.82],
    ["TopMetal1", 545.2, 127.42],
    ["TopMetal1", 545.2, 203.02],
    ["TopMetal1", 545.2, 278.62],
    ["TopMetal1", 545.2, 354.22],
    ["TopMetal1", 545.2, 429.82],
    ["TopMetal1", 545.2, 505.42],
    ["TopMetal1", 545.2, 581.02],
    ["TopMetal1", 545.2, 656.62],
    ["TopMetal1", 545.2, 732.22],
    ["TopMetal1", 545.2, 807.82],
    ["TopMetal1", 545.2, 883.42],
    ["TopMetal1", 620.8, 51.82],
    ["TopMetal1", 620.8, 127.42],
    ["TopMetal1", 620.8, 203.02],
    ["TopMetal1", 620.8, 278.62],
    ["TopMetal1", 620.8, 354.22],
    ["TopMetal1", 620.8, 429.82],
    ["TopMetal1", 620.8, 505.42],
    ["TopMetal1", 620.8, 581.02],
    ["TopMetal1", 620.8, 656.62],
    ["TopMetal1", 620.8, 732.22],
    ["TopMetal1", 620.8, 807.82],
    ["TopMetal1", 620.8, 883.42],
    ["TopMetal1", 696.4, 51.82],
    ["TopMetal1", 696.4, 127.42],
    ["TopMetal1", 696.4, 203.02],
    ["TopMetal1", 696.4, 278.62],
    ["TopMetal1", 696.4, 354.22],
    ["TopMetal1", 696.4, 429.82],
    ["TopMetal1", 696.4, 505.42],
    ["TopMetal1", 696.4, 581.02],
    ["TopMetal1", 696.4, 656.62],
    ["TopMetal1", 696.4, 732.22],
    ["TopMetal1", 696.4, 807.82],
    ["TopMetal1", 696.4, 883.42],
    ["TopMetal1", 772, 51.82],
    ["TopMetal1", 772, 127.42],
    ["TopMetal1", 772, 203.02],
    ["TopMetal1", 772, 278.62],
    ["TopMetal1", 772, 354.22],
    ["TopMetal1", 772, 429.82],
    ["TopMetal1", 772, 505.42],
    ["TopMetal1", 772, 581.02],
    ["TopMetal1", 772, 656.62],
    ["TopMetal1", 772, 732.22],
    ["TopMetal1", 772, 807.82],
    ["TopMetal1", 772, 883.42],
    ["TopMetal1", 847.6, 51.82],
    ["TopMetal1", 847.6, 127.42],
    ["TopMetal1", 847.6, 203.02],
    ["TopMetal1", 847.6, 278.62],
    ["TopMetal1", 847.6, 354.22],
    ["TopMetal1", 847.6, 429.82],
    ["TopMetal1", 847.6, 505.42],
    ["TopMetal1", 847.6, 581.02],
    ["TopMetal1", 847.6, 656.62],
    ["TopMetal1", 847.6, 732.22],
    ["TopMetal1", 847.6, 807.82],
    ["TopMetal1", 847.6, 883.42],
    ["TopMetal1", 923.2, 51.82],
    ["TopMetal1", 923.2, 127.42],
    ["TopMetal1", 923.2, 203.02],
    ["TopMetal1", 923.2, 278.62],
    ["TopMetal1", 923.2, 354.22],
    ["TopMetal1", 923.2, 429.82],
    ["TopMetal1", 923.2, 505.42],
    ["TopMetal1", 923.2, 581.02],
    ["TopMetal1", 923.2, 656.62],
    ["TopMetal1", 923.2, 732.22],
    ["TopMetal1", 923.2, 807.82],
    ["TopMetal1", 923.2, 883.42],
    ["TopMetal1", 998.8, 51.82],
    ["TopMetal1", 998.8, 127.42],
    ["TopMetal1", 998.8, 203.02],
    ["TopMetal1", 998.8, 278.62],
    ["TopMetal1", 998.8, 354.22],
    ["TopMetal1", 998.8, 429.82],
    ["TopMetal1", 998.8, 505.42],
    ["TopMetal1", 998.8, 581.02],
    ["TopMetal1", 998.8, 656.62],
    ["TopMetal1", 998.8, 732.22],
    ["TopMetal1", 998.8, 807.82],
    ["TopMetal1", 998.8, 883.42],
    ["TopMetal1", 1074.4, 51.82],
    ["TopMetal1", 1074.4, 127.42],
    ["TopMetal1", 1074.4, 203.02],
    ["TopMetal1", 1074.4, 278.62],
    ["TopMetal1", 1074.4, 354.22],
    ["TopMetal1", 1074.4, 429.82],
    ["TopMetal1", 1074.4, 505.42],
    ["TopMetal1", 1074.4, 581.02],
    ["TopMetal1", 1074.4, 656.62],
    ["TopMetal1", 1074.4, 732.22],
    ["TopMetal1", 1074.4, 807.82],
    ["TopMetal1", 1074.4, 883.42],
    ["TopMetal1", 1150, 51.82],
    ["TopMetal1", 1150, 127.42],
    ["TopMetal1", 1150, 203.02],
    ["TopMetal1", 1150, 278.62],
    ["TopMetal1", 1150, 354.22],
    ["TopMetal1", 1150, 429.82],
    ["TopMetal1", 1150, 505.42],
    ["TopMetal1", 1150, 581.02],
    ["TopMetal1", 1150, 656.62],
    ["TopMetal1", 1150, 732.22],
    ["TopMetal1", 1150, 807.82],
    ["TopMetal1", 1150, 883.42],
    ["TopMetal1", 1225.6, 51.82],
    ["TopMetal1", 1225.6, 127.42],
    ["TopMetal1", 1225.6, 203.02],
    ["TopMetal1", 1225.6, 278.62],
    ["TopMetal1", 1225.6, 354.22],
    ["TopMetal1", 1225.6, 429.82],
    ["TopMetal1", 1225.6, 505.42],
    ["TopMetal1", 1225.6, 581.02],
    ["TopMetal1", 1225.6, 656.62],
    ["TopMetal1", 1225.6, 732.22],
    ["TopMetal1", 1225.6, 807.82],
    ["TopMetal1", 1225.6, 883.42],
    ["TopMetal1", 1301.2, 51.82],
    ["TopMetal1", 1301.2, 127.42],
    ["TopMetal1", 1301.2, 203.02],
    ["TopMetal1", 1301.2, 278.62],
    ["TopMetal1", 1301.2, 354.22],
    ["TopMetal1", 1301.2, 429.82],
    ["TopMetal1", 1301.2, 505.42],
    ["TopMetal1", 1301.2, 581.02],
    ["TopMetal1", 1301.2, 656.62],
    ["TopMetal1", 1301.2, 732.22],
    ["TopMetal1", 1301.2, 807.82],
    ["TopMetal1", 1301.2, 883.42],
    ["TopMetal1", 1376.8, 51.82],
    ["TopMetal1", 1376.8, 127.42],
    ["TopMetal1", 1376.8, 203.02],
    ["TopMetal1", 1376.8, 278.62],
    ["TopMetal1", 1376.8, 354.22],
    ["TopMetal1", 1376.8, 429.82],
    ["TopMetal1", 1376.8, 505.42],
    ["TopMetal1", 1376.8, 581.02],
    ["TopMetal1", 1376.8, 656.62],
    ["TopMetal1", 1376.8, 732.22],
    ["TopMetal1", 1376.8, 807.82],
    ["TopMetal1", 1376.8, 883.42],
]
