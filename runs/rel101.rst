rel101: the first release run of 1.0.1
=====================================

Release 1.0.1 times every output pad into the locked 9.7 pF of board (1.0 used
9.75 pF) and changes nothing else in the RTL, constraints or flow. Run rel101
was to be its release run: ``make signoff`` on a clean clone of the release
commit, with build/ on an empty folder and laid out so that sign-off's lock
check runs. **It did not sign the chip off: sign-off fails on slack (capture
mode, egress outputs against the tester strobe) and on one core pin's
capacitance. Release 1.0.1 is not made, and release 1.0 (run rel10) stays
the release.** The run is also not one clean ``make signoff``: it stopped
once in the ECO and was resumed with a fixed script, and its first sign-off
was ended by the kernel's out-of-memory killer and run again. Each step is
given below.

Steps
-----

1. **Attempt 1**, commit bbba6da (then named release 1.0.1), clean clone,
   ``make signoff`` from 22:33 on 2026-12-25. Synthesis, floorplan,
   placement, clock tree, global and detailed routing took 89 min (detailed
   route: 5,071,446 um of wire, 522,690 vias; rel10 had 5,081,989 um and
   522,004, so the 9.7 pF load alone gave another placement). The ECO's
   first round then stopped in ``global_route -end_incremental``::

       [ERROR GRT-0265] Segment 7 of net u_core/u_egress_packer/_0223_ is not a horizontal/vertical line or via.

   Cause: the setup repair removed 16 buffers. A removed buffer merges two
   nets, and the incremental global router checks each merged net's route.
   The ECO loads the routes from the flow's guide file (``read_guides``),
   and those routes have point segments (same place, same layer) where a
   guide steps down a layer: 95,746 of them in 52,953 nets of this base run,
   counted with ``write_global_route_segments`` after ``read_guides``. The
   check stops on the first one. rel10's first round passed this step.

2. **Fix**, commit e0325cc: the ECO's setup repair removes no buffers
   (``repair_timing -skip_buffer_removal``, as its hold repair already did).
   e0325cc was named release 1.0.1; since this run failed, README and
   doc/spec.rst now say that release 1.0.1 is not made.
   The clone was brought to e0325cc (the commit changes only
   flow/scripts/eco_timing.tcl and documents) and ``make signoff`` resumed
   at 00:11: the ECO's first round (base parasitics 4 min, round 41 min; the
   router found no violation), sign-off parasitics of eco1, the second round
   (01:22), report and GDS, seal ring and fill (01:45). The base stages are
   attempt 1's. A second clean clone of e0325cc, started at 00:11 beside it,
   rebuilt them bit for bit (base/6_final.odb sha256 ed3233d0a760...,
   route.guide ab41f80b2304...); it was ended in its own ECO at 02:16 to free
   memory, so it gives no sign-off of its own.

