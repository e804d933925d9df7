pass10b: the layout of the mended RTL
=====================================

Run pass10b lays out the RTL with six mended faults (group register reads
while rows are granted, the bound member when a less-delayed member resolves
later, the bound member after a pointer justification, the MFI range check,
the ring output spacing, GROUP_STATUS of a group that is not running) and the
flow changes made with them:

- the core supply pads' straps are cut into fingers of at most 24 um, so that
  no top-metal supply shape is wider than 30 um both ways (the kit's slit
  rule Slt.c, which marked the twelve straps of rel101);
- the flow's constraints time the egress pads against the capture-mode
  tester strobe, as the routed ECO already did;
- scattered tck and ring_clk leaves are split also where cloned clock
  inverters share the leaf, and the ECO's clock-pin slew buffers are placed
  one per 200 um tile;
- tie cells are merged after global placement, up to eight loads a tie;
- power, IR and supply EM are judged in the workload run's full-load window.

It is ``make signoff`` on a clean clone of commit f3aeb71 with build/ on an
empty folder, started at 16:02. Before its sign-off the clone was brought to
commit e206280, which adds only testbench checks and documents; the layout
is f3aeb71's.

A first run of the same RTL, pass10 (commit dc510b4, without the tie
merge), was stopped in detailed routing: its placement held 1,165,538 um2 of
cells, 53.47% of the core with the SRAMs, against the specification's 53%.
The die is locked at 3,430 um, so the core cannot grow. Its floorplan made
8,417 ties, one per constant input (61,100 um2), most of them for the
RESET_B pins of flops without a reset, since the kit has no flop without
one. In pass10b the tie merge removed 6,866 of them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placement (``scripts/check_floorplan.tcl`` on 3_place.odb)
     - pass10 (dc510b4)
     - pass10b (f3aeb71)
   * - standard-cell area
     - 1,165,538 um2
     - 1,115,707 um2
   * - utilization with the SRAMs
     - 53.47% (fail)
     - 52.79% (pass)
   * - tie cells after scan stitching
     - 8,407
     - 1,541
   * - top-metal supply shapes over 30 um both ways
     - 12 (old straps)
     - none

Flow
----

Times with 8 threads: synthesis and floorplan 4 min, placement 13 min,
clock tree 2 min, global route 7 min, detailed route 52 min (to 17:18;
5,438,186 um of wire and 554,595 vias against rel10's 5,081,989 um and
522,004; no router violation). The mended RTL adds about 42,000 um2 of
synthesized cells, 19,400 of them the group tracker's register-read
multiplexer and 19,300 the slot demapper's bound search and MFI check.
