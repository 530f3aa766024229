Run 3: first placement of the top
=================================

The top placed on the notched outline of floorplan A with the four slices as hard macros from the
placed slice's abstract and timing views (the slice of run 2 on the RTL of 00:23), the top
netlist of 23:45, and the top's fences off. Timed at SS as the slice.

::

   Placed timing: WNS -290.2 ps, TNS -3850.9 ps, 30,533 cells, SLVT 6.9%
   path delay (scan_en, set_max_delay 888)  -290.2  u_slice1/scan_en
   clk_smp                                  -224.8  sampler_rst_n (synchronizer) to port l2_req_valid
   clk_shd                                   +43.5

Two causes. First, the two levels' budgets for ``scan_en`` do not add up: the slice's SDC gave
``scan_en`` an input delay of 222 ps, so the slice's view asks 444 to 470 ps of setup at its
pin, while the top bounds port to pin by one period, which leaves about 420 ps to cross the
die. Second, the reset gating of ``l2_req_valid`` and ``l2_fill_ready`` started at the sampler
reset synchronizer, top-level glue that the placer put far from the east edge, against a 490 ps
output delay.

The reset gating was fixed in the RTL (7727d26): the east and west columns now synchronize their
own resets, so the gated outputs start beside their pins. The ``scan_en`` budgets go to the
constraints.

Fences: with region groups, global placement diverged at its first iteration ("GPL-0304 RePlAce
diverged at initial iteration", "Placement target density: -0.0100"), also with exclusive
regions and a smaller density penalty; adding the groups after global placement stopped detailed
placement instead ("DPL-0017"). The picture showed 1,129 ``u_front``, 668 ``u_l2_side`` and 330
``u_shader_side`` cells in the channel between the south and north slices.

The floorplan check passed (channels 11.88 um, 1,112 pins on their edges and above the 12% line,
16 chains of 493 to 536 flops in one domain each, M7 routing, M9 supply, nothing in the notch).
A copy of the settings with the slices turned MX made it fail, as it should: "setting
slice_orient is MX, the floorplan needs R0", exit 1.
