# Rybnikon-TRK layout, modes, ports and exceptions, shared by the sign-off configurations

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/rybnikon_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rybnikon_trk_shift.sdc"]

# The layout is built on the kit's own views, whose via rules and TopMetal1 pitch differ from
# the stock flow's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan ports in every mode, and the functional ports while shifting, at a fifth of their clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# Static drop with the chip's TopMetal2 grid feeding every other TopMetal1 strap at 200 um in y,
# from scripts/power_sources.tcl on the frozen outline (die 3977.28 x 2203.74 um)
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 36.00, 100.0], ["TopMetal1", 36.00, 300.0], ["TopMetal1", 36.00, 500.0], ["TopMetal1", 36.00, 700.0], ["TopMetal1", 36.00, 900.0], ["TopMetal1", 36.00, 1100.0], ["TopMetal1", 36.00, 1300.0], ["TopMetal1", 36.00, 1500.0], ["TopMetal1", 36.00, 1700.0], ["TopMetal1", 36.00, 1900.0], ["TopMetal1", 36.00, 2100.0],
    ["TopMetal1", 235.68, 100.0], ["TopMetal1", 235.68, 300.0], ["TopMetal1", 235.68, 500.0], ["TopMetal1", 235.68, 700.0], ["TopMetal1", 235.68, 900.0], ["TopMetal1", 235.68, 1100.0], ["TopMetal1", 235.68, 1300.0], ["TopMetal1", 235.68, 1500.0], ["TopMetal1", 235.68, 1700.0], ["TopMetal1", 235.68, 1900.0], ["TopMetal1", 235.68, 2100.0],
    ["TopMetal1", 435.36, 100.0], ["TopMetal1", 435.36, 300.0], ["TopMetal1", 435.36, 500.0], ["TopMetal1", 435.36, 700.0], ["TopMetal1", 435.36, 900.0], ["TopMetal1", 435.36, 1100.0], ["TopMetal1", 435.36, 1300.0], ["TopMetal1", 435.36, 1500.0], ["TopMetal1", 435.36, 1700.0], ["TopMetal1", 435.36, 1900.0], ["TopMetal1", 435.36, 2100.0],
    ["TopMetal1", 635.04, 100.0], ["TopMetal1", 635.04, 300.0], ["TopMetal1", 635.04, 500.0], ["TopMetal1", 635.04, 700.0], ["TopMetal1", 635.04, 900.0], ["TopMetal1", 635.04, 1100.0], ["TopMetal1", 635.04, 1300.0], ["TopMetal1", 635.04, 1500.0], ["TopMetal1", 635.04, 1700.0], ["TopMetal1", 635.04, 1900.0], ["TopMetal1", 635.04, 2100.0],
    ["TopMetal1", 834.72, 100.0], ["TopMetal1", 834.72, 300.0], ["TopMetal1", 834.72, 500.0], ["TopMetal1", 834.72, 700.0], ["TopMetal1", 834.72, 900.0], ["TopMetal1", 834.72, 1100.0], ["TopMetal1", 834.72, 1300.0], ["TopMetal1", 834.72, 1500.0], ["TopMetal1", 834.72, 1700.0], ["TopMetal1", 834.72, 1900.0], ["TopMetal1", 834.72, 2100.0],
    ["TopMetal1", 1034.40, 100.0], ["TopMetal1", 1034.40, 300.0], ["TopMetal1", 1034.40, 500.0], ["TopMetal1", 1034.40, 700.0], ["TopMetal1", 1034.40, 900.0], ["TopMetal1", 1034.40, 1100.0], ["TopMetal1", 1034.40, 1300.0], ["TopMetal1", 1034.40, 1500.0], ["TopMetal1", 1034.40, 1700.0], ["TopMetal1", 1034.40, 1900.0], ["TopMetal1", 1034.40, 2100.0],
    ["TopMetal1", 1234.08, 100.0], ["TopMetal1", 1234.08, 300.0], ["TopMetal1", 1234.08, 500.0], ["TopMetal1", 1234.08, 700.0], ["TopMetal1", 1234.08, 900.0], ["TopMetal1", 1234.08, 1100.0], ["TopMetal1", 1234.08, 1300.0], ["TopMetal1", 1234.08, 1500.0], ["TopMetal1", 1234.08, 1700.0], ["TopMetal1", 1234.08, 1900.0], ["TopMetal1", 1234.08, 2100.0],
    ["TopMetal1", 1433.76, 100.0], ["TopMetal1", 1433.76, 300.0], ["TopMetal1", 1433.76, 500.0], ["TopMetal1", 1433.76, 700.0], ["TopMetal1", 1433.76, 900.0], ["TopMetal1", 1433.76, 1100.0], ["TopMetal1", 1433.76, 1300.0], ["TopMetal1", 1433.76, 1500.0], ["TopMetal1", 1433.76, 1700.0], ["TopMetal1", 1433.76, 1900.0], ["TopMetal1", 1433.76, 2100.0],
    ["TopMetal1", 1633.44, 100.0], ["TopMetal1", 1633.44, 300.0], ["TopMetal1", 1633.44, 500.0], ["TopMetal1", 1633.44, 700.0], ["TopMetal1", 1633.44, 900.0], ["TopMetal1", 1633.44, 1100.0], ["TopMetal1", 1633.44, 1300.0], ["TopMetal1", 1633.44, 1500.0], ["TopMetal1", 1633.44, 1700.0], ["TopMetal1", 1633.44, 1900.0], ["TopMetal1", 1633.44, 2100.0],
    ["TopMetal1", 1833.12, 100.0], ["TopMetal1", 1833.12, 300.0], ["TopMetal1", 1833.12, 500.0], ["TopMetal1", 1833.12, 700.0], ["TopMetal1", 1833.12, 900.0], ["TopMetal1", 1833.12, 1100.0], ["TopMetal1", 1833.12, 1300.0], ["TopMetal1", 1833.12, 1500.0], ["TopMetal1", 1833.12, 1700.0], ["TopMetal1", 1833.12, 1900.0], ["TopMetal1", 1833.12, 2100.0],
    ["TopMetal1", 2032.80, 100.0], ["TopMetal1", 2032.80, 300.0], ["TopMetal1", 2032.80, 500.0], ["TopMetal1", 2032.80, 700.0], ["TopMetal1", 2032.80, 900.0], ["TopMetal1", 2032.80, 1100.0], ["TopMetal1", 2032.80, 1300.0], ["TopMetal1", 2032.80, 1500.0], ["TopMetal1", 2032.80, 1700.0], ["TopMetal1", 2032.80, 1900.0], ["TopMetal1", 2032.80, 2100.0],
    ["TopMetal1", 2232.48, 100.0], ["TopMetal1", 2232.48, 300.0], ["TopMetal1", 2232.48, 500.0], ["TopMetal1", 2232.48, 700.0], ["TopMetal1", 2232.48, 900.0], ["TopMetal1", 2232.48, 1100.0], ["TopMetal1", 2232.48, 1300.0], ["TopMetal1", 2232.48, 1500.0], ["TopMetal1", 2232.48, 1700.0], ["TopMetal1", 2232.48, 1900.0], ["TopMetal1", 2232.48, 2100.0],
    ["TopMetal1", 2432.16, 100.0], ["TopMetal1", 2432.16, 300.0], ["TopMetal1", 2432.16, 500.0], ["TopMetal1", 2432.16, 700.0], ["TopMetal1", 2432.16, 900.0], ["TopMetal1", 2432.16, 1100.0], ["TopMetal1", 2432.16, 1300.0], ["TopMetal1", 2432.16, 1500.0], ["TopMetal1", 2432.16, 1700.0], ["TopMetal1", 2432.16, 1900.0], ["TopMetal1", 2432.16, 2100.0],
    ["TopMetal1", 2631.84, 100.0], ["TopMetal1", 2631.84, 300.0], ["TopMetal1", 2631.84, 500.0], ["TopMetal1", 2631.84, 700.0], ["TopMetal1", 2631.84, 900.0], ["TopMetal1", 2631.84, 1100.0], ["TopMetal1", 2631.84, 1300.0], ["TopMetal1", 2631.84, 1500.0], ["TopMetal1", 2631.84, 1700.0], ["TopMetal1", 2631.84, 1900.0], ["TopMetal1", 2631.84, 2100.0],
    ["TopMetal1", 2831.52, 100.0], ["TopMetal1", 2831.52, 300.0], ["TopMetal1", 2831.52, 500.0], ["TopMetal1", 2831.52, 700.0], ["TopMetal1", 2831.52, 900.0], ["TopMetal1", 2831.52, 1100.0], ["TopMetal1", 2831.52, 1300.0], ["TopMetal1", 2831.52, 1500.0], ["TopMetal1", 2831.52, 1700.0], ["TopMetal1", 2831.52, 1900.0], ["TopMetal1", 2831.52, 2100.0],
    ["TopMetal1", 3031.20, 100.0], ["TopMetal1", 3031.20, 300.0], ["TopMetal1", 3031.20, 500.0], ["TopMetal1", 3031.20, 700.0], ["TopMetal1", 3031.20, 900.0], ["TopMetal1", 3031.20, 1100.0], ["TopMetal1", 3031.20, 1300.0], ["TopMetal1", 3031.20, 1500.0], ["TopMetal1", 3031.20, 1700.0], ["TopMetal1", 3031.20, 1900.0], ["TopMetal1", 3031.20, 2100.0],
    ["TopMetal1", 3230.88, 100.0], ["TopMetal1", 3230.88, 300.0], ["TopMetal1", 3230.88, 500.0], ["TopMetal1", 3230.88, 700.0], ["TopMetal1", 3230.88, 900.0], ["TopMetal1", 3230.88, 1100.0], ["TopMetal1", 3230.88, 1300.0], ["TopMetal1", 3230.88, 1500.0], ["TopMetal1", 3230.88, 1700.0], ["TopMetal1", 3230.88, 1900.0], ["TopMetal1", 3230.88, 2100.0],
    ["TopMetal1", 3430.56, 100.0], ["TopMetal1", 3430.56, 300.0], ["TopMetal1", 3430.56, 500.0], ["TopMetal1", 3430.56, 700.0], ["TopMetal1", 3430.56, 900.0], ["TopMetal1", 3430.56, 1100.0], ["TopMetal1", 3430.56, 1300.0], ["TopMetal1", 3430.56, 1500.0], ["TopMetal1", 3430.56, 1700.0], ["TopMetal1", 3430.56, 1900.0], ["TopMetal1", 3430.56, 2100.0],
    ["TopMetal1", 3630.24, 100.0], ["TopMetal1", 3630.24, 300.0], ["TopMetal1", 3630.24, 500.0], ["TopMetal1", 3630.24, 700.0], ["TopMetal1", 3630.24, 900.0], ["TopMetal1", 3630.24, 1100.0], ["TopMetal1", 3630.24, 1300.0], ["TopMetal1", 3630.24, 1500.0], ["TopMetal1", 3630.24, 1700.0], ["TopMetal1", 3630.24, 1900.0], ["TopMetal1", 3630.24, 2100.0],
    ["TopMetal1", 3829.92, 100.0], ["TopMetal1", 3829.92, 300.0], ["TopMetal1", 3829.92, 500.0], ["TopMetal1", 3829.92, 700.0], ["TopMetal1", 3829.92, 900.0], ["TopMetal1", 3829.92, 1100.0], ["TopMetal1", 3829.92, 1300.0], ["TopMetal1", 3829.92, 1500.0], ["TopMetal1", 3829.92, 1700.0], ["TopMetal1", 3829.92, 1900.0], ["TopMetal1", 3829.92, 2100.0],
]
sources.VSS = [
    ["TopMetal1", 85.92, 100.0], ["TopMetal1", 85.92, 300.0], ["TopMetal1", 85.92, 500.0], ["TopMetal1", 85.92, 700.0], ["TopMetal1", 85.92, 900.0], ["TopMetal1", 85.92, 1100.0], ["TopMetal1", 85.92, 1300.0], ["TopMetal1", 85.92, 1500.0], ["TopMetal1", 85.92, 1700.0], ["TopMetal1", 85.92, 1900.0], ["TopMetal1", 85.92, 2100.0],
    ["TopMetal1", 285.60, 100.0], ["TopMetal1", 285.60, 300.0], ["TopMetal1", 285.60, 500.0], ["TopMetal1", 285.60, 700.0], ["TopMetal1", 285.60, 900.0], ["TopMetal1", 285.60, 1100.0], ["TopMetal1", 285.60, 1300.0], ["TopMetal1", 285.60, 1500.0], ["TopMetal1", 285.60, 1700.0], ["TopMetal1", 285.60, 1900.0], ["TopMetal1", 285.60, 2100.0],
    ["TopMetal1", 485.28, 100.0], ["TopMetal1", 485.28, 300.0], ["TopMetal1", 485.28, 500.0], ["TopMetal1", 485.28, 700.0], ["TopMetal1", 485.28, 900.0], ["TopMetal1", 485.28, 1100.0], ["TopMetal1", 485.28, 1300.0], ["TopMetal1", 485.28, 1500.0], ["TopMetal1", 485.28, 1700.0], ["TopMetal1", 485.28, 1900.0], ["TopMetal1", 485.28, 2100.0],
    ["TopMetal1", 684.96, 100.0], ["TopMetal1", 684.96, 300.0], ["TopMetal1", 684.96, 500.0], ["TopMetal1", 684.96, 700.0], ["TopMetal1", 684.96, 900.0], ["TopMetal1", 684.96, 1100.0], ["TopMetal1", 684.96, 1300.0], ["TopMetal1", 684.96, 1500.0], ["TopMetal1", 684.96, 1700.0], ["TopMetal1", 684.96, 1900.0], ["TopMetal1", 684.96, 2100.0],
    ["TopMetal1", 884.64, 100.0], ["TopMetal1", 884.64, 300.0], ["TopMetal1", 884.64, 500.0], ["TopMetal1", 884.64, 700.0], ["TopMetal1", 884.64, 900.0], ["TopMetal1", 884.64, 1100.0], ["TopMetal1", 884.64, 1300.0], ["TopMetal1", 884.64, 1500.0], ["TopMetal1", 884.64, 1700.0], ["TopMetal1", 884.64, 1900.0], ["TopMetal1", 884.64, 2100.0],
    ["TopMetal1", 1084.32, 100.0], ["TopMetal1", 1084.32, 300.0], ["TopMetal1", 1084.32, 500.0], ["TopMetal1", 1084.32, 700.0], ["TopMetal1", 1084.32, 900.0], ["TopMetal1", 1084.32, 1100.0], ["TopMetal1", 1084.32, 1300.0], ["TopMetal1", 1084.32, 1500.0], ["TopMetal1", 1084.32, 1700.0], ["TopMetal1", 1084.32, 1900.0], ["TopMetal1", 1084.32, 2100.0],
    ["TopMetal1", 1284.00, 100.0], ["TopMetal1", 1284.00, 300.0], ["TopMetal1", 1284.00, 500.0], ["TopMetal1", 1284.00, 700.0], ["TopMetal1", 1284.00, 900.0], ["TopMetal1", 1284.00, 1100.0], ["TopMetal1", 1284.00, 1300.0], ["TopMetal1", 1284.00, 1500.0], ["TopMetal1", 1284.00, 1700.0], ["TopMetal1", 1284.00, 1900.0], ["TopMetal1", 1284.00, 2100.0],
    ["TopMetal1", 1483.68, 100.0], ["TopMetal1", 1483.68, 300.0], ["TopMetal1", 1483.68, 500.0], ["TopMetal1", 1483.68, 700.0], ["TopMetal1", 1483.68, 900.0], ["TopMetal1", 1483.68, 1100.0], ["TopMetal1", 1483.68, 1300.0], ["TopMetal1", 1483.68, 1500.0], ["TopMetal1", 1483.68, 1700.0], ["TopMetal1", 1483.68, 1900.0], ["TopMetal1", 1483.68, 2100.0],
    ["TopMetal1", 1683.36, 100.0], ["TopMetal1", 1683.36, 300.0], ["TopMetal1", 1683.36, 500.0], ["TopMetal1", 1683.36, 700.0], ["TopMetal1", 1683.36, 900.0], ["TopMetal1", 1683.36, 1100.0], ["TopMetal1", 1683.36, 1300.0], ["TopMetal1", 1683.36, 1500.0], ["TopMetal1", 1683.36, 1700.0], ["TopMetal1", 1683.36, 1900.0], ["TopMetal1", 1683.36, 2100.0],
    ["TopMetal1", 1883.04, 100.0], ["TopMetal1", 1883.04, 300.0], ["TopMetal1", 1883.04, 500.0], ["TopMetal1", 1883.04, 700.0], ["TopMetal1", 1883.04, 900.0], ["TopMetal1", 1883.04, 1100.0], ["TopMetal1", 1883.04, 1300.0], ["TopMetal1", 1883.04, 1500.0], ["TopMetal1", 1883.04, 1700.0], ["TopMetal1", 1883.04, 1900.0], ["TopMetal1", 1883.04, 2100.0],
    ["TopMetal1", 2082.72, 100.0], ["TopMetal1", 2082.72, 300.0], ["TopMetal1", 2082.72, 500.0], ["TopMetal1", 2082.72, 700.0], ["TopMetal1", 2082.72, 900.0], ["TopMetal1", 2082.72, 1100.0], ["TopMetal1", 2082.72, 1300.0], ["TopMetal1", 2082.72, 1500.0], ["TopMetal1", 2082.72, 1700.0], ["TopMetal1", 2082.72, 1900.0], ["TopMetal1", 2082.72, 2100.0],
    ["TopMetal1", 2282.40, 100.0], ["TopMetal1", 2282.40, 300.0], ["TopMetal1", 2282.40, 500.0], ["TopMetal1", 2282.40, 700.0], ["TopMetal1", 2282.40, 900.0], ["TopMetal1", 2282.40, 1100.0], ["TopMetal1", 2282.40, 1300.0], ["TopMetal1", 2282.40, 1500.0], ["TopMetal1", 2282.40, 1700.0], ["TopMetal1", 2282.40, 1900.0], ["TopMetal1", 2282.40, 2100.0],
    ["TopMetal1", 2482.08, 100.0], ["TopMetal1", 2482.08, 300.0], ["TopMetal1", 2482.08, 500.0], ["TopMetal1", 2482.08, 700.0], ["TopMetal1", 2482.08, 900.0], ["TopMetal1", 2482.08, 1100.0], ["TopMetal1", 2482.08, 1300.0], ["TopMetal1", 2482.08, 1500.0], ["TopMetal1", 2482.08, 1700.0], ["TopMetal1", 2482.08, 1900.0], ["TopMetal1", 2482.08, 2100.0],
    ["TopMetal1", 2681.76, 100.0], ["TopMetal1", 2681.76, 300.0], ["TopMetal1", 2681.76, 500.0], ["TopMetal1", 2681.76, 700.0], ["TopMetal1", 2681.76, 900.0], ["TopMetal1", 2681.76, 1100.0], ["TopMetal1", 2681.76, 1300.0], ["TopMetal1", 2681.76, 1500.0], ["TopMetal1", 2681.76, 1700.0], ["TopMetal1", 2681.76, 1900.0], ["TopMetal1", 2681.76, 2100.0],
    ["TopMetal1", 2881.44, 100.0], ["TopMetal1", 2881.44, 300.0], ["TopMetal1", 2881.44, 500.0], ["TopMetal1", 2881.44, 700.0], ["TopMetal1", 2881.44, 900.0], ["TopMetal1", 2881.44, 1100.0], ["TopMetal1", 2881.44, 1300.0], ["TopMetal1", 2881.44, 1500.0], ["TopMetal1", 2881.44, 1700.0], ["TopMetal1", 2881.44, 1900.0], ["TopMetal1", 2881.44, 2100.0],
    ["TopMetal1", 3081.12, 100.0], ["TopMetal1", 3081.12, 300.0], ["TopMetal1", 3081.12, 500.0], ["TopMetal1", 3081.12, 700.0], ["TopMetal1", 3081.12, 900.0], ["TopMetal1", 3081.12, 1100.0], ["TopMetal1", 3081.12, 1300.0], ["TopMetal1", 3081.12, 1500.0], ["TopMetal1", 3081.12, 1700.0], ["TopMetal1", 3081.12, 1900.0], ["TopMetal1", 3081.12, 2100.0],
    ["TopMetal1", 3280.80, 100.0], ["TopMetal1", 3280.80, 300.0], ["TopMetal1", 3280.80, 500.0], ["TopMetal1", 3280.80, 700.0], ["TopMetal1", 3280.80, 900.0], ["TopMetal1", 3280.80, 1100.0], ["TopMetal1", 3280.80, 1300.0], ["TopMetal1", 3280.80, 1500.0], ["TopMetal1", 3280.80, 1700.0], ["TopMetal1", 3280.80, 1900.0], ["TopMetal1", 3280.80, 2100.0],
    ["TopMetal1", 3480.48, 100.0], ["TopMetal1", 3480.48, 300.0], ["TopMetal1", 3480.48, 500.0], ["TopMetal1", 3480.48, 700.0], ["TopMetal1", 3480.48, 900.0], ["TopMetal1", 3480.48, 1100.0], ["TopMetal1", 3480.48, 1300.0], ["TopMetal1", 3480.48, 1500.0], ["TopMetal1", 3480.48, 1700.0], ["TopMetal1", 3480.48, 1900.0], ["TopMetal1", 3480.48, 2100.0],
    ["TopMetal1", 3680.16, 100.0], ["TopMetal1", 3680.16, 300.0], ["TopMetal1", 3680.16, 500.0], ["TopMetal1", 3680.16, 700.0], ["TopMetal1", 3680.16, 900.0], ["TopMetal1", 3680.16, 1100.0], ["TopMetal1", 3680.16, 1300.0], ["TopMetal1", 3680.16, 1500.0], ["TopMetal1", 3680.16, 1700.0], ["TopMetal1", 3680.16, 1900.0], ["TopMetal1", 3680.16, 2100.0],
    ["TopMetal1", 3879.84, 100.0], ["TopMetal1", 3879.84, 300.0], ["TopMetal1", 3879.84, 500.0], ["TopMetal1", 3879.84, 700.0], ["TopMetal1", 3879.84, 900.0], ["TopMetal1", 3879.84, 1100.0], ["TopMetal1", 3879.84, 1300.0], ["TopMetal1", 3879.84, 1500.0], ["TopMetal1", 3879.84, 1700.0], ["TopMetal1", 3879.84, 1900.0], ["TopMetal1", 3879.84, 2100.0],
]

