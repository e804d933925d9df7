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

The routed ECO took 80 min (17:27 to 18:47): sign-off parasitics of the base,
the first round to 18:11 (after repair on sign-off parasitics: worst setup
-0.56 ns, worst hold +0.15 ns), sign-off parasitics of eco1, the ten lists,
and the second round, which put a delay cell at four boundary cells for
bscan hold at fast (worst -0.110 ns at chain[3]) and an sg13g2_buf_16 at the
pads of egr_tag[5] (-0.292 ns) and egr_tag[4] (-0.069 ns) for the capture
strobe. The ECO's router found no violation in either round. Report and GDS
followed at 18:56.

The make was then stopped in the seal ring and fill, since the whole
sign-off (76 min on rel10) could not end inside this session. Sign-off was
run instead on the ECO database for the checks that the ECO and the
specification's power rules need, in a folder of its own
(``signoff run signoff/truckee_ddc.toml -j 8 --only
parasitics,slack,clocks,electrical,power,ir --out build/signoff/partial``).
Not run on this layout: seal ring and fill, drc, lvs, antenna, routing,
gatesim, equivalence and the rest of sign-off, the kit's extra DRC rules,
``make pad-timing``, ``ir-bist``, ``scan-sim``, ``reset-xcheck``,
``extest-sim``, ``mbist-sim`` and ``bsdl-check``. ``check-trunk``,
``check-routing-layers``, ``report-utilization`` and ``margins`` were run
afterwards (below).

Sign-off checks run
-------------------

``SIGNOFF PARTIAL truckee_ddc (not signed off): 6 passed`` (19:23, 25 min):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - pass10b
   * - slack
     - pass, 99 of 99: worst setup +0.096 ns (capture at slow, egr_data[7]
       from a scan chain's last flop), func setup +0.260 ns (eng_state[1]
       to the pending table's j_valid[48]), worst hold +0.122 ns (bscan at
       fast), func hold +0.149 ns at fast, egress output hold +0.153 ns
       (egr_valid)
   * - clocks
     - pass, 64 of 64: slew 120.0 ps at typical against 150 ps, 0 of 10,224
       pins over (rel101: 209.3 ps at five tck pins)
   * - electrical
     - pass, 46 of 46 (rel101: one core pin at 313 fF)
   * - parasitics
     - pass, 3 of 3
   * - power
     - pass: 155.3 mW in the full-load window, 72.3 mW of it in the clock
       tree, 10.1 mW in the SRAMs (typical Liberty, estimate), 24.1 mW in
       the pads
   * - ir
     - pass: 10.08 mV, 0.840% against the locked 1.6%

Power, IR and supply EM in the full-load window
-----------------------------------------------

The activity is counted from 8,498,679 to 8,748,679 ns of the workload run,
the bench's full-load window, and the run passed its bench on the netlist
with 100% throughput. Sign-off gives 155.3 mW at the typical corner
(release 1.0's run rel10 gave 125.1 mW over the whole run). The same power
and ir checks on the first ECO round's database (``-D variant=eco1 --only
power,ir``) gave the same 155.3 mW and the same figures below. ``make
check-supply-em`` and ``make report-ir`` on the final database's output:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - At 1.25 times the full-load window
     - pass10b
     - rel10 (whole run)
   * - worst Metal1 followpin, VSS
     - 66.2% of the derated limit
     - 90.6%
   * - worst Metal1 followpin, VDD
     - 64.5%
     - 38.8%
   * - worst other layer
     - VSS TopVia1 45.2%
     - VSS TopVia1 40.8%
   * - supply pads
     - 8.7% (pad_vdd_north2)
     - within
   * - segments over the derated limit
     - 0 of 1,969,818, and 0 of 918,948 pieces inside cell pins
     - 0
   * - static drop per rail
     - VDD 1.050%, VSS 0.925%
     - VDD 0.936%, VSS 0.827%

::

    VSS Metal1: 830378 segments, 0 over, worst 66.2% (limit 0.6 mA/um)
    VDD Metal1: 907145 segments, 0 over, worst 64.5% (limit 0.6 mA/um)
    PASS supply EM: 0 segments over the derated limit, 0 inside cell pins, 0 rows or inputs not judged
    PASS IR per rail: 0 of 2 rails over 2.0% at 1.25 times the workload power

The followpin that read 90.6% in rel10 lay beside the north VSS pad, where
lateral current toward the pad runs in the rails. This layout reads 66.2%
at 24% more power with the same supply grid. Why that piece carries less
current here (the placement beside the pad differs) was not traced; the
grid needed no change for the full-load window.

The egress window
-----------------

The capture-mode strobe passes by 0.096 ns. The clk_div2 gate still sits
on a branch of the tree's gate and macro net that the tree's long-wire repair
reaches through two repeaters (clkbuf_1_0_3 to the gate takes 1.3 ns at
slow, as in rel101), and egr_par read -0.52 ns at global route; the ECO's
straightened pad paths and its two pad buffers closed it. A trial on this
run's placement, outside the flow, fed the gate from the first branch by a
spur like the egr_clk divider's (clock tree only, placement estimates):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - After the clock tree, placement estimates
     - flow as run
     - gate on a spur
   * - egr_par, capture setup at slow
     - -0.520 ns
     - +0.193 ns
   * - egr_ready into egr_ready_seen, setup at slow
     - +0.704 ns
     - +0.048 ns
   * - worst egress output hold at fast (func, against egr_clk)
     - +0.253 ns
     - -0.269 ns

An earlier clk_div2 trades the capture strobe at slow for output hold at
fast and for the egr_ready budget, both taken against the early egr_clk, so
the spur was not adopted. A larger window needs egr_clk itself earlier or
shorter egress pad paths at placement.

Own checks
----------

On the final database: ``make check-trunk`` passes (4 segments, 3 at twice
the minimum width or wider, 1 pin taper); ``make check-routing-layers``
passes (71,185 routed nets, none above Metal5); ``make report-utilization``
reads 52.79% on the placed database, within 50 to 53% (the routed database,
with the tree, hold cells and the ECO's cells, counts 55.56%).

``make margins`` on the sign-off output (slow corner, func): the group
tracker's choice and advance +0.795 ns (rel10 +0.747), egr_ready into its
capture register +0.770 ns (rel10 +0.566), the ingress input budget
+1.578 ns, the egress output budget against egr_clk +3.651 ns, and the ring
+19.441 ns in and +12.715 ns out.

Not done
--------

- The whole sign-off, with the seal ring and fill, drc, lvs and the
  release bars, and the kit's extra DRC rules on the sealed GDS, which is
  where the finger straps' Slt.c result would show.
- ``make pad-timing``, ``ir-bist``, ``scan-sim``,
  ``reset-xcheck``, ``extest-sim``, ``mbist-sim`` and ``bsdl-check`` on
  this database, and ``make model``.
