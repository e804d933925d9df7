pass7: the chip rebuilt from a clean checkout with the wider TopMetal2 straps
===========================================================================

Run pass7 is ``make signoff`` on a clean clone of commit ee11afc, with
build/ on an empty folder: synthesis, the flow, the routed ECO, report and
GDS, seal ring and fill, then sign-off. Two changes against pass6, both in
ee11afc:

- TopMetal2 core straps 20 um wide at a 45 um offset (were 10 um at 50 um),
  for the VSS followpin below the north VSS pad that read 106.2% in pass6
  (Floorplan and power grid, Power grid).
- The ECO's boundary-scan hold repair keeps 0.15 ns (was 0.05 ns), for the
  two EXTEST endpoints that missed hold by 0.027 ns in pass6.

Times (8 threads): flow with its report stage 1 h 33 min (detailed routing
65 min), ECO with its sign-off parasitics, report and GDS 39 min, seal ring
and fill 18 min; 2 h 30 min from the clean clone to the sealed GDS.

The flow repeated pass5's base run exactly up to detailed routing: the same
placement area, HPWL after detailed placement (3,992,181.8 um), after the
tree and after global route, and the same detailed-routing trajectory. The
TopMetal2 straps are above every routing layer, so nothing below them moved.

Sign-off
--------

The sign-off step of ``make signoff`` was stopped by the kernel's
out-of-memory killer at 19:22, 88 minutes in, while a second sign-off of the
same database (``signoff run signoff/truckee_ddc.toml -j 4 --record --out
build/signoff_rec``, started beside it to write runs/signoff.csv) also ran;
each takes up to 18 GB of the machine's 47 GB. The second run is the
sign-off of record for pass7. Two sign-offs are not to be run side by side.

``SIGNOFF FAIL``: 25 checks pass (as in pass6); slack fails, and routing and
electrical are open on their pending rows; lock, frozen, rebuilt, levels,
faults and record are not applicable (record, because this run wrote
runs/signoff.csv). The capture item below had no pending row when the run
was made, which is why slack reads FAIL rather than OPEN; it has one now.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - pass6
     - pass7
   * - slack
     - bscan hold -0.027 ns at fast (2 endpoints)
     - **bscan hold -0.016 ns at fast, 3 of 11,967 endpoints (ing_v1 into
       u_boundary/chain[13])**; **capture egr_par -0.013 ns at slow
       (+0.136 in pass6)**; every other item passes
   * - electrical
     - 28 output pads' board pins at 10,000.5 fF
     - the same 28, no core pin over its limit
   * - routing
     - top_layer (tool)
     - top_layer (tool) only
   * - clocks, drc, lvs, antenna, crossings, rtl, equiv, gatesim, ir,
       grid, corners, parasitics, placement, macros, power, sdc,
       constrained, exceptions
     - pass
     - pass

Both timing misses are new or moved, and both come from the ECO's extra
hold margin:

- The 0.15 ns repair added 89 delay cells (22 in pass6) and sent 1,145 nets
  to the router again (259 in pass6). The ECO judged ing_v1 into its
  boundary cell at 0.15 ns or more of hold slack; sign-off reads -0.016 ns.
  The path already carries four sg13g2_dlygate4sd3_1 between three
  sg13g2_buf_8 wire buffers, against a TCK tree of 1.57 ns at fast. The gap
  between the ECO's estimate and the routed figure grew from 0.077 ns
  (pass6) to about 0.17 ns, so a larger margin on estimates does not close
  it. Next: a second ECO stage that reads sign-off's parasitics of the
  routed ECO and repairs hold on those, with the delay cells' nets routed
  in the same stage.
- egr_par misses the capture strobe by 0.013 ns; the ECO's egress capture
  constraints do not model every part of the capture-mode path (pass6's
  ECO log read -0.39 ns where sign-off read +0.136 ns), and the rerouted
  nets moved it by 0.149 ns. The same second-stage repair on sign-off's
  parasitics is the next step for it too.

Margins (``make margins`` on the pass7 sign-off, runs/pass7_margins_slow.txt
and runs/pass7_margins_fast.txt): tracker grant loop +0.747 ns, egr_ready
+0.566 ns, ingress inputs +1.515 ns (+2.979 in pass6: delay cells for the
EXTEST hold now sit on the ingress pad nets), egress outputs +3.559 ns,
ring input +18.658 ns at slow; func hold +0.038 ns at fast
(u_tap/bist_shift[7] to bist_shift[6]).

Own checks on this run
----------------------

- ``make check-trunk``, ``check-routing-layers``, ``scan-sim``,
  ``extest-sim``, ``reset-xcheck`` and ``mbist-sim``: all pass
  (pass7_build/chain.log, 18:54 to 19:11).
- ``make report-utilization``: 52.94% placed.
- Supply EM (scripts/check_supply_em.py with the arguments of ``make
  check-supply-em``, run before sign-off had written report.json): **pass**,
  1,971,383 grid segments and vias and 889,067 cell-pin pieces checked, none
  over. Worst VSS Metal1 90.6% at the same place as pass6 (1996.3 to 1996.7,
  3024.0) um, 0.2391 mA against 0.2640 mA (106.2% in pass6; 96.1% predicted
  by the trial on the pass6 database); VDD Metal1 38.8%; worst other layer
  VSS TopVia1 40.8%. Excerpt in runs/pass7_power.txt.
- ``make report-ir``: VDD 0.936%, VSS 0.827% at 1.25 times the workload
  power (125.1 mW) against 2%; sign-off's ir 0.749% against 1.6%.
- ``make ir-bist`` (memory BIST window, all 13 SRAMs in turn, 9,793 to
  10,777 us of the zero_lag run): 119.7 mW, VDD 0.949%, VSS 0.835% at 1.25
  times; sign-off's ir check passes (0.759%). SRAM power rests on the kit's
  typical Liberty (estimate).

Not done
--------

``make views`` was not run on pass7. The layout
picture, pinout and BSDL in the repository are still pass6's; the layout
differs only in the TopMetal2 straps and the ECO's cells.
