pass12: the layout and sign-off of the scan and hold repairs
============================================================

Run pass12 is the layout and sign-off of the RTL that mends four faults
found by simulations of the chip from its pins on run pass11's RTL. It is
``make signoff`` with 8 jobs on a clean clone of commit be9d531, with
build/ on an empty folder, started at 05:31. The flow's inputs (rtl/,
constraints/, flow/, scripts/, mk/, the Makefile and signoff/) are the same
from be9d531 to d49a76d, which adds only the bench runs and documents. The
clone was brought to d49a76d at about 06:48, during the base run's report
and long before sign-off started, so sign-off judged the ten bench runs.

The RTL
-------

The faults and their mends, each with the run that fails on the RTL before
it (doc/verification.rst, Checks of the mended faults):

- A group that waited for its bound search after a justification had every
  row request masked. Searches run one group at a time, so with all 32
  groups justifying in one V3 round the last waited about 33 rounds (120
  us), and at a spread of 250 or 252 bytes the least-delayed member wrote
  its next lap over rows not yet read (justify_all on bfaa0c8: ``group 12:
  rows lost or overwritten before they were read, 46.0 us after all 252
  members justified``). The tracker now reads complete rows during the
  wait, and a row completed during it waits three round boundaries or until
  the search ends (149ad9f). The cost is 3 flip-flops a group.
- Testing that mend at the 252-byte end of the range showed a second fault
  in the same traffic: a scan pass across the justifications compared a
  least delay read before its step with a member's delay folded after it,
  253 bytes, queued an OOR update and restarted group 15 (justify_all on
  149ad9f: ``IRQ_STATUS 0x20``). A pass that has seen a justification or a
  pending correction now queues no update and drops those the engine has
  not taken, and only updates that the engine wrote count as a changed W
  (9783afd).
- A pass that ended in the cycle a justification was seen took the dirty
  path with no changed W, so the next pass restarted the group (justify_steady
  on bfaa0c8: ``group 25 restarted in steady traffic ... 9 rows skipped``).
  The repeat decision now counts a justification of that cycle, in SC_DRAIN
  and in SC_REQ up to the cycle the commit is taken (149ad9f).
- The MFI range check took the phase of each member's MFI from its position
  and allowed 16 bytes of slack after a K4, which accepted a member with a
  wrong MFI just after an MFI change (mfi_change on bfaa0c8: ``group 17
  member 123 ... MEMBER_STATUS 0x80170200 ... expected aligned and OOR``).
  Each member entry now keeps MT, the third whose K4 completed its MFI,
  written with the MFI in one fold, and the check compares thirds with no
  slack (149ad9f).

A fold, scan update or member write that starts or stops a member's writes
now also makes a running bound search of its group start again, and drops a
result the engine has not taken (149ad9f). No run drives that case.

