Power, IR and electromigration checks
=====================================

The core supplies VDD and VSS enter through six pad pairs, run around the core
on the TopMetal2 ring and reach the rows over TopMetal1 straps and Metal1
followpins, and the SRAMs over Metal5 straps (Floorplan and power grid, Power
grid). Sign-off computes the power of the final netlist on the testbench's
workload run within its full-load window (``[power] from_ns`` and ``to_ns``
name the figures ``measure_start_ns`` and ``measure_end_ns`` that the run
prints around its throughput measurement, when every member is aligned and
writing and the egress takes every word), solves the static drop of each supply net at that power and writes
the result of each net to ``ir/NET.current.csv`` (every resistor of the net, in
amperes) and ``ir/NET.voltage.csv`` (every instance supply pin, in volts). It
judges the drop against ``ir_drop_pct``, 1.6% of the analysed corner's supply,
and judges no current density. The specification asks for more than that, so
we keep four checks of our own. Each fails on a missing or unreadable input.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Target
     - Script and make target
     - Reads
     - Test
   * - Every supply wire, via and pad connection within 60% of the LEF DC limit
       at 1.25 times the workload current
     - scripts/check_supply_em.py, ``make check-supply-em``
     - sign-off's ``ir/VDD.current.csv``, ``ir/VSS.current.csv``,
       ``power/instances.tsv`` and ``report.json``, the routed database, the
       kit's technology LEF
     - tests/em_check.sh
   * - Static drop at most 2% per rail at 1.25 times the workload power
     - scripts/report_ir_per_rail.py, ``make report-ir``
     - sign-off's ``report.json`` and ``ir/NET.voltage.csv``
     - tests/ir_check.sh
   * - Utilization 53%
     - scripts/report_utilization.tcl, ``make report-utilization``
     - the placed or final database
     - tests/utilization_check.sh
   * - Drop with the memory-BIST activity, beside the workload's (review R10)
     - scripts/ir_bist.sh, ``make ir-bist``
     - the routed database and the zero_lag bench log, through a second
       sign-off power configuration
     - tests/ir_bist_check.sh

``make test-checks`` runs the four tests. Each feeds its check spoilt copies of
a small hand-made input (tests/data) and expects a failure with the stated
reason, and feeds it the good input and expects a pass. Every report names the
checkout's commit and the sign-off output it read.

The 1.25 factor
---------------

Sign-off's figures are at the workload. The grid is a linear resistor network
fed by ideal sources, so every branch current and every drop scales with the
sink currents. At a fixed supply those currents follow the power, so at 1.25
times the power every current and every drop is 1.25 times the sign-off value.
The EM check multiplies each current by 1.25. The IR report multiplies each
rail's worst drop by 1.25 and divides by the supply of sign-off's power corner
(the typical 1.20 V unless ``[power] corner`` says otherwise).

Supply electromigration
-----------------------

The current tables give node coordinates and layers, not widths, so the check
reads the supply shapes of VDD and VSS from the routed database as the drop
analysis sees them. It keeps two kinds apart.

- The chip's own wiring is every special wire (rings, straps, followpins, pad
  straps), every via array with its cut count, the SRAM and pad pins and the
  block pins on the bond pads.
- Standard-cell supply pins are kept with their instance and master. A cell's
  VDD or VSS pin is the bar that lies on the followpin plus stubs of 0.16 to
  0.35 um that reach into the cell.

Each row of a table is then placed by geometry.

- A row on one layer whose quarter, half and three-quarter points all lie on
  the chip's wiring is a grid segment. Its width is the metal across the flow
  at those points, and the narrowest of the three is used. Shapes that run
  along the flow are taken first, so that a pin stub or a crossing strap at a
  junction does not widen the wire.
- A row that leaves the wiring but lies wholly inside the supply pins of
  standard cells (one cell, or two whose stubs meet across a rail) is an in-pin
  piece. Its width comes from those pins alone.
- Any other row is judged as a grid segment over both kinds of shape, and a row
  on no supply shape fails the check.
- A row between neighbouring layers is a via. The analysis merges nodes closer
  than about 2 um, so one via array can give many rows and a row can be moved
  off its own cut. The check sums the rows that fall on each via array and
  divides by the array's cut count. A row that falls on two arrays is charged
  to both.

The limit is ``DCCURRENTDENSITY AVERAGE`` of the layer, per um of width on a
routing layer and per cut on a cut layer, times 0.6. A layer that carries
current and has no limit, a limit given as a table, a row that cannot be read
and a column set other than the drop analysis's own all fail the check.

