rel10: the release run of 1.0
=============================

Run rel10 is ``make signoff`` on a clean clone of commit a3b7e23, which README
and doc/spec.rst name release 1.0, with build/ on an empty folder. It ran in
one piece, with no stop and no resumed stage, on a freshly installed machine
(a first attempt on 2026-12-25 was ended by a machine restart during its
sign-off and left nothing behind): synthesis, the flow, the routed
ECO in two rounds, report and GDS, seal ring and fill, and sign-off with
``--record``. Against run pass9 (commit e29f3b8 on pass8's build) the
commit differs in documents, in the new ``make pad-timing`` report, and in
the router check at the clk pad after the ECO's second round, which commit
22ef5f2 turned from a stop into a log line; that check found no marker on
this run, so the change altered nothing in the database.

Times (8 threads, ``make signoff`` from 08:56): synthesis and floorplan 2
min, placement 8 min, clock tree 2 min, global route 7 min, detailed route 72
min (to 10:27; 5,081,989 um of wire and 522,004 vias, as in pass8), the
routed ECO 82 min (sign-off parasitics of the base 15 min, first round 36
min, parasitics again 5 min, second round 24 min), report and GDS 10 min,
seal ring and fill 11 min (to 12:10), and sign-off with ``--record`` 76 min
(to 13:26): 4 h 30 min in all. The routed database that sign-off analysed,
eco/6_final.odb, is bit for bit pass9's (sha256 60f887ee42e8...), and the
layout picture drawn from it by scripts/layout_picture.tcl is the one
committed in doc/images/layout.png, byte for byte.

Sign-off
--------

``SIGNOFF OPEN truckee_ddc (not signed off): 26 passed; open: routing,
electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``.
What fails is on signoff/pending and nowhere else. Lock is not applicable
because the clone has no copy of the locked limits beside it (``signoff
lock`` in the working checkout passes); record, because this run wrote
runs/signoff.csv, which came out identical to pass9's.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - rel10
   * - routing
     - open on its top_layer 'tool:' row only: 52 nets above Metal5, the
       signal ports' terminals on the bond pads (TopMetal2), the same 52 as
       in pass6 to pass9 with signoff 1.6d; 5 of 6 items pass, no router
       violation
   * - electrical
     - open on the pending capacitance rows only: the 28 output pads' board
       pins at 10,000.5 fF at slow against the 10 pF table end, in each of
       the five modes; 41 of 46 items pass, no core pin over its limit
   * - slack
     - pass, 99 of 99: worst setup +0.206 ns (capture, egr_tag[4]; egr_par
       +0.355 ns), func setup +0.524 ns, worst hold +0.060 ns (func,
       egr_valid at fast), bscan hold +0.078 ns (ing_data[1] into its
       boundary cell)
   * - clocks
     - pass, 64 of 64: slew 125.4 ps at typical against 150 ps; port skew
       within each budget
   * - power, ir
     - pass: 125.1 mW on the workload (pads 10.75 mW, SRAMs 8.20 mW);
       drop 0.749% VDD, 0.662% VSS against 1.6%
   * - every other check
     - pass: design, size, structure, bench (throughput 100%), equiv,
       crossings, placement, coverage, antenna, rtl, grid, parasitics,
       corners, gatesim, constrained, exceptions, sdc (50 of 50), macros,
       mutants, drc (sealed and filled, no marker), lvs (27 of 27), goals

Every figure equals pass9's; the database is the same.

Own checks on this run
----------------------

All run in the clone on the run's own database and sign-off output; the
logs are in the build, the excerpts committed.

- ``make check-trunk``: pass (4 segments, 3 at twice the minimum width or
  wider, 1 pin taper; no other wire within twice the minimum spacing).
  ``make check-routing-layers``: pass, 73,749 routed nets, none above
  Metal5. ``make report-utilization``: 52.94% (1,126,586 um2 of cells in
  68,583, and the 13 SRAMs) in the window 50% to 53%.
- ``make scan-sim``: pass (92 s). ``make reset-xcheck``: 1,331 checks
  pass. ``make extest-sim``: 1,233 checks pass. ``make bsdl-check``: 72
  cells agree. ``make mbist-sim``: 2 runs, 22 checks pass; the clean run
  passes over all 13 SRAMs and the run with bank6's read data bit 5 stuck at
  1 reads done 1, fail 1, fail_index 9 (bank6) through the TAP (32 min).
- ``make check-supply-em``: **pass**, 1,970,072 grid segments and vias and
  887,933 cell-pin pieces checked, none over the derated limit; worst VSS
  Metal1 90.6% at (1996.3 to 1996.7, 3024.0) um, VDD Metal1 38.8%, worst
  other layer VSS TopVia1 40.8%; supply pads at most 6.3% of their
  connection's limit. ``make report-ir``: VDD 0.936%, VSS 0.827% at 1.25
  times the workload power against 2%. Excerpt in runs/rel10_power.txt.
- ``make ir-bist`` (20 min, sign-off's power and ir checks with 4 jobs on
  the memory-BIST window of the zero_lag run, 9,793 to 10,777 us, all 13
  SRAMs): 119.7 mW against the workload's 125.1 mW; sign-off's ir 0.759%
  (workload 0.749%) against 1.6%; VDD 0.949%, VSS 0.835% at 1.25 times
  against 2%. The drop is a little higher than the workload's for less
  power. The kit's SRAM Liberty counts every SRAM as accessed in every BIST
  cycle, so the window's SRAM power (8.08 mW) overstates the real one, and
  all SRAM figures are estimates from the kit's typical Liberty.
- ``make margins`` (runs/rel10_margins_slow.txt, runs/rel10_margins_fast.txt):
  tracker loop +0.747 ns, egr_ready +0.566 ns, ingress +1.467 ns, egress
  +3.779 ns, ring +18.658 ns at slow, pass9's figures.
- ``make pad-timing`` (runs/rel10_pad_timing.txt): every timed pad
  positive in every mode at both corners; the table in doc/integration.rst,
  Release 1.0 figures.
- ``make views`` (78 s): sealed and filled GDS, abstract LEF, Liberty at
  slow (1.08 V, 125 C) and fast (1.32 V, -40 C), each written by an
  OpenROAD session of its own, the netlist, sign-off's SPEF at both corners
  and the SDC of each of the five modes, in build/views; none is committed.
  The fast Liberty carries the fast delays (the first arc reads 0.684 ns
  against 1.505 ns at slow).
- scripts/write_pinout.py and scripts/write_bsdl.py, the commands of ``make
  pinout`` and ``make bsdl``, run on this run's database with their output
  outside the clone, change only the header line that names the run in
  doc/pinout.rst and doc/truckee_ddc.bsd, which are committed with it.

The excerpts in runs/rel10_*.txt were written by scripts/write_excerpts.sh
from these reports.

Not done on this run
--------------------

- ``make model`` (the Murphi models) was not run for this run.
- No simulation with SDF delays: the scan, reset, EXTEST and MBIST
  simulations run on the routed netlist with the cell models' functional
  views, without delays.
- No power-up order between VDD and IOVDD has been analysed.
- The IOVDD current at most (22 mA) is a calculation, not a run.
