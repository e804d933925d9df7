pass13: the mended RTL with short scan-out hops and a timed second ECO round
===========================================================================

Run pass13 is the layout and sign-off of pass12's RTL (the mends of
149ad9f and 9783afd) after two changes to the flow that pass12's misses
called for. It was started at 11:00:49 on a clean clone of commit f9184d0,
with build/ on an empty folder, as ``make JOBS=8 eco-find``: the base run,
the routed ECO's first round and sign-off's parasitics of it. The clone was
brought to commit 0355b65 at 11:33, during the base run's detailed routing;
from f9184d0 to 0355b65 only flow/scripts/eco_signoff.tcl,
flow/scripts/eco_signoff_find.tcl and mk/eco.mk change, which the base run
and the first round do not read. That make stopped at 13:01, as expected,
at the first list of the second round, whose new script needs the new make
variables, and ``make JOBS=8 signoff`` ran from 13:01:57 on commit 0355b65:
the lists, the second round, the eco variant's report and GDS, the seal
ring and fill, and sign-off. The RTL, the constraints and the sign-off
configuration are those of pass12. Two earlier starts of this run, at
10:33 on 8428168 and at 10:38 on 91927f6, were stopped during placement
when the scan stitch changed, and their builds removed.

The flow's changes
------------------

- **Scan chain ends** (91927f6, f9184d0; doc/floorplan.rst). Each chain
  now ends on the flop of its clock nearest its scan-out mux, taken from
  whichever chain held it. In pass12 the snake's own end of chain 7
  (bound_member[2]) lay 1.46 mm from the mux of egr_data[7] behind two
  repeaters, and the capture strobe path missed by 0.225 ns. In pass13 the
  eight clk chains end 21 to 141 um from their muxes, on egress registers
  and one bank7 register (flow log 3_3_place_gp.log); the ing_clk and
  ring_clk chains, which the capture strobe does not time, end 2,104 and
  970 um from theirs.
- **The second ECO round** (bc86a5d, 0355b65; mk/eco.mk,
  runs/correlation.rst). The find sessions, which time the first round's
  database as sign-off does, now also time the repairs: a larger cell of
  the same family on each setup path below 0.05 ns, a larger cell or a
  buffer at each pin within 10% of its slew or capacitance limit (the pads'
  core-side pins included), and three delay cells in front of every output
  pad. The round makes those repairs, and gives each output pad short of
  hold at fast the smallest delay cell that meets 0.05 ns in every mode,
  on the pin of its hold path with the most setup room at slow. For the
  scan-out pads that is the scan mux's functional input, which the capture
  strobe does not time; for the others the boundary mux's functional
  input. The old step that put a strong buffer after the driver of a pad
  short of setup, which made egr_data[7] worse in pass12, is gone.

Flow
----

Times with 8 threads: synthesis and floorplan 2 min (to 11:02:48),
placement 8 min, clock tree 1 min, global route 6 min (to 11:18), detailed
route 53 min (to 12:11; 5,411,794 um of wire, no router violation), report
and GDS of the base 10 min, sign-off parasitics of the base 5 min, the
first round 31 min (12:26 to 12:57), sign-off parasitics of eco1 4 min, the
ten lists 2 min (13:02 to 13:03), the second round 24 min (to 13:27), report
and GDS of the eco variant 14 min, seal ring and fill 15 min (to 13:55:54,
with the routed-database checks below beside it). The placed design is
3,881,387 um2 against pass12's 3,881,478 um2 (the same netlist; placement
repair differs after the new stitch).

The first round buffered nine groups of clock pins for slew and upsized one
driver for its limit (build/eco/eco.log). On sign-off's parasitics of eco1
the ten lists gave (build/eco/find/\*.log, eco2.log):