3. **Sign-off**, ``signoff run signoff/truckee_ddc.toml -j 8 --record`` as
   ``make signoff`` runs it. The release commit had taken ``extra_rules =
   false`` out of the configuration's [decks], to let a second configuration
   include it with the extra rules on; left unset, a run that is not
   ``--release`` checks the extra rules, so this sign-off's drc runs them
   too. The first start (01:45) was killed by the kernel's out-of-memory
   killer at 02:06 (sign-off's process at 20.4 GB), while ``make drc-extra``
   (below) and the second clone's ECO (7.5 GB) ran beside it. It was started
   again at 02:16 on the same database with nothing else running; at 03:57,
   with every other check done, its drc (with the extra rules) was still
   running, over 100 min in, and it had not finished when this record was
   written. The sign-off's own process took 19 GB, and its KLayout runs
   another 8 to 17 GB.

Sign-off
--------

No verdict line yet (drc still running when this record was written). Every
other check had ended: 24 pass, electrical, slack and clocks fail, routing is
open on its 'tool:' row only.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - rel101
   * - slack
     - **fail, 98 of 99**: output_setup/capture/slow_1p08V_125C, 5 of 27
       egress outputs miss the tester strobe (9.708 ns, 0.3 ns uncertainty,
       output delay 0): egr_tag[4] -0.251 ns, egr_data[7] -0.118, egr_tag[5]
       -0.092, egr_par -0.066, egr_data[1] -0.041 ns; -0.568 ns in all.
       rel10 had +0.206 ns (egr_tag[4]).
   * - electrical
     - **fail, 41 of 46**: capacitance in each of the five modes at slow, one
       core pin, u_core/u_buffer_banks/place27092/X, 313 fF against 300 fF.
       The output pads' board pins pass: 9.7 pF of board and the slow
       library's 0.2505 pF of pad pin stay inside the tables' 10 pF end.
   * - clocks
     - **fail, 59 of 64**: clock slew at typical, 209.3 ps against 150 ps at
       u_boundary/chain[17] (tck), 5 of 10,070 clock pins, in every mode.
       The ECO's first round had put those pins behind a new buffer
       (eco_clkslew_0, for the slow corner's 0.16 ns), which was not enough.
   * - routing
     - open on its top_layer 'tool:' row only (the 52 signal ports'
       terminals on the bond pads); 5 of 6 items pass, no router violation
   * - lock
     - pass, 2 of 2: the clone lies where sign-off finds the locked limits
       (rel10: not applicable)
   * - drc
     - not ended when this record was written (extra rules on, above)
   * - pass
     - design, size, structure, bench, equiv, antenna, crossings, coverage,
       rtl, placement, grid, parasitics, gatesim, corners, power, ir,
       constrained, exceptions, sdc, macros, lvs (27 of 27), mutants

Why the egress outputs miss
---------------------------

The worst path (capture, slow, egr_tag[4]) from sign-off's report::

    clk pad                                              0.217
    clk tree to clkbuf_1_0_3_clk_core                    1.212
    max_length34381/X (sg13g2_buf_16, 558 fF)            1.364
    max_length34379/X (sg13g2_buf_16, 326 fF)            2.069   (+0.705)
    clkbuf_leaf_5_clk_core/X (279 fF)                    2.517   (+0.448)
    u_div2_gate/u_cell/GCLK (sg13g2_slgcp_1)             2.794
    clk_div2 tree, five levels of single buffers         3.617
    egr_tag[4] flop CLK                                  3.643
    Q, rebuffer, scan-out mux, place29122, eco2 pad buffer  5.015
    pad_egr_tag_4/pad into 9,950.5 fF                    9.659   (+4.644)
    required: 9.708 - 0.300                              9.408   slack -0.251

The clock gate that makes clk_div2 sits on a leaf of the clk tree reached
through two max-length repeaters that the base flow's repair put on a long
branch: from clkbuf_1_0_3 to the gate's input takes 1.31 ns of the 3.64 ns
launch latency, 0.86 ns of it in max_length34379 and the leaf; the clk_div2
tree below the gate adds 0.85 ns of balancing buffers. The output pad takes
4.64 ns into the board load, so the egress outputs have about 3.5 ns for
the launch clock, the flop and the scan-out mux together. The ECO's second
round put an sg13g2_buf_16 in front of each of the five pads (egr_tag[4]
was at -0.173 ns on the first round's parasitics) and that was not enough:
the launch clock, not the data path, is what is long. A fix belongs in the
clock tree (the clk_div2 gate fed from the tree's first branch, as the
egr_clk divider already is, with the clk to clk_div2 paths timed again), not
in another pad buffer; it needs the flow from the clock tree on, and was not
made in this run.

place27092 is a buffer that the base flow's placement repair made in the
buffer banks; its net came out 13 fF over the 300 fF limit once routed, and
neither ECO round repaired it.

Extra-rules DRC
---------------

``make drc-extra`` (sign-off's drc alone with the kit's extra rules, 4 jobs)
was started at 01:45 on the sealed and filled GDS, beside the sign-off. It
took about 24 GB in its KLayout runs and its own process; the kernel killed
its make at 02:44, after ending the sign-off's first start, and its
remaining KLayout runs one by one. **It gave no result.** The sign-off's own
drc ran the same extra rules (step 3) and had not ended when this record was
written. The extra rules must run alone: on this die they take over 20 GB
beside the sign-off's own 20 GB, on a 47 GB machine. The configuration now
sets ``extra_rules = false`` again, and ``make drc-extra`` writes its own
copy with them on.

What the sign-off's drc had written when this record was made (its
drc/*.lyrdb, with the two largest parts, extra0 and extra3, still running):
the front-end, wells, density and extra parts 1, 2 and 4 have no marker;
the back-end part has 910, all Pad.fR (the kit's bond pad against its I/O
cell, which sign-off notes and does not count); extra part 5 has 12, **a
real finding of the extra rules**::

    Slt.c.TM1  Max. TopMetal1 width without requiring a slit = 30.00   6 markers
    Slt.c.TM2  Max. TopMetal2 width without requiring a slit = 30.00   6 markers

Each marks a piece 53 to 80 um across at one of six places just inside the
pad ring, e.g. (955 to 1025, 300 to 358.9) um on TopMetal1 and (872.5 to
937.5, 281.5 to 344.9) um on TopMetal2, near the south edge; the others lie
at x 2485 and y 300, x 3073.6 and y 430, x 300 and y 1465, and at y 3073.4
by x 935 and 1937. They are wider than 30 um with no slit: by their places,
supply connections between pads and the core ring. Which shapes they are,
and whether the fix is slits in the GDS finishing or narrower parallel
straps in the power grid, was not found in this session; nothing was
changed for them.

Own checks on this run
----------------------

Run in the clone on the run's own routed database (eco/6_final.odb):

- ``make check-trunk``: pass (4 segments, 3 at twice the minimum width or
  wider, 1 pin taper; no other wire within twice the minimum spacing).
- ``make check-routing-layers``: pass, 74,314 routed nets, none above
  Metal5.
- ``make report-utilization``: 52.94% in the window 50% to 53%.
- ``make scan-sim``: pass (95 s). ``make reset-xcheck``: 1,331 checks
  pass. ``make extest-sim``: 1,233 checks pass. ``make bsdl-check``: 72
  cells agree.
- ``make mbist-sim``: 2 runs, 22 checks pass; the run with bank6's read
  data bit stuck reads done 1, fail 1, fail_index 9 (30 min).
- ``make model`` (run in the clone on bbba6da, whose models and Makefile
  are e0325cc's): both models pass (buffer_protocol 15,830,792 states in
  71 s, tracker_pipeline 682,656 states in 44 s) and all 13 bad variants
  fail with their own messages; 4 min 53 s in all.

Not done on this run
--------------------

- The extra-rules DRC gave no result (above).
- ``make check-supply-em``, ``report-ir``, ``ir-bist``, ``margins``,
  ``pad-timing`` and ``make views`` read sign-off's finished output
  (report.json and the per-mode reports), which this run did not reach in
  time; they were not run.
- No simulation with SDF delays; no power-up order between VDD and IOVDD;
  the IOVDD current at most is a calculation.

What comes next
---------------

Release 1.0.1 needs, in this order: a fix of the clk_div2 launch latency at
the clock tree, of the tck clock pins' slew at u_boundary/chain[17] and of
place27092's load, checked at the clock tree and global route stages; one ``make signoff`` on a clean clone of the commit
that carries it, in one piece; then ``make drc-extra`` alone on that run's
GDS; then the own checks and ``make model`` on it.
