# truckee-ddc

truckee-ddc is a differential-delay compensator for low-order virtual
concatenation on STM-4/OC-12 Ethernet-over-SDH line cards. It sits between the
SDH framer and the GFP mapper, takes up to 252 VC-12 or 336 VT1.5 members from
the framer's telecom bus, stores each member's payload in a 64 KB delay buffer
by its multiframe position, and sends each group's payload, re-interleaved in
sequence order, to the mapper as 16-bit words tagged with the group number. It
is a flat 72-pad chip on IHP SG13G2 with 13 kit SRAMs and a 103 MHz core clock.

![Routed chip](doc/images/layout_pass10b.png)

The picture is the routed ECO database of run pass10b, drawn by
`scripts/layout_picture.tcl`; doc/images/layout.png is release 1.0's.

**This revision is not signed off.** It mends six faults that simulations
of the chip from its pins found in release 1.0's RTL: group register reads
while rows are granted, the bound member when a less-delayed member resolves
later, the bound member after a pointer justification (a bound search now
holds the group's rows for about a round), the MFI range check, ring frames
sent closer than 32 idle cycles, and GROUP_STATUS of a group that is not
running. Each has a check in the testbench that failed before its mend
(doc/verification.rst). The flow changes with it: the supply pad straps are
cut into fingers for the kit's slit rule, the flow times the egress pads
against the capture-mode strobe, tie cells are shared so that the larger
RTL still fits the locked die at 52.79%, and power, IR and supply EM are
judged in the workload's full-load window. Run pass10b, the layout of this
RTL (commit f3aeb71), was routed and passed the routed ECO, and sign-off's
slack, clocks, electrical, parasitics, power and ir checks pass on it; the
rest of sign-off (seal ring and fill, drc, lvs, routing, gatesim and the
release bars) was not run, so the figures below are partial
(runs/pass10b.rst). Release 1.0.1, which changed only the board load, was
not made (runs/rel101.rst).

| Target (specification) | Run pass10b (f3aeb71, partial) | Command |
|---|---|---|
| Setup at slow, clk 9.708 ns | +0.260 ns in func | sign-off slack (`--only`) |
| Capture-mode tester strobe on the egress pads | +0.096 ns (egr_data[7]) | sign-off slack (`--only`) |
| Hold at every corner | +0.122 ns (bscan, fast); func +0.149 ns; egress output hold +0.153 ns | sign-off slack (`--only`) |
| Clock slew 150 ps at typical | 120.0 ps | sign-off clocks (`--only`) |
| Slew and capacitance limits | pass, 46 of 46 | sign-off electrical (`--only`) |
| Supply EM, 60% of the LEF limit at 1.25 times peak | pass at the full-load window: worst VSS Metal1 66.2%, VDD Metal1 64.5% | `make check-supply-em` |
| Static IR 1.6% (locked); 2% per rail at 1.25 times | 0.840% at 155.3 mW; VDD 1.050%, VSS 0.925% | sign-off ir, `make report-ir` |
| Utilization 53% | 52.79% placed | `make check-floorplan` |
| Group tracker choice and advance in one cycle | +0.795 ns at slow | `make margins` |
| egr_ready within its clk_div2 budget | +0.770 ns at slow | `make margins` |
| Ingress input 5.8 ns, egress output 12.6 ns, ring 16 ns | +1.578, +3.651, +12.715 ns at slow | `make margins` |
| Core-clock trunk | pass | `make check-trunk` |
| Bench, coverage, mutants | pass: 100% throughput; lines 98.63%, branches 97.91%; mutants 26 of 30 and 14 of 20 | `make bench` |

Release 1.0 below is the last release, and the figures in the table are its
own, for its own RTL.

**Release 1.0 is commit a3b7e23. Its release run, rel10, is one `make
signoff` on a clean checkout of that commit, and it gives `SIGNOFF OPEN`:
the chip is not signed off.** 26 checks pass. What fails is
on `signoff/pending` and nowhere else: the 28 output pads' board pins at the
locked load, and sign-off's routing top_layer row ('tool:'). Both are
described below. Every timing item passes in every mode and corner. Supply
electromigration, the specification's completion rule, passes
(`make check-supply-em`, worst 90.6%), as do IR per rail, the clock trunk,
utilization, scan shift, the four-state reset simulation, EXTEST and memory
BIST on the run's database. runs/rel10.rst keeps the record and
runs/signoff.csv the run's figures. The core is 2,710 um square and the die
3,430 um square.

## Targets and results

Figures from run rel10 (commit a3b7e23, release 1.0).

| Target (specification) | Measured, run rel10 | Command |
|---|---|---|
| Full STM-4 payload, throughput 100% | 100% | sign-off bench |
| Setup at slow, clk 9.708 ns, 5% OCV | +0.524 ns worst in func; capture +0.206 ns (egr_tag[4]; egr_par +0.355) | sign-off slack |
| Hold at every corner | +0.060 ns at fast (func, egr_valid); bscan +0.078 ns | sign-off slack |
| Group tracker choice and advance in one cycle | +0.747 ns at slow, no exception | `make margins` |
| egr_ready within its clk_div2 budget | +0.566 ns at slow | `make margins` |
| Ingress input 5.8 ns, egress output 12.6 ns, ring 16 ns | +1.467, +3.779, +18.658 ns at slow | `make margins` |
| Capture-mode tester strobe on the egress pads | +0.206 ns (egr_tag[4]) | sign-off slack |
| Clock slew 150 ps at typical | 125.4 ps worst | sign-off clocks |
| Slew and capacitance limits | core pins all within; **28 output pads' board pins at 10,000.5 fF against 10 pF (open, locked load)** | sign-off electrical |
| Core-clock trunk twice minimum width and spacing | pass | `make check-trunk` |
| Signals on Metal1 to Metal5 | pass (sign-off's top_layer counts the bond-pad terminals: open, 'tool:') | `make check-routing-layers` |
| Routing clean | no router violation | sign-off routing |
| Supply EM, 60% of the LEF limit at 1.25 times peak | pass: worst VSS Metal1 90.6%; every layer, cut and pad within | `make check-supply-em` |
| Static IR 1.6% (locked); 2% per rail at 1.25 times | 0.749%; VDD 0.936%, VSS 0.827%; BIST window 0.759%; VDD 0.949%, VSS 0.835% | sign-off ir, `make report-ir`, `make ir-bist` |
| DRC and LVS, sealed and filled | DRC no marker, LVS pass | sign-off drc, lvs |
| Utilization 53% | 52.94% placed | `make report-utilization` |
| Coverage, mutants | pass | sign-off coverage, mutants |
| Scan, reset, EXTEST, MBIST on the final netlist | all pass | `make scan-sim reset-xcheck extest-sim mbist-sim` |

SRAM power, and every drop and current that it feeds, rests on the kit's
typical Liberty of the SRAMs, so those figures are estimates.

Open in release 1.0 (signoff/pending, runs/rel10.rst):

- The output pads' board pins read 10,000.5 fF at slow: the locked 9.75 pF
  plus the slow Liberty's 0.2505 pF of pad pin, against the tables' 10 pF
  end. The locked load takes the pad's own as 0.25 pF, so the limit misstates
  it by 0.5 fF, and nothing in the design moves this figure.
- Sign-off's routing top_layer counts the 52 ports' terminals on the bond
  pads (TopMetal2), as its documentation says ports count. Every signal wire
  is on Metal2 to Metal5, which `make check-routing-layers` checks in its
  place. Tried again with signoff 1.6d on pass6 to pass9 and on rel10.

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
runs/signoff.csv (76 minutes on 8 cores in run rel10; on a clean checkout it
first builds the chip, 3 h 14 min in run rel10). A sign-off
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
cells; it takes over an hour on this die and over 20 GB, so it runs with
nothing beside it, and writes build/signoff/drc_extra.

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
