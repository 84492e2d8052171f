# Drop analysis feed points, written by scripts/gen_bumps.py from the final DEF
[power]
sources.VDD = [["M9", 19.230, 25.000], ["M9", 19.230, 75.000], ["M9", 19.230, 125.000], ["M9", 19.230, 175.000], ["M9", 69.230, 25.000], ["M9", 69.230, 75.000], ["M9", 69.230, 125.000], ["M9", 69.230, 175.000], ["M9", 119.230, 25.000], ["M9", 119.230, 75.000], ["M9", 119.230, 125.000], ["M9", 119.230, 175.000], ["M9", 169.230, 25.000], ["M9", 169.230, 75.000], ["M9", 169.230, 125.000], ["M9", 169.230, 175.000], ["M9", 219.230, 25.000], ["M9", 219.230, 75.000], ["M9", 269.230, 25.000], ["M9", 269.230, 75.000], ["M9", 319.230, 25.000], ["M9", 319.230, 75.000]]
sources.VSS = [["M9", 6.730, 50.000], ["M9", 6.730, 100.000], ["M9", 6.730, 150.000], ["M9", 6.730, 200.000], ["M9", 56.730, 50.000], ["M9", 56.730, 100.000], ["M9", 56.730, 150.000], ["M9", 56.730, 200.000], ["M9", 106.730, 50.000], ["M9", 106.730, 100.000], ["M9", 106.730, 150.000], ["M9", 106.730, 200.000], ["M9", 156.730, 50.000], ["M9", 156.730, 100.000], ["M9", 156.730, 150.000], ["M9", 156.730, 200.000], ["M9", 206.730, 50.000], ["M9", 206.730, 100.000], ["M9", 256.730, 50.000], ["M9", 256.730, 100.000], ["M9", 306.730, 50.000], ["M9", 306.730, 100.000]]
