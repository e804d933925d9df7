# truckee-ddc

truckee-ddc is a differential-delay compensator for low-order virtual
concatenation on STM-4/OC-12 Ethernet-over-SDH line cards. It sits between the
SDH framer and the GFP mapper, takes up to 252 VC-12 or 336 VT1.5 members from
the framer's telecom bus, stores each member's payload in a 64 KB delay buffer
by its multiframe position, and sends each group's payload, re-interleaved in
sequence order, to the mapper as 16-bit words tagged with the group number. It
is a flat 72-pad chip on IHP SG13G2 with 13 kit SRAMs and a 103 MHz core clock.

![Routed chip](doc/images/layout.png)

The picture is the routed ECO database of run pass6, drawn by
`scripts/layout_picture.tcl`; pass7 differs from it in its wider TopMetal2
straps and the ECO's cells, and its picture has not been drawn.

**Status: not signed off; release 1.0 not made.** Run pass7 (`make signoff`
on a clean clone of commit ee11afc) built the chip from synthesis through the
flow, the routed ECO, seal ring and fill, and signed it off in full:
`SIGNOFF FAIL`, 25 checks pass. Supply electromigration, the specification's
completion rule, now passes (`make check-supply-em`, worst 90.6%). Two timing
items fail by 0.016 and 0.013 ns, and two items stay open on the locked load
and on a 'tool:' row; each is in `signoff/pending` with its figure.
runs/pass7.rst keeps the record, runs/signoff.csv its figures. The core is
2,710 um square and the die 3,430 um square.

## Targets and results

Figures from run pass7 (commit ee11afc) unless the row says otherwise.

| Target (specification) | Measured, run pass7 | Command |
|---|---|---|
| Full STM-4 payload, throughput 100% | 100% | sign-off bench |
| Setup at slow, clk 9.708 ns, 5% OCV | +0.524 ns worst in func; **capture egr_par -0.013 ns (open)**; every other setup item passes | sign-off slack |
| Hold at every corner | func +0.038 ns at fast; **bscan -0.016 ns at fast, 3 EXTEST endpoints (open)** | sign-off slack |
| Group tracker choice and advance in one cycle | +0.747 ns at slow, no exception | `make margins` |
| egr_ready within its clk_div2 budget | +0.566 ns at slow | `make margins` |
| Ingress input 5.8 ns, egress output 12.6 ns, ring 16 ns | +1.515, +3.559, +18.658 ns at slow | `make margins` |
| Capture-mode tester strobe on the egress pads | **-0.013 ns (egr_par; +0.136 in pass6) (open)** | sign-off slack |
| Clock slew 150 ps at typical | 125.4 ps worst | sign-off clocks |
| Slew and capacitance limits | core pins all within; **28 output pads' board pins at 10,000.5 fF against 10 pF (open, locked load)** | sign-off electrical |
| Core-clock trunk twice minimum width and spacing | pass | `make check-trunk` |
| Signals on Metal1 to Metal5 | pass (sign-off's top_layer counts the bond-pad terminals: open, 'tool:') | `make check-routing-layers` |
| Supply EM, 60% of the LEF limit at 1.25 times peak | pass: worst VSS Metal1 90.6% (106.2% in pass6); every layer, cut and pad within | `make check-supply-em` |
| Static IR 1.6% (locked); 2% per rail at 1.25 times | 0.749%; VDD 0.936%, VSS 0.827% (BIST window 0.949%, 0.835%) | sign-off ir, `make report-ir`, `make ir-bist` |
| DRC and LVS, sealed and filled | DRC no marker, LVS pass | sign-off drc, lvs |
| Utilization 53% | 52.94% placed | `make report-utilization` |
| Coverage, mutants | pass | sign-off coverage, mutants |
| Scan, reset, EXTEST, MBIST on the final netlist | all pass | `make scan-sim reset-xcheck extest-sim mbist-sim` |

Open in pass7 (signoff/pending, runs/pass7.rst):

- bscan hold at fast, -0.016 ns on three EXTEST endpoints (ing_v1 into its
  boundary cell). The ECO repairs this hold on placement estimates of its new
  delay cells' nets; a 0.15 ns margin there (0.05 ns in pass6) still left
  0.17 ns between the estimate and the routed figure. The ECO now has a
  second round (mk/eco.mk, flow/scripts/eco_signoff.tcl): sign-off extracts
  the first round's routed chip, each mode is timed at slow and fast as
  sign-off times it, and an endpoint under 0.05 ns of hold gets a delay cell
  beside it. Run pass8 is its first run.
- Capture-mode egr_par, -0.013 ns at slow (+0.136 ns in pass6): the ECO's
  larger hold repair rerouted 1,145 nets and moved this pad path. The second
  round buffers an output pad under 0.05 ns of setup at its driver.
- The output pads' board pins read 10,000.5 fF at slow: the locked 9.75 pF
  plus the slow Liberty's 0.2505 pF of pad pin, against the tables' 10 pF
  end. The locked load takes the pad's own as 0.25 pF; nothing in the design
  moves this figure.
- Sign-off's routing top_layer counts the 52 ports' terminals on the bond
  pads (TopMetal2), as its documentation says ports count; every signal wire
  is on Metal2 to Metal5, which `make check-routing-layers` checks in its
  place. Tried again with signoff 1.6d on pass6 and pass7.

runs/correlation.rst explains the flow's correlation with sign-off.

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
`make signoff` runs the whole sign-off (about 90 minutes on 8 cores; on a
clean checkout it first builds the chip, 2 h 30 min in run pass7). A sign-off
takes up to 18 GB: never run two side by side on a 47 GB machine. The project's own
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
