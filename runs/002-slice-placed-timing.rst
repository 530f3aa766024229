Run 2: slice placed timing through two RTL restructures
=======================================================

Three whole slice runs by make, synthesis to placed timing, on the 142 x 146 um outline of the
first floorplan, timed at SS with scan flops, clock gates, 5% derates, 27 ps of setup uncertainty
and estimated wires. Clocks are ideal at this stage.

The first run (RTL of 22:47, later committed as 9b5f0ec) missed by 431 ps, with 1,190 failing
endpoints. The worst groups were all logic depth, not placement:

::

   -615.9  120  u_back.g_lane[*].u_lane.texel_q[*]        from issue_slot[*]        (39 cell levels)
   -588.8   16  res_data[*]                               from u_lane.reference[*]  (46 levels)
   -522.1   85  u_address.operand[*]                      from u_input.read_pointer (44 levels)
   -500.0  112  u_back.g_lane[*].u_lane.u_add.total_q[*]   from texel_q[*]
   -273.9   21  allocate_address[*]                       from lookup_first
   -232.9  128  u_tag.pointer[*]                          from the tag SRAM output

The worst paths were ripple carries and comparator chains, and the input buffer's read mux in
front of the clamp. The fixes were in the RTL: near and far paths in the FP32 add, a one-hot texel
select, flags of the reference and the compare function formed ahead of the last cycle and the
weights summed per bank pair (de4a2a4, 3c53dc4); in the control, the address stage reading a head
register instead of the buffer's read mux, the line address in carry-save form up to the tag,
the tag compare in carry-save form and the victim chosen from registers (b3b1554).

The flow also changed between the runs. ``scan_en``, with 7,513 loads, had been strung as one
chain of 60 buffers (-1.9 ns at global placement); it now gets a two-level tree by location.
Scan flops became resizable, and a setup pass follows the last legalization.

.. list-table::
   :header-rows: 1

   * - Placed, SS
     - RTL of 22:47
     - RTL of 23:56
     - RTL of 00:23
   * - WNS (ps)
     - -430.8
     - -37.5
     - -3.7
   * - TNS (ps)
     - -298,710
     - -815.1
     - -9.7
   * - Cells after placement
     - 47,431
     - 56,883
     - 53,911
   * - Utilization, cells and macros over the core
     - 62.1%
     - 67.5%
     - 65.9%
   * - SLVT share of cells
     - 10.6%
     - 3.1%
     - 2.8%

The last run's worst paths were ``address_pixel[209]`` to ``u_address.operand[82]`` (-3.7 ps),
``u_back.u_weight.accumulator[10]`` to ``res_data[12]`` (-2.1 ps) and ``issue_slot[0]`` to
``u_back.g_lane[2].u_lane.texel_q[4]`` (-0.2 ps). Timing is met within the 44 ps that the
specification's 5% allows, and the issue loop needed no SLVT.

What failed: the floorplan check, on utilization (65.9% against a range of 40 to 60%). The cell
count grew past the 24,000 estimate with each timing fix, and legalization at this density lost
13 to 47 ps in each run. The outline is resized in a later run. The RTL of these runs had a
pending queue of 8; the depth of 16 from run 1 came after them.
