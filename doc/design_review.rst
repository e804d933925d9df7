Design review
=============

We had the plan read against the specification by reviewers with no part in
it, who worked concrete cases through it. Each finding below gives the case
that failed, its severity, the fix now in the design, and the bench run or
flow run that covers it. Run names are the testbench's ``+test`` names
(doc/verification.rst), and the Murphi models' failing variants
(doc/model_checking.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every V5 at one fixed place the framer rounds member lags to whole
       500 us multiframes, so a 0.6 ms lag becomes 34 words, past L = 32, and two
       multiframes a member would need 8,568 words.
     - blocker
     - The low-order VCs float. The framer retimes only the AU-4s, ing_v5 marks
       each V5, and lags count in bytes.
     - run workload, lags not multiples of 500 us up to 0.89 ms
   * - R2
     - VT1.5 with L = 24 carries 12.5 words a multiframe, so positions that wrap
       at 400 words are not a multiple of 24 and a member 0.8 ms ahead
       overwrites its own unread word without an alarm.
     - blocker
     - Positions count modulo 544 (VC-12) or 1,200 words (VT1.5), and the VT1.5
       lap is set from the group when a member aligns.
     - run vt15, group 0 with 0.85 ms lag across a 16 ms boundary and an MFI
       wrap; the buffer model's bad_lap variant
   * - R3
     - One stored write position per group cannot find the most-delayed member
       when positions tie, which is the zero-lag case.
     - blocker
     - Positions follow from the shared round counter and each member's delay.
       The bound is the most-delayed member, ties by member number.
     - the buffer model's bad_tie variant; run zero_lag with sequence numbers
       against slot order
   * - R4
     - Members with equal pointers put all their K4 bytes in one round: 252
       read-modify-writes of the context in about 357 core cycles back up the
       16-entry ingress FIFO.
     - blocker
     - One context access per byte. K4 bits and justification corrections are
       held per member in flip-flops and folded in during spare cycles.
     - run zero_lag with one pointer for every member and no FIFO overflow
   * - R5
     - At 10 pF the slow output pad takes about 4.5 ns, which leaves egr_ready
       about 0.5 ns at a plain capture. The pads' Liberty limit is 2.2 pF.
     - blocker
     - Superseded by case 2 of the second review. The pads' outside pins are
       listed as macro pins held to their timing tables.
     - run vt15, ready dropped at nine phases; egr_ready timing after the tree
       (run flow_route_3, +0.405 ns at slow)
   * - R6
     - With the received SQ as the address, a wrong SQ from the far end writes
       into the next group's region without any alarm.
     - major
     - The provisioned SQ addresses the buffer, a differing received SQ raises
       SQM, and alarmed members write nothing. Overlapping regions are refused.
     - run vt15, group 5 receives SQ 63 for sequence 55, group 0 bit-exact
   * - R7
     - Memory BIST started in traffic sends BIST patterns out on the egress and
       leaves the context cleared.
     - major
     - The MBIST instruction holds the core, and leaving it resets the clk
       domain.
     - run zero_lag, MBIST in full-load traffic
   * - R8
     - A choice of group every cycle mixes two groups' words in one transposer
       row.
     - major
     - The tracker grants a whole row to one group. Four row buffers.
     - the tracker model's bad_choice variant; run zero_lag with four groups
       ready at once
   * - R9
     - 23 east pads span 1,840 um but only about five face the transposer
       channel, so egress routes run up to 1.4 mm in a narrow margin.
     - major
     - SRAM columns stand about 100 um in from the core edges. egr_ready,
       egr_clk and egr_valid face the transposer channel, ing_clk the stager
       channel.
     - floorplan check in CI: egr_ready 82 um, egr_valid 74 um, egr_clk 71 um,
       ing_clk 183 um from pad to first register (run place_release)
   * - R10
     - March C- on all 13 SRAMs at once draws about 119 mW, ten times the
       workload that the grid is signed off for.
     - minor
     - BIST tests one SRAM at a time.
     - IR drop with the BIST simulation's activity (not run yet)
   * - R11
     - SRAM input hold at the slow corner is about 1 ns, so 1,100 to 1,600
       delay cells crowd the pin edges.
     - minor
     - Counted before GROUPS is set, and rows at the pin edges kept free.
     - hold repair after the tree (runs flow_route_1 to 3); the cell count is
       not recorded yet
   * - R12
     - The IR limit was written as 19 mV, which is 1.6% of 1.2 V, not of the
       1.08 V slow corner.
     - minor
     - The limit is 1.6% of the analysed corner's supply.
     - signoff ir against ir_drop_pct (not run yet)

Second review
-------------

The second review read the plan and the specification; nothing was run. We
give each case's status against the design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A TU pointer justification shifts up to 105 VC-12 bytes of a member by one
       position until the next V5, and K4 is read from a payload byte.
     - major
     - A justification changes the member's delay by one from the stuffed or
       added byte on. The correction is held in flip-flops until it is folded
       into the context.
     - run vt15, justifications in group 3 (VT1.5 only; a VC-12 case is not
       run yet); demapper unit bench
   * - S2
     - Capturing egr_ready half an egress cycle late samples it while the
       mapper may already be changing it for the next edge, and the multicycle
       exception hides a real hold failure of about 4.5 ns.
     - major
     - egr_ready is captured on the next clk_div2 edge by a single-cycle path,
       with no exception. The egr_clk divider is clocked early.
     - run vt15, ready drops; egr_ready +0.405 ns at slow after the tree
       (run flow_route_3)
   * - S3
     - The largest raw delay picks the wrong member when a group's delays
       straddle the counter wrap, so a row is read before its last member has
       written it.
     - major
     - The bound member is chosen by cyclic difference from the group's
       least-delayed member.
     - run vt15, group 1 across the round counter's 16 ms boundary
   * - S4
     - A temporary alarm on the most-delayed member stops its group for good,
       because no event moves the read pointer again.
     - major
     - A group restarts whenever its writing members or its bound member change.
     - run vt15, group 4's most-delayed member slips, loses multiframe and
       realigns
   * - S5
     - The out-of-range rule alarms the early members, which find their slots
       unread, instead of the late one.
     - major
     - OOR is raised on a member later than the group's least delay by more
       than 0.9 ms, and that member is left out of the bound.
     - run vt15, group 2 with one member 1.5 ms late

Later findings
--------------

These faults were found by the bench and by the crossing analysis after the
reviews. Each is given in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Restarts of groups whose members have equal delays, 32 groups at zero
       lag. Group 2 stops at word 207 (GROUP_STATUS 0x803A00CF) because its
       bound member wrote word 206 before the restart took effect, and only
       that write armed the group. Group 6 moves its bound member from
       sequence 7 to 0, and a write of the old bound member still on its way
       to the banks arms it, so every row is read one word early with bytes
       32 words old.
     - major
     - The tracker also arms on the bound write of the pointer's own word,
       with that row unread. Each group keeps a generation bit, inverted at
       every restart, which the stager reads with the bound member and passes
       with the write to ``wr_done``. A completion of another generation is
       ignored.
     - run zero_lag (four errors before the fix, none after); group tracker
       unit bench, equal-delay restart and a write of the old bound member
       after a restart. A generation bit stuck after its first restart is
       caught only by the unit bench.
   * - L2
     - The last March read of the last SRAM fails. done, fail and fail_index
       change on one clk edge and each bit has its own synchronizer into tck,
       so a Capture-DR within a TCK period of that edge can read done with
       stale fail bits. A later read is right.
     - minor
     - Fixed: the BIST compares in a registered stage of its own, and done is
       set one clk cycle after the last compare has updated fail and
       fail_index.
     - the BIST fault bench (tb/run_fault_bench.sh, test mbist_status), in
       which no capture saw fail before done on the old RTL; memory_bist unit
       bench, a fault on only the last read and a stuck bit in each memory
   * - L3
     - The reset on leaving MBIST clears the clk side of the ring handshake
       (ack, reg_result) while ring_clk is not reset, so a ring access that
       completes within two ring cycles of that reset can be answered wrongly
       or run twice.
     - minor
     - Fixed: the ring_clk half of the handshake (req and u_ack_sync) is reset
       from u_ring_handshake_reset_sync, a ring_clk copy of the clk domain
       reset, so both halves are cleared together and an open access is
       answered busy.
     - run mbist_exit (14 frames answered 00 on the old RTL, none now);
       register_ring unit bench, a 16-cycle clk reset in each of 24 cycles of
       an access (the old RTL ran the access twice or answered 00)
   * - L4
     - The tracker's config registers and the register file's walk_other
       sample the ring's address and data every clk cycle with no enable.
       Every use is behind config_seen or walk_valid, which are low whenever
       a sample could be metastable, so the function holds, but no check can
       prove it.
     - minor
     - Fixed: the config registers load only on grp_write and walk_other only
       on walk_valid[0], so the crossing is listed as qualified.
     - signoff crossings once the flow has run on this RTL (not run yet);
       runs access and passing_frames for the function