- setup below 0.05 ns at 24 endpoints of the slot demapper (eng_wdata,
  uq, eng_mask_fields), worst -0.044 ns at eng_wdata[27]; the sessions
  timed ten swaps that bring each to the target (for example
  u_pending/_21848_ nor4_1 to nor4_2: eng_wdata[29] -0.018 to +0.215 ns;
  place25890 buf_1 to buf_4: eng_wdata[27] -0.044 to +0.220 ns);
- pins within 10% of their limit, none over it: three transposer_lo SRAM
  data inputs (their buffers buf_4 to buf_8), the output enables of egr_par
  and egr_tag[4] (nand2_1 to nand2_2; egr_par's at 2.464 ns against 2.5
  ns), three drivers at 270 to 292 fF against 300 fF (to the next size),
  and bank5's A_ADDR[8] at 0.360 ns against 0.38 ns at fast, whose driver is
  already a buf_16, so a buf_8 sits beside the pin;
- hold at fast below 0.05 ns on 19 egress outputs, worst egr_data[11] at
  -0.122 ns, and on three scan inputs of bank4 and bank5 registers in
  shift (one at -0.047 ns).

The second round made 10 swaps, 1 buffer, 19 pad delay cells (five
sg13g2_dlygate4sd3_1, seven sd2, seven sd1) and 3 delay cells, took out
846 decap cells beside them, and routed 72 nets again with no router
violation (5,429,695 um of wire, 564,369 vias).

Sign-off
--------

