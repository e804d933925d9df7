pass8: the ECO's second round, timed on sign-off's parasitics
=============================================================

Run pass8 is ``make signoff`` on a clean clone of commit 3279aff, with
build/ on an empty folder: synthesis, the flow, the routed ECO in two rounds,
report and GDS, seal ring and fill, then sign-off with ``--record``. The
changes against pass7 (commits 8f4f2bb and 3279aff) touch only what follows
the flow's routed base run:

- The ECO has a second round (mk/eco.mk). Sign-off extracts the first
  round's routed database (variant eco1); ten sessions time it as sign-off
  does, one mode at one corner each (flow/scripts/eco_signoff_find.tcl); and
  flow/scripts/eco_signoff.tcl puts an sg13g2_dlygate4sd3_1 beside each
  endpoint under 0.05 ns of hold at fast that has 1 ns of setup at slow in
  every mode, and an sg13g2_buf_16 at the driver of each output pad under
  0.05 ns of setup at slow. Only the nets whose pins change are routed again.
- ``make signoff`` writes runs/signoff.csv itself (``--record``).
- signoff/pending no longer lists the bscan hold and capture egr_par items.

How it ran
----------

The clone of 3279aff ran synthesis, the flow, the first ECO round, sign-off's
parasitics of it and the ten timing lists, and stopped in the second round's
detailed placement (DPL-0033: the seven delay cells overlapped their flops).
insert_buffer had put each delay cell in its load's hierarchy with a number
after its name (u_boundary/eco2_hold_236008), so the round took them for old
cells and locked them. Commit b2f7c6d finds the new cells by the middle of
the name and fails when it does not find them all; the clone was moved to
b2f7c6d with ``git pull`` and ``make signoff`` went on from the second round.
No file that an earlier stage reads differs between the two commits, so
every stage before it stands as built; the run is nevertheless a resumed
one, not a single ``make signoff`` of one commit.

Times (8 threads, from the clone at 22:10): flow to the routed base 1 h 23 min
(detailed routing 62 min), base report and GDS 8 min, sign-off's base parasitics 5
min, first ECO round 36 min, eco1 parasitics 4 min, the ten lists under a
minute; second round 21 min (00:38 to 00:59), report and GDS 8 min, seal ring
and fill 11 min; sign-off from 01:18.

The flow repeated pass7 exactly up to the first ECO round: the ten lists on
eco1 read what pass7's sign-off read (bscan hold -0.0165, -0.0141, -0.0037 ns
on u_boundary/chain[13], [7], [3]; capture egr_par -0.0135 ns).

Second ECO round
----------------

From build/eco/eco2.log:

- Eight edits: an sg13g2_dlygate4sd3_1 in front of the D pin of
  u_boundary/chain[13], [7], [3], [9], [12], [5] and u_tap/bist_shift[6]
  (bscan hold at fast from -0.0165 to +0.0379 ns, each with at least 1 ns of
  setup at slow in every mode), and an sg13g2_buf_16 between
  u_boundary/_629_ (sg13g2_mux2_2) and the egr_par pad's core-side pin.
- 251 decap cells within 24 um and two rows of the new cells taken out;
  only the eight new cells moved in detailed placement (31.2 um in all,
  4.7 um at most).
- 16 nets routed again; detailed routing ended with 0 violations after four
  passes, one antenna violation was repaired in one round, and the filler
  cells were put back.

Sign-off
--------

