Run 7: the slice's first clock tree and route
=============================================

Run on the RTL of fc5b499, before the second review's changes, with the flow as it was written
in this run (committed in 1f5f6e1 with the later fixes of run 8), 8 threads. Its purpose was to
bring the stages after placement up on a real database, so its figures describe the flow, not
the frozen design.

The first tree put the 47 clock gates on a macro tree of their own, and the SRAMs on leaf nets
slowed those leaves by 80 ps. The SRAM clock pins are now taken off the net before the tree and
each gets a twin of the nearest leaf buffer after it, so that it is clocked with its registers.
The gates' enables then missed by 191 ps, because a gate that drives hundreds of registers is
clocked far ahead of them. Each gate is now copied for every 16 nearby registers (525 copies),
which brought its clock pin to 244 to 274 ps against 247 to 346 ps at the registers.

::

   cts:          setup WNS -8.1 ps (5 endpoints), hold +5.4 ps SS / +3.2 ps FF, 2,267 hold buffers
   route_global: no overflow; before repair WNS -38.5 ps (609 endpoints), after -0.9 ps,
                 hold +7.6 ps SS / +3.0 ps FF
   route_detail: 64 minutes, 20 GB; violations by iteration 14,777 / 1,759 / 1,056 / 24 / 0
   extracted:    SS setup WNS -6.6 ps (5 endpoints), hold SS +10.7 ps, FF -3.9 ps (4 endpoints)

Three faults of the flow were found and fixed here. A tie cell with 514 loads broke the slew
limit by a nanosecond, so every load now gets its own tie cell. The scan enable's tree was left
alone by repair, because the functional mode holds it constant, so repair now runs with it free.
The fanout tree named each buffer like its net, which made the SPEF ambiguous (STA-1652), and
buffers now take a suffix.

The ECO stage failed twice on this database with DRT-1231 (a pin with no access point), once
after destroying the wires of the changed cells and once after destroying those of their
neighbours too, 34 and 45 minutes into its detailed route. It is not solved: a third attempt
that removes every signal wire and keeps the guides was stopped for memory when run 8's
detailed route started. No final database, GDS or sign-off run came from this run.
