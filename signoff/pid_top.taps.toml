# pid_top supply taps on TopMetal2, fixed with the die at RTL freeze
# Written by flow/pid_top/supply_taps.tcl (make place-top) and copied here; check-floorplan-top holds the layout to it.
[power]
sources.VDD = [["TopMetal2", 440.00, 3477.74], ["TopMetal2", 1100.00, 3477.74], ["TopMetal2", 1760.00, 3477.74], ["TopMetal2", 660.00, 25.34], ["TopMetal2", 1540.00, 25.34]]
sources.VSS = [["TopMetal2", 440.00, 3464.74], ["TopMetal2", 1100.00, 3464.74], ["TopMetal2", 1760.00, 3464.74], ["TopMetal2", 660.00, 12.34], ["TopMetal2", 1540.00, 12.34]]
