# pid_top supply taps on TopMetal2, at the x where the chip's grid meets them; the north taps' y follows the die height
# Written by flow/pid_top/supply_taps.tcl (make place-top) and copied here; check-floorplan-top holds the layout to it.
[power]
sources.VDD = [["TopMetal2", 440.00, 3704.62], ["TopMetal2", 1100.00, 3704.62], ["TopMetal2", 1760.00, 3704.62], ["TopMetal2", 660.00, 25.34], ["TopMetal2", 1540.00, 25.34]]
sources.VSS = [["TopMetal2", 440.00, 3691.62], ["TopMetal2", 1100.00, 3691.62], ["TopMetal2", 1760.00, 3691.62], ["TopMetal2", 660.00, 12.34], ["TopMetal2", 1540.00, 12.34]]