In-pin pieces are listed and not judged. The analysis ties one terminal on
every pin rectangle of an instance to that instance's node through a 1 mOhm
connection that is not written to the table. Rail current therefore crosses
from the bar to the stubs through that tie and comes back up the stubs, which
in silicon carry only the cell's own current. The check prints the worst
in-pin piece of each net and a list by master of the cells whose pieces are
over. The list compares each cell's own current (``power/instances.tsv``
divided by the corner's supply, times 1.25) with the piece's limit. A cell
whose own current is above it must be sized up or split, and the rest only
carry rail current.

Each supply pad's current is what leaves its bond-pad block pin, summed over
the rows that cross the pin's edge. Its limit is that of the pad strap where it
leaves the pad cell (strap width across the current times the derated density).
A strap on another layer than the metal it lands on also counts the via arrays
on it, outside the pad, and the smaller of the two is the limit.

The check passes only when every grid segment, via array and pad is within its
limit and every row was placed. It prints the worst five segments of each
layer, the pads, the in-pin summary and the count of segments checked to
``build/checks/supply_em.txt``. With ``--signoff-report`` it also compares the
database's SHA-256 with the one that sign-off recorded and fails when they
differ, since the tables then belong to another layout.

Derated limits:

============  =================  ==============
Layer         LEF limit          Derated (60%)
============  =================  ==============
Metal1        1 mA/um            0.6 mA/um
Metal2-5      2 mA/um            1.2 mA/um
Via1-4        0.4 mA per cut     0.24 mA per cut
TopVia1       1.4 mA per cut     0.84 mA per cut
TopMetal1     15 mA/um           9.0 mA/um
TopVia2       10 mA per cut      6.0 mA per cut
TopMetal2     16 mA/um           9.6 mA/um
============  =================  ==============

A 0.44 um followpin is therefore held to 0.264 mA and a 0.26 um pin stub to
0.156 mA at 1.25 times the workload.

IR drop per rail
----------------

Sign-off gives one drop figure for the design. The report takes the
worst instance pin of each rail from the voltage tables (the lowest voltage on
VDD, the highest on VSS), scales it by 1.25, and prints it beside sign-off's
``ir_drop_mv`` and ``ir_drop_pct``. A rail over 2% fails. Sign-off's worst node
can lie on a strap rather than a pin, so its figure may be slightly above both
rails, and the report notes when a pin is worse than sign-off's figure, which
means the inputs come from different runs. The heading names the sign-off
output, the run that gave the activity and the checkout's commit. SRAM power
comes from the kit's typical Liberty, so the report marks the SRAM share of the
power as an estimate, and an SRAM pin (``VDD!``, ``VDDARRAY!``, ``VSS!``) is
marked when it is the worst pin of a rail.

Utilization
-----------

Utilization counts the standard cells without fill, decap and tap cells, plus
the SRAMs, over the core area. The report also gives the standard cells alone
over the core area outside the SRAMs. The make target holds the first figure
to a window of 50 to 53%, since the core is sized for the specification's 53%.

Drop with the memory-BIST activity
----------------------------------

Sign-off takes its activity from one testbench run on the final netlist, named
by ``[power] workload``, optionally within a window (``from_ns``, ``to_ns``).
The zero_lag run starts the MBIST instruction in traffic, so the BIST activity
needs no new bench run, only a second power configuration. ``make ir-bist``
writes it under ``build/checks/ir_bist``. The configuration is a copy of
signoff/truckee_ddc.toml with its own ``[power]`` table, which names the
zero_lag run, the ``bist`` mode and the
window, and runs sign-off's power and ir checks alone into a folder of its
own. The IR report per rail then runs on that output, and a table sets power
and drop beside the workload's.

The window comes from the bench log of that run. The bench prints
``BIST register 0x02 after N us`` when it sees BIST done, so the start is that
line's time less N. March C- takes ten cycles a word and tests the SRAMs one
after another in ``bist_en`` order (context, staging lo and hi, banks 0 to 7,
transposer lo and hi), 102,400 cycles or 994 us in all at 9.708 ns. The window
keeps 5 us clear of each end. ``BIST_MEMORY=N`` narrows it to SRAM N's own
span, and ``BIST_FROM_NS`` with ``BIST_TO_NS`` sets it by hand.

