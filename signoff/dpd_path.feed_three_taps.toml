# Supply feed points of the three-tap outline, release 3.0

# R0 and MY give the same points in the partition's coordinates, as do MX and R180.
# MX gave the larger drop, so its instance u_path_a2 is judged.
# Feed points written by scripts/feed_points.py crossings build/release_3_0/dpd_top/6_final.def build/release_3_0/dpd_path/6_final.def --instance u_path_a2
[power]
sources.VDD = [
    ["TopMetal1", 53.8, 9.8],
    ["TopMetal1", 53.8, 85.4],
    ["TopMetal1", 53.8, 161],
    ["TopMetal1", 53.8, 236.6],
    ["TopMetal1", 53.8, 312.2],
    ["TopMetal1", 53.8, 387.8],
    ["TopMetal1", 53.8, 463.4],
    ["TopMetal1", 53.8, 539],
    ["TopMetal1", 53.8, 614.6],
    ["TopMetal1", 53.8, 690.2],
    ["TopMetal1", 53.8, 765.8],
    ["TopMetal1", 53.8, 841.4],
    ["TopMetal1", 129.4, 9.8],
    ["TopMetal1", 129.4, 85.4],
    ["TopMetal1", 129.4, 161],
    ["TopMetal1", 129.4, 236.6],
    ["TopMetal1", 129.4, 312.2],
    ["TopMetal1", 129.4, 387.8],
    ["TopMetal1", 129.4, 463.4],
    ["TopMetal1", 129.4, 539],
    ["TopMetal1", 129.4, 614.6],
    ["TopMetal1", 129.4, 690.2],
    ["TopMetal1", 129.4, 765.8],
    ["TopMetal1", 129.4, 841.4],
    ["TopMetal1", 205, 9.8],
    ["TopMetal1", 205, 85.4],
    ["TopMetal1", 205, 161],
    ["TopMetal1", 205, 236.6],
    ["TopMetal1", 205, 312.2],
    ["TopMetal1", 205, 387.8],
    ["TopMetal1", 205, 463.4],
    ["TopMetal1", 205, 539],
    ["TopMetal1", 205, 614.6],
    ["TopMetal1", 205, 690.2],
    ["TopMetal1", 205, 765.8],
    ["TopMetal1", 205, 841.4],
    ["TopMetal1", 280.6, 9.8],
    ["TopMetal1", 280.6, 85.4],
    ["TopMetal1", 280.6, 161],
    ["TopMetal1", 280.6, 236.6],
    ["TopMetal1", 280.6, 312.2],
    ["TopMetal1", 280.6, 387.8],
    ["TopMetal1", 280.6, 463.4],
    ["TopMetal1", 280.6, 539],
    ["TopMetal1", 280.6, 614.6],
    ["TopMetal1", 280.6, 690.2],
    ["TopMetal1", 280.6, 765.8],
    ["TopMetal1", 280.6, 841.4],
    ["TopMetal1", 356.2, 9.8],
    ["TopMetal1", 356.2, 85.4],
    ["TopMetal1", 356.2, 161],
    ["TopMetal1", 356.2, 236.6],
    ["TopMetal1", 356.2, 312.2],
    ["TopMetal1", 356.2, 387.8],
    ["TopMetal1", 356.2, 463.4],
    ["TopMetal1", 356.2, 539],
    ["TopMetal1", 356.2, 614.6],
    ["TopMetal1", 356.2, 690.2],
    ["TopMetal1", 356.2, 765.8],
    ["TopMetal1", 356.2, 841.4],
    ["TopMetal1", 431.8, 9.8],
    ["TopMetal1", 431.8, 85.4],
    ["TopMetal1", 431.8, 161],
    ["TopMetal1", 431.8, 236.6],
    ["TopMetal1", 431.8, 312.2],
    ["TopMetal1", 431.8, 387.8],
    ["TopMetal1", 431.8, 463.4],
    ["TopMetal1", 431.8, 539],
    ["TopMetal1", 431.8, 614.6],
    ["TopMetal1", 431.8, 690.2],
    ["TopMetal1", 431.8, 765.8],
    ["TopMetal1", 431.8, 841.4],
    ["TopMetal1", 507.4, 9.8],
    ["TopMetal1", 507.4, 85.4],
    ["TopMetal1", 507.4, 161],
    ["TopMetal1", 507.4, 236.6],
    ["TopMetal1", 507.4, 312.2],
    ["TopMetal1", 507.4, 387.8],
    ["TopMetal1", 507.4, 463.4],
    ["TopMetal1", 507.4, 539],
    ["TopMetal1", 507.4, 614.6],
    ["TopMetal1", 507.4, 690.2],
    ["TopMetal1", 507.4, 765.8],
    ["TopMetal1", 507.4, 841.4],
    ["TopMetal1", 583, 9.8],
    ["TopMetal1", 583, 85.4],
    ["TopMetal1", 583, 161],
    ["TopMetal1", 583, 236.6],
    ["TopMetal1", 583, 312.2],
    ["TopMetal1", 583, 387.8],
    ["TopMetal1", 583, 463.4],
    ["TopMetal1", 583, 539],
    ["TopMetal1", 583, 614.6],
    ["TopMetal1", 583, 690.2],
    ["TopMetal1", 583, 765.8],
    ["TopMetal1", 583, 841.4],
    ["TopMetal1", 658.6, 9.8],
    ["TopMetal1", 658.6, 85.4],
    ["TopMetal1", 658.6, 161],
    ["TopMetal1", 658.6, 236.6],
    ["TopMetal1", 658.6, 312.2],
    ["TopMetal1", 658.6, 387.8],
    ["TopMetal1", 658.6, 463.4],
    ["TopMetal1", 658.6, 539],
    ["TopMetal1", 658.6, 614.6],
    ["TopMetal1", 658.6, 690.2],
    ["TopMetal1", 658.6, 765.8],
    ["TopMetal1", 658.6, 841.4],
    ["TopMetal1", 734.2, 9.8],
    ["TopMetal1", 734.2, 85.4],
    ["TopMetal1", 734.2, 161],
    ["TopMetal1", 734.2, 236.6],
    ["TopMetal1", 734.2, 312.2],
    ["TopMetal1", 734.2, 387.8],
    ["TopMetal1", 734.2, 463.4],
    ["TopMetal1", 734.2, 539],
    ["TopMetal1", 734.2, 614.6],
    ["TopMetal1", 734.2, 690.2],
    ["TopMetal1", 734.2, 765.8],
    ["TopMetal1", 734.2, 841.4],
    ["TopMetal1", 809.8, 9.8],
    ["TopMetal1", 809.8, 85.4],
    ["TopMetal1", 809.8, 161],
    ["TopMetal1", 809.8, 236.6],
    ["TopMetal1", 809.8, 312.2],
    ["TopMetal1", 809.8, 387.8],
    ["TopMetal1", 809.8, 463.4],
    ["TopMetal1", 809.8, 539],
    ["TopMetal1", 809.8, 614.6],
    ["TopMetal1", 809.8, 690.2],
    ["TopMetal1", 809.8, 765.8],
    ["TopMetal1", 809.8, 841.4],
    ["TopMetal1", 885.4, 9.8],
    ["TopMetal1", 885.4, 85.4],
    ["TopMetal1", 885.4, 161],
    ["TopMetal1", 885.4, 236.6],
    ["TopMetal1", 885.4, 312.2],
    ["TopMetal1", 885.4, 387.8],
    ["TopMetal1", 885.4, 463.4],
    ["TopMetal1", 885.4, 539],
    ["TopMetal1", 885.4, 614.6],
    ["TopMetal1", 885.4, 690.2],
    ["TopMetal1", 885.4, 765.8],
    ["TopMetal1", 885.4, 841.4],
    ["TopMetal1", 961, 9.8],
    ["TopMetal1", 961, 85.4],
    ["TopMetal1", 961, 161],
    ["TopMetal1", 961, 236.6],
    ["TopMetal1", 961, 312.2],
    ["TopMetal1", 961, 387.8],
    ["TopMetal1", 961, 463.4],
    ["TopMetal1", 961, 539],
    ["TopMetal1", 961, 614.6],
    ["TopMetal1", 961, 690.2],
    ["TopMetal1", 961, 765.8],
    ["TopMetal1", 961, 841.4],
    ["TopMetal1", 1036.6, 9.8],
    ["TopMetal1", 1036.6, 85.4],
    ["TopMetal1", 1036.6, 161],
    ["TopMetal1", 1036.6, 236.6],
    ["TopMetal1", 1036.6, 312.2],
    ["TopMetal1", 1036.6, 387.8],
    ["TopMetal1", 1036.6, 463.4],
    ["TopMetal1", 1036.6, 539],
    ["TopMetal1", 1036.6, 614.6],
    ["TopMetal1", 1036.6, 690.2],
    ["TopMetal1", 1036.6, 765.8],
    ["TopMetal1", 1036.6, 841.4],
    ["TopMetal1", 1112.2, 9.8],
    ["TopMetal1", 1112.2, 85.4],
    ["TopMetal1", 1112.2, 161],
    ["TopMetal1", 1112.2, 236.6],
    ["TopMetal1", 1112.2, 312.2],
    ["TopMetal1", 1112.2, 387.8],
    ["TopMetal1", 1112.2, 463.4],
    ["TopMetal1", 1112.2, 539],
    ["TopMetal1", 1112.2, 614.6],
    ["TopMetal1", 1112.2, 690.2],
    ["TopMetal1", 1112.2, 765.8],
    ["TopMetal1", 1112.2, 841.4],
    ["TopMetal1", 1187.8, 9.8],
    ["TopMetal1", 1187.8, 85.4],
    ["TopMetal1", 1187.8, 161],
    ["TopMetal1", 1187.8, 236.6],
    ["TopMetal1", 1187.8, 312.2],
    ["TopMetal1", 1187.8, 387.8],
    ["TopMetal1", 1187.8, 463.4],
    ["TopMetal1", 1187.8, 539],
    ["TopMetal1", 1187.8, 614.6],
    ["TopMetal1", 1187.8, 690.2],
    ["TopMetal1", 1187.8, 765.8],
    ["TopMetal1", 1187.8, 841.4],
    ["TopMetal1", 1263.4, 9.8],
    ["TopMetal1", 1263.4, 85.4],
    ["TopMetal1", 1263.4, 161],
    ["TopMetal1", 1263.4, 236.6],
    ["TopMetal1", 1263.4, 312.2],
    ["TopMetal1", 1263.4, 387.8],
    ["TopMetal1", 1263.4, 463.4],
    ["TopMetal1", 1263.4, 539],
    ["TopMetal1", 1263.4, 614.6],
    ["TopMetal1", 1263.4, 690.2],
    ["TopMetal1", 1263.4, 765.8],
    ["TopMetal1", 1263.4, 841.4],
    ["TopMetal1", 1339, 9.8],
    ["TopMetal1", 1339, 85.4],
    ["TopMetal1", 1339, 161],
    ["TopMetal1", 1339, 236.6],
    ["TopMetal1", 1339, 312.2],
    ["TopMetal1", 1339, 387.8],
    ["TopMetal1", 1339, 463.4],
    ["TopMetal1", 1339, 539],
    ["TopMetal1", 1339, 614.6],
    ["TopMetal1", 1339, 690.2],
    ["TopMetal1", 1339, 765.8],
    ["TopMetal1", 1339, 841.4],
]
sources.VSS = [
    ["TopMetal1", 16, 17.8],
    ["TopMetal1", 16, 93.4],
    ["TopMetal1", 16, 169],
    ["TopMetal1", 16, 244.6],
    ["TopMetal1", 16, 320.2],
    ["TopMetal1", 16, 395.8],
    ["TopMetal1", 16, 471.4],
    ["TopMetal1", 16, 547],
    ["TopMetal1", 16, 622.6],
    ["TopMetal1", 16, 698.2],
    ["TopMetal1", 16, 773.8],
    ["TopMetal1", 16, 849.4],
    ["TopMetal1", 91.6, 17.8],
    ["TopMetal1", 91.6, 93.4],
    ["TopMetal1", 91.6, 169],
    ["TopMetal1", 91.6, 244.6],
    ["TopMetal1", 91.6, 320.2],
    ["TopMetal1", 91.6, 395.8],
    ["TopMetal1", 91.6, 471.4],
    ["TopMetal1", 91.6, 547],
    ["TopMetal1", 91.6, 622.6],
    ["TopMetal1", 91.6, 698.2],
    ["TopMetal1", 91.6, 773.8],
    ["TopMetal1", 91.6, 849.4],
    ["TopMetal1", 167.2, 17.8],
    ["TopMetal1", 167.2, 93.4],
    ["TopMetal1", 167.2, 169],
    ["TopMetal1", 167.2, 244.6],
    ["TopMetal1", 167.2, 320.2],
    ["TopMetal1", 167.2, 395.8],
    ["TopMetal1", 167.2, 471.4],
    ["TopMetal1", 167.2, 547],
    ["TopMetal1", 167.2, 622.6],
    ["TopMetal1", 167.2, 698.2],
    ["TopMetal1", 167.2, 773.8],
    ["TopMetal1", 167.2, 849.4],
    ["TopMetal1", 242.8, 17.8],
    ["TopMetal1", 242.8, 93.4],
    ["TopMetal1", 242.8, 169],
    ["TopMetal1", 242.8, 244.6],
    ["TopMetal1", 242.8, 320.2],
    ["TopMetal1", 242.8, 395.8],
    ["TopMetal1", 242.8, 471.4],
    ["TopMetal1", 242.8, 547],
    ["TopMetal1", 242.8, 622.6],
    ["TopMetal1", 242.8, 698.2],
    ["TopMetal1", 242.8, 773.8],
    ["TopMetal1", 242.8, 849.4],
    ["TopMetal1", 318.4, 17.8],
    ["TopMetal1", 318.4, 93.4],
    ["TopMetal1", 318.4, 169],
    ["TopMetal1", 318.4, 244.6],
    ["TopMetal1", 318.4, 320.2],
    ["TopMetal1", 318.4, 395.8],
    ["TopMetal1", 318.4, 471.4],
    ["TopMetal1", 318.4, 547],
    ["TopMetal1", 318.4, 622.6],
    ["TopMetal1", 318.4, 698.2],
    ["TopMetal1", 318.4, 773.8],
    ["TopMetal1", 318.4, 849.4],
    ["TopMetal1", 394, 17.8],
    ["TopMetal1", 394, 93.4],
    ["TopMetal1", 394, 169],
    ["TopMetal1", 394, 244.6],
    ["TopMetal1", 394, 320.2],
    ["TopMetal1", 394, 395.8],
    ["TopMetal1", 394, 471.4],
    ["TopMetal1", 394, 547],
    ["TopMetal1", 394, 622.6],
    ["TopMetal1", 394, 698.2],
    ["TopMetal1", 394, 773.8],
    ["TopMetal1", 394, 849.4],
    ["TopMetal1", 469.6, 17.8],
    ["TopMetal1", 469.6, 93.4],
    ["TopMetal1", 469.6, 169],
    ["TopMetal1", 469.6, 244.6],
    ["TopMetal1", 469.6, 320.2],
    ["TopMetal1", 469.6, 395.8],
    ["TopMetal1", 469.6, 471.4],
    ["TopMetal1", 469.6, 547],
    ["TopMetal1", 469.6, 622.6],
    ["TopMetal1", 469.6, 698.2],
    ["TopMetal1", 469.6, 773.8],
    ["TopMetal1", 469.6, 849.4],
    ["TopMetal1", 545.2, 17.8],
    ["TopMetal1", 545.2, 93.4],
    ["TopMetal1", 545.2, 169],
    ["TopMetal1", 545.2, 244.6],
    ["TopMetal1", 545.2, 320.2],
    ["TopMetal1", 545.2, 395.8],
    ["TopMetal1", 545.2, 471.4],
    ["TopMetal1", 545.2, 547],
    ["TopMetal1", 545.2, 622.6],
    ["TopMetal1", 545.2, 698.2],
    ["TopMetal1", 545.2, 773.8],
    ["TopMetal1", 545.2, 849.4],
    ["TopMetal1", 620.8, 17.8],
    ["TopMetal1", 620.8, 93.4],
    ["TopMetal1", 620.8, 169],
    ["TopMetal1", 620.8, 244.6],
    ["TopMetal1", 620.8, 320.2],
    ["TopMetal1", 620.8, 395.8],
    ["TopMetal1", 620.8, 471.4],
    ["TopMetal1", 620.8, 547],
    ["TopMetal1", 620.8, 622.6],
    ["TopMetal1", 620.8, 698.2],
    ["TopMetal1", 620.8, 773.8],
    ["TopMetal1", 620.8, 849.4],
    ["TopMetal1", 696.4, 17.8],
    ["TopMetal1", 696.4, 93.4],
    ["TopMetal1", 696.4, 169],
    ["TopMetal1", 696.4, 244.6],
    ["TopMetal1", 696.4, 320.2],
    ["TopMetal1", 696.4, 395.8],
    ["TopMetal1", 696.4, 471.4],
    ["TopMetal1", 696.4, 547],
    ["TopMetal1", 696.4, 622.6],
    ["TopMetal1", 696.4, 698.2],
    ["TopMetal1", 696.4, 773.8],
    ["TopMetal1", 696.4, 849.4],
    ["TopMetal1", 772, 17.8],
    ["TopMetal1", 772, 93.4],
    ["TopMetal1", 772, 169],
    ["TopMetal1", 772, 244.6],
    ["TopMetal1", 772, 320.2],
    ["TopMetal1", 772, 395.8],
    ["TopMetal1", 772, 471.4],
    ["TopMetal1", 772, 547],
    ["TopMetal1", 772, 622.6],
    ["TopMetal1", 772, 698.2],
    ["TopMetal1", 772, 773.8],
    ["TopMetal1", 772, 849.4],
    ["TopMetal1", 847.6, 17.8],
    ["TopMetal1", 847.6, 93.4],
    ["TopMetal1", 847.6, 169],
    ["TopMetal1", 847.6, 244.6],
    ["TopMetal1", 847.6, 320.2],
    ["TopMetal1", 847.6, 395.8],
    ["TopMetal1", 847.6, 471.4],
    ["TopMetal1", 847.6, 547],
    ["TopMetal1", 847.6, 622.6],
    ["TopMetal1", 847.6, 698.2],
    ["TopMetal1", 847.6, 773.8],
    ["TopMetal1", 847.6, 849.4],
    ["TopMetal1", 923.2, 17.8],
    ["TopMetal1", 923.2, 93.4],
    ["TopMetal1", 923.2, 169],
    ["TopMetal1", 923.2, 244.6],
    ["TopMetal1", 923.2, 320.2],
    ["TopMetal1", 923.2, 395.8],
    ["TopMetal1", 923.2, 471.4],
    ["TopMetal1", 923.2, 547],
    ["TopMetal1", 923.2, 622.6],
    ["TopMetal1", 923.2, 698.2],
    ["TopMetal1", 923.2, 773.8],
    ["TopMetal1", 923.2, 849.4],
    ["TopMetal1", 998.8, 17.8],
    ["TopMetal1", 998.8, 93.4],
    ["TopMetal1", 998.8, 169],
    ["TopMetal1", 998.8, 244.6],
    ["TopMetal1", 998.8, 320.2],
    ["TopMetal1", 998.8, 395.8],
    ["TopMetal1", 998.8, 471.4],
    ["TopMetal1", 998.8, 547],
    ["TopMetal1", 998.8, 622.6],
    ["TopMetal1", 998.8, 698.2],
    ["TopMetal1", 998.8, 773.8],
    ["TopMetal1", 998.8, 849.4],
    ["TopMetal1", 1074.4, 17.8],
    ["TopMetal1", 1074.4, 93.4],
    ["TopMetal1", 1074.4, 169],
    ["TopMetal1", 1074.4, 244.6],
    ["TopMetal1", 1074.4, 320.2],
    ["TopMetal1", 1074.4, 395.8],
    ["TopMetal1", 1074.4, 471.4],
    ["TopMetal1", 1074.4, 547],
    ["TopMetal1", 1074.4, 622.6],
    ["TopMetal1", 1074.4, 698.2],
    ["TopMetal1", 1074.4, 773.8],
    ["TopMetal1", 1074.4, 849.4],
    ["TopMetal1", 1150, 17.8],
    ["TopMetal1", 1150, 93.4],
    ["TopMetal1", 1150, 169],
    ["TopMetal1", 1150, 244.6],
    ["TopMetal1", 1150, 320.2],
    ["TopMetal1", 1150, 395.8],
    ["TopMetal1", 1150, 471.4],
    ["TopMetal1", 1150, 547],
    ["TopMetal1", 1150, 622.6],
    ["TopMetal1", 1150, 698.2],
    ["TopMetal1", 1150, 773.8],
    ["TopMetal1", 1150, 849.4],
    ["TopMetal1", 1225.6, 17.8],
    ["TopMetal1", 1225.6, 93.4],
    ["TopMetal1", 1225.6, 169],
    ["TopMetal1", 1225.6, 244.6],
    ["TopMetal1", 1225.6, 320.2],
    ["TopMetal1", 1225.6, 395.8],
    ["TopMetal1", 1225.6, 471.4],
    ["TopMetal1", 1225.6, 547],
    ["TopMetal1", 1225.6, 622.6],
    ["TopMetal1", 1225.6, 698.2],
    ["TopMetal1", 1225.6, 773.8],
    ["TopMetal1", 1225.6, 849.4],
    ["TopMetal1", 1301.2, 17.8],
    ["TopMetal1", 1301.2, 93.4],
    ["TopMetal1", 1301.2, 169],
    ["TopMetal1", 1301.2, 244.6],
    ["TopMetal1", 1301.2, 320.2],
    ["TopMetal1", 1301.2, 395.8],
    ["TopMetal1", 1301.2, 471.4],
    ["TopMetal1", 1301.2, 547],
    ["TopMetal1", 1301.2, 622.6],
    ["TopMetal1", 1301.2, 698.2],
    ["TopMetal1", 1301.2, 773.8],
    ["TopMetal1", 1301.2, 849.4],
]
