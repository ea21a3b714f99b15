include = "signoff/clenc_deep.limits.toml"
design = "design_deep.json"

[files]
synth = "build/flowdeep/results/clenc.v"
def = "build/flowdeep/results/final.def"
gds = "build/flowdeep/results/final_fill.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clenc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clenc_shift.sdc"]

# MACROS
# The FIFO's two 512x32 take the place of its 256x32, and the code counts
# keep theirs.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# DEPTH
# Held low, pk_ready back-pressures the input only once the FIFO holds its
# 512 words.
[[extra_bench]]
top = "clenc_depth_tb"
files = ["tests/clenc_depth_tb.sv"]
plusargs = ["+depth=512"]

[[goal]]
figure = "bench_words_held_at_backpressure"
min = 512

# OUTLINE
# The die at the RTL freeze of b1456a6: the base's width and 285 rows from
# the outline rule (Floorplan, section Deep-FIFO derivative).
[[goal]]
figure = "die_area_um2"
max = 3349000

# POWER
# The chip feeds the block where its TopMetal2 straps cross the block's
# TopMetal1 straps (Integration, section Supply): VDD at y = 50 + 200 k um and
# VSS at y = 150 + 200 k um, on every TopMetal1 strap of the net. make
# feed-points writes the lists from the routed layout.
[power]
sources.VDD = [
  ["TopMetal1", 60.08, 50.0], ["TopMetal1", 120.08, 50.0], ["TopMetal1", 180.08, 50.0], ["TopMetal1", 240.08, 50.0],
  ["TopMetal1", 300.08, 50.0], ["TopMetal1", 360.08, 50.0], ["TopMetal1", 420.08, 50.0], ["TopMetal1", 480.08, 50.0],
  ["TopMetal1", 540.08, 50.0], ["TopMetal1", 600.08, 50.0], ["TopMetal1", 660.08, 50.0], ["TopMetal1", 720.08, 50.0],
  ["TopMetal1", 780.08, 50.0], ["TopMetal1", 840.08, 50.0], ["TopMetal1", 900.08, 50.0], ["TopMetal1", 960.08, 50.0],
  ["TopMetal1", 1020.08, 50.0], ["TopMetal1", 1080.08, 50.0], ["TopMetal1", 1140.08, 50.0], ["TopMetal1", 1200.08, 50.0],
  ["TopMetal1", 1260.08, 50.0], ["TopMetal1", 1320.08, 50.0], ["TopMetal1", 1380.08, 50.0], ["TopMetal1", 1440.08, 50.0],
  ["TopMetal1", 1500.08, 50.0], ["TopMetal1", 1560.08, 50.0], ["TopMetal1", 1620.08, 50.0], ["TopMetal1", 1680.08, 50.0],
  ["TopMetal1", 1740.08, 50.0], ["TopMetal1", 1800.08, 50.0], ["TopMetal1", 1860.08, 50.0], ["TopMetal1", 1920.08, 50.0],
  ["TopMetal1", 1980.08, 50.0], ["TopMetal1", 2040.08, 50.0], ["TopMetal1", 2100.08, 50.0], ["TopMetal1", 2160.08, 50.0],
  ["TopMetal1", 2220.08, 50.0], ["TopMetal1", 2280.08, 50.0], ["TopMetal1", 2340.08, 50.0], ["TopMetal1", 2400.08, 50.0],
  ["TopMetal1", 2460.08, 50.0], ["TopMetal1", 2520.08, 50.0], ["TopMetal1", 2580.08, 50.0], ["TopMetal1", 2640.08, 50.0],
  ["TopMetal1", 2700.08, 50.0], ["TopMetal1", 2760.08, 50.0], ["TopMetal1", 2820.08, 50.0], ["TopMetal1", 2880.08, 50.0],
  ["TopMetal1", 2940.08, 50.0], ["TopMetal1", 3000.08, 50.0], ["TopMetal1", 60.08, 250.0], ["TopMetal1", 120.08, 250.0],
  ["TopMetal1", 180.08, 250.0], ["TopMetal1", 240.08, 250.0], ["TopMetal1", 300.08, 250.0], ["TopMetal1", 360.08, 250.0],
  ["TopMetal1", 420.08, 250.0], ["TopMetal1", 480.08, 250.0], ["TopMetal1", 540.08, 250.0], ["TopMetal1", 600.08, 250.0],
  ["TopMetal1", 660.08, 250.0], ["TopMetal1", 720.08, 250.0], ["TopMetal1", 780.08, 250.0], ["TopMetal1", 840.08, 250.0],
  ["TopMetal1", 900.08, 250.0], ["TopMetal1", 960.08, 250.0], ["TopMetal1", 1020.08, 250.0], ["TopMetal1", 1080.08, 250.0],
  ["TopMetal1", 1140.08, 250.0], ["TopMetal1", 1200.08, 250.0], ["TopMetal1", 1260.08, 250.0], ["TopMetal1", 1320.08, 250.0],
  ["TopMetal1", 1380.08, 250.0], ["TopMetal1", 1440.08, 250.0], ["TopMetal1", 1500.08, 250.0], ["TopMetal1", 1560.08, 250.0],
  ["TopMetal1", 1620.08, 250.0], ["TopMetal1", 1680.08, 250.0], ["TopMetal1", 1740.08, 250.0], ["TopMetal1", 1800.08, 250.0],
  ["TopMetal1", 1860.08, 250.0], ["TopMetal1", 1920.08, 250.0], ["TopMetal1", 1980.08, 250.0], ["TopMetal1", 2040.08, 250.0],
  ["TopMetal1", 2100.08, 250.0], ["TopMetal1", 2160.08, 250.0], ["TopMetal1", 2220.08, 250.0], ["TopMetal1", 2280.08, 250.0],
  ["TopMetal1", 2340.08, 250.0], ["TopMetal1", 2400.08, 250.0], ["TopMetal1", 2460.08, 250.0], ["TopMetal1", 2520.08, 250.0],
  ["TopMetal1", 2580.08, 250.0], ["TopMetal1", 2640.08, 250.0], ["TopMetal1", 2700.08, 250.0], ["TopMetal1", 2760.08, 250.0],
  ["TopMetal1", 2820.08, 250.0], ["TopMetal1", 2880.08, 250.0], ["TopMetal1", 2940.08, 250.0], ["TopMetal1", 3000.08, 250.0],
  ["TopMetal1", 60.08, 450.0], ["TopMetal1", 120.08, 450.0], ["TopMetal1", 180.08, 450.0], ["TopMetal1", 240.08, 450.0],
  ["TopMetal1", 300.08, 450.0], ["TopMetal1", 360.08, 450.0], ["TopMetal1", 420.08, 450.0], ["TopMetal1", 480.08, 450.0],
  ["TopMetal1", 540.08, 450.0], ["TopMetal1", 600.08, 450.0], ["TopMetal1", 660.08, 450.0], ["TopMetal1", 720.08, 450.0],
  ["TopMetal1", 780.08, 450.0], ["TopMetal1", 840.08, 450.0], ["TopMetal1", 900.08, 450.0], ["TopMetal1", 960.08, 450.0],
  ["TopMetal1", 1020.08, 450.0], ["TopMetal1", 1080.08, 450.0], ["TopMetal1", 1140.08, 450.0], ["TopMetal1", 1200.08, 450.0],
  ["TopMetal1", 1260.08, 450.0], ["TopMetal1", 1320.08, 450.0], ["TopMetal1", 1380.08, 450.0], ["TopMetal1", 1440.08, 450.0],
  ["TopMetal1", 1500.08, 450.0], ["TopMetal1", 1560.08, 450.0], ["TopMetal1", 1620.08, 450.0], ["TopMetal1", 1680.08, 450.0],
  ["TopMetal1", 1740.08, 450.0], ["TopMetal1", 1800.08, 450.0], ["TopMetal1", 1860.08, 450.0], ["TopMetal1", 1920.08, 450.0],
  ["TopMetal1", 1980.08, 450.0], ["TopMetal1", 2040.08, 450.0], ["TopMetal1", 2100.08, 450.0], ["TopMetal1", 2160.08, 450.0],
  ["TopMetal1", 2220.08, 450.0], ["TopMetal1", 2280.08, 450.0], ["TopMetal1", 2340.08, 450.0], ["TopMetal1", 2400.08, 450.0],
  ["TopMetal1", 2460.08, 450.0], ["TopMetal1", 2520.08, 450.0], ["TopMetal1", 2580.08, 450.0], ["TopMetal1", 2640.08, 450.0],
  ["TopMetal1", 2700.08, 450.0], ["TopMetal1", 2760.08, 450.0], ["TopMetal1", 2820.08, 450.0], ["TopMetal1", 2880.08, 450.0],
  ["TopMetal1", 2940.08, 450.0], ["TopMetal1", 3000.08, 450.0], ["TopMetal1", 60.08, 650.0], ["TopMetal1", 120.08, 650.0],
  ["TopMetal1", 180.08, 650.0], ["TopMetal1", 240.08, 650.0], ["TopMetal1", 300.08, 650.0], ["TopMetal1", 360.08, 650.0],
  ["TopMetal1", 420.08, 650.0], ["TopMetal1", 480.08, 650.0], ["TopMetal1", 540.08, 650.0], ["TopMetal1", 600.08, 650.0],
  ["TopMetal1", 660.08, 650.0], ["TopMetal1", 720.08, 650.0], ["TopMetal1", 780.08, 650.0], ["TopMetal1", 840.08, 650.0],
  ["TopMetal1", 900.08, 650.0], ["TopMetal1", 960.08, 650.0], ["TopMetal1", 1020.08, 650.0], ["TopMetal1", 1080.08, 650.0],
  ["TopMetal1", 1140.08, 650.0], ["TopMetal1", 1200.08, 650.0], ["TopMetal1", 1260.08, 650.0], ["TopMetal1", 1320.08, 650.0],
  ["TopMetal1", 1380.08, 650.0], ["TopMetal1", 1440.08, 650.0], ["TopMetal1", 1500.08, 650.0], ["TopMetal1", 1560.08, 650.0],
  ["TopMetal1", 1620.08, 650.0], ["TopMetal1", 1680.08, 650.0], ["TopMetal1", 1740.08, 650.0], ["TopMetal1", 1800.08, 650.0],
  ["TopMetal1", 1860.08, 650.0], ["TopMetal1", 1920.08, 650.0], ["TopMetal1", 1980.08, 650.0], ["TopMetal1", 2040.08, 650.0],
  ["TopMetal1", 2100.08, 650.0], ["TopMetal1", 2160.08, 650.0], ["TopMetal1", 2220.08, 650.0], ["TopMetal1", 2280.08, 650.0],
  ["TopMetal1", 2340.08, 650.0], ["TopMetal1", 2400.08, 650.0], ["TopMetal1", 2460.08, 650.0], ["TopMetal1", 2520.08, 650.0],
  ["TopMetal1", 2580.08, 650.0], ["TopMetal1", 2640.08, 650.0], ["TopMetal1", 2700.08, 650.0], ["TopMetal1", 2760.08, 650.0],
  ["TopMetal1", 2820.08, 650.0], ["TopMetal1", 2880.08, 650.0], ["TopMetal1", 2940.08, 650.0], ["TopMetal1", 3000.08, 650.0],
  ["TopMetal1", 60.08, 850.0], ["TopMetal1", 120.08, 850.0], ["TopMetal1", 180.08, 850.0], ["TopMetal1", 240.08, 850.0],
  ["TopMetal1", 300.08, 850.0], ["TopMetal1", 360.08, 850.0], ["TopMetal1", 420.08, 850.0], ["TopMetal1", 480.08, 850.0],
  ["TopMetal1", 540.08, 850.0], ["TopMetal1", 600.08, 850.0], ["TopMetal1", 660.08, 850.0], ["TopMetal1", 720.08, 850.0],
  ["TopMetal1", 780.08, 850.0], ["TopMetal1", 840.08, 850.0], ["TopMetal1", 900.08, 850.0], ["TopMetal1", 960.08, 850.0],
  ["TopMetal1", 1020.08, 850.0], ["TopMetal1", 1080.08, 850.0], ["TopMetal1", 1140.08, 850.0], ["TopMetal1", 1200.08, 850.0],
  ["TopMetal1", 1260.08, 850.0], ["TopMetal1", 1320.08, 850.0], ["TopMetal1", 1380.08, 850.0], ["TopMetal1", 1440.08, 850.0],
  ["TopMetal1", 1500.08, 850.0], ["TopMetal1", 1560.08, 850.0], ["TopMetal1", 1620.08, 850.0], ["TopMetal1", 1680.08, 850.0],
  ["TopMetal1", 1740.08, 850.0], ["TopMetal1", 1800.08, 850.0], ["TopMetal1", 1860.08, 850.0], ["TopMetal1", 1920.08, 850.0],
  ["TopMetal1", 1980.08, 850.0], ["TopMetal1", 2040.08, 850.0], ["TopMetal1", 2100.08, 850.0], ["TopMetal1", 2160.08, 850.0],
  ["TopMetal1", 2220.08, 850.0], ["TopMetal1", 2280.08, 850.0], ["TopMetal1", 2340.08, 850.0], ["TopMetal1", 2400.08, 850.0],
  ["TopMetal1", 2460.08, 850.0], ["TopMetal1", 2520.08, 850.0], ["TopMetal1", 2580.08, 850.0], ["TopMetal1", 2640.08, 850.0],
  ["TopMetal1", 2700.08, 850.0], ["TopMetal1", 2760.08, 850.0], ["TopMetal1", 2820.08, 850.0], ["TopMetal1", 2880.08, 850.0],
  ["TopMetal1", 2940.08, 850.0], ["TopMetal1", 3000.08, 850.0], ["TopMetal1", 60.08, 1050.0], ["TopMetal1", 120.08, 1050.0],
  ["TopMetal1", 180.08, 1050.0], ["TopMetal1", 240.08, 1050.0], ["TopMetal1", 300.08, 1050.0], ["TopMetal1", 360.08, 1050.0],
  ["TopMetal1", 420.08, 1050.0], ["TopMetal1", 480.08, 1050.0], ["TopMetal1", 540.08, 1050.0], ["TopMetal1", 600.08, 1050.0],
  ["TopMetal1", 660.08, 1050.0], ["TopMetal1", 720.08, 1050.0], ["TopMetal1", 780.08, 1050.0], ["TopMetal1", 840.08, 1050.0],
  ["TopMetal1", 900.08, 1050.0], ["TopMetal1", 960.08, 1050.0], ["TopMetal1", 1020.08, 1050.0], ["TopMetal1", 1080.08, 1050.0],
  ["TopMetal1", 1140.08, 1050.0], ["TopMetal1", 1200.08, 1050.0], ["TopMetal1", 1260.08, 1050.0], ["TopMetal1", 1320.08, 1050.0],
  ["TopMetal1", 1380.08, 1050.0], ["TopMetal1", 1440.08, 1050.0], ["TopMetal1", 1500.08, 1050.0], ["TopMetal1", 1560.08, 1050.0],
  ["TopMetal1", 1620.08, 1050.0], ["TopMetal1", 1680.08, 1050.0], ["TopMetal1", 1740.08, 1050.0], ["TopMetal1", 1800.08, 1050.0],
  ["TopMetal1", 1860.08, 1050.0], ["TopMetal1", 1920.08, 1050.0], ["TopMetal1", 1980.08, 1050.0], ["TopMetal1", 2040.08, 1050.0],
  ["TopMetal1", 2100.08, 1050.0], ["TopMetal1", 2160.08, 1050.0], ["TopMetal1", 2220.08, 1050.0], ["TopMetal1", 2280.08, 1050.0],
  ["TopMetal1", 2340.08, 1050.0], ["TopMetal1", 2400.08, 1050.0], ["TopMetal1", 2460.08, 1050.0], ["TopMetal1", 2520.08, 1050.0],
  ["TopMetal1", 2580.08, 1050.0], ["TopMetal1", 2640.08, 1050.0], ["TopMetal1", 2700.08, 1050.0], ["TopMetal1", 2760.08, 1050.0],
  ["TopMetal1", 2820.08, 1050.0], ["TopMetal1", 2880.08, 1050.0], ["TopMetal1", 2940.08, 1050.0], ["TopMetal1", 3000.08, 1050.0],
]
sources.VSS = [
  ["TopMetal1", 30.08, 150.0], ["TopMetal1", 90.08, 150.0], ["TopMetal1", 150.08, 150.0], ["TopMetal1", 210.08, 150.0],
  ["TopMetal1", 270.08, 150.0], ["TopMetal1", 330.08, 150.0], ["TopMetal1", 390.08, 150.0], ["TopMetal1", 450.08, 150.0],
  ["TopMetal1", 510.08, 150.0], ["TopMetal1", 570.08, 150.0], ["TopMetal1", 630.08, 150.0], ["TopMetal1", 690.08, 150.0],
  ["TopMetal1", 750.08, 150.0], ["TopMetal1", 810.08, 150.0], ["TopMetal1", 870.08, 150.0], ["TopMetal1", 930.08, 150.0],
  ["TopMetal1", 990.08, 150.0], ["TopMetal1", 1050.08, 150.0], ["TopMetal1", 1110.08, 150.0], ["TopMetal1", 1170.08, 150.0],
  ["TopMetal1", 1230.08, 150.0], ["TopMetal1", 1290.08, 150.0], ["TopMetal1", 1350.08, 150.0], ["TopMetal1", 1410.08, 150.0],
  ["TopMetal1", 1470.08, 150.0], ["TopMetal1", 1530.08, 150.0], ["TopMetal1", 1590.08, 150.0], ["TopMetal1", 1650.08, 150.0],
  ["TopMetal1", 1710.08, 150.0], ["TopMetal1", 1770.08, 150.0], ["TopMetal1", 1830.08, 150.0], ["TopMetal1", 1890.08, 150.0],
  ["TopMetal1", 1950.08, 150.0], ["TopMetal1", 2010.08, 150.0], ["TopMetal1", 2070.08, 150.0], ["TopMetal1", 2130.08, 150.0],
  ["TopMetal1", 2190.08, 150.0], ["TopMetal1", 2250.08, 150.0], ["TopMetal1", 2310.08, 150.0], ["TopMetal1", 2370.08, 150.0],
  ["TopMetal1", 2430.08, 150.0], ["TopMetal1", 2490.08, 150.0], ["TopMetal1", 2550.08, 150.0], ["TopMetal1", 2610.08, 150.0],
  ["TopMetal1", 2670.08, 150.0], ["TopMetal1", 2730.08, 150.0], ["TopMetal1", 2790.08, 150.0], ["TopMetal1", 2850.08, 150.0],
  ["TopMetal1", 2910.08, 150.0], ["TopMetal1", 2970.08, 150.0], ["TopMetal1", 3030.08, 150.0], ["TopMetal1", 30.08, 350.0],
  ["TopMetal1", 90.08, 350.0], ["TopMetal1", 150.08, 350.0], ["TopMetal1", 210.08, 350.0], ["TopMetal1", 270.08, 350.0],
  ["TopMetal1", 330.08, 350.0], ["TopMetal1", 390.08, 350.0], ["TopMetal1", 450.08, 350.0], ["TopMetal1", 510.08, 350.0],
  ["TopMetal1", 570.08, 350.0], ["TopMetal1", 630.08, 350.0], ["TopMetal1", 690.08, 350.0], ["TopMetal1", 750.08, 350.0],
  ["TopMetal1", 810.08, 350.0], ["TopMetal1", 870.08, 350.0], ["TopMetal1", 930.08, 350.0], ["TopMetal1", 990.08, 350.0],
  ["TopMetal1", 1050.08, 350.0], ["TopMetal1", 1110.08, 350.0], ["TopMetal1", 1170.08, 350.0], ["TopMetal1", 1230.08, 350.0],
  ["TopMetal1", 1290.08, 350.0], ["TopMetal1", 1350.08, 350.0], ["TopMetal1", 1410.08, 350.0], ["TopMetal1", 1470.08, 350.0],
  ["TopMetal1", 1530.08, 350.0], ["TopMetal1", 1590.08, 350.0], ["TopMetal1", 1650.08, 350.0], ["TopMetal1", 1710.08, 350.0],
  ["TopMetal1", 1770.08, 350.0], ["TopMetal1", 1830.08, 350.0], ["TopMetal1", 1890.08, 350.0], ["TopMetal1", 1950.08, 350.0],
  ["TopMetal1", 2010.08, 350.0], ["TopMetal1", 2070.08, 350.0], ["TopMetal1", 2130.08, 350.0], ["TopMetal1", 2190.08, 350.0],
  ["TopMetal1", 2250.08, 350.0], ["TopMetal1", 2310.08, 350.0], ["TopMetal1", 2370.08, 350.0], ["TopMetal1", 2430.08, 350.0],
  ["TopMetal1", 2490.08, 350.0], ["TopMetal1", 2550.08, 350.0], ["TopMetal1", 2610.08, 350.0], ["TopMetal1", 2670.08, 350.0],
  ["TopMetal1", 2730.08, 350.0], ["TopMetal1", 2790.08, 350.0], ["TopMetal1", 2850.08, 350.0], ["TopMetal1", 2910.08, 350.0],
  ["TopMetal1", 2970.08, 350.0], ["TopMetal1", 3030.08, 350.0], ["TopMetal1", 30.08, 550.0], ["TopMetal1", 90.08, 550.0],
  ["TopMetal1", 150.08, 550.0], ["TopMetal1", 210.08, 550.0], ["TopMetal1", 270.08, 550.0], ["TopMetal1", 330.08, 550.0],
  ["TopMetal1", 390.08, 550.0], ["TopMetal1", 450.08, 550.0], ["TopMetal1", 510.08, 550.0], ["TopMetal1", 570.08, 550.0],
  ["TopMetal1", 630.08, 550.0], ["TopMetal1", 690.08, 550.0], ["TopMetal1", 750.08, 550.0], ["TopMetal1", 810.08, 550.0],
  ["TopMetal1", 870.08, 550.0], ["TopMetal1", 930.08, 550.0], ["TopMetal1", 990.08, 550.0], ["TopMetal1", 1050.08, 550.0],
  ["TopMetal1", 1110.08, 550.0], ["TopMetal1", 1170.08, 550.0], ["TopMetal1", 1230.08, 550.0], ["TopMetal1", 1290.08, 550.0],
  ["TopMetal1", 1350.08, 550.0], ["TopMetal1", 1410.08, 550.0], ["TopMetal1", 1470.08, 550.0], ["TopMetal1", 1530.08, 550.0],
  ["TopMetal1", 1590.08, 550.0], ["TopMetal1", 1650.08, 550.0], ["TopMetal1", 1710.08, 550.0], ["TopMetal1", 1770.08, 550.0],
  ["TopMetal1", 1830.08, 550.0], ["TopMetal1", 1890.08, 550.0], ["TopMetal1", 1950.08, 550.0], ["TopMetal1", 2010.08, 550.0],
  ["TopMetal1", 2070.08, 550.0], ["TopMetal1", 2130.08, 550.0], ["TopMetal1", 2190.08, 550.0], ["TopMetal1", 2250.08, 550.0],
  ["TopMetal1", 2310.08, 550.0], ["TopMetal1", 2370.08, 550.0], ["TopMetal1", 2430.08, 550.0], ["TopMetal1", 2490.08, 550.0],
  ["TopMetal1", 2550.08, 550.0], ["TopMetal1", 2610.08, 550.0], ["TopMetal1", 2670.08, 550.0], ["TopMetal1", 2730.08, 550.0],
  ["TopMetal1", 2790.08, 550.0], ["TopMetal1", 2850.08, 550.0], ["TopMetal1", 2910.08, 550.0], ["TopMetal1", 2970.08, 550.0],
  ["TopMetal1", 3030.08, 550.0], ["TopMetal1", 30.08, 750.0], ["TopMetal1", 90.08, 750.0], ["TopMetal1", 150.08, 750.0],
  ["TopMetal1", 210.08, 750.0], ["TopMetal1", 270.08, 750.0], ["TopMetal1", 330.08, 750.0], ["TopMetal1", 390.08, 750.0],
  ["TopMetal1", 450.08, 750.0], ["TopMetal1", 510.08, 750.0], ["TopMetal1", 570.08, 750.0], ["TopMetal1", 630.08, 750.0],
  ["TopMetal1", 690.08, 750.0], ["TopMetal1", 750.08, 750.0], ["TopMetal1", 810.08, 750.0], ["TopMetal1", 870.08, 750.0],
  ["TopMetal1", 930.08, 750.0], ["TopMetal1", 990.08, 750.0], ["TopMetal1", 1050.08, 750.0], ["TopMetal1", 1110.08, 750.0],
  ["TopMetal1", 1170.08, 750.0], ["TopMetal1", 1230.08, 750.0], ["TopMetal1", 1290.08, 750.0], ["TopMetal1", 1350.08, 750.0],
  ["TopMetal1", 1410.08, 750.0], ["TopMetal1", 1470.08, 750.0], ["TopMetal1", 1530.08, 750.0], ["TopMetal1", 1590.08, 750.0],
  ["TopMetal1", 1650.08, 750.0], ["TopMetal1", 1710.08, 750.0], ["TopMetal1", 1770.08, 750.0], ["TopMetal1", 1830.08, 750.0],
  ["TopMetal1", 1890.08, 750.0], ["TopMetal1", 1950.08, 750.0], ["TopMetal1", 2010.08, 750.0], ["TopMetal1", 2070.08, 750.0],
  ["TopMetal1", 2130.08, 750.0], ["TopMetal1", 2190.08, 750.0], ["TopMetal1", 2250.08, 750.0], ["TopMetal1", 2310.08, 750.0],
  ["TopMetal1", 2370.08, 750.0], ["TopMetal1", 2430.08, 750.0], ["TopMetal1", 2490.08, 750.0], ["TopMetal1", 2550.08, 750.0],
  ["TopMetal1", 2610.08, 750.0], ["TopMetal1", 2670.08, 750.0], ["TopMetal1", 2730.08, 750.0], ["TopMetal1", 2790.08, 750.0],
  ["TopMetal1", 2850.08, 750.0], ["TopMetal1", 2910.08, 750.0], ["TopMetal1", 2970.08, 750.0], ["TopMetal1", 3030.08, 750.0],
  ["TopMetal1", 30.08, 950.0], ["TopMetal1", 90.08, 950.0], ["TopMetal1", 150.08, 950.0], ["TopMetal1", 210.08, 950.0],
  ["TopMetal1", 270.08, 950.0], ["TopMetal1", 330.08, 950.0], ["TopMetal1", 390.08, 950.0], ["TopMetal1", 450.08, 950.0],
  ["TopMetal1", 510.08, 950.0], ["TopMetal1", 570.08, 950.0], ["TopMetal1", 630.08, 950.0], ["TopMetal1", 690.08, 950.0],
  ["TopMetal1", 750.08, 950.0], ["TopMetal1", 810.08, 950.0], ["TopMetal1", 870.08, 950.0], ["TopMetal1", 930.08, 950.0],
  ["TopMetal1", 990.08, 950.0], ["TopMetal1", 1050.08, 950.0], ["TopMetal1", 1110.08, 950.0], ["TopMetal1", 1170.08, 950.0],
  ["TopMetal1", 1230.08, 950.0], ["TopMetal1", 1290.08, 950.0], ["TopMetal1", 1350.08, 950.0], ["TopMetal1", 1410.08, 950.0],
  ["TopMetal1", 1470.08, 950.0], ["TopMetal1", 1530.08, 950.0], ["TopMetal1", 1590.08, 950.0], ["TopMetal1", 1650.08, 950.0],
  ["TopMetal1", 1710.08, 950.0], ["TopMetal1", 1770.08, 950.0], ["TopMetal1", 1830.08, 950.0], ["TopMetal1", 1890.08, 950.0],
  ["TopMetal1", 1950.08, 950.0], ["TopMetal1", 2010.08, 950.0], ["TopMetal1", 2070.08, 950.0], ["TopMetal1", 2130.08, 950.0],
  ["TopMetal1", 2190.08, 950.0], ["TopMetal1", 2250.08, 950.0], ["TopMetal1", 2310.08, 950.0], ["TopMetal1", 2370.08, 950.0],
  ["TopMetal1", 2430.08, 950.0], ["TopMetal1", 2490.08, 950.0], ["TopMetal1", 2550.08, 950.0], ["TopMetal1", 2610.08, 950.0],
  ["TopMetal1", 2670.08, 950.0], ["TopMetal1", 2730.08, 950.0], ["TopMetal1", 2790.08, 950.0], ["TopMetal1", 2850.08, 950.0],
  ["TopMetal1", 2910.08, 950.0], ["TopMetal1", 2970.08, 950.0], ["TopMetal1", 3030.08, 950.0],
]

# DECKS
# The extra rules run on one core for hours on this die, so they are left
# out here, as at a release of over 10,000 cells, and make drc-extra runs
# them to the end on their own. The density rules read the filled GDS.
[decks]
extra_rules = false
density = true
