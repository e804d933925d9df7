correlation: the flow's timing against sign-off's on one database
==================================================================

Run pass3's sign-off read slow setup at -1.381 ns, where the flow's own final
report on the same routed database had read -0.59 ns. We timed pass3's routed
database again in OpenROAD with sign-off's own libraries and the func mode's
SDC, changing only the parasitics (``/opt/signoff/sdc.tcl`` sourced,
propagated clocks, slow corner).

Cause
-----

Sign-off extracts with the same OpenRCX rules and via resistances as the flow
(``IHP_rcx_patterns.rules``, which equals the platform's ``rcx_patterns.rules``),
then writes the slow corner's SPEF with ``*C_UNIT 1.12 PF`` and the fast
corner's with ``0.88 PF``: 12% more capacitance at slow and 12% less at fast,
with the same resistances. The flow extracted at nominal and estimated every
earlier stage at nominal too, at both corners. Libraries, derates, the SDC and
clock propagation were the same in both.

The rest of the gap lies in single nets. On the memory BIST's compare path an
``a21oi_1`` drove a net that global routing estimated at 0.170 pF and that
read 0.286 pF once routed and extracted, so its slew went from 2.18 to 3.63 ns
and its delay from 2.05 to 3.17 ns. Over the sampled nets the estimate was
within 7% of extraction in total, but such weak drivers on long nets sit close
to Liberty's slew limit and lose most.

Figures
-------

Slack at the slow corner, func mode, pass3's routed database:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Parasitics
     - Worst (clk)
     - fail_index[0]
     - eng_wdata[42]
   * - Global-route estimate, nominal (the flow before)
     - -0.29
     - +0.72
     - -0.29
   * - Global-route estimate, scaled by corner (the flow now)
     - -0.76
     - +0.07
     - -0.76
   * - Flow's extraction, nominal (its final report)
     - -0.55
     - -0.55
     - not read
   * - Sign-off's slow SPEF
     - -1.34
     - -1.34
     - -0.29

Fixes
-----

- ``flow/scripts/layer_rc.tcl`` gives each corner the platform's layer values
  with sign-off's capacitance scale, so placement, the tree and global-route
  repair see 12% more capacitance at slow and 12% less at fast.
- Slew and capacitance are repaired with 30% margin, and again on global-route
  parasitics, so weak drivers no longer sit at Liberty's limit on long nets.
- Setup is repaired with 0.2 ns and hold with 0.08 ns of margin.
- The routed ECO (``make eco``) reads sign-off's own SPEF of each corner, from
  ``signoff run --only parasitics`` on the routed base run, so its view of
  every untouched net is sign-off's.
- The ECO's second round (mk/eco.mk) times the routed first round as sign-off
  does: sign-off's parasitics of that database, one mode's SDC and one
  corner's Liberty a session, every real clock propagated, on-chip variation
  and the recovery, removal and gated-clock checks
  (flow/scripts/eco_signoff_find.tcl). On pass7's ECO database, with the
  parasitics of pass7's sign-off of record, it read bscan hold -0.0165,
  -0.0141 and -0.0037 ns at fast and capture egr_par -0.0135 ns at slow,
  where that sign-off read -0.016 ns (3 endpoints) and -0.013 ns. Its delay cells and
  pad buffers (flow/scripts/eco_signoff.tcl) are chosen on those figures,
  not on placement estimates.
- Since run pass13 the same sessions also time each repair of the second
  round before it is made: a larger cell on a setup path below 0.05 ns, a
  larger cell or a buffer at a pin within 10% of its slew or capacitance
  limit, and three delay cells in front of each output pad, whose setup and
  hold are read with each. The pad trials put the cell in front of the pad's
  core-side pin, and the round puts it on the pin of the hold path with the
  most setup room. In trial eco13 (a draft of that round run by hand on
  pass12's eco1 with sign-off's parasitics of it, which gave every short
  pad a sg13g2_dlygate4sd3_1 where bc86a5d takes the smallest cell that
  meets the target; its database is not kept), the trials' hold at fast matched the routed
  figure after sign-off's extraction within 0.01 ns (egr_data[11]: 0.0973
  ns in the sd3 trial at the pad, 0.1029 ns routed in front of the boundary
  mux), and sign-off's slack check of that database read hold +0.056 ns
  worst and every setup item positive but the capture strobe of
  egr_data[7] (-0.186 ns), which the scan stitch then addressed.

A flow-only slew limit of 0.8 ns in the SDC, tried first, made the
timing-driven placer stop on an assertion in OpenSTA's required-time search
(``RequiredCmp::requiredsSave``), twice at the same point. The same placement
without that limit, and without the tester delays on the input pads, ran
through (5 min); with the limit and without the tester delays it stopped
again. The limit was replaced by the 30% repair margins, and the tester
delays moved to the ECO.

Not done
--------

The flow's own final report still extracts at nominal. The figures that
decide are sign-off's; the flow's are used only to repair.
