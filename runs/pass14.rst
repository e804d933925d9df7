pass14: the held row's wait of four round boundaries
====================================================

Run pass14 is the layout and sign-off of the group tracker's mend of
commit 5ec165f: a row that the bound member completes while its group
waits for a bound search becomes readable at the fourth round boundary
after it, not the third. It was started at 18:14:19 on a clean clone of
5ec165f, with build/ on an empty folder, as ``make JOBS=8 gds-finish``: the
base run, both rounds of the routed ECO, the eco variant's report and GDS,
and the seal ring and fill. The clone was then brought to commit 5e3ef98,
whose changes from 5ec165f are the testbench, design.json's two new runs
and documents, which no layout stage reads (``make -n signoff`` listed
sign-off alone), and ``make JOBS=8 signoff`` ran from 21:11:08. The flow,
the constraints and the sign-off configuration are those of pass13
(commit 0355b65).

The fault and its mend
----------------------

Simulations of the chip from its pins found rows read before the bound
member had written them. In one TU multiframe a group's bound member
justified negatively and the member tied with it, just before it on the
bus, positively, while every group waited for its bound search. The new
bound member is then two bytes more delayed than the old one, and its word
completes up to two rounds after the old bound member's. When the old bound
member's write completed in the overhead columns at the end of a bus row,
before the next round boundary, the third boundary came one byte after the
new bound member's byte, and the engine read that member's slot one cycle
before its write reached the bank. The block carried its word of one lap
before, with no alarm.