The mutation check drew two new control mutants in the held rows. One
(group 14's young row never ageing) is caught by a check that justify_all
gained, of how soon a held row is sent, and bound_switch catches a drawn
mutant that ended a bound operation early. With ten runs the bench catches
26 of 30 and 14 of 20 (``signoff run --only
lock,design,bench,coverage,mutants``, build/signoff/mut4 of the working
checkout).

Flow
----

Times with 8 threads: synthesis and floorplan 2 min (to 05:33), placement
11 min, clock tree 1 min, global route 7 min (to 05:53), detailed route 48
min (to 06:41; 5,436,103 um of wire, 561,531 vias, no router violation),
report and GDS of the base 11 min, the routed ECO's first round 54 min
(06:52 to 07:46), sign-off parasitics of eco1 4 min, the ten lists 1 min,
the second round 16 min (to 08:07), report and GDS of the eco variant 10
min, seal ring and fill 12 min (to 08:29). The placed design is 3,881,478
um2 against pass11's 3,871,212 um2, mostly the tracker's young rows (3
flip-flops a group).

The second round left the timing that sign-off judges below (from
build/eco/eco2.log)::

    eco2: setup egr_data[7] at -0.1775 ns: sg13g2_buf_16 after g_scan_out\[7\].u_scan_mux/u_cell
    eco2: left: egr_data[11] hold -0.1387: not a connected cell pin
    eco2: left: egr_data[13] hold -0.1369: not a connected cell pin
    eco2: left: egr_valid hold -0.1349: not a connected cell pin
    eco2: left: u_core/u_slot_demapper/eng_k4_bits[0]$_DFFE_PP_/D setup -0.2128: not an output port
    eco2: left: u_core/u_slot_demapper/eng_j_valid$_DFFE_PP_/D setup -0.1578: not an output port

Two causes, both in the layout rather than in the RTL's logic:

- **Fold pointer decode.** The path from fold_ptr[4] runs through a
  sg13g2_buf_1 (fanout33592) driving 0.158 pF at a 0.99 ns slew and an
  sg13g2_inv_1 in the pending table (_17883_) at 0.84 ns, into the 336-way
  select of the K4 and justification flags (12.42 ns arrival against 12.21
  ns required at slow, func). The first round's resizer met it on the base
  run's parasitics; after its own edits were routed, sign-off's parasitics of
  eco1 put it at -0.213 ns, and the second round takes only hold and pad
  setup. pass11's worst func setup was +0.260 ns on paths of the same table.
- **Egress output hold at fast.** egr_data[11] leaves its register at 1.115
  ns after the clk edge at the fast corner (clk_div2 through u_div2_gate),
  against 1.407 ns in pass11, where two max_length buffers of sg13g2_buf_16
  on the clk spine lay in front of the divider's leaf. egr_clk, fed early
  by its spur of eight repeaters, reaches its pad at 2.981 ns in both runs,
  so the data leaves 0.139 ns before the clock edge that must hold it. The
  second round puts delay cells only in front of cell pins, so the 17 output
  ports with negative hold keep it.

A timing session on eco2's database with eco1's sign-off parasitics (the
same sessions as flow/scripts/eco_signoff_find.tcl, by hand) gives the size
of the repair, as an estimate:

- fanout33592 as sg13g2_buf_8 and _17883_ as sg13g2_inv_4: eng_k4_bits[0]
  +0.192 ns, eng_j_valid +0.120 ns, worst func setup at slow +0.11 ns.
- A sg13g2_dlygate4sd1_1 in front of each short pad's c2p pin: hold at fast
  gains 0.05 to 0.10 ns, which clears 12 of the 17 pads; egr_data[11], [12],
  [13], egr_tag[0] and egr_valid still miss by 0.02 to 0.08 ns, and capture
  setup at slow loses 0.15 to 0.28 ns (egr_data[2] to +0.082 ns). A
  sg13g2_buf_1 gains too little.

Sign-off
--------

``SIGNOFF FAIL truckee_ddc (not signed off): 26 passed; failed: slack,
electrical; open: routing; not applicable: frozen, rebuilt, levels, faults,
record`` (08:29 to 09:45, 76 min).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - pass12
   * - slack
     - **fail**, 90 of 99: func setup at slow -0.213 ns (fold_ptr[4] to
       eng_k4_bits[0]; 2 of 12,265 endpoints, the other eng_j_valid), the
       same path in capture, bist and bscan; egress output hold -0.139 ns at
       fast (17 of 26 pads, egr_data[11]) and -0.098 ns at typical (5 pads,
       egr_data[13]) in func and bist; capture strobe -0.225 ns at slow
       (bound_member[2] to egr_data[7]). Every other item passes: hold at
       fast +0.062 ns in bscan, +0.105 ns in shift, +0.136 ns in capture
   * - electrical
     - **fail**, 31 of 46: at slow, slew 2.572 ns against 2.507 ns at four
       pins of the pending table (u_pending/_17734_/C, place29594/A) and
       capacitance 314.9 fF against 300 fF at k4_bit1[64]'s output and
       302.2 fF at memory_bist fail_index[1]; at fast, 0.3854 ns against
       0.38 ns at bank1's A_ADDR[7]; the same in every mode
   * - routing
     - open on its top_layer 'tool:' row only (52 port terminals on
       TopMetal2, as in every run since pass6); 5 of 6 items pass, no router
       violation, 5,449,564 um of wire and 564,298 vias
   * - clocks
     - pass, 64 of 64: slew 120.9 ps at typical against 150 ps; port skew
       within each budget (clk_div2 0.282 ns against 0.582 ns at slow)
   * - power
     - pass: 156.0 mW at typical in the full-load window (8,498,679 to
       8,748,679 ns of the workload run): clock tree 72.7 mW, pads 24.1 mW,
       SRAMs 10.1 mW (the kit's typical Liberty, an estimate), leakage 0.15
       mW
   * - ir
     - pass: VDD 0.777% (9.33 mV), VSS 0.737% (8.84 mV) against the locked
       1.6%
   * - drc, lvs
     - pass: no marker on the sealed and filled GDS (910 Pad.fR markers
       inside the pads not counted; the extra rules not run above 10,000
       cells); LVS 27 of 27
   * - every other check
     - pass: lock, design, size, structure, bench (10 runs, throughput
       100%), equiv, crossings, coverage (lines 98.54%, branches 98.14%),
       antenna, rtl, placement, parasitics, corners, constrained,
       exceptions, sdc, grid, macros, gatesim, mutants (26 of 30 and 14 of
       20), goals

runs/signoff.csv holds the run's figures (written by ``--record``).

Own checks on this run
----------------------

All run in the clone on the run's own database and sign-off output, beside
or after the sign-off, at low priority; the logs are in the build, the
excerpts committed (runs/pass12_*.txt, written by scripts/write_excerpts.sh).

- ``make check-trunk``: pass (8 segments, 7 at twice the minimum width or
  wider, 1 pin taper; no other wire within twice the minimum spacing).
  ``make check-routing-layers``: pass, 72,186 routed nets, none above
  Metal5. ``make report-utilization``: 52.93% on the placed database, in
  the window 50% to 53%.
- ``make scan-sim``: pass (101 s; 73,477 cells in the netlist). ``make
  reset-xcheck``: 1,331 checks pass. ``make extest-sim``: 1,233 checks
  pass. ``make bsdl-check``: 72 cells agree. ``make mbist-sim``: 2 runs, 22
  checks pass (the clean run, and one with a stuck bit in bank6, fail index
  9, read through the TAP; 36 min).
- ``make check-supply-em`` on the full-load window: **pass**, none over the
  derated limit; worst VSS Metal1 61.4%, VDD Metal1 54.8%, worst other layer
  VSS TopVia1 45.9%; the supply pads at most 8.7% of their connection's
  limit (pad_vdd_north2). ``make report-ir``: VDD 0.972%, VSS 0.921% at 1.25
  times the full-load power against 2%.
- ``make ir-bist`` (sign-off's power and ir checks with 2 jobs on the
  memory-BIST window of the zero_lag run, 11,141,877 to 12,125,976 ns, all
  13 SRAMs): 133.2 mW against the full-load window's 156.0 mW; sign-off's
  ir 0.765% against 1.6%; VDD 0.957%, VSS 0.907% at 1.25 times against 2%.
- ``make margins`` (runs/pass12_margins_slow.txt, _fast.txt): tracker loop
  +1.070 ns, egr_ready +0.155 ns, ingress +1.405 ns, egress +4.100 ns, ring
  +19.501 ns in and +13.249 ns out at slow; the whole design -0.213 ns
  (the fold pointer path above).
- ``make pad-timing`` (runs/pass12_pad_timing.txt): every input pad and
  every output's setup positive in every mode at both corners but
  egr_data[7] in capture (-0.225 ns at slow); the egress outputs' hold at
  fast in func and bist as above.

Not done on this run
--------------------

- The third ECO round that the misses need, and a sign-off after it.
- ``make views``, ``make model``, the pinout and BSDL headers, and the
  figures of the integration note: they follow a layout that sign-off
  passes. The pinout is unchanged, and bsdl-check passes on this run.
- The kit's extra DRC rules (over 20 GB and 2.5 h beside sign-off's).
- No simulation with SDF delays; no power-up order between VDD and IOVDD.