``SIGNOFF OPEN truckee_ddc (not signed off): 28 passed; open: routing; not
applicable: frozen, rebuilt, levels, faults, record`` (13:55:55 to
15:11:11, 75 min). Routing is open on its top_layer 'tool:' row alone, as
in pass11, so the layout of the mended RTL is signed off as pass11's was.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - pass13
   * - slack
     - pass, 99 of 99: setup at slow +0.105 ns in func, capture, bist and
       bscan (fold_ptr[1] to eng_j_valid), +3.991 ns in shift; hold at fast
       +0.037 ns in func and bist (egr_tag[0]), +0.069 ns in bscan, +0.109
       ns in shift, +0.144 ns in capture; hold at typical +0.168 ns
   * - electrical
     - pass, 46 of 46: no pin over its slew, capacitance or fanout limit at
       any corner in any mode
   * - routing
     - open on its top_layer 'tool:' row only (52 port terminals on
       TopMetal2, as in every run since pass6, tried again with signoff
       1.6d); 5 of 6 items pass, no open, no short, no rule violation,
       5,429,695 um of wire and 564,369 vias
   * - clocks
     - pass, 64 of 64: slew 95.0 ps at typical against 150 ps; port skew
       within each budget (clk_div2 0.304 ns against 0.582 ns at slow)
   * - power
     - pass: 155.8 mW at typical in the full-load window (8,498,679 to
       8,748,679 ns of the workload run): clock tree 72.4 mW, pads 24.1 mW,
       SRAMs 10.1 mW (the kit's typical Liberty, an estimate), leakage 0.15
       mW
   * - ir
     - pass: VDD 0.839% (10.1 mV), VSS 0.791% (9.49 mV) against the locked
       1.6%
   * - drc, lvs
     - pass: no marker on the sealed and filled GDS (910 Pad.fR markers
       inside the pads not counted; the extra rules not run above 10,000
       cells); LVS 27 of 27
   * - every other check
     - pass: lock, design, size, structure, bench (10 runs, throughput
       100%, 102 s), equiv, crossings, coverage (lines 98.54%, branches
       98.14%), antenna, rtl, placement, parasitics, corners, constrained,
       exceptions, sdc, grid, macros, gatesim, mutants (26 of 30 and 14 of
       20), goals

runs/signoff.csv holds the run's figures (written by ``--record``).
Against pass12 the three misses are gone: the fold pointer path is not
among the worst (its eco1 setup was above 0.05 ns in this placement; the
round's swaps took the slot demapper's 24 endpoints below 0.05 ns to the
target), the egress outputs' hold at fast is +0.037 ns at worst, and the
capture strobe on egr_data[7] is +1.164 ns (``make pad-timing``), since
chain 7 now ends on egress_packer's egr_data[8] register, 43 um from the
mux.

Own checks on this run
----------------------

All run in the clone on the run's own database and sign-off output, beside
or after the sign-off, at low priority; the logs are in the build, the
excerpts committed (runs/pass13_*.txt, written by scripts/write_excerpts.sh).

- ``make check-trunk``: pass (7 segments at twice the minimum width or
  wider, 1 pin taper; no other wire within twice the minimum spacing).
  ``make check-routing-layers``: pass, 72,092 routed nets, none above
  Metal5. ``make report-utilization``: 52.93% on the placed database, in
  the window 50% to 53%.
- ``make scan-sim``: pass (116 s; every chain flushes). ``make
  reset-xcheck``: 1,331 checks pass. ``make extest-sim``: 1,233 checks
  pass. ``make bsdl-check``: 72 cells agree. ``make mbist-sim``: 2 runs,
  22 checks pass (the clean run, and one with a stuck bit in bank6, fail
  index 9, read through the TAP; 47 min beside sign-off).
- ``make check-supply-em`` on the full-load window: **pass**, none over the
  derated limit; worst VSS Metal1 84.5% (0.223 mA against 0.264 mA on a
  0.44 um rail piece at (2558 to 2569, 1648.1) um, beside clkload79), VDD
  Metal1 50.1%, worst other layer VSS TopVia1 45.7%; the supply pads at
  most 8.7% of their connection's limit (pad_vdd_north2). One piece inside
  a cell pin is over, 142.9% in the Metal1 pin of the decap cell
  FILLER_340_4601 beside that rail piece; such pieces are listed and not
  judged (doc/power_checks.rst: the analysis passes rail current through
  the pin, and the cell's own current is 0). pass12's worst was 61.4% on
  VSS Metal1.
- ``make report-ir``: VDD 1.048%, VSS 0.988% at 1.25 times the full-load
  power against 2%; the worst VSS pin is clkload79's at (2527.0, 1648.5) um.
- ``make ir-bist`` (sign-off's power and ir checks with 2 jobs on the
  memory-BIST window of the zero_lag run, 11,141,877 to 12,125,976 ns, all
  13 SRAMs): 133.0 mW against the full-load window's 155.8 mW; sign-off's
  ir 0.817% against 1.6%; VDD 1.021%, VSS 0.981% at 1.25 times against 2%.
- ``make views``: the hand-off views of pass13 written to build/views (GDS,
  LEF, Liberty and SPEF at slow and fast, netlist, five modes' SDC; 1 min).
- ``make margins`` (runs/pass13_margins_slow.txt, _fast.txt): tracker loop
  +1.109 ns, egr_ready +0.192 ns, ingress +1.573 ns, egress +4.040 ns, ring
  +19.584 ns in and +13.423 ns out at slow; the whole design +0.105 ns
  (fold_ptr[1] to eng_j_valid).
- ``make pad-timing`` (runs/pass13_pad_timing.txt): every timed pad
  positive in every mode at both corners. The least: egress output hold at
  fast +0.037 ns (egr_tag[0], func and bist), capture strobe at slow
  +0.439 ns (egr_data[3]), egr_data[7] +1.164 ns.

Not done on this run
--------------------

- ``make model`` and the kit's extra DRC rules (over 20 GB and 2.5 h, with
  nothing beside them).
- The integration note's figures were not brought to this run.
- No simulation with SDF delays; no power-up order between VDD and IOVDD.

Noticed and left alone
----------------------

- The worst supply rail piece rose from pass12's 61.4% to 84.5% of the
  derated limit, on one VSS Metal1 rail beside clkload79. It passes; the
  cause (the cells drawing through that rail piece between two straps) was
  not traced.
- flow/scripts/eco_signoff.tcl repeats the shape of its buffer insertion in
  three places (``duplicates``); it was left as it ran in this record.

