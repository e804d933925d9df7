pass9: the ECO's second round with the clk trunk routed afresh
===============================================================

Run pass9 is run pass8's build continued from the ECO's second round with
commit e29f3b8: ``git pull`` in pass8's clone, then ``make signoff``. Only
flow/scripts/eco_signoff.tcl differs from pass8's commit b2f7c6d, so make
reran the second round, the eco report and GDS, seal ring and fill and the
sign-off; every earlier stage is pass8's. Pass8's sign-off output and
routed database were copied aside first (build/signoff/pass8,
.../eco_pass8). The change: the second round destroys the clk trunk's wire
before routing, as the first round does, so that the router lays it afresh
with its taper at the pad, and it reports the router's own markers within
20 um of the pad's pin.

Times (8 threads): second round 24 min (02:26 to 02:50), report and GDS 9
min, seal ring and fill 10 min; sign-off from 03:09, with a second,
routing-only sign-off (``signoff run --only routing -j 4 --out
build/signoff_route9``) beside it from 03:09 to have the routing verdict
early.

Second round: the same eight edits, 251 decap cells and 16 nets as in pass8,
and clk_core routed again; detailed routing ended with 0 violations, one
antenna violation was repaired in one round, and the router's check found
no marker at the clk pad (it found none on pass8's database either).

Sign-off
--------

``SIGNOFF OPEN``: 26 checks pass, and all that fails is on signoff/pending:
routing on its top_layer 'tool:' row and electrical on the output pads'
board pins (the locked load). Lock, frozen, rebuilt, levels, faults and
record are not applicable (record, because this run wrote
runs/signoff.csv; lock, because the clone has no copy of the locked limits
beside it: ``signoff lock`` in the working checkout passes). The
routing-only sign-off beside it read the same routing verdict at 03:27.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - pass8
     - pass9
   * - routing
     - two Metal2 shorts, clk_core against pad_clk; top_layer (tool)
     - **no router violation**; top_layer (tool), the same 52 bond-pad
       terminals with signoff 1.6d
   * - slack
     - pass
     - pass, 99 of 99: worst setup +0.206 ns (capture egr_tag[4]; egr_par
       +0.355), worst hold +0.060 ns (func egr_valid at fast), bscan hold
       +0.078 ns, func setup +0.524 ns
   * - electrical
     - 28 output pads' board pins at 10,000.5 fF
     - the same (open, locked load); no core pin over its limit
   * - every other check
     - pass
     - pass: clocks (125.4 ps at typical), drc (no marker, sealed and
       filled), lvs, antenna, ir (0.749%), power (125.1 mW), crossings,
       rtl, equiv, gatesim, coverage, mutants, bench, goals

Setup and hold moved by less than 0.1 ps against pass8: the rerouted clk
trunk is the only difference.

Own checks on this run
----------------------

- ``make check-trunk``: pass (3 segments at twice the minimum or wider, 1
  pin tapers; no other wire within twice the minimum spacing). ``make
  check-routing-layers``: pass, 73,749 routed nets, none above Metal5.
- ``make scan-sim``: pass (79 s). ``make extest-sim``: 1,233 checks pass.
  ``make reset-xcheck``: 1,331 checks pass. ``make bsdl-check``: 72 cells
  agree. ``make mbist-sim``: 2 runs, 22 checks pass, the stuck bit in
  bank6's read data named as fail_index 9.
- ``make check-supply-em``: **pass**, 1,970,072 grid segments and vias and
  887,933 cell-pin pieces checked, none over; worst VSS Metal1 90.6% at
  (1996.3 to 1996.7, 3024.0) um; VDD Metal1 38.8%; worst other layer VSS
  TopVia1 40.8%. Excerpt in runs/pass9_power.txt.
- ``make report-ir``: VDD 0.936%, VSS 0.827% at 1.25 times the workload
  power (125.1 mW) against 2%; sign-off's ir 0.749% against 1.6%. SRAM
  power rests on the kit's typical Liberty (estimate).
- ``make report-utilization``: 52.94% placed. ``make margins``
  (runs/pass9_margins_slow.txt, runs/pass9_margins_fast.txt): the same
  figures as pass8 to the picosecond (tracker loop +0.747 ns, egr_ready
  +0.566 ns, ingress +1.467 ns, egress +3.779 ns, ring +18.658 ns at slow).

Not done on this run: ``make ir-bist`` (the last valid BIST-window figures
are pass7's: 119.7 mW, VDD 0.949%, VSS 0.835%) and ``make views``.

After this run, commit 22ef5f2 turned the second round's stop on a router
marker at the clk pad into a log line, since that check found no marker on
pass8's database where sign-off found the shorts; with no marker on pass9 it
would have changed nothing here.