Note that the kit's SRAM Liberty conditions the BIST clock's internal power on
``A_BIST_MEN`` alone, while the macro only uses its BIST port when
``A_BIST_EN`` is high. Our BIST drives one ``bist_men`` to every SRAM and
selects the SRAM under test with ``bist_en``, so sign-off counts every SRAM as
accessed in every BIST cycle. The SRAM power of a BIST window is then about
thirteen times the real one, and narrowing the window to one SRAM does not
change it.

Results on run pass3
--------------------

The EM check on pass3 fails. Every layer of the grid above Metal1, every via
and every pad is within its limit. The misses are all on Metal1.

=====================  ===============  ==========  =======================================
Net and kind           Pieces checked   Over        Worst at 1.25 times
=====================  ===============  ==========  =======================================
VDD followpins         466,914          153         156.7%, 0.414 mA, rail at y 1946.70
VSS followpins         447,879          692         231.2%, 0.610 mA, rail at y 1942.92
VDD in cell pins       49,368           61 listed   262.7%, 0.410 mA in a nor2b_1 stub
VSS in cell pins       38,473           66 listed   279.0%, 0.435 mA in a nand2_1 stub
Worst other layer      (all)            0           VSS Metal5 77.0%, VSS TopVia1 69.4%
Worst pad              12 pads          0           pad_vdd_north2, 61.3 mA of 624 mA
=====================  ===============  ==========  =======================================

The followpin misses lie in rows beside the SRAMs, from x 1,033 to 1,380 um
around the west column's inner edge (1,245 um) and from x 2,181 to 2,277 um at
the east column's (2,185 um). The VSS and VDD stacks are 100 um apart on each
rail. There the rails carry current sideways from the logic region to the
straps that are tied to the SRAM grid. On the worst VSS rail the straps at
x 1,180 and 1,280 um differ by about 2 mV, and the rail carries 0.47 mA at the
workload, so the row conducts as about 4.3 Ohm per 100 um. The 0.44 um
followpin alone is 31 Ohm, and the rest is the analysis's pin ties through the
flip-flops and wide cells along the row. The local load of any 100 um span
between stacks is at most 0.20 mA at 1.25 times. Every over-limit in-pin piece
belongs to a cell that draws at most 0.03 mA of its own at 1.25 times, so no
cell needs sizing. The run record of this check gives the ten worst pieces.

Per-rail drop at 1.25 times the workload is 19.09 mV (1.59%) on VDD and
20.64 mV (1.72%) on VSS, within 2%.

The BIST window on pass3 (9,793 to 10,777 us of the zero_lag run) drew
203.2 mW, 79.5 mW of it in the SRAMs against 8.2 mW in the workload. Its drop
is 20.8 mV (1.736%), over sign-off's 1.6%. By the Liberty note above, the SRAM
share is an overestimate and the true BIST power is nearer 131 mW (estimate).

Results on run pass6
--------------------

Run pass6 carries TopMetal2 straps over the core (pdn.tcl, 10 um wide at a
100 um pitch), added after pass3. ``make check-supply-em`` on pass6 checked
1,967,264 grid segments and vias and 892,389 pieces inside cell pins, and
fails on 8 segments:

=====================  ===============  ==========  =======================================
Net and kind           Pieces checked   Over        Worst at 1.25 times
=====================  ===============  ==========  =======================================
VSS Metal1 rails       829,873          8           106.2%, 0.2804 mA, rail at y 3024.00
VDD Metal1 rails       908,526          0           45.6%
Cell-pin pieces        892,389          0           VDD 69.4%, in a sg13g2_tiehi
Worst other layer      (all)            0           VSS TopVia1 38.9%, VSS Metal5 36.5%
Worst pad              12 pads          0           pad_vdd_north2, 6.4% of its strap
=====================  ===============  ==========  =======================================

The 8 segments lie on one VSS rail between x 1996.3 and 2016.9 um, beside the
VSS via stack at x 1980 um, near the core's north edge; on pass5 (same grid,
earlier ECO) the same place read 99.1%. The rail meets a VSS TopMetal1 strap
every 100 um (x 1980, 2080 and 2180 um; an earlier version of this page said
200 um, which was wrong). The cells along it draw a few microamperes each;
the current is the east-to-west flow toward the north VSS pad at x 1977 um,
which sign-off's analysis passes through the rail because it ties each cell's
supply pin to the rail nodes under it through 1 milliohm, as described for
pass3 above. Its voltage table rises by 0.3 mV from the stack at x 1980 um to
the one at 2080 um along that rail, and the 0.2 to 2.4 um rail pieces between
cell pins carry the flow. The 981 Metal1 misses of pass3 are gone with the
TopMetal2 straps. How the grid was changed after pass6 is in Floorplan and
power grid, Power grid.

