# truckee-ddc

truckee-ddc is a differential-delay compensator for low-order virtual
concatenation on STM-4/OC-12 Ethernet-over-SDH line cards. It sits between the
SDH framer and the GFP mapper, takes up to 252 VC-12 or 336 VT1.5 members from
the framer's telecom bus, stores each member's payload in a 64 KB delay buffer
by its multiframe position, and sends each group's payload, re-interleaved in
sequence order, to the mapper as 16-bit words tagged with the group number. It
is a flat 72-pad chip on IHP SG13G2 with 13 kit SRAMs and a 103 MHz core clock.

![Routed chip](doc/images/layout.png)

The picture is the routed ECO database of run pass5, drawn by
`scripts/layout_picture.tcl`.

**Status: not signed off.** Run pass5 (flow at commit 40ff7d2, ECO at
a8f7c49) went from synthesis through the routed ECO, seal ring and fill to a
full sign-off: `SIGNOFF FAIL`, 22 checks pass; rtl, drc and the pass3 slack
misses now pass but leave stale pending rows; crossings, routing, slack
(capture egr_par only), clocks and electrical fail with the figures in
`signoff/pending`; supply electromigration is checked by `make
check-supply-em`. runs/pass5.rst keeps the record, runs/signoff.csv its
figures. The core is 2,710 um square and the die 3,430 um square.

## Targets and results

| Target (specification) | Measured, run pass5 | Command |
|---|---|---|
| Full STM-4 payload, throughput 100% | 100% | sign-off bench |
| Setup at slow, clk 9.708 ns, 5% OCV | +0.532 ns worst in func; every func, shift, bist and bscan item passes | sign-off slack |
| Hold at every corner | +0.061 ns worst at fast | sign-off slack |
| Group tracker choice and advance in one cycle | +0.756 ns at slow, no exception | `make margins` |
| egr_ready within its clk_div2 budget | +0.568 ns at slow | `make margins` |
| Ingress input 5.8 ns, egress output 12.6 ns, ring 16 ns | +3.022, +2.982, +18.5 ns at slow | `make margins` |
| Capture-mode tester strobe on the egress pads | egr_par -0.590 ns (open) | sign-off slack |
| Static IR 1.6% (locked) | pass | sign-off ir |
| DRC and LVS, sealed and filled | DRC no marker; LVS as in runs/pass5.rst | sign-off drc, lvs |
| Utilization 53% | 52.94% placed | `make report-utilization` |
| Coverage, mutants | pass | sign-off coverage, mutants |
| Scan, reset, EXTEST, MBIST on the final netlist | all pass | `make scan-sim reset-xcheck extest-sim mbist-sim` |

Open in pass5: capture egr_par (-0.590 ns), 28 clock pins to 377 ps at
typical, 2 SRAM address slews and 29 capacitance misses, 2 Metal2 shorts at
the clk pad, the crossings entries corrected after the run (not run again),
sign-off's routing top_layer count of bond-pad terminals (a tool limit, `make
check-routing-layers` stands in), and supply electromigration
(runs/pass5.rst). runs/correlation.rst explains the flow's correlation with
sign-off.

## Using it

The test command, which CI runs, is

    make test

It runs `signoff run signoff/truckee_ddc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database, the
floorplan and scan check, the scan-shift simulation on the placed netlist and
the four-state reset simulation. It took 21 minutes on 8 threads on a clean
checkout.

`make` builds the routed chip, its sealed and filled GDS and the hand-off views
(LEF, Liberty and SPEF at slow and fast, netlist, SDC in build/views), and
`make signoff` runs the whole sign-off (about an hour). The project's own
checks on the routed chip are `make check-trunk`, `check-routing-layers`,
`scan-sim`, `extest-sim`, `check-supply-em`, `report-ir` and
`report-utilization`; `make model` runs the Murphi models.

Tools needed, all installed on the project's machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), and rumur (Debian package) for
`make model`.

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
