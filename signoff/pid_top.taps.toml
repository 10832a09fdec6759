# pid_top supply taps on TopMetal2, at the x where the chip's grid meets them; the north taps' y follows the die height
# Written by flow/pid_top/supply_taps.tcl (make place-top) and copied here, with the inner taps (VSS north, VDD south)
# 2.0 um farther from their edge, where the eco stage's TopMetal2 pair step (scripts/topmetal2_pairs.tcl) moves them.
# That step and check-floorplan-top-final hold the final layout to this file; check-floorplan-top holds the placed one.
[power]
sources.VDD = [["TopMetal2", 440.00, 3704.62], ["TopMetal2", 1100.00, 3704.62], ["TopMetal2", 1760.00, 3704.62], ["TopMetal2", 660.00, 27.34], ["TopMetal2", 1540.00, 27.34]]
sources.VSS = [["TopMetal2", 440.00, 3689.62], ["TopMetal2", 1100.00, 3689.62], ["TopMetal2", 1760.00, 3689.62], ["TopMetal2", 660.00, 12.34], ["TopMetal2", 1540.00, 12.34]]