Per-rail drop at 1.25 times the workload is 10.87 mV (0.906%) on VDD and
10.76 mV (0.896%) on VSS. The BIST window on pass6 (9,793 to 10,777 us of
the zero_lag run, ``make ir-bist``) drew 119.7 mW against 125.1 mW at the
workload, with 11.21 mV (0.934%) on VDD and 10.79 mV (0.899%) on VSS at 1.25
times; sign-off's own ir check passes for both (0.747% and 0.725% against the
locked 1.6%). SRAM power rests on the kit's typical Liberty (estimate).
Excerpts with their generators are in runs/pass6_power.txt.

Results on run pass7
--------------------

Run pass7 carries the TopMetal2 straps at 20 um and a 45 um offset (Floorplan
and power grid, Power grid); the rest of the grid and every cell below it
are as in pass6 but for the ECO's cells. The EM check (scripts/check_supply_em.py
with the arguments of ``make check-supply-em``) on pass7 checked 1,971,383
grid segments and vias and 889,067 pieces inside cell pins, and passes:

=====================  ===============  ==========  =======================================
Net and kind           Pieces checked   Over        Worst at 1.25 times
=====================  ===============  ==========  =======================================
VSS Metal1 rails       831,599          0           90.6%, 0.2391 mA, rail at y 3024.00
VDD Metal1 rails       906,582          0           38.8%
Cell-pin pieces        889,067          0           VSS 68.2%, in a sg13g2_buf_1
Worst other layer      (all)            0           VSS TopVia1 40.8%, VSS TopMetal1 33.6%
=====================  ===============  ==========  =======================================

The worst piece is the one that read 106.2% in pass6, now at 90.6%. Per-rail
drop at 1.25 times the workload (125.1 mW) is 11.23 mV (0.936%) on VDD and
9.93 mV (0.827%) on VSS. The BIST window (``make ir-bist``, 9,793 to
10,777 us of the zero_lag run) drew 119.7 mW, with 11.39 mV (0.949%) on VDD
and 10.02 mV (0.835%) on VSS at 1.25 times; sign-off's own ir check passes
(0.759%). SRAM power rests on the kit's typical Liberty (estimate). Excerpts with their generators are in
runs/pass7_power.txt.


Results on run pass8
--------------------

Run pass8 has pass7's grid; its cells differ by the ECO's second round
(seven delay cells, one pad buffer, 251 decap cells fewer). ``make
check-supply-em`` on pass8 checked 1,970,072 grid segments and vias and
887,933 pieces inside cell pins, and passes:

=====================  ===============  ==========  =======================================
Net and kind           Pieces checked   Over        Worst at 1.25 times
=====================  ===============  ==========  =======================================
VSS Metal1 rails       831,021          0           90.6%, 0.2391 mA, rail at y 3024.00
VDD Metal1 rails       905,849          0           38.8%
Cell-pin pieces        887,933          0           VSS 68.2%, in a sg13g2_buf_1
Worst other layer      (all)            0           VSS TopVia1 40.8%, VSS TopMetal1 33.6%
=====================  ===============  ==========  =======================================

Per-rail drop at 1.25 times the workload (125.1 mW) is 11.23 mV (0.936%)
on VDD and 9.93 mV (0.827%) on VSS; sign-off's own ir check reads 0.749%.
SRAM power rests on the kit's typical Liberty (estimate). Excerpts with
their generators are in runs/pass8_power.txt.

