# The router stops after its last guide-tile pass, and the ECO takes what is left. With 51
# violations left, the first stubborn-tile pass grew OpenROAD from 19 to 49 GB, where the kernel
# killed it (run 30); run 29's ECO route died the same way in a guide-tile pass with 97 left.
set route_end_iteration 9
