# The repair's route ends on its sixth pass (end iteration 5). On the top's ECO database its
# seventh pass grew OpenROAD to 49 GB, where the kernel killed it, after passes that left 2,162,
# 250, 137, 94, 16 and 16 violations (run 38).
set rounds 1
set end_iteration 5
