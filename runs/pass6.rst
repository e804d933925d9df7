pass6: the routed ECO aimed at pass5's open items
==================================================

Run pass6 reran only the routed ECO of commit 9d90445 on pass5's base
database (flow at commit 40ff7d2, unchanged), then the flow's report and GDS
stages, seal ring and fill (``make gds-finish``, 8 threads), and the whole
sign-off on the eco variant (``signoff run signoff/truckee_ddc.toml -j 8
--record``, 48 min). Times: sign-off parasitics of the base 4 min, ECO 44
min (three antenna rounds), report and GDS 9 min, seal ring and fill 9 min.

What the ECO changed, and why
-----------------------------

Each change answers one of pass5's sign-off misses (runs/pass5.rst); all are
in flow/scripts/eco_fixes.tcl and eco_timing.tcl.

- Capture egr_par (-0.590 ns): its pad path ran 1,640 um for 364 um between
  register and pad. The ECO follows each egress pad's path back through
  buffers, inverters and the muxes' functional input, and sets the cells of
  any path more than 300 um longer than the straight line on that line, the
  mux at the core edge by the pad, for legalisation. Five paths qualified
  (egr_par, egr_data[0], egr_data[1], egr_tag[4], egr_tag[5]; 15 cells).
- Capture scan-out paths (egr_data[3], [5], [7] to -0.289 ns): the ECO now
  times the scan-out muxes' A1 input against the capture strobe for chains on
  clk and clk_div2; repair upsized and buffered them.
- Clock pin slew (28 pins to 377 ps at typical): registers that the tree had
  left on long upper-level clock nets. 13 groups of registers whose clock pin
  slew exceeded 0.16 ns at slow each got an sg13g2_buf_8 at their centre; the
  ECO log counts 0 such pins after repair.
- SRAM address slews (1.887 ns): the ECO's own repair had sized new buffers
  for bare wire loads, as it had no estimate for new nets once the SPEF was
  read (EST-0027). Placement estimates now stand under sign-off's SPEF, so
  new nets are judged with their wire. A driver still over a limit after
  repair takes the next size (one: a sg13g2_buf_1 at 317.5 fF).
- Metal2 shorts at pad_clk: in pass5 the router's repair passes rerouted the
  clk trunk and dropped its taper at the pad pin, so the double-width wire
  overlapped the pad's Metal2 blockage. The trunk net is now routed afresh in
  the ECO, and it keeps the taper (decoded from the database: a
  default-width segment into the pin, as in the base run). The router's
  check within 20 um of the pin reported no marker.

ECO log (build/eco/eco.log)::

    eco: 15 cells of egress pad paths set on their line
    eco: 13 clock pin groups buffered
    eco: before repair, sign-off parasitics
    worst slack max -0.60
    worst slack min -0.23
    [INFO RSZ-0038] Inserted 34 buffers in 60 nets.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    eco: 1 drivers upsized for their limits
    eco: 0 clock pins over 0.16 ns at slow after repair
    eco: 259 nets to route again
    [INFO GRT-0015] Inserted 33 diodes.
    [INFO GRT-0015] Inserted 1 diodes.
    eco: 0 router markers within 20 um of pad_clk/p2c
    worst slack max -0.39
    worst slack min 0.06

The -0.39 ns after repair is egr_par on the moved cells' old (pass5)
parasitics, which the ECO keeps until routing; sign-off reads +0.136 ns.

Two earlier tries of the same ECO stopped before routing and are kept here:
the first ``make eco`` stopped in insert_buffer, and a trial copy of the
script in repair_design, both with ``[ERROR EST-0104] inconsistent
parasitics state``, because the edits came after the placement estimates.
The edits now come first, then the estimates, then sign-off's SPEF again, and
the clock buffers are made in the database directly.

Sign-off
--------

``SIGNOFF FAIL``: 25 checks pass (pass5: 22), 4 fail; frozen, rebuilt,
levels, faults and record are not applicable.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Check
     - pass5
     - pass6
   * - slack
     - capture egr_par -0.590 ns (4 endpoints)
     - capture passes, egr_par +0.136 ns at slow; func setup +0.539 ns,
       func hold +0.070 ns at fast. New miss: bscan hold at fast -0.027 ns,
       2 of 11,967 endpoints (ing_data[0] into u_boundary/chain[3], through
       four delay cells that the ECO added against estimates with a 0.05 ns
       margin; routed, they came out 0.077 ns lower)
   * - clocks
     - 28 pins to 377 ps at typical
     - pass, worst 126.6 ps against 150
   * - electrical
     - 2 slew, 29 capacitance misses
     - slew passes; 28 capacitance items, all the output pads' board pins
       at 10,000.5 fF against their 10 pF table end (see below); no core pin
       over its limit
   * - routing
     - 2 Metal2 shorts, top_layer (tool)
     - no rule marker, no short, no open; top_layer (tool) only
   * - drc, lvs, antenna, crossings, rtl, equiv, gatesim, ir
     - pass
     - pass (DRC no marker; crossings 28 of 28)

The output pads' 10,000.5 fF is the locked board load (9.75 pF) plus the
slow Liberty's own rise capacitance of the sg13g2_IOPadTriOut16mA pad pin,
0.2505 pF; the lock's reasoning takes the pad's own as 0.25 pF. No design
change moves it, and the issue that set the load says to move nothing else
for it.

Margins (``make margins``, runs/pass6_margins_slow.txt and
runs/pass6_margins_fast.txt): tracker grant loop +0.749 ns, egr_ready
+0.567 ns, ingress inputs +2.979 ns, egress outputs +3.708 ns, ring input
+18.650 ns at slow; worst func hold +0.060 ns at fast (egr_valid to its pad).

Own checks on this run
----------------------

- ``make check-trunk``, ``check-routing-layers``, ``scan-sim``,
  ``extest-sim``, ``reset-xcheck`` and ``mbist-sim``: all pass
  (build/post6.log).
- ``make report-ir``: VDD 0.906%, VSS 0.896% at 1.25 times the workload
  power against 2%. ``make ir-bist`` (memory BIST window, all 13 SRAMs in
  turn, 9,793 to 10,777 us of the zero_lag bench run): VDD 0.934%, VSS
  0.899%; 119.7 mW against 125.1 mW at the workload. SRAM power is the kit's
  typical Liberty, so the SRAMs' share is an estimate.
- ``make check-supply-em``: fails, 8 of 1,967,264 segments over: one VSS
  Metal1 row rail at y = 3024.0 um between x = 1996.3 and 2016.9 um, beside
  the VSS via stack at x = 1980 um, worst 106.2% (0.2804 mA against
  0.2640 mA). It read 99.1% in pass5. The rail meets a VSS TopMetal1 strap
  every 100 um (this record first said 200 um, which was wrong; see Power,
  IR and electromigration checks, Results on run pass6); the cells on the two rows it serves near the stack are
  demapper registers and their gates, and against the base run 13 cells are
  new and 11 gone in the 85 um beside the stack (decap, fill and ECO
  cells); which of them raised the current was not traced. Every other layer, cut and pad join is
  within the limit (runs/pass6_power.txt).
- ``make report-utilization``: 52.94% placed.
- ``make views``: GDS, LEF, Liberty and SPEF at slow and fast (one corner a
  session), netlist and the five modes' SDC in build/views.

Not done
--------

The bscan hold miss and the EM rail were found after the run; no run has
fixed them. The next steps are a hold round on sign-off's parasitics of the
routed ECO for the two EXTEST endpoints, and TopMetal1 straps at half the
pitch over the core (a grid change, so a new flow run).
