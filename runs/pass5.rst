pass5: the fixed RTL with the correlated flow and the routed ECO
================================================================

Run pass5 took commit 40ff7d2 (the RTL fixes of 390642c, the flow correlated
with sign-off, decap cells, TopMetal2 straps, leaf splits and the global-route
repair scope) from synthesis to the base variant's routed database
(``make flow-final``, 8 threads). The ECO of commit a8f7c49 then ran as a make
stage (``make eco``), then ``make gds-finish``, and the whole sign-off ran on
the eco variant (``signoff run signoff/truckee_ddc.toml -j 8 --record``).
Commit f321b65 changed only the crossings entries after that run (see below).

Run pass4 (commit 8561b01) was stopped in detailed routing, once its tree and
global-route stages had shown the two repair artifacts that commit 40ff7d2
removes (an ing_clk chain's end timed against egr_clk through the scan-out
mux at -10.2 ns, and egress hold that reads 4.17 ns short with both corners
in one session).

Flow
----

Stage times: synthesis 1 min, floorplan 1 min, placement 9 min 35 s, clock
tree 1 min 47 s, global route 7 min 30 s, detailed route with three antenna
rounds 63 min (under load), report and GDS 9 min. Placed utilization 52.94%
(``make report-utilization``). Global routing ended with no overflow.

- The tree split 8 scattered ring_clk and tck leaf nets with 15 buffers.
- At global route, with sign-off's capacitance scale, the clk domain's worst
  setup was +0.25 ns (tracker grant loop).
- Decap fill kept two thirds of the decap cells that fit before routing.

ECO
---

``signoff run --only parasitics`` on the base run (5 min), then
flow/scripts/eco_timing.tcl on 8 threads (51 min, most of it the router's
full passes for each antenna round)::

    eco: before repair, sign-off parasitics
    worst slack max -0.80
    worst slack min -4.09
    [INFO RSZ-0038] Inserted 32 buffers in 60 nets.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO RSZ-0032] Inserted 68 hold buffers.
    eco: 207 nets to route again
    [INFO GRT-0015] Inserted 29 diodes.
    [INFO GRT-0015] Inserted 5 diodes.
    [INFO ANT-0002] Found 0 net violations.

The -0.80 and -4.09 ns before repair are the two-corner session's egress
artifacts; the 68 hold buffers are the EXTEST pads into the boundary cells.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Check
     - pass3
     - pass5
   * - slack
     - setup -1.381 ns, hold -0.113 ns, bscan -13.0 / -1.90 ns
     - every setup, hold, recovery and removal item passes in func, shift,
       bist and bscan at all corners; func slow setup +0.532 ns, fast hold
       +0.061 ns. Capture egr_par misses the tester strobe by 0.590 ns
       (4 endpoints, 1.201 ns in all)
   * - rtl
     - 2,100 registers and 8 SRAM inputs unmatched
     - pass (the pending rows are now stale)
   * - drc
     - 91 markers (AFil.g2, TV2.a, TV2.b)
     - no marker (the pending rows are now stale)
   * - clocks
     - 80 clock pins to 260 ps; divider port skew 1.63 ns
     - port skew passes with the divider under [[timing.offset]]; 28 clock
       pins to 377 ps at typical (bank4 wrapper registers behind one leaf)
   * - electrical
     - 110 slew, 128 capacitance misses
     - 2 slew misses (bank1 A_ADDR[0] 1.887 ns, bank5 A_BIST_ADDR[0]
       1.749 ns at slow), 29 capacitance misses (worst 317.5 fF on a
       placement buffer, and the output pads' board side at their 10 pF table
       end)
   * - routing
     - top_layer (tool)
     - top_layer (tool), and 2 Metal2 shorts between clk_core and the
       pad_clk cell at (1714.8, 319.9) um, where the trunk leaves the pad
   * - crossings
     - pass
     - 4 items: the FIFO entries named the merged bits wr_pointer[4] and
       rd_pointer[4], which synthesis now keeps apart, and the capture-mode
       scan-out entry named rx_shift where the ring_clk chain now ends on
       frame[29]. The entries were fixed in f321b65; the check has not been
       run again.

Margins at slow and fast, func mode, from sign-off's own files
(``make margins``, excerpts in runs/pass5_margins_slow.txt and runs/pass5_margins_fast.txt, written by scripts/report_margins.tcl): tracker grant loop
+0.756 ns, egr_ready +0.568 ns, ingress inputs +3.022 ns, egress outputs
+2.982 ns, ring input +18.5 ns, all at slow; worst hold +0.061 ns at fast
(egr_valid to its pad).

Own checks on this run
----------------------

- ``make check-trunk``, ``check-routing-layers``, ``scan-sim``,
  ``extest-sim``, ``mbist-sim`` and ``reset-xcheck``: all pass
  (build/post_run.log).
- ``make bsdl-check``: 72 cells agree with the EXTEST simulation's list.
- ``make report-utilization``: 52.94%.
- ``make check-supply-em``: pass, 0 of 1,967,795 grid segments and vias over
  the derated limit at 1.25 times the workload current; worst VSS Metal1 rail
  99.1% at (1996.5, 3024.0) um, worst TopVia1 38.9%, supply pads at most 6.4%
  of their connection; the 891,125 pieces that lie inside standard-cell pin
  shapes are reported on their own line (worst 70.4%, none over). The
  TopMetal2 straps took the 981 Metal1 misses of pass3 to none. Excerpt in
  runs/pass5_power.txt.
- ``make report-ir``: VDD 0.978%, VSS 0.872% at 1.25 times the workload power
  against 2% (sign-off's own ir check: 0.782% and 0.698% against the locked
  1.6%). Excerpt in runs/pass5_power.txt.
- Crossings, run again alone after commit f321b65 (``signoff run
  --only crossings``): every item passes; only the three stale pending rows
  failed, and they are removed.

Not run
-------

``make ir-bist`` (31 min) and ``make views`` were not run on pass5 in this
session. The egr_par capture path was not repaired: its output inverter and
a buffer sit 500 um south of both the register and the pad, pulled there by
other loads, and the ECO's repair saw no estimate for new nets once the SPEF
was read (EST-0027), so it could not judge a rebuffering. Placing the pad
path's cells beside the pad, as port_registers.tcl does for the registers, is
the next step.
