# Supply feed points of the two-tap outline, releases 1.0 to 2.1

# R0 and MY give the same points in the partition's coordinates, as do MX and R180.
# MX gave the larger drop, so its instance u_path_a2 is judged.
# Feed points written by scripts/feed_points.py crossings build/dpd_top/6_final.def build/dpd_path/6_final.def --instance u_path_a2
[power]
sources.VDD = [
    ["TopMetal1", 53.8, 62.72],
    ["TopMetal1", 53.8, 138.32],
    ["TopMetal1", 53.8, 213.92],
    ["TopMetal1", 53.8, 289.52],
    ["TopMetal1", 53.8, 365.12],
    ["TopMetal1", 53.8, 440.72],
    ["TopMetal1", 53.8, 516.32],
    ["TopMetal1", 53.8, 591.92],
    ["TopMetal1", 53.8, 667.52],
    ["TopMetal1", 53.8, 743.12],
    ["TopMetal1", 129.4, 62.72],
    ["TopMetal1", 129.4, 138.32],
    ["TopMetal1", 129.4, 213.92],
    ["TopMetal1", 129.4, 289.52],
    ["TopMetal1", 129.4, 365.12],
    ["TopMetal1", 129.4, 440.72],
    ["TopMetal1", 129.4, 516.32],
    ["TopMetal1", 129.4, 591.92],
    ["TopMetal1", 129.4, 667.52],
    ["TopMetal1", 129.4, 743.12],
    ["TopMetal1", 205, 62.72],
    ["TopMetal1", 205, 138.32],
    ["TopMetal1", 205, 213.92],
    ["TopMetal1", 205, 289.52],
    ["TopMetal1", 205, 365.12],
    ["TopMetal1", 205, 440.72],
    ["TopMetal1", 205, 516.32],
    ["TopMetal1", 205, 591.92],
    ["TopMetal1", 205, 667.52],
    ["TopMetal1", 205, 743.12],
    ["TopMetal1", 280.6, 62.72],
    ["TopMetal1", 280.6, 138.32],
    ["TopMetal1", 280.6, 213.92],
    ["TopMetal1", 280.6, 289.52],
    ["TopMetal1", 280.6, 365.12],
    ["TopMetal1", 280.6, 440.72],
    ["TopMetal1", 280.6, 516.32],
    ["TopMetal1", 280.6, 591.92],
    ["TopMetal1", 280.6, 667.52],
    ["TopMetal1", 280.6, 743.12],
    ["TopMetal1", 356.2, 62.72],
    ["TopMetal1", 356.2, 138.32],
    ["TopMetal1", 356.2, 213.92],
    ["TopMetal1", 356.2, 289.52],
    ["TopMetal1", 356.2, 365.12],
    ["TopMetal1", 356.2, 440.72],
    ["TopMetal1", 356.2, 516.32],
    ["TopMetal1", 356.2, 591.92],
    ["TopMetal1", 356.2, 667.52],
    ["TopMetal1", 356.2, 743.12],
    ["TopMetal1", 431.8, 62.72],
    ["TopMetal1", 431.8, 138.32],
    ["TopMetal1", 431.8, 213.92],
    ["TopMetal1", 431.8, 289.52],
    ["TopMetal1", 431.8, 365.12],
    ["TopMetal1", 431.8, 440.72],
    ["TopMetal1", 431.8, 516.32],
    ["TopMetal1", 431.8, 591.92],
    ["TopMetal1", 431.8, 667.52],
    ["TopMetal1", 431.8, 743.12],
    ["TopMetal1", 507.4, 62.72],
    ["TopMetal1", 507.4, 138.32],
    ["TopMetal1", 507.4, 213.92],
    ["TopMetal1", 507.4, 289.52],
    ["TopMetal1", 507.4, 365.12],
    ["TopMetal1", 507.4, 440.72],
    ["TopMetal1", 507.4, 516.32],
    ["TopMetal1", 507.4, 591.92],
    ["TopMetal1", 507.4, 667.52],
    ["TopMetal1", 507.4, 743.12],
    ["TopMetal1", 583, 62.72],
    ["TopMetal1", 583, 138.32],
    ["TopMetal1", 583, 213.92],
    ["TopMetal1", 583, 289.52],
    ["TopMetal1", 583, 365.12],
    ["TopMetal1", 583, 440.72],
    ["TopMetal1", 583, 516.32],
    ["TopMetal1", 583, 591.92],
    ["TopMetal1", 583, 667.52],
    ["TopMetal1", 583, 743.12],
    ["TopMetal1", 658.6, 62.72],
    ["TopMetal1", 658.6, 138.32],
    ["TopMetal1", 658.6, 213.92],
    ["TopMetal1", 658.6, 289.52],
    ["TopMetal1", 658.6, 365.12],
    ["TopMetal1", 658.6, 440.72],
    ["TopMetal1", 658.6, 516.32],
    ["TopMetal1", 658.6, 591.92],
    ["TopMetal1", 658.6, 667.52],
    ["TopMetal1", 658.6, 743.12],
    ["TopMetal1", 734.2, 62.72],
    ["TopMetal1", 734.2, 138.32],
    ["TopMetal1", 734.2, 213.92],
    ["TopMetal1", 734.2, 289.52],
    ["TopMetal1", 734.2, 365.12],
    ["TopMetal1", 734.2, 440.72],
    ["TopMetal1", 734.2, 516.32],
    ["TopMetal1", 734.2, 591.92],
    ["TopMetal1", 734.2, 667.52],
    ["TopMetal1", 734.2, 743.12],
    ["TopMetal1", 809.8, 62.72],
    ["TopMetal1", 809.8, 138.32],
    ["TopMetal1", 809.8, 213.92],
    ["TopMetal1", 809.8, 289.52],
    ["TopMetal1", 809.8, 365.12],
    ["TopMetal1", 809.8, 440.72],
    ["TopMetal1", 809.8, 516.32],
    ["TopMetal1", 809.8, 591.92],
    ["TopMetal1", 809.8, 667.52],
    ["TopMetal1", 809.8, 743.12],
    ["TopMetal1", 885.4, 62.72],
    ["TopMetal1", 885.4, 138.32],
    ["TopMetal1", 885.4, 213.92],
    ["TopMetal1", 885.4, 289.52],
    ["TopMetal1", 885.4, 365.12],
    ["TopMetal1", 885.4, 440.72],
    ["TopMetal1", 885.4, 516.32],
    ["TopMetal1", 885.4, 591.92],
    ["TopMetal1", 885.4, 667.52],
    ["TopMetal1", 885.4, 743.12],
    ["TopMetal1", 961, 62.72],
    ["TopMetal1", 961, 138.32],
    ["TopMetal1", 961, 213.92],
    ["TopMetal1", 961, 289.52],
    ["TopMetal1", 961, 365.12],
    ["TopMetal1", 961, 440.72],
    ["TopMetal1", 961, 516.32],
    ["TopMetal1", 961, 591.92],
    ["TopMetal1", 961, 667.52],
    ["TopMetal1", 961, 743.12],
    ["TopMetal1", 1036.6, 62.72],
    ["TopMetal1", 1036.6, 138.32],
    ["TopMetal1", 1036.6, 213.92],
    ["TopMetal1", 1036.6, 289.52],
    ["TopMetal1", 1036.6, 365.12],
    ["TopMetal1", 1036.6, 440.72],
    ["TopMetal1", 1036.6, 516.32],
    ["TopMetal1", 1036.6, 591.92],
    ["TopMetal1", 1036.6, 667.52],
    ["TopMetal1", 1036.6, 743.12],
    ["TopMetal1", 1112.2, 62.72],
    ["TopMetal1", 1112.2, 138.32],
    ["TopMetal1", 1112.2, 213.92],
    ["TopMetal1", 1112.2, 289.52],
    ["TopMetal1", 1112.2, 365.12],
    ["TopMetal1", 1112.2, 440.72],
    ["TopMetal1", 1112.2, 516.32],
    ["TopMetal1", 1112.2, 591.92],
    ["TopMetal1", 1112.2, 667.52],
    ["TopMetal1", 1112.2, 743.12],
    ["TopMetal1", 1187.8, 62.72],
    ["TopMetal1", 1187.8, 138.32],
    ["TopMetal1", 1187.8, 213.92],
    ["TopMetal1", 1187.8, 289.52],
    ["TopMetal1", 1187.8, 365.12],
    ["TopMetal1", 1187.8, 440.72],
    ["TopMetal1", 1187.8, 516.32],
    ["TopMetal1", 1187.8, 591.92],
    ["TopMetal1", 1187.8, 667.52],
    ["TopMetal1", 1187.8, 743.12],
]
sources.VSS = [
    ["TopMetal1", 16, 70.72],
    ["TopMetal1", 16, 146.32],
    ["TopMetal1", 16, 221.92],
    ["TopMetal1", 16, 297.52],
    ["TopMetal1", 16, 373.12],
    ["TopMetal1", 16, 448.72],
    ["TopMetal1", 16, 524.32],
    ["TopMetal1", 16, 599.92],
    ["TopMetal1", 16, 675.52],
    ["TopMetal1", 16, 751.12],
    ["TopMetal1", 91.6, 70.72],
    ["TopMetal1", 91.6, 146.32],
    ["TopMetal1", 91.6, 221.92],
    ["TopMetal1", 91.6, 297.52],
    ["TopMetal1", 91.6, 373.12],
    ["TopMetal1", 91.6, 448.72],
    ["TopMetal1", 91.6, 524.32],
    ["TopMetal1", 91.6, 599.92],
    ["TopMetal1", 91.6, 675.52],
    ["TopMetal1", 91.6, 751.12],
    ["TopMetal1", 167.2, 70.72],
    ["TopMetal1", 167.2, 146.32],
    ["TopMetal1", 167.2, 221.92],
    ["TopMetal1", 167.2, 297.52],
    ["TopMetal1", 167.2, 373.12],
    ["TopMetal1", 167.2, 448.72],
    ["TopMetal1", 167.2, 524.32],
    ["TopMetal1", 167.2, 599.92],
    ["TopMetal1", 167.2, 675.52],
    ["TopMetal1", 167.2, 751.12],
    ["TopMetal1", 242.8, 70.72],
    ["TopMetal1", 242.8, 146.32],
    ["TopMetal1", 242.8, 221.92],
    ["TopMetal1", 242.8, 297.52],
    ["TopMetal1", 242.8, 373.12],
    ["TopMetal1", 242.8, 448.72],
    ["TopMetal1", 242.8, 524.32],
    ["TopMetal1", 242.8, 599.92],
    ["TopMetal1", 242.8, 675.52],
    ["TopMetal1", 242.8, 751.12],
    ["TopMetal1", 318.4, 70.72],
    ["TopMetal1", 318.4, 146.32],
    ["TopMetal1", 318.4, 221.92],
    ["TopMetal1", 318.4, 297.52],
    ["TopMetal1", 318.4, 373.12],
    ["TopMetal1", 318.4, 448.72],
    ["TopMetal1", 318.4, 524.32],
    ["TopMetal1", 318.4, 599.92],
    ["TopMetal1", 318.4, 675.52],
    ["TopMetal1", 318.4, 751.12],
    ["TopMetal1", 394, 70.72],
    ["TopMetal1", 394, 146.32],
    ["TopMetal1", 394, 221.92],
    ["TopMetal1", 394, 297.52],
    ["TopMetal1", 394, 373.12],
    ["TopMetal1", 394, 448.72],
    ["TopMetal1", 394, 524.32],
    ["TopMetal1", 394, 599.92],
    ["TopMetal1", 394, 675.52],
    ["TopMetal1", 394, 751.12],
    ["TopMetal1", 469.6, 70.72],
    ["TopMetal1", 469.6, 146.32],
    ["TopMetal1", 469.6, 221.92],
    ["TopMetal1", 469.6, 297.52],
    ["TopMetal1", 469.6, 373.12],
    ["TopMetal1", 469.6, 448.72],
    ["TopMetal1", 469.6, 524.32],
    ["TopMetal1", 469.6, 599.92],
    ["TopMetal1", 469.6, 675.52],
    ["TopMetal1", 469.6, 751.12],
    ["TopMetal1", 545.2, 70.72],
    ["TopMetal1", 545.2, 146.32],
    ["TopMetal1", 545.2, 221.92],
    ["TopMetal1", 545.2, 297.52],
    ["TopMetal1", 545.2, 373.12],
    ["TopMetal1", 545.2, 448.72],
    ["TopMetal1", 545.2, 524.32],
    ["TopMetal1", 545.2, 599.92],
    ["TopMetal1", 545.2, 675.52],
    ["TopMetal1", 545.2, 751.12],
    ["TopMetal1", 620.8, 70.72],
    ["TopMetal1", 620.8, 146.32],
    ["TopMetal1", 620.8, 221.92],
    ["TopMetal1", 620.8, 297.52],
    ["TopMetal1", 620.8, 373.12],
    ["TopMetal1", 620.8, 448.72],
    ["TopMetal1", 620.8, 524.32],
    ["TopMetal1", 620.8, 599.92],
    ["TopMetal1", 620.8, 675.52],
    ["TopMetal1", 620.8, 751.12],
    ["TopMetal1", 696.4, 70.72],
    ["TopMetal1", 696.4, 146.32],
    ["TopMetal1", 696.4, 221.92],
    ["TopMetal1", 696.4, 297.52],
    ["TopMetal1", 696.4, 373.12],
    ["TopMetal1", 696.4, 448.72],
    ["TopMetal1", 696.4, 524.32],
    ["TopMetal1", 696.4, 599.92],
    ["TopMetal1", 696.4, 675.52],
    ["TopMetal1", 696.4, 751.12],
    ["TopMetal1", 772, 70.72],
    ["TopMetal1", 772, 146.32],
    ["TopMetal1", 772, 221.92],
    ["TopMetal1", 772, 297.52],
    ["TopMetal1", 772, 373.12],
    ["TopMetal1", 772, 448.72],
    ["TopMetal1", 772, 524.32],
    ["TopMetal1", 772, 599.92],
    ["TopMetal1", 772, 675.52],
    ["TopMetal1", 772, 751.12],
    ["TopMetal1", 847.6, 70.72],
    ["TopMetal1", 847.6, 146.32],
    ["TopMetal1", 847.6, 221.92],
    ["TopMetal1", 847.6, 297.52],
    ["TopMetal1", 847.6, 373.12],
    ["TopMetal1", 847.6, 448.72],
    ["TopMetal1", 847.6, 524.32],
    ["TopMetal1", 847.6, 599.92],
    ["TopMetal1", 847.6, 675.52],
    ["TopMetal1", 847.6, 751.12],
    ["TopMetal1", 923.2, 70.72],
    ["TopMetal1", 923.2, 146.32],
    ["TopMetal1", 923.2, 221.92],
    ["TopMetal1", 923.2, 297.52],
    ["TopMetal1", 923.2, 373.12],
    ["TopMetal1", 923.2, 448.72],
    ["TopMetal1", 923.2, 524.32],
    ["TopMetal1", 923.2, 599.92],
    ["TopMetal1", 923.2, 675.52],
    ["TopMetal1", 923.2, 751.12],
    ["TopMetal1", 998.8, 70.72],
    ["TopMetal1", 998.8, 146.32],
    ["TopMetal1", 998.8, 221.92],
    ["TopMetal1", 998.8, 297.52],
    ["TopMetal1", 998.8, 373.12],
    ["TopMetal1", 998.8, 448.72],
    ["TopMetal1", 998.8, 524.32],
    ["TopMetal1", 998.8, 599.92],
    ["TopMetal1", 998.8, 675.52],
    ["TopMetal1", 998.8, 751.12],
    ["TopMetal1", 1074.4, 70.72],
    ["TopMetal1", 1074.4, 146.32],
    ["TopMetal1", 1074.4, 221.92],
    ["TopMetal1", 1074.4, 297.52],
    ["TopMetal1", 1074.4, 373.12],
    ["TopMetal1", 1074.4, 448.72],
    ["TopMetal1", 1074.4, 524.32],
    ["TopMetal1", 1074.4, 599.92],
    ["TopMetal1", 1074.4, 675.52],
    ["TopMetal1", 1074.4, 751.12],
    ["TopMetal1", 1150, 70.72],
    ["TopMetal1", 1150, 146.32],
    ["TopMetal1", 1150, 221.92],
    ["TopMetal1", 1150, 297.52],
    ["TopMetal1", 1150, 373.12],
    ["TopMetal1", 1150, 448.72],
    ["TopMetal1", 1150, 524.32],
    ["TopMetal1", 1150, 599.92],
    ["TopMetal1", 1150, 675.52],
    ["TopMetal1", 1150, 751.12],
    ["TopMetal1", 1225.6, 70.72],
    ["TopMetal1", 1225.6, 146.32],
    ["TopMetal1", 1225.6, 221.92],
    ["TopMetal1", 1225.6, 297.52],
    ["TopMetal1", 1225.6, 373.12],
    ["TopMetal1", 1225.6, 448.72],
    ["TopMetal1", 1225.6, 524.32],
    ["TopMetal1", 1225.6, 599.92],
    ["TopMetal1", 1225.6, 675.52],
    ["TopMetal1", 1225.6, 751.12],
]
