# The router stops after its last guide-tile pass, and the ECO takes what is left. The router's
# end iteration is inclusive, and the passes count from 0, so 7 ends on the seventh guide-tile
# pass. The first stubborn-tile pass (the eighth) grew OpenROAD to 49 GB, where the kernel killed
# it: with 51 violations left in run 30 and with 20 left in run 37. Run 29's ECO route died the
# same way in a guide-tile pass with 97 left.
set route_end_iteration 7