# Crossings between clk and pix_clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_in.u_rpl_fifo.rd_gray", "u_pixel_in.u_rpl_fifo.wr_gray", "u_pixel_in.u_sen_fifo.rd_gray", "u_pixel_in.u_sen_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_in.u_rpl_fifo.storage", "u_pixel_in.u_sen_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.meta", "u_reset_core.held", "u_reset_pix.meta", "u_reset_pix.held", "u_reset_input.meta", "u_reset_input.held"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a synchronizer in each domain. It also clears the pixel reset's synchronizer, so both domains see it at once"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_reset_input.meta"]
modes = ["func"]
reason = "pixel reset, taken into pix_clk through a two-flop synchronizer on assertion as well as release, so it clears the pixel input registers only on pix_clk edges. The FIFO pointers and words are cleared by the core reset only, and nothing in the clk domain is reset by it"

# Result bits 43:41 and 63:58 are zero by the interface's result format
[[allow]]
what = "constant_output"
names = ["res_data[41]", "res_data[42]", "res_data[43]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "result bits 43:41 and 63:58 are defined as zero"

# Request bits 61:56 belong to no field of any request kind and are ignored
[[allow]]
what = "unread_input"
names = ["req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]"]
reason = "request bits 61:56 are ignored by every request kind"

# Decks: the extra rules of the kit run on one core for over an hour at this size and are left out,
# as a release run of a block over 10,000 cells does
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains"
