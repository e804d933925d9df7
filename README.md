# truckee-ddc

truckee-ddc is a differential-delay compensator for low-order virtual
concatenation on STM-4/OC-12 Ethernet-over-SDH line cards. It sits between the
SDH framer and the GFP mapper, takes up to 252 VC-12 or 336 VT1.5 members from
the framer's telecom bus, stores each member's payload in a 64 KB delay buffer
by its multiframe position, and sends each group's payload, re-interleaved in
sequence order, to the mapper as 16-bit words tagged with the group number. It
is a flat 72-pad chip on IHP SG13G2 with 13 kit SRAMs and a 103 MHz core clock.

![Routed chip](doc/images/layout_pass14.png)

The picture is run pass14's routed database, the layout of commit 5ec165f,
drawn by `scripts/layout_picture.tcl`; doc/images/layout_pass13.png,
layout_pass12.png and layout_pass11.png are runs pass13's, pass12's and
pass11's, and doc/images/layout.png release 1.0's.

**This revision's flow has not been run past its routed base variant.** It changes
the flow in two places, for two faults of pass14's sealed GDS that sign-off
does not show (Known issues, below): the core ring's two TopMetal2 sides stand
5 um apart instead of 4 (TM2.bR), and every net that meets an SRAM or a pad
gets an antenna diode beside each of its inputs
(`flow/scripts/macro_diodes.tcl`, after global routing and again in both
routed ECO rounds). Until a layout of this revision is routed, sealed and
signed off, both faults stay open, and the figures below are pass14's.

**Run pass14 gives `SIGNOFF OPEN`: 28 checks pass, and routing is open only
on its 'tool:' top_layer row, the same verdict as runs pass11 and pass13.**
Only `SIGNOFF PASS` is signed off, and that row stays open until the command
counts the ports' bond-pad terminals apart from wiring (below). Setup is
+0.129 ns at slow and hold +0.0515 ns at fast, no pin is over its slew or
capacitance limit, DRC on the sealed and filled GDS has no marker, LVS
passes, and supply electromigration passes at the workload's full-load
window (`make check-supply-em`, worst 53.0% of the derated limit), as do
IR per rail, the clock trunk, utilization, scan shift, the four-state reset
simulation, EXTEST and memory BIST.

This revision mends five faults that simulations of the chip from its pins
found, four in run pass11's RTL and one in run pass13's, each with a run in
the testbench that fails on the RTL before its mend (doc/verification.rst,
Checks of the mended faults):

- While a group waited for its bound search after a justification, the
  tracker held back every row of the group, and with many groups justifying
  in one V3 round the last ones lost rows at the largest spread. A row that
  completes during the wait is now kept until the fourth round boundary
  after it at most (justify_all).
- The fourth boundary, not the third, covers a bound member that steps
  down while a member tied with it, earlier on the bus, steps up. The new
  bound member's word of the row completes up to two rounds later, and with
  three boundaries it could be read before its write (justify_opposite,
  justify_opposite_vt15).
- A scan pass that ended as a justification was seen marked its group
  dirty, and the next pass restarted the group (justify_steady).
- A scan pass across justifications could judge a member at the end of the
  range out of range and restart its group. Such a pass now drops its
  updates and is repeated (justify_all).
- The MFI range check accepted a wrong MFI within 16 bytes after an MFI
  change. Each member now stores the 16 ms third of its MFI, and the check
  compares those with no slack (mfi_change).

A bound search whose group gains or loses a writing member while it runs is
also run again. The constraints and the sign-off configuration have not
changed since commit f0663f7. Before this revision's ring and diode changes
the flow had not changed since commit 0355b65, whose
scan stitch ends each chain on the flop of its clock nearest its scan-out
mux and whose routed ECO times its second round's repairs on sign-off's
parasitics (runs/pass13.rst).