Run pass9 (pass8's build with the clk trunk rerouted at its pad) gives the
same figures: 1,970,072 segments and vias and 887,933 cell-pin pieces, none
over, worst VSS Metal1 90.6%; VDD 0.936% and VSS 0.827% at 1.25 times
(runs/pass9_power.txt).

Results on release run rel10
----------------------------

Release run rel10 (``make signoff`` on a clean checkout of commit a3b7e23,
release 1.0) analysed a routed database that is bit for bit pass9's, and its
figures are pass9's. ``make check-supply-em`` checked 1,970,072 grid
segments and vias and 887,933 cell-pin pieces and passes: none over, worst
VSS Metal1 90.6%, VDD Metal1 38.8%, worst other layer VSS TopVia1 40.8%, the
supply pads at most 6.3% of their connection's limit. Per-rail drop at 1.25
times the workload (125.1 mW) is 11.23 mV (0.936%) on VDD and 9.93 mV
(0.827%) on VSS; sign-off's ir reads 0.749%. The BIST window (``make
ir-bist``, 9,793 to 10,777 us of the zero_lag run) drew 119.7 mW, with
11.39 mV (0.949%) on VDD and 10.02 mV (0.835%) on VSS at 1.25 times and
sign-off's ir at 0.759%. SRAM power rests on the kit's typical Liberty
(estimate). Excerpts, written by scripts/write_excerpts.sh, are in
runs/rel10_power.txt.

Results on run pass12
---------------------

Run pass12 (``make signoff`` on a clean clone of commit be9d531, with its
sign-off at d49a76d; runs/pass12.rst) is the layout of this revision. Its
sign-off fails on slack and electrical, which do not enter these checks.
It takes its activity from the workload run's full-load window, 8,498,679
to 8,748,679 ns, where every member writes and the egress sends: 156.0 mW
at the typical corner. ``make check-supply-em`` checked 1,970,188 grid
segments and vias and 927,597 cell-pin pieces and passes:

=====================  ===============  ==========  =======================================
Net and kind           Pieces checked   Over        Worst at 1.25 times
=====================  ===============  ==========  =======================================
VSS Metal1 rails       831,025          0           61.4%
VDD Metal1 rails       905,849          0           54.8%
Cell-pin pieces        927,597          0           VSS 75.7%, in a hold buffer (not judged)
Worst other layer      (all)            0           VSS TopVia1 45.9%, VSS Metal5 35.2%
Supply pads            12               0           8.7%, pad_vdd_north2
=====================  ===============  ==========  =======================================

Per-rail drop at 1.25 times the full-load power is 11.66 mV (0.972%) on VDD
and 11.05 mV (0.921%) on VSS; sign-off's own ir check reads 0.777% (VDD)
and 0.737% (VSS). The BIST window (``make ir-bist``, 11,141,877 to
12,125,976 ns of the zero_lag run, all 13 SRAMs) drew 133.2 mW, with 11.48
mV (0.957%) on VDD and 10.88 mV (0.907%) on VSS at 1.25 times and
sign-off's ir at 0.765%. SRAM power rests on the kit's typical Liberty
(estimate). Excerpts, written by scripts/write_excerpts.sh, are in
runs/pass12_power.txt.

Results on run pass14
---------------------

Run pass14 (``make gds-finish`` on a clean clone of commit 5ec165f, then
``make signoff`` at 5e3ef98; runs/pass14.rst) is the layout of this
revision, and its sign-off passes every check but routing's 'tool:'
top_layer row. It takes its activity from the same full-load window,
8,498,679 to 8,748,679 ns: 155.7 mW at the typical corner. ``make
check-supply-em`` checked 1,962,297 grid segments and vias and 937,029
cell-pin pieces and passes:

=====================  ===============  ==========  =======================================
Net and kind           Pieces checked   Over        Worst at 1.25 times
=====================  ===============  ==========  =======================================
VSS Metal1 rails       825,470          0           53.0%, at (1990.9 to 2000.5, 3024.0) um
VDD Metal1 rails       903,513          0           47.8%
Cell-pin pieces        937,029          0           VDD 68.7%, in a clock buffer's pin (not judged)
Worst other layer      (all)            0           VSS TopVia1 45.1%, VSS Metal5 34.6%
Supply pads            12               0           8.6%, pad_vdd_north2
=====================  ===============  ==========  =======================================

Per-rail drop at 1.25 times the full-load power is 11.92 mV (0.994%) on VDD
and 11.00 mV (0.916%) on VSS; sign-off's own ir check reads 0.795% (VDD)
and 0.733% (VSS). The BIST window (``make ir-bist``, 11,141,877 to
12,125,976 ns of the zero_lag run, all 13 SRAMs) drew 133.1 mW, with
11.53 mV (0.960%) on VDD and 10.83 mV (0.902%) on VSS at 1.25 times and
sign-off's ir at 0.768%. SRAM power rests on the kit's typical Liberty
(estimate). Excerpts, written by scripts/write_excerpts.sh, are in
runs/pass14_power.txt.
