pass11: the sign-off of the mended RTL
======================================

Run pass11 is the layout and sign-off of the RTL with the six mended faults
(runs/pass10b.rst lists them and the flow changes made with them). It is
``make signoff`` with 8 jobs on a clean clone of commit 43e4ece with build/
on an empty folder, started at 20:00, with one scripted stage added between
the routed ECO and the report (below). Its routed ECO database, before that
stage, is bit for bit pass10b's (eco/6_1_fill.odb, sha256 4ef980073243...):
the flow repeats exactly with its pinned thread count.

The pad straps' grid
--------------------

The kit's extra DRC rules (``make drc-extra``, 6 jobs) were run on
pass10b's sealed and filled GDS from 20:00, while pass11 was routed. Its
parts front, wells, density and extra 1 to 5 have no marker, so the finger
straps cleared Slt.c (12 markers on rel101's GDS, none here). Its back-end
part, which sign-off's own drc runs as well, has 910 Pad.fR markers inside
the pads (as on rel101; sign-off does not count them) and **2,420 Offgrid
markers**: TopMetal1 32, TopMetal2 48 and TopVia2 2,340, all on the finger
straps, for example a TopMetal2 edge at x 890.166 um and TopVia2 cuts at x
2015.016 um. ``pad_straps.tcl`` made each finger a third of its strap wide
and put each TopVia2 array halfway between two edges, neither on the kit's
5 nm grid. Sign-off's drc on pass11 would have failed on them. The extra
part 0 (front-end rules: wells, implants, seal ring, pads) had run 2 h 20
min without ending when it was stopped at 22:56, so that pass11's sign-off
could run alone; it gave no result.

Commit f0663f7 rounds the finger widths and the array centres to the grid
in ``flow/scripts/pad_straps.tcl``, which stops on any edge off it. For
pass11, whose floorplan was made before that commit,
``scripts/patch_pad_straps_pass11.tcl`` (from f0663f7) removed the 12 pad
strap wires of the routed ECO database and made them again with the mended
script, at 22:35, before report and GDS::

    patch pad straps: removed 12 strap wires of 12 core supply pads
    pad straps: joined 12 core supply pads to the ring
    patch pad straps: 0 top-metal or TopVia2 shapes of VDD and VSS off the 5 grid

The same script's grid check alone fails on the unpatched database (42
shapes off the grid, exit status 1). The straps lie between the pads and the
core ring on TopMetal1 and TopMetal2, above the signal layers, and the patch
touches nothing else. The make had been stopped by a watching script as
soon as the ECO wrote eco/6_1_fill.odb; started again after the patch, it
went on from report and GDS.

A second clean clone, of f0663f7, was laid out with the mended
``pad_straps.tcl`` from its floorplan, beside pass11 (clone strapcheck,
build on its own empty folder): its database after the clock tree has every
instance where pass11's has it, with the same master and orientation, and
the same nets (141,475 lines of both, equal), and detailed routing gave the
same 5,438,186 um of wire and 554,595 vias. Written as DEF, its routed base
database (base/6_final.odb, before the ECO) is byte for byte the DEF of
pass11's routed base database with the same patch applied (130,615,236 bytes
each); the odb files themselves differ in their bytes, which was not traced.
The clone then ran the routed ECO (to 01:04): its eco/6_1_fill.odb, the
database that report, GDS and sign-off read, written as DEF, is byte for
byte the DEF of pass11's patched eco/6_1_fill.odb (131,001,252 bytes each).
So a clean ``make`` of f0663f7 builds pass11's layout without the patch;
its report, GDS, seal ring, fill and sign-off were not run on the clone.

Flow
----

Times with 8 threads: synthesis and floorplan 2 min (to 20:02), placement
15 min, clock tree 1 min, global route 5 min (to 20:23), detailed route 56
min (to 21:19; 5,438,186 um of wire, 554,595 vias, no router violation),
report and GDS of the base 10 min, the routed ECO 65 min (21:29 to 22:34:
sign-off parasitics of the base, first round to 22:04, parasitics of eco1,
the ten lists, second round), the strap patch 1 min, report and GDS of the
eco variant 10 min, seal ring and fill 11 min (to 22:56), and sign-off with
``--record`` 64 min (to 00:00): 4 h in all. The ECO's second round put, as
in pass10b, a delay cell at four boundary cells for bscan hold at fast and
an sg13g2_buf_16 at the pads of egr_tag[5] and egr_tag[4] for the capture
strobe.

Sign-off
--------