Run pass14 is `make gds-finish` on a clean clone of commit 5ec165f, the
tracker's last mend, then `make signoff` on the same clone brought to commit
5e3ef98, whose changes are the testbench and documents (runs/pass14.rst).
`scripts/patch_pad_straps_pass11.tcl` put the pad straps of run pass11
(commit 43e4ece) on the kit's grid; it stays in the tree, outside the build
and CI, and it runs at commit 43e4ece only, since the flow has made the
straps on the grid since f0663f7. runs/pass14.rst keeps the record and
runs/signoff.csv the run's figures. The core is 2,710 um square and the die
3,430 um square. No release has been named on this revision; release 1.0
(commit a3b7e23, run rel10, runs/rel10.rst) is the last release.

## Targets and results

Figures from run pass14 (layout of commit 5ec165f, sign-off of commit
5e3ef98).

| Target (specification) | Measured, run pass14 | Command |
|---|---|---|
| Full STM-4 payload, throughput 100% | 100% | sign-off bench |
| Setup at slow, clk 9.708 ns, 5% OCV | +0.431 ns in func, bist and bscan (fold_ptr[1] to eng_k4_bits[1]); +0.129 ns in capture (the strobe on egr_tag[4]) | sign-off slack |
| Capture-mode tester strobe on the egress pads | +0.129 ns worst (egr_tag[4]); egr_data[7] +0.840 ns | `make pad-timing` |
| Hold at every corner | +0.0515 ns at fast (egr_data[10], func and bist); +0.176 ns at typical | sign-off slack |
| Group tracker choice and advance in one cycle | +1.064 ns at slow, no exception | `make margins` |
| egr_ready within its clk_div2 budget | +0.573 ns at slow | `make margins` |
| Ingress input 5.8 ns, egress output 12.6 ns, ring 16 ns | +1.054, +3.638, +13.250 ns (ring out; ring in +19.299) at slow | `make margins` |
| Every signal pad in every mode | every timed pad positive at slow and fast | `make pad-timing` |
| Clock slew 150 ps at typical | 106.1 ps worst | sign-off clocks |
| Slew and capacitance limits | no pin over, 46 of 46 items | sign-off electrical |
| Core-clock trunk twice minimum width and spacing | pass | `make check-trunk` |
| Signals on Metal1 to Metal5 | pass, 71,499 routed nets (sign-off's top_layer counts the bond-pad terminals: open, 'tool:') | `make check-routing-layers` |
| Routing clean | no router violation, no open, no short | sign-off routing |
| Supply EM, 60% of the LEF limit at 1.25 times peak | pass at the full-load window: worst VSS Metal1 53.0%, VDD Metal1 47.8%; every layer, cut and pad within | `make check-supply-em` |
| Static IR 1.6% (locked); 2% per rail at 1.25 times | 0.795% at 155.7 mW; VDD 0.994%, VSS 0.916%; memory-BIST window 133.1 mW: 0.768%; VDD 0.960%, VSS 0.902% | sign-off ir, `make report-ir`, `make ir-bist` |
| DRC and LVS, sealed and filled | DRC no marker, LVS 27 of 27 | sign-off drc, lvs |
| The kit's rules that sign-off does not show: antenna with the SRAMs' and pads' own metal and gates; TM2.bR | miss on pass14: antenna 1 net (254 against 200 on Metal4); TM2.bR 4 markers (Known issues) | `make check-antenna-gds`, `make check-tm2-space` |
| Utilization 53% | 52.92% placed | `make report-utilization` |
| Coverage, mutants | lines 98.54%, branches 98.14%; mutants 26 of 30 and 14 of 20 | sign-off coverage, mutants |
| Scan, reset, EXTEST, MBIST on the final netlist | all pass: scan shift, 1,331 reset checks, 1,233 EXTEST checks, MBIST clean and with a stuck bit in bank6 | `make scan-sim reset-xcheck extest-sim mbist-sim` |

SRAM power, and every drop and current that it feeds, rests on the kit's
typical Liberty of the SRAMs, so those figures are estimates. Power is
155.7 mW at the typical corner over the full-load window (8,498,679 to
8,748,679 ns of the workload run).

Open (runs/pass14.rst, signoff/pending):

- Sign-off's routing top_layer counts the 52 ports' terminals on the bond
  pads (TopMetal2), as its documentation says ports count. Every signal wire
  is on Metal2 to Metal5, which `make check-routing-layers` checks in its
  place. Tried again with signoff 1.6d on pass6 to pass9, rel10, rel101,
  pass11, pass12, pass13 and pass14.
- The kit's extra DRC rules, which sign-off leaves out above 10,000 cells,
  have no result on this layout. On pass10b's GDS (the same pad ring and
  grid before the straps were put on the grid) every part but one had no
  marker other than the Offgrid markers now mended; the front-end part did
  not end in 2 h 20 min and was stopped (runs/pass11.rst).

