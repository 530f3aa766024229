# Setup misses within 20 ps on the extracted route, with nothing else to repair, go to the swap
# stage alone. A reroute of every signal wire cost 17.8 ps in run 30 and more in run 34, while
# run 34's last miss (-15.5 ps on one endpoint) ran through four cells of the L and R flavours.
set eco_swap_only_below_ps 20.0

# CTS left a register on a branch net of the tree (run 35)
set eco_retap_branch_registers 1