``SIGNOFF FAIL``: 26 checks pass (25 in pass7); routing fails on two Metal2
shorts; electrical is open on its pending row (the output pads' board pins);
lock, frozen, rebuilt, levels, faults and record are not applicable (record,
because this run wrote runs/signoff.csv; lock, because the clone has no copy
of the locked limits beside it: ``signoff lock`` in the working checkout
passes). Figures: build/signoff/truckee_ddc/report.json of the run.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - pass7
     - pass8
   * - slack
     - bscan hold -0.016 ns at fast (3 endpoints); capture egr_par
       -0.013 ns at slow
     - **pass, 99 of 99 items**: worst setup +0.206 ns (capture egr_tag[4]
       at slow; egr_par +0.355), worst hold +0.060 ns (func egr_valid at
       fast); bscan hold +0.078 ns (ing_data[1] into u_boundary/chain[4]);
       func setup +0.524 ns
   * - routing
     - top_layer (tool)
     - **two Metal2 shorts between clk_core and pad_clk at (1714.8, 319.9)
       um**; top_layer (tool), the same 52 terminals with signoff 1.6d
   * - electrical
     - 28 output pads' board pins at 10,000.5 fF
     - the same 28, no core pin over its limit
   * - clocks, drc, lvs, antenna, crossings, rtl, equiv, gatesim, ir,
       grid, corners, parasitics, placement, macros, power, sdc,
       constrained, exceptions, goals, mutants, coverage, bench
     - pass
     - pass; clock slew 125.4 ps at typical, IR 0.749%, power 125.1 mW

Both timing items of pass7 are closed by the second round: the delay cells
took the seven EXTEST and TAP endpoints from -0.0165 to +0.0379 ns up past
the 0.150 ns of the next endpoints, and the pad buffer took egr_par from
-0.0135 to +0.355 ns at slow in capture mode. The func setup (+0.524 ns)
and the tracker loop (+0.747 ns) are pass7's figures; the worst hold is now
the egress output egr_valid at fast (+0.060 ns), since the delay cell in
front of u_tap/bist_shift[6] took away pass7's +0.038 ns.

The shorts are new. pass7, built to the end of the first ECO round exactly
as pass8, had none; the second round's detailed routing reroutes the
neighbours of the nets it repairs, and sign-off found the shorts where
pass5's first round had left two between the same net and pad (pass5: the
trunk had lost its taper at the pad's pin). The first round routes the trunk
afresh for that reason, and the second round did not. Commit e29f3b8 routes
it afresh in the second round too; run pass9 is the second round again with
that change. The router's own check (drt::check_drc within 20 um of the
pad's pin), run by hand on pass8's database, found no marker there, so it
cannot guard this place; e29f3b8 stopped the round on its markers, and the
commit after it keeps the check as a log line only.

Margins (``make margins`` on pass8's sign-off output,
runs/pass8_margins_slow.txt and runs/pass8_margins_fast.txt): tracker grant
loop +0.747 ns, egr_ready +0.566 ns, ingress inputs +1.467 ns (+1.515 in
pass7), egress outputs +3.779 ns (+3.559), ring input +18.658 ns at slow;
egress output hold +0.428 ns at fast against its own budget.

Own checks on this run
----------------------

- ``make check-trunk``: pass, the trunk twice the minimum width and spacing
  on 3 segments, tapered at 1 pin. ``make check-routing-layers``: pass,
  73,749 routed nets, none with wire above Metal5.
- ``make report-utilization``: 52.94% placed (window 50 to 53%).
- ``make scan-sim``: pass on the routed netlist (74,976 cells, 60 s).
  ``make extest-sim``: 1,233 checks pass. ``make reset-xcheck``: 1,331
  checks pass. ``make mbist-sim``: 2 runs, 22 checks pass; the clean run
  reads done 1, fail 0, and the run with bit 5 of bank6's read data stuck at
  1 reads fail 1 with fail_index 9 (bank6).
- ``make pinout`` (72 pads, unchanged but for the run named) and ``make
  bsdl``; ``make bsdl-check``: 72 cells agree with the EXTEST simulation's
  list; ``make bsdl-check-test``: 6 of 6 cases as expected.
- Supply EM (``make check-supply-em``): **pass**, 1,970,072 grid segments and
  vias and 887,933 cell-pin pieces checked, none over; worst VSS Metal1
  90.6% at (1996.3 to 1996.7, 3024.0) um, as in pass7; VDD Metal1 38.8%;
  worst other layer VSS TopVia1 40.8%. Excerpt in runs/pass8_power.txt.
- ``make report-ir``: VDD 0.936%, VSS 0.827% at 1.25 times the workload
  power (125.1 mW) against 2%; sign-off's ir 0.749% against 1.6%. SRAM power
  rests on the kit's typical Liberty (estimate).

- ``make ir-bist`` ran from 02:34 to 02:55 on the pass8 clone, but at 02:50
  run pass9 wrote its own routed database over pass8's, and sign-off's
  record of the BIST run names pass9's (sha256 60f887ee42e8, pass8's is
  520898114a8d): its power came from one database and its grid from the
  other. Its figures (119.7 mW, VDD 0.949%, VSS 0.835% at 1.25 times, the
  same as pass7's) are therefore not recorded as this run's.

The layout picture (doc/images/layout.png) is pass8's routed database,
drawn by scripts/layout_picture.tcl.