Known issues: the kit's rules broken by pass14's sealed GDS that sign-off
does not show (doc/gds_finish.rst, Rules that sign-off does not show):

- **truckee_ddc:drc:rule/TM2.bR**, 4 markers on pass14: 'Min. space beside
  a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um', at
  (1714.80, 346.88), (1714.80, 3085.36), (344.00, 1716.12) and (3085.60,
  1716.12), the four sides of the core ring, whose 10 um TopMetal2 sides
  stood 4 um apart. `flow/scripts/pdn.tcl` now sets them 5 um apart.
  `make check-tm2-space` gives these four markers on the floorplan database
  of the flow before the change, drawn from its DEF, and none on this
  revision's floorplan database (1,734 TopMetal2 shapes), nor on the
  unsealed routed base GDS of run pass15 (runs/pass15.rst). No sealed GDS of
  this revision has been checked, so the item stays open.
- **truckee_ddc: antenna**, 1 net on pass14: u_core/u_bank4_ram/place32888/A
  (net u_core/net36511) at 254 on Metal4 against the technology LEF's 200,
  with the metal summed up the layers over the gate area, the metal and gates
  inside the SRAMs counted, and a driver or diode counted only from the layer
  that joins it. This figure was not measured by this repository's scripts:
  pass14's build is no longer on this machine. On this revision's tree-stage
  database that buffer input shares its net with an SRAM pin
  (A_BIST_ADDR[8] of bank 5), whose own wire and gates the router's antenna
  check does not see. The flow now puts a diode beside each input of every
  net that meets an SRAM or a pad: 4,782 at the global-route stage of run
  pass15 of this revision, which was stopped before its ECO rounds. `make
  check-antenna-gds` (the kit's antenna deck, rewritten at run time to count
  diodes by layer) has run only on its probe layouts, so the item stays open.

runs/correlation.rst explains the flow's correlation with sign-off.

## Using it

The test command, which CI runs, is

    make test

It runs `signoff run signoff/truckee_ddc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database, the
floorplan and scan check, the scan-shift simulation on the placed netlist and
the four-state reset simulation. It took 31 minutes with the default
`JOBS=8` on a clean checkout of commit c34b6fd in an empty environment
(`env -i`, empty HOME), as CI runs it, with nothing beside it, and 46
minutes with `JOBS=6` on commit b87d9ac beside a layout run (8 of 8
targets passed).

`make` builds the routed chip, its sealed and filled GDS and the hand-off views
(LEF, Liberty and SPEF at slow and fast, netlist, SDC in build/views), and
`make signoff` runs the whole sign-off and writes its figures to
runs/signoff.csv (73 minutes on 8 cores in run pass14; on a clean checkout it
first builds the chip, 2 h 53 min in run pass14). A sign-off
takes up to 18 GB: never run two side by side on a 47 GB machine. The project's own
checks on the routed chip are `make check-trunk`, `check-routing-layers`,
`scan-sim`, `reset-xcheck`, `extest-sim`, `mbist-sim`, `bsdl-check`,
`check-supply-em`, `report-ir`, `ir-bist`, `report-utilization`,
`check-antenna-gds` (over half an hour) and `check-tm2-space` on the sealed
GDS, and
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
