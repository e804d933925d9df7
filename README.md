# truckee-ddc

truckee-ddc is a differential-delay compensator for low-order virtual
concatenation on STM-4/OC-12 Ethernet-over-SDH line cards. It sits between the
SDH framer and the GFP mapper, takes up to 252 VC-12 or 336 VT1.5 members from
the framer's telecom bus, stores each member's payload in a 64 KB delay buffer
by its multiframe position, and sends each group's payload, re-interleaved in
sequence order, to the mapper as 16-bit words tagged with the group number. It
is a flat 72-pad chip on IHP SG13G2 with 13 kit SRAMs and a 103 MHz core clock.

![Routed chip](doc/images/layout_pass11.png)

The picture is the signed-off database of run pass11, drawn by
`scripts/layout_picture.tcl`; doc/images/layout.png is release 1.0's.

**Run pass11 gives `SIGNOFF OPEN`: 28 of sign-off's checks pass, and the one
open item is sign-off's routing top_layer row, a 'tool:' row on
signoff/pending (below).** Every timing item passes in every mode and
corner; DRC on the sealed and filled GDS has no marker and LVS passes. Supply
electromigration, the specification's completion rule, passes at the
workload's full-load window (`make check-supply-em`, worst 66.2% of the
derated limit), as do IR per rail, the clock trunk, utilization, scan shift,
the four-state reset simulation, EXTEST and memory BIST on the run's
database.

This revision mends six faults that simulations of the chip from its pins
found in release 1.0's RTL: group register reads while rows are granted,
the bound member when a less-delayed member resolves later, the bound
member after a pointer justification (a bound search now holds the group's
rows for about a round), the MFI range check, ring frames sent closer than
32 idle cycles, and GROUP_STATUS of a group that is not running. Each has a
check in the testbench that failed before its mend (doc/verification.rst).
The flow changes with it: the supply pad straps are cut into fingers on the
kit's 5 nm grid for its slit rule, the flow times the egress pads against
the capture-mode strobe, tie cells are shared so that the larger RTL still
fits the locked die at 52.79%, and power, IR and supply EM are judged in
the workload's full-load window.

Run pass11 is `make signoff` on a clean clone of commit 43e4ece with one
scripted stage added: `scripts/patch_pad_straps_pass11.tcl`, from commit
f0663f7, put the pad straps of the routed ECO database on the kit's grid
before report, GDS and sign-off, since 43e4ece's straps had edges off it.
From f0663f7 on, the flow makes them on the grid at the floorplan, and the
patch stays outside the build and CI. A clean layout of f0663f7, run to
the routed ECO, gave a database whose DEF is byte for byte pass11's patched
one. runs/pass11.rst keeps the record and runs/signoff.csv the run's
figures. The core is 2,710 um square and the die
3,430 um square. No release has been named on this revision; release 1.0
(commit a3b7e23, run rel10, runs/rel10.rst) is the last release.

## Targets and results

Figures from run pass11 (layout of commit 43e4ece with the pad straps of
f0663f7).