``SIGNOFF OPEN truckee_ddc (not signed off): 28 passed; open: routing; not
applicable: frozen, rebuilt, levels, faults, record``. The only item open is
routing's top_layer row, on signoff/pending as 'tool:': the 52 signal
ports' terminals on the bond pads (TopMetal2), the same 52 as on every run
since pass6, again with signoff 1.6d. Every signal wire is on Metal2 to
Metal5 (``make check-routing-layers``, below). Lock passes: the clone sits
beside the working checkout, with the locked limits. Record is not
applicable because this run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - pass11
   * - routing
     - open on its top_layer 'tool:' row only (52 port terminals on
       TopMetal2); 5 of 6 items pass: 0 of 71,237 signal nets open, no short,
       no router violation; 5,455,573 um of wire and 557,737 vias after the ECO
   * - slack
     - pass, 99 of 99: worst setup +0.096 ns (capture at slow, egr_data[7]),
       func setup +0.260 ns (eng_state[1] to the pending table's
       j_valid[48]), worst hold +0.122 ns (bscan at fast), func hold +0.149
       ns at fast; recovery +0.998 ns, removal +0.578 ns at slow
   * - clocks
     - pass, 64 of 64: slew 120.0 ps at typical against 150 ps, 0 of 10,224
       pins over; port skew within each budget (clk_div2 0.287 ns against
       0.582 ns, tck 0.905 against 1.5, ring_clk 0.636 against 1.2, ing_clk
       0.093 against 0.5, at slow)
   * - electrical
     - pass, 46 of 46: no pin over its slew, capacitance or fanout limit;
       the output pads' board pins at 9,950 fF at slow against 10 pF
   * - power
     - pass: 155.3 mW at typical in the full-load window (8,498,679 to
       8,748,679 ns of the workload run): clock tree 72.3 mW, pads 24.1 mW,
       SRAMs 10.1 mW (the kit's typical Liberty, an estimate), leakage 0.15
       mW
   * - ir
     - pass: VDD 0.84% (10.1 mV), VSS 0.74% (8.9 mV) against the locked 1.6%
   * - drc
     - pass: 591 rules and density on the sealed and filled GDS, no marker;
       910 Pad.fR markers inside the pads not counted; the extra rules not
       run (above 10,000 cells)
   * - lvs
     - pass, 27 of 27
   * - every other check
     - pass: lock, design, size, structure, bench (6 runs, throughput 100%),
       antenna, equiv (10,224 registers and 28 outputs proved), placement,
       coverage (lines 98.63%, branches 97.91%), crossings, parasitics,
       corners, rtl, grid, constrained, exceptions, sdc (50 of 50), gatesim,
       macros, mutants (26 of 30 and 14 of 20), goals

Every timing, power and IR figure equals pass10b's partial sign-off of the
same layout.

Own checks on this run
----------------------

All run in the clone on the run's own database and sign-off output; the
logs are in the build, the excerpts committed.

- ``make check-trunk``: pass (4 segments, 3 at twice the minimum width or
  wider, 1 pin taper; no other wire within twice the minimum spacing).
  ``make check-routing-layers``: pass, 71,185 routed nets, none above
  Metal5. ``make report-utilization``: 52.79% on the placed database, in
  the window 50% to 53%.
- ``make scan-sim``: pass (327 s; 72,450 cells in the netlist). ``make
  reset-xcheck``: 1,331 checks pass. ``make extest-sim``: 1,233 checks
  pass. ``make bsdl-check``: 72 cells agree. ``make mbist-sim``: 2 runs, 22
  checks pass; the clean run passes over all 13 SRAMs, and the run with
  bank6's read data bit 5 stuck at 1 reads done 1, fail 1, fail_index 9
  (bank6) through the TAP. These ran at low priority beside the sign-off
  (mbist-sim 62 min).
- ``make check-supply-em`` on the full-load window: **pass**, 1,969,828
  grid segments and vias and 918,948 cell-pin pieces checked, none over the
  derated limit; worst VSS Metal1 66.2%, VDD Metal1 64.5%, worst other layer
  VSS TopVia1 45.2%; the supply pads at most 8.7% of their connection's
  limit (pad_vdd_north2). ``make report-ir``: VDD 1.050%, VSS 0.925% at
  1.25 times the full-load power against 2%.
- ``make ir-bist`` (22 min, sign-off's power and ir checks with 2 jobs on
  the memory-BIST window of the zero_lag run, 11,141,877 to 12,125,976 ns,
  all 13 SRAMs): 132.4 mW against the full-load window's 155.3 mW;
  sign-off's ir 0.813% (full load 0.840%) against 1.6%; VDD 1.017%, VSS
  0.909% at 1.25 times against 2%. The kit's SRAM Liberty counts every SRAM
  as accessed in every BIST cycle, so the window's SRAM power (8.08 mW)
  overstates the real one.
- ``make margins`` (runs/pass11_margins_slow.txt,
  runs/pass11_margins_fast.txt): tracker loop +0.795 ns, egr_ready +0.770
  ns, ingress +1.578 ns, egress +3.651 ns, ring +19.441 ns in and +12.715
  ns out at slow, pass10b's figures.
- ``make pad-timing`` (runs/pass11_pad_timing.txt): every timed pad
  positive in every mode at both corners; the table in doc/integration.rst,
  Figures of run pass11.
- ``make views`` (about 90 s): sealed and filled GDS, abstract LEF, Liberty
  at slow and fast, the netlist, sign-off's SPEF at both corners and the SDC
  of each of the five modes, in build/views; none is committed.
- ``make model``: the two Murphi models pass (buffer_protocol 15,830,792
  states, tracker_pipeline 682,656), and the 13 bad variants fail as they
  must.
- scripts/write_pinout.py and scripts/write_bsdl.py on this run's database,
  with their output outside the clone, change only the header line that
  names the run in doc/pinout.rst and doc/truckee_ddc.bsd, which are
  committed with it.

The excerpts in runs/pass11_*.txt were written by scripts/write_excerpts.sh
from these reports.

Not done on this run
--------------------

- The kit's extra DRC rules on this run's sealed GDS: they take over 20
  GB beside sign-off's 20 GB, and pass10b's run of them (the same layout
  before the strap patch) left its front-end part unfinished (above).
- No simulation with SDF delays: the scan, reset, EXTEST and MBIST
  simulations run on the routed netlist with the cell models' functional
  views, without delays.
- No power-up order between VDD and IOVDD has been analysed.
- The IOVDD current at most (22 mA) is a calculation, not a run.