The tracker now makes such a row readable at the fourth boundary, a whole
round after the new bound member's byte (rtl/group_tracker.v, young_ripe;
doc/spec.rst, Delay scan). The two new runs, justify_opposite and
justify_opposite_vt15, make the case three times each. With the tracker of
before the mend (``signoff run --only design,bench`` on a clone of
5776b48 with rtl/group_tracker.v of 5ec165f's parent), sign-off's
bench fails both (doc/verification.rst, Checks of the mended faults):

.. code-block:: text

   FAIL  bench        16 of 18 items passed, 63 s
   [13329.993 us] ERROR group 31 block for row 408: 8 of 32 bytes wrong, first at byte 0 (sequence 0, byte 0): 0x89, expected 0x61
   [9359.946 us] ERROR group 31 block for row 198: 8 of 32 bytes wrong, first at byte 0 (sequence 0, byte 0): 0xf9, expected 0xf4

With the mend both pass, and so do the other ten runs; justify_all's
held-row limit moves to the fourth boundary (34.5 us after the
completion), and its longest held row leaves 28.8 us after it.

Flow
----

Times with 8 threads: synthesis and floorplan 2 min (to 18:16:33),
placement 10 min, clock tree 1 min, global route 6 min (to 18:33:31),
detailed route 62 min (to 19:35:21; 5,361,318 um of wire, no router
violation), report and GDS of the base 9 min, sign-off parasitics of the
base 3 min, the first round 32 min (to 20:19), sign-off parasitics of eco1
4 min, the ten lists 1 min (to 20:23:56), the second round 25 min (to
20:49), report and GDS of the eco variant 8 min, seal ring and fill 10 min
(to 21:07:19), 2 h 53 min in all.

The first round set 20 cells of egress pad paths on their line, buffered
ten groups of clock pins for slew and upsized three drivers for their
limits (build/eco/eco.log). On sign-off's parasitics of eco1 the ten lists
gave setup at slow +0.431 ns at worst in func, bist and bscan
(eng_k4_bits[1]) and +0.124 ns in capture (egr_tag[4]); hold at fast
+0.0515 ns at worst on the egress outputs (egr_data[10]), with two
endpoints below 0.05 ns, a boundary register in bscan at -0.026 ns and a
bank0 register's scan input in shift at +0.046 ns. The tracker's young-row
counters, with the new term, are among the worst func paths at +0.517 ns.
The second round made five sizes for slew and capacitance margins and two
delay cells, took out 178 decap cells beside them, and routed 15 nets
again with no router violation (5,378,987 um of wire, 558,066 vias).

Sign-off
--------

``SIGNOFF OPEN truckee_ddc (not signed off): 28 passed; open: routing; not
applicable: frozen, rebuilt, levels, faults, record`` (21:11:08 to
22:23:52, 73 min). Routing is open on its top_layer 'tool:' row alone, as
in pass11 and pass13.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - pass14
   * - slack
     - pass, 99 of 99: setup at slow +0.129 ns in capture (the strobe on
       egr_tag[4]) and +0.431 ns in func, bist and bscan (fold_ptr[1] to
       eng_k4_bits[1]), +3.697 ns in shift; hold at fast +0.0515 ns in func
       and bist (egr_data[10] output), +0.095 ns in bscan (egr_ready into
       its boundary cell), +0.115 ns in shift, +0.126 ns inside the core;
       hold at typical +0.176 ns
   * - electrical
     - pass, 46 of 46: no pin over its slew, capacitance or fanout limit at
       any corner in any mode; the output pads' board pins at 9,950 fF at
       slow against 10 pF
   * - routing
     - open on its top_layer 'tool:' row only (52 port terminals on
       TopMetal2, tried again with signoff 1.6d); 5 of 6 items pass, 0 of
       71,551 signal nets open, no short, no rule violation, 5,378,987 um
       of wire and 558,066 vias
   * - clocks
     - pass, 64 of 64: slew 106.1 ps at typical against 150 ps; port skew
       within each budget (clk_div2 0.273 ns against 0.582 ns at slow)
   * - power
     - pass: 155.7 mW at typical in the full-load window (8,498,679 to
       8,748,679 ns of the workload run): clock tree 72.7 mW, pads 24.1 mW,
       SRAMs 10.1 mW (the kit's typical Liberty, an estimate), leakage 0.15
       mW
   * - ir
     - pass: VDD 0.795% (9.54 mV), VSS 0.733% (8.8 mV) against the locked
       1.6%
   * - drc, lvs
     - pass: no marker on the sealed and filled GDS (910 Pad.fR markers
       inside the pads not counted; the extra rules not run above 10,000
       cells); LVS 27 of 27 (575,303 instances, 73,091 nets)
   * - every other check
     - pass: lock, design, size, structure, bench (12 runs, throughput
       100%, 116 s), equiv, crossings, coverage (lines 98.54%, branches
       98.14%), antenna, rtl, placement, parasitics, corners, constrained,
       exceptions, sdc, grid, macros, gatesim (both netlists, every run
       from four starting states), mutants (26 of 30 and 14 of 20), goals

runs/signoff.csv holds the run's figures (written by ``--record``).
Against pass13 the worst setup moved from the slot demapper's fold pointer
(+0.105 ns to eng_j_valid) to the capture strobe on egr_tag[4] (+0.129 ns),
and egress output hold at fast rose from +0.037 ns to +0.0515 ns. On
sign-off's parasitics of eco1 every egress output already met the second
round's 0.05 ns target, so that round added no pad delay cell, and the
routed figure is the one it timed.

Own checks on this run
----------------------

All run in the clone on the run's own database and sign-off output, beside
or after the sign-off, at low priority; the logs are in the build, the
excerpts committed (runs/pass14_*.txt, written by scripts/write_excerpts.sh).

- ``make check-trunk``: pass (3 segments at twice the minimum width or
  wider, 1 pin taper; no other wire within twice the minimum spacing).
  ``make check-routing-layers``: pass, 71,499 routed nets, none above
  Metal5. ``make report-utilization``: 52.92% on the placed database, in
  the window 50% to 53%.
- ``make scan-sim``: pass (97 s; every chain flushes). ``make
  reset-xcheck``: 1,331 checks pass. ``make extest-sim``: 1,233 checks
  pass. ``make bsdl-check``: 72 cells agree. ``make mbist-sim``: 2 runs,
  22 checks pass (the clean run, and one with a stuck bit in bank6, fail
  index 9, read through the TAP; 25 min beside sign-off).
- ``make check-supply-em`` on the full-load window: **pass**, none over the
  derated limit, and no cell-pin piece over either; worst VSS Metal1 53.0%
  (0.140 mA against 0.264 mA on a 0.44 um rail piece at (1990.9 to 2000.5,
  3024.0) um), VDD Metal1 47.8%, worst other layer VSS TopVia1 45.1%; the
  supply pads at most 8.6% of their connection's limit (pad_vdd_north2).
  pass13's worst was 84.5% on one VSS Metal1 rail piece beside clkload79,
  with one decap pin piece at 142.9%; neither has a counterpart here.
- ``make report-ir``: VDD 0.994%, VSS 0.916% at 1.25 times the full-load
  power against 2%; the worst VDD pin is FILLER_494_1879's at (1262.4,
  2234.0) um and the worst VSS pin clkload176's at (2048.9, 1935.8) um.
- ``make ir-bist`` (sign-off's power and ir checks with 2 jobs on the
  memory-BIST window of the zero_lag run, 11,141,877 to 12,125,976 ns, all
  13 SRAMs): 133.1 mW against the full-load window's 155.7 mW; sign-off's
  ir 0.768% against 1.6%; VDD 0.960%, VSS 0.902% at 1.25 times against 2%.
- ``make views``: the hand-off views of pass14 written to build/views (GDS,
  LEF, Liberty and SPEF at slow and fast, netlist, five modes' SDC).
  ``make pinout HANDOFF_RUN=pass14`` and ``make bsdl``: doc/pinout.rst and
  doc/truckee_ddc.bsd rewritten from pass14; only their headers changed.
- ``make margins`` (runs/pass14_margins_slow.txt, _fast.txt): tracker loop
  +1.064 ns, egr_ready +0.573 ns, ingress +1.054 ns, egress +3.638 ns, ring
  +19.299 ns in and +13.250 ns out at slow; the whole design +0.431 ns
  (fold_ptr[1] to eng_k4_bits[1]).
- ``make pad-timing`` (runs/pass14_pad_timing.txt): every timed pad
  positive in every mode at both corners, with the same untimed pads as
  pass11 (pass13's list had egr_data[4] in place of egr_data[5] among
  capture's untimed holds). The least: egress output hold at fast +0.052 ns
  (egr_data[10], func and bist), capture strobe at slow +0.129 ns
  (egr_tag[4]), egr_data[7] +0.840 ns.
- ``make model`` (commit f203a0d, on a separate clone beside the layout):
  both models pass and every bad variant fails as expected
  (doc/model_checking.rst).

Not done on this run
--------------------

- The kit's extra DRC rules (over 20 GB and 2.5 h, with nothing beside
  them).
- No simulation with SDF delays; no power-up order between VDD and IOVDD.

Noticed and left alone
----------------------

- The capture strobe's worst pad moved from egr_data[3] (+0.439 ns in
  pass13) to egr_tag[4] (+0.129 ns), whose pad path has 794 um of wire
  against 321 um direct after the first round (build/eco/eco.log). It
  passes, and no repair was tried.
- In a plain Verilator build without sign-off's bound monitors, the RTL
  before the mend passes justify_opposite and justify_opposite_vt15; in
  sign-off's build it fails both (doc/verification.rst, Not covered). The
  cause of the one-cycle difference was not traced.
- flow/scripts/eco_signoff.tcl still repeats the shape of its buffer
  insertion in three places (``duplicates``); the round made no buffer in
  this run.