| Target (specification) | Measured, run pass11 | Command |
|---|---|---|
| Full STM-4 payload, throughput 100% | 100% | sign-off bench |
| Setup at slow, clk 9.708 ns, 5% OCV | +0.260 ns worst in func | sign-off slack |
| Capture-mode tester strobe on the egress pads | +0.096 ns (egr_data[7]) | sign-off slack |
| Hold at every corner | +0.122 ns (bscan, fast); func +0.149 ns at fast; egress output hold +0.153 ns (egr_valid, fast) | sign-off slack |
| Group tracker choice and advance in one cycle | +0.795 ns at slow, no exception | `make margins` |
| egr_ready within its clk_div2 budget | +0.770 ns at slow | `make margins` |
| Ingress input 5.8 ns, egress output 12.6 ns, ring 16 ns | +1.578, +3.651, +12.715 ns (ring out; ring in +19.441) at slow | `make margins` |
| Every signal pad in every mode | every timed pad positive at slow and fast; worst capture +0.096 ns (egr_data[7]), bscan hold +0.122 ns (ing_v1) | `make pad-timing` |
| Clock slew 150 ps at typical | 120.0 ps worst | sign-off clocks |
| Slew and capacitance limits | pass, 46 of 46; output pads' board pins 9,950 fF at slow against 10 pF | sign-off electrical |
| Core-clock trunk twice minimum width and spacing | pass | `make check-trunk` |
| Signals on Metal1 to Metal5 | pass, 71,185 routed nets (sign-off's top_layer counts the bond-pad terminals: open, 'tool:') | `make check-routing-layers` |
| Routing clean | no router violation, no open, no short | sign-off routing |
| Supply EM, 60% of the LEF limit at 1.25 times peak | pass at the full-load window: worst VSS Metal1 66.2%, VDD Metal1 64.5%; every layer, cut and pad within | `make check-supply-em` |
| Static IR 1.6% (locked); 2% per rail at 1.25 times | 0.840% at 155.3 mW; VDD 1.050%, VSS 0.925%; memory-BIST window 132.4 mW: 0.813%; VDD 1.017%, VSS 0.909% | sign-off ir, `make report-ir`, `make ir-bist` |
| DRC and LVS, sealed and filled | DRC no marker, LVS 27 of 27 | sign-off drc, lvs |
| Utilization 53% | 52.79% placed | `make report-utilization` |
| Coverage, mutants | lines 98.63%, branches 97.91%; mutants 26 of 30 and 14 of 20 | sign-off coverage, mutants |
| Scan, reset, EXTEST, MBIST on the final netlist | all pass: scan shift, 1,331 reset checks, 1,233 EXTEST checks, MBIST clean and with a stuck bit in bank6 | `make scan-sim reset-xcheck extest-sim mbist-sim` |

SRAM power, and every drop and current that it feeds, rests on the kit's
typical Liberty of the SRAMs, so those figures are estimates. Power is
155.3 mW at the typical corner over the full-load window (8,498,679 to
8,748,679 ns of the workload run).

Open (signoff/pending, runs/pass11.rst):

- Sign-off's routing top_layer counts the 52 ports' terminals on the bond
  pads (TopMetal2), as its documentation says ports count. Every signal wire
  is on Metal2 to Metal5, which `make check-routing-layers` checks in its
  place. Tried again with signoff 1.6d on pass6 to pass9, rel10, rel101 and
  pass11.
- The kit's extra DRC rules, which sign-off leaves out above 10,000 cells,
  have no result on this layout. On pass10b's GDS (the same layout before the
  straps were put on the grid) every part but one had no marker other than
  the Offgrid markers now mended; the front-end part did not end in 2 h 20
  min and was stopped (runs/pass11.rst).

runs/correlation.rst explains the flow's correlation with sign-off.

## Using it

The test command, which CI runs, is

    make test

It runs `signoff run signoff/truckee_ddc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database, the
floorplan and scan check, the scan-shift simulation on the placed netlist and
the four-state reset simulation. It took 34 minutes with `JOBS=6` on a clean
checkout in an empty environment (`env -i`, empty HOME), as CI runs it.

`make` builds the routed chip, its sealed and filled GDS and the hand-off views
(LEF, Liberty and SPEF at slow and fast, netlist, SDC in build/views), and
`make signoff` runs the whole sign-off and writes its figures to
runs/signoff.csv (64 minutes on 8 cores in run pass11; on a clean checkout it
first builds the chip, about 3 h in run pass11). A sign-off
takes up to 18 GB: never run two side by side on a 47 GB machine. The project's own
checks on the routed chip are `make check-trunk`, `check-routing-layers`,
`scan-sim`, `reset-xcheck`, `extest-sim`, `mbist-sim`, `bsdl-check`,
`check-supply-em`, `report-ir`, `ir-bist` and `report-utilization`, and
`make margins` and `make pad-timing` write the worst paths of the budgets
and of every pad from sign-off's output; `scripts/write_excerpts.sh`
copies a run's power, margin and pad-timing excerpts into runs/, and `make
model` runs the Murphi models. `make drc-extra` runs sign-off's drc alone
with the kit's extra rules on (from a copy of the sign-off configuration
that it writes to build/signoff), which a sign-off leaves out above 10,000
cells; it takes over 2.5 hours on this die (its front-end part had not
ended after 2 h 20 min with 6 jobs on pass10b) and over 20 GB, so it runs
with nothing beside it, and writes build/signoff/drc_extra.

Tools needed, all installed on the project's machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), UrJTAG (Debian package urjtag)
for `make bsdl-check`, and rumur (Debian package) for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top `truckee_ddc` |
| tb/, model/ | the self-checking testbench and its reference model |
| tests/ | unit benches and tests of the project's own checks |
| constraints/ | SDC by mode: func, shift, capture, bist, bscan |
| flow/ | ORFS configuration and the project's Tcl hooks |
| scripts/ | the project's own checks, seal ring and fill, views |
| mk/ | make targets of the checks, simulations, GDS and views |
| signoff/ | sign-off configuration, the locked limits, crossings, pending items |
| doc/ | specification, interface, floorplan, verification, review, test modes, power checks, seal ring and fill |
| runs/ | run table, sign-off figures and run records |
