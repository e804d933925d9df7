    // WORKLOAD
    // All 252 VC-12 members in four groups of 63, lags up to 0.9 ms, egress never stalled; then
    // rst_n alone in that traffic
    static task automatic test_workload();
      logic [31:0] status;
      int least, most, m;
      int justified [$];
      vt = 1'b0;
      framer.vt = 1'b0;
      clear_plan();
      plan_groups(4, 63, 3);
      for (int m = 0; m < 252; m++) begin
        plan_group[m] = m % 4;
        plan_sequence[m] = m / 4;
      end
      for (int g = 0; g < 4; g++)
        spread_lags(g, plan_range(1, 6), plan_range(244, 250));
      power_up();
      #2000;
      configure();
      wait_until(max_settled());
      wait_rows(used_groups(), 2, $realtime + 1_000_000.0, "workload start");

      // In every block of 16 member numbers one member justifies at its next V3, in or just before
      // the measured window, positive and negative in turn. Each lies inside its group's spread.
      justified.delete();
      for (int block = 0; block < 16; block++) begin
        m = inner_member_from(block % 4, 16 * block);
        if (m >= 0 && m < 16 * block + 16) begin
          justified.push_back(m);
          framer.justify(m, block % 2 == 0);
        end
      end
      note($sformatf("%0d members justify, one in each block of 16", justified.size()));
      measure_throughput(250_000.0);
      foreach (justified[i]) begin
        check(framer.justifications_done[justified[i]] == 1, $sformatf("justification of member %0d not made", justified[i]));
        if (i % 4 == 0)
          check_member(justified[i], 1'b1, 1'b0, 1'b0, 1'b0, "member after a justification");
      end

      check_irq_status(7'h7F, 7'h00, "after the workload");
      ring.ops::expect_read(PARITY_COUNT, 32'h0000_FFFF, 32'd0, "parity errors after the workload");
      for (int g = 0; g < 4; g++) begin
        ring.ops::read(GROUP_STATUS + g, status);
        check(status[31], $sformatf("group %0d not running after the workload (0x%08h)", g, status));
        least = -1;
        most = -1;
        for (int m = 0; m < 252; m++)
          if (plan_group[m] == g) begin
            if (least < 0 || plan_lag[m] < plan_lag[least])
              least = m;
            if (most < 0 || plan_lag[m] > plan_lag[most])
              most = m;
          end
        check_member(least, 1'b1, 1'b0, 1'b0, 1'b0, "least-delayed member");
        check_member(most, 1'b1, 1'b0, 1'b0, 1'b0, "most-delayed member");
        check_group_status(g);
      end
      check(irq === 1'b0, "irq high after the workload");
      reset_in_traffic();
    endtask

    // VT1.5
    // Six groups of 56: R2 crossing of the 16 ms boundary with an MFI wrap (group 0), delays that
    // straddle the chip's counter (group 1), a late member (group 2), a plain group (group 3),
    // loss of multiframe on the bound member (group 4), a changed received SQ (group 5) and a less-delayed
    // member that aligns 16 ms late (group 6).
    static task automatic test_vt15();
      int late, lost, renamed, early, latest, spanning, past, mismatched, missed, mfi_above, mfi_below, stale, later;
      realtime renamed_seen, lost_realigned, stale_aligned, later_aligned;
      logic [31:0] status;
      vt = 1'b1;
      framer.vt = 1'b1;
      clear_plan();
      for (int g = 0; g < 6; g++) begin
        group_n[g] = 56;
        group_base[g] = 1344 * g;
      end
      group_mfi[0] = 31;
      group_mfi[1] = 5;
      group_mfi[2] = 12;
      group_mfi[3] = 20;
      group_mfi[4] = 2;
      group_mfi[5] = 27;
      for (int m = 0; m < 336; m++) begin
        plan_group[m] = m % 6;
        plan_sequence[m] = m / 6;
      end

      // Group 6 takes the last three members of group 5: 329 and 323 at one delay, and 335, last of
      // them on the bus, five bytes less delayed and aligned 16 ms after them
      group_n[5] = 53;
      group_n[6] = 3;
      group_base[6] = 1344 * 5 + 53 * 24;
      group_mfi[6] = 9;
      plan_group[329] = 6;
      plan_sequence[329] = 0;
      plan_group[323] = 6;
      plan_sequence[323] = 1;
      plan_group[335] = 6;
      plan_sequence[335] = 2;
      later = 335;
      plan_lag[329] = 20;
      plan_lag[323] = 20;
      plan_lag[later] = 15;
      spread_lags(0, 0, 177);
      group_round[1] = 3328 - 40;
      spread_lags(1, 0, 80);
      spread_lags(2, 0, 40);
      late = member_with(2, 30);
      plan_lag[late] = 40 + 312;
      spanning = member_with(2, 20);
      plan_lag[spanning] = least_lag(2) + range_bytes(vt);
      past = member_with(2, 25);
      plan_lag[past] = least_lag(2) + range_bytes(vt) + 1;
      mismatched = member_with(2, 10);

      // The MFI check: sequences 40 and 45 send an MFI one above and one below their own, 131 bytes
      // behind the least-delayed member, and the path of sequence 35 is 16 ms and 30 bytes longer
      mfi_above = member_with(2, 40);
      mfi_below = member_with(2, 45);
      plan_lag[mfi_above] = least_lag(2) + 131;
      plan_lag[mfi_below] = least_lag(2) + 131;
      stale = member_with(2, 35);
      plan_lag[stale] = least_lag(2) + 32 * 104 + 30;
      spread_lags(3, 0, 150);
      spread_lags(4, 0, 20);
      lost = member_with(4, 17);
      plan_lag[lost] = 30;
      spread_lags(5, 0, 120);
      renamed = member_with(5, 52);
      group_first[4] = 1'b1;
      group_first[5] = 1'b1;

      power_up();
      #2000;
      seed_members($realtime, 2 + groups_used());
      framer.sent_sequence[mismatched] = 45;
      framer.sent_mfi_offset[mfi_above] = 1;
      framer.sent_mfi_offset[mfi_below] = -1;
      missed = member_with(3, 40);
      framer.wrong_alignment[missed] = framer.next_multiframe(missed, plan_round[missed], 4);
      framer.wrong_alignment[later] = framer.next_multiframe(later, plan_round[later], 4) - 32;
      later_aligned = framer.round_time(later, plan_round[later] + 3328 + 10 * 104 + 78);
      stale_aligned = plan_aligned[stale];
      group_settled[2] = 0.0;
      for (int s = 0; s < 56; s++)
        if (s != 35 && plan_aligned[member_with(2, s)] + SETTLE_NS > group_settled[2])
          group_settled[2] = plan_aligned[member_with(2, s)] + SETTLE_NS;
      arm_mapper();
      mapper.masked[2][30] = 1'b1;
      mapper.masked[2][25] = 1'b1;
      mapper.masked[2][10] = 1'b1;
      mapper.masked[2][40] = 1'b1;
      mapper.masked[2][45] = 1'b1;
      mapper.masked[2][35] = 1'b1;
      mapper.masked[6][2] = 1'b1;
      write_config(32'h0000_0020);
      check(irq === 1'b0, "irq high after configuration");

      fork
        // Case 1, R5 and case 2 in group 3, then the egress reset and trst_n in this traffic
        begin
          wait_until(group_settled[3]);
          service_in_traffic(3, 64'h29);
          egress_reset_in_traffic(64'h29);
          trst_in_traffic(64'h29);
        end

        // R6: far end sends SQ 63 for sequence 52 of group 5
        begin
          wait_until(group_settled[5]);
          wait_rows(64'h20, 5, $realtime + 1_000_000.0, "group 5 before the SQ change");
          framer.sent_sequence[renamed] = 63;
          mapper.masked[5][52] = 1'b1;
          renamed_seen = framer.round_time(renamed, plan_round[renamed] + 3328 + 10 * 104 + 78);
          mapper.jumps_until[5] = renamed_seen + SETTLE_NS;
          note($sformatf("member %0d now sends SQ 63, read again at %0.1f us", renamed, renamed_seen / 1000.0));
          wait_until(renamed_seen - 20_000.0);
          watch_restart(5, SETTLE_NS + 20_000.0);
          ring.ops::read(MEMBER_STATUS + renamed, status);
          check(status[29] && status[13:8] == 6'd63,
                $sformatf("member %0d: SQM %b, received SQ %0d after the far end sent 63", renamed, status[29], status[13:8]));
          for (int s = 0; s < 55; s += 11)
            check_member(member_with(5, s), 1'b1, 1'b0, 1'b0, 1'b0, "group 5 member beside the SQ mismatch");
          check_group_status(5);
        end

        // Case 4: the bound member of group 4 slips two bytes, loses multiframe and realigns
        begin
          wait_until(group_settled[4] + 200_000.0);
          framer.slip(lost, 2);
          mapper.masked[4][17] = 1'b1;
          mapper.jumps_until[4] = 1.0e12;
          lost_realigned = framer.round_time(lost, plan_round[lost] + 2 + 3328 + 10 * 104 + 78);
          note($sformatf("member %0d slipped, realignment signal ends at %0.1f us", lost, lost_realigned / 1000.0));
          #400_000;
          check_member(lost, 1'b0, 1'b1, 1'b0, 1'b0, "member after a V5 out of place");
          check_irq_status(7'h08, 7'h08, "LOM in IRQ_STATUS");
          wait_rows(64'h10, 5, $realtime + SETTLE_NS + 500_000.0, "group 4 while its bound member is in LOM");
          mapper.jumps_until[4] = lost_realigned + SETTLE_NS;
          wait_until(mapper.jumps_until[4]);
          mapper.masked[4][17] = 1'b0;
          wait_rows(64'h10, 5, $realtime + 1_000_000.0, "group 4 after its bound member realigned");
          check_member(lost, 1'b1, 1'b0, 1'b0, 1'b0, "member after realignment");
        end

        // Case 5: sequence 30 of group 2 is 1.5 ms late. Sequence 20 lags its least-delayed member
        // by exactly the range and is the bound, sequence 25 by one byte more, and the far end of
        // sequence 10 sends SQ 45 from the start.
        begin
          wait_until(group_settled[2]);
          check_member(late, 1'b1, 1'b0, 1'b0, 1'b1, "member 1.5 ms late");
          check_member(past, 1'b1, 1'b0, 1'b0, 1'b1, "member one byte past the range");
          ring.ops::read(MEMBER_STATUS + mismatched, status);
          check(status[31:28] == 4'b1010 && status[13:8] == 6'd45,
                $sformatf("member %0d with SQ 45 sent for 10: MEMBER_STATUS 0x%08h, expected aligned, SQM, received SQ 45",
                          mismatched, status));
          for (int s = 0; s < 56; s++)
            if (s != 30 && s != 25 && s != 10 && s != 35 && s != 40 && s != 45)
              check_member(member_with(2, s), 1'b1, 1'b0, 1'b0, 1'b0, "early member of the group with a late one");
          ring.ops::read(MEMBER_STATUS + mfi_above, status);
          check(status[31:28] == 4'b1001,
                $sformatf("member %0d, 131 bytes behind with its MFI one above: MEMBER_STATUS 0x%08h, expected aligned and OOR",
                          mfi_above, status));
          ring.ops::read(MEMBER_STATUS + mfi_below, status);
          check(status[31:28] == 4'b1001,
                $sformatf("member %0d, 131 bytes behind with its MFI one below: MEMBER_STATUS 0x%08h, expected aligned and OOR",
                          mfi_below, status));
          check_irq_status(7'h30, 7'h30, "OOR and SQM in IRQ_STATUS");
          check(irq === 1'b1, "irq low with OOR set and unmasked");
          check_group_status(2);
          wait_rows(64'h04, 10, $realtime + 1_000_000.0, "group 2 beside its late member");
        end

        // A path 16 ms and 30 bytes longer: the MFI is one behind outside the 30 bytes after each
        // update, so the member is OOR, and its alignment neither restarts nor moves group 2
        begin
          wait_until(stale_aligned + SETTLE_NS);
          check_member(stale, 1'b1, 1'b0, 1'b0, 1'b1, "member 16 ms and 30 bytes behind its group");
          check_group_status(2);
        end

        // Group 6: member 335 aligns 16 ms after the others and is less delayed, so the bound stays
        // with member 323, and no row is read before member 323 has written it
        begin
          wait_until(group_settled[6]);
          check_group_status(6);
          wait_until(later_aligned - 20_000.0);
          mapper.jumps_until[6] = later_aligned + SETTLE_NS;
          while ($realtime < later_aligned + SETTLE_NS) begin
            ring.ops::read(GROUP_STATUS + 6, status);
            if (status[31] && status[24:16] != expected_bound(6)) begin
              fail($sformatf("group 6 GROUP_STATUS 0x%08h %0.0f us after member %0d aligned: bound %0d, expected %0d",
                             status, ($realtime - later_aligned) / 1000.0, later, status[24:16], expected_bound(6)));
              break;
            end
            #20_000;
          end
          mapper.masked[6][2] = 1'b0;
          wait_rows(64'h40, 5, $realtime + 500_000.0, "group 6 with its least-delayed member writing");
          check_member(later, 1'b1, 1'b0, 1'b0, 1'b0, "member aligned 16 ms after its group");
          check_group_status(6);
        end

        // One wrong alignment signal in a member's second 16 ms multiframe is no loss of multiframe
        begin
          wait_until(framer.round_time(missed, plan_round[missed] + 3328 + 10 * 104 + 78) + 50_000.0);
          check_member(missed, 1'b1, 1'b0, 1'b0, 1'b0, "member after one wrong alignment signal");
        end

        // Case 3: group 1 delays on both sides of the round counter's 16 ms boundary
        begin
          wait_until(group_settled[1]);
          wait_rows(64'h02, 10, $realtime + 1_000_000.0, "group 1 with delays across the counter wrap");
          ring.ops::read(GROUP_STATUS + 1, status);
          check(status[31], $sformatf("group 1 not running (0x%08h)", status));
        end

        // R2: group 0 across its next 16 ms multiframe, where MFI goes from 31 to 0
        begin
          early = member_with(0, 0);
          latest = early;
          for (int s = 0; s < 56; s++)
            if (plan_lag[member_with(0, s)] > plan_lag[latest])
              latest = member_with(0, s);
          wait_until(framer.round_time(early, plan_round[early] + 3328));
          note("group 0 members straddle the 16 ms boundary");
          wait_rows(64'h01, 50, framer.round_time(latest, plan_round[latest] + 3328) + 1_500_000.0,
                    "group 0 across the 16 ms boundary and MFI wrap");
        end
      join

      check_irq_status(7'h7F, 7'h38, "after the VT1.5 run");
      ring.ops::write(IRQ_STATUS, 32'h38);
      check_irq_status(7'h7F, 7'h00, "LOM, SQM and OOR cleared by writing ones, their members still in those states");
      #100;
      check(irq === 1'b0, "irq high after OOR was cleared");
      wait_rows(used_groups(), 2, $realtime + 500_000.0, "every group at the end");
      ingress_reset_in_traffic(member_with(3, 10), member_with(3, 11));
    endtask

    // MFI CHANGE
    // In every group L (SQ 0) at delay d, N (SQ 1) 10 bytes behind it, M (SQ 2), whose far end runs
    // 16 ms less 30 bytes ahead of L, and P (SQ 3), whose far end runs 16 ms and 30 bytes behind L.
    // The chip places M and P 30 bytes behind L. M's MFI is one above L's, or equal to it in the 30
    // bytes after L's MFI changes, and P's is one below, or two below in those 30 bytes, so both are
    // out of range at every moment. N straddles each MFI change of L for 10 bytes and stays in range.
    static task automatic test_mfi_change(input bit mode);
      int lead [GROUPS_CHIP];
      int next [GROUPS_CHIP];
      int ahead [GROUPS_CHIP];
      int behind [GROUPS_CHIP];
      int wrong [GROUPS_CHIP];
      int reads_after [GROUPS_CHIP][4];
      int bus [$];
      int ids [$];
      int member, sweeps;
      realtime change [GROUPS_CHIP];
      realtime first_change, last_change;
      logic [31:0] status;
      logic [1:0] answer;
      string relation, expected;
      vt = mode;
      framer.vt = mode;
      clear_plan();
      plan_groups(GROUPS_CHIP, 4, 30);

      // Members in bus order, so that the scan reads L first in its group and resolves it first
      for (int c = 0; c < ROW_BYTES; c++)
        if (framer.column_member[vt][c] >= 0 && framer.column_tu[vt][c] == 0)
          bus.push_back(framer.column_member[vt][c]);

      // The scan visits one group about every 16 us (VC-12) or 21 us (VT1.5). A step of 9 bytes
      // from group to group is about two visits, so L's MFI change meets the scan about one visit
      // later in each group than in the one before, and several groups see it within 16 bytes.
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        lead[g] = bus[g];
        next[g] = bus[g + GROUPS_CHIP];
        ahead[g] = bus[g + 2 * GROUPS_CHIP];
        behind[g] = bus[g + 3 * GROUPS_CHIP];
        plan_group[lead[g]] = g;
        plan_group[next[g]] = g;
        plan_group[ahead[g]] = g;
        plan_group[behind[g]] = g;
        plan_sequence[lead[g]] = 0;
        plan_sequence[next[g]] = 1;
        plan_sequence[ahead[g]] = 2;
        plan_sequence[behind[g]] = 3;
        plan_lag[lead[g]] = 9 * (g % 16) + g / 16;
        plan_lag[next[g]] = plan_lag[lead[g]] + 10;
        plan_lag[ahead[g]] = plan_lag[lead[g]] + 30;
        plan_lag[behind[g]] = plan_lag[lead[g]] + 30;
      end

      power_up();
      #2000;
      seed_members($realtime, 2 + groups_used());
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        framer.base[ahead[g]] += 32 * vc_bytes(vt);
        framer.base[behind[g]] -= 32 * vc_bytes(vt);
      end
      arm_mapper();
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        mapper.masked[g] = 64'hC;
        mapper.absent[g] = 64'hC;
      end
      write_config();

      // L's K4 of its multiframe 42, its first MFI change after alignment
      first_change = 1.0e12;
      last_change = 0.0;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        change[g] = framer.round_time(lead[g], plan_round[lead[g]] + 42 * vc_bytes(vt) + k4_index(vt));
        if (change[g] < first_change)
          first_change = change[g];
        if (change[g] > last_change)
          last_change = change[g];
      end
      note($sformatf("MFI changes of the least-delayed members from %0.1f to %0.1f us", first_change / 1000.0,
                     last_change / 1000.0));

      wait_until(max_settled());
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        check_member(lead[g], 1'b1, 1'b0, 1'b0, 1'b0, "least-delayed member");
        check_member(ahead[g], 1'b1, 1'b0, 1'b0, 1'b1, "member 16 ms less 30 bytes ahead");
        check_member(behind[g], 1'b1, 1'b0, 1'b0, 1'b1, "member 16 ms and 30 bytes behind");
        check_group_status(g);
      end
      check_irq_status(7'h7F, 7'h20, "after alignment");
      ring.ops::write(IRQ_STATUS, 32'h20);

      // N, M and P of every group are read in turn until a scan period after the last change
      check($realtime < first_change, "bench: MEMBER_STATUS reads start after the first MFI change");
      sweeps = 0;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        wrong[g] = 0;
        reads_after[g] = '{0, 0, 0, 0};
      end
      while ($realtime < last_change + 800_000.0) begin
        for (int g = 0; g < GROUPS_CHIP; g++) begin
          ids.push_back(ring.ops::post(OP_READ, MEMBER_STATUS + next[g], 32'd0));
          ids.push_back(ring.ops::post(OP_READ, MEMBER_STATUS + ahead[g], 32'd0));
          ids.push_back(ring.ops::post(OP_READ, MEMBER_STATUS + behind[g], 32'd0));
        end
        for (int g = 0; g < GROUPS_CHIP; g++)
          for (int sequence_number = 1; sequence_number < 4; sequence_number++) begin
            ring.ops::collect(ids.pop_front(), answer, status);
            case (sequence_number)
              1: begin
                member = next[g];
                relation = "10 bytes behind the least-delayed member, MFI one below only in the 10 bytes after its change";
                expected = "in range";
              end
              2: begin
                member = ahead[g];
                relation = "MFI one above the least-delayed member's, equal only in the 30 bytes after its change";
                expected = "OOR";
              end
              default: begin
                member = behind[g];
                relation = "MFI one below the least-delayed member's, two below in the 30 bytes after its change";
                expected = "OOR";
              end
            endcase
            if (answer == DONE && $realtime > change[g])
              reads_after[g][sequence_number]++;
            if (answer == DONE && status[31:28] != {3'b100, sequence_number != 1}) begin
              wrong[g]++;
              if (wrong[g] <= 2)
                fail($sformatf("group %0d member %0d (SQ %0d, %s) MEMBER_STATUS 0x%08h %0.1f us after the MFI change of member %0d in its multiframe 42, expected aligned and %s",
                               g, member, sequence_number, relation, status, ($realtime - change[g]) / 1000.0, lead[g],
                               expected));
            end
            else if (answer != DONE && answer != BUSY)
              fail($sformatf("MEMBER_STATUS read of member %0d answered %b", member, answer));
          end
        sweeps++;
      end
      note($sformatf("%0d rounds of MEMBER_STATUS reads, the MFI changes from %0.1f us on", sweeps, first_change / 1000.0));
      for (int g = 0; g < GROUPS_CHIP; g++)
        for (int sequence_number = 1; sequence_number < 4; sequence_number++)
          check(reads_after[g][sequence_number] >= 2,
                $sformatf("group %0d: SQ %0d read only %0d times after the MFI change", g, sequence_number,
                          reads_after[g][sequence_number]));
      check_irq_status(7'h7F, 7'h00, "after the MFI changes, OOR cleared once every member had aligned");
      wait_rows(used_groups(), 2, $realtime + 200_000.0, "every group after the MFI change");
      for (int g = 0; g < GROUPS_CHIP; g++)
        check_group_status(g);
    endtask

    // ZERO LAG, RESETS AND MEMORY BIST
    // Resets from a random state and across each crossing, then 248 members on one pointer and one
    // far-end phase in all 32 groups with sequence numbers against bus order. Group registers are read
    // and refusals tried while rows are granted, two justifications change a bound member, and BIST
    // runs in that traffic.
    static task automatic test_zero_lag();
      realtime first_aligned, stopped_at;
      vt = 1'b0;
      framer.vt = 1'b0;
      random_start_and_sweeps();
      every_group_plan();
      configure();
      first_aligned = max_settled();
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] >= 0 && plan_aligned[m] < first_aligned)
          first_aligned = plan_aligned[m];
      wait_until(first_aligned);
      registers_in_traffic(max_settled(), 1'b0);
      clear_refusals("register accesses while the groups start");
      for (int m = 5; m < 252; m += 10)
        if (plan_group[m] >= 0)
          check_member(m, 1'b1, 1'b0, 1'b0, 1'b0, "member with every pointer equal");
      check_irq_status(7'h02, 7'h00, "ingress FIFO with every K4 in one round");
      fork
        wait_rows(used_groups(), 4, $realtime + 300_000.0, "zero-lag traffic");
        registers_in_traffic($realtime + 120_000.0, 1'b1);
      join
      clear_refusals("register accesses with every group running");
      for (int g = 0; g < GROUPS_CHIP; g++)
        check_group_status(g);

      // Every row buffer of the transposer full, then drained while more rows come
      mapper.drop_ready(3.0, 3000, 3.0);
      wait_rows(used_groups(), 3, $realtime + 300_000.0, "zero-lag traffic after a long stop of egr_ready");
      check_irq_status(7'h7F, 7'h00, "after the zero-lag traffic");

      // The stopped group is numbered below 29 and 30, so a search of it that went on after finding
      // no member would come ahead of theirs and move their restart rows
      writers_stop_after_justification(3, stopped_at);
      bound_after_justification();
      wait_until(stopped_at + 650_000.0);
      ring.ops::expect_read(GROUP_STATUS + 3, 32'hFFFF_FFFF, 32'd0, "GROUP_STATUS of group 3 after its last writing member was disabled");
      mbist_in_traffic();
    endtask

    // Every group in use: 248 VC-12 members dealt at random into 32 groups of 7 or 8, whose regions
    // follow one another, each group's sequence numbers against its members' bus order. Four members
    // are left over.
    static task automatic every_group_plan();
      int shuffled [252];
      int members [GROUPS_CHIP][$];
      int j, swap, base;
      clear_plan();
      for (int m = 0; m < 252; m++)
        shuffled[m] = m;
      for (int i = 251; i > 0; i--) begin
        j = plan_range(0, i);
        swap = shuffled[i];
        shuffled[i] = shuffled[j];
        shuffled[j] = swap;
      end
      spare_members.delete();
      for (int i = 248; i < 252; i++)
        spare_members.push_back(shuffled[i]);
      for (int i = 0; i < 248; i++)
        members[i % GROUPS_CHIP].push_back(shuffled[i]);
      base = 0;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        for (int i = 1; i < members[g].size(); i++)
          for (int k = i; k > 0 && framer.column_of(members[g][k], 0) < framer.column_of(members[g][k - 1], 0); k--) begin
            swap = members[g][k];
            members[g][k] = members[g][k - 1];
            members[g][k - 1] = swap;
          end
        group_n[g] = members[g].size();
        group_base[g] = base;
        group_mfi[g] = (5 + 11 * g) % 32;
        base += group_n[g] * slot_words(vt);
        foreach (members[g][i]) begin
          plan_group[members[g][i]] = g;
          plan_sequence[members[g][i]] = group_n[g] - 1 - i;
          plan_lag[members[g][i]] = 0;
        end
      end
    endtask

    // GROUP REGISTERS WHILE ROWS ARE GRANTED
    // A GROUP_CONFIG read of a group of eight leaves that group selected. The member write that
    // follows gives a spare member the SQ 7 in a group of seven, which must be refused by that
    // group's n. With statuses set, a GROUP_STATUS read of a random group follows.
    static task automatic registers_in_traffic(input realtime stop, input bit statuses);
      int larger [$];
      int smaller [$];
      int read_group, member_group, spare, group, reads, writes;
      logic [1:0] status;
      logic [31:0] data;
      for (int g = 0; g < GROUPS_CHIP; g++)
        if (group_n[g] == 8)
          larger.push_back(g);
        else if (group_n[g] == 7)
          smaller.push_back(g);
      reads = 0;
      writes = 0;
      while ($realtime < stop) begin
        read_group = larger[plan_range(0, larger.size() - 1)];
        ring.ops::access(OP_READ, GROUP_CONFIG + read_group, 32'd0, status, data);
        check(status == DONE && data == group_word(read_group),
              $sformatf("GROUP_CONFIG %0d read in traffic: status %b, 0x%08h, expected 0x%08h",
                        read_group, status, data, group_word(read_group)));
        reads++;

        member_group = smaller[plan_range(0, smaller.size() - 1)];
        spare = spare_members[plan_range(0, spare_members.size() - 1)];
        ring.ops::access(OP_WRITE, MEMBER_CONFIG + spare, {1'b1, 17'd0, member_group[5:0], 2'd0, 6'd7}, status, data);
        if (status != BUSY) begin
          writes++;
          if (status != REFUSED) begin
            fail($sformatf("member %0d enabled with SQ 7 in group %0d of 7 members, after a read of group %0d: status %b, expected refused",
                           spare, member_group, read_group, status));
            if (status == DONE)
              ring.ops::write(MEMBER_CONFIG + spare, {1'b0, 17'd0, member_group[5:0], 2'd0, 6'd7});
          end
        end

        if (statuses) begin
          group = plan_range(0, GROUPS_CHIP - 1);
          ring.ops::access(OP_READ, GROUP_STATUS + group, 32'd0, status, data);
          check(status == DONE && data[31] && data[24:16] == expected_bound(group),
                $sformatf("GROUP_STATUS %0d read in traffic: status %b, 0x%08h, expected running with bound %0d",
                          group, status, data, expected_bound(group)));
          reads++;
        end
      end
      register_reads += reads;
      refusals_tried += writes;
    endtask

    // Refusals are flagged in IRQ_STATUS bit 6, which is then cleared
    static task automatic clear_refusals(input string what);
      note($sformatf("%s: %0d group register reads, %0d refusals tried", what, register_reads, refusals_tried));
      check_irq_status(7'h40, 7'h40, what);
      ring.ops::write(IRQ_STATUS, 32'h40);
      register_reads = 0;
      refusals_tried = 0;
    endtask

    // A disabled group enabled with a region inside one other group's must be refused while the
    // other groups carry traffic
    static task automatic overlap_in_traffic(input int trial);
      int target;
      logic [1:0] status;
      logic [31:0] data;
      target = plan_range(0, GROUPS_CHIP - 2);
      if (target >= trial)
        target++;
      ring.ops::access(OP_WRITE, GROUP_CONFIG + trial, region_word(1'b1, 1, group_base[target] + 1), status, data);
      refusals_tried++;
      if (status != REFUSED) begin
        fail($sformatf("group %0d enabled inside the region of enabled group %0d in traffic: status %b, expected refused",
                       trial, target, status));
        if (status == DONE) begin
          ring.ops::write(GROUP_CONFIG + trial, region_word(1'b0, 1, group_base[target] + 1));
          ring.ops::write(GROUP_CONFIG + trial, {1'b0, group_word(trial)[30:0]});
        end
      end
    endtask

    // WRITERS STOP AFTER A JUSTIFICATION
    // All members of a group but one are disabled, that one justifies negatively and is disabled
    // as soon as its V3 has been sent, so that the bound search of the next round finds no writing
    // member. The group must stop running within one scan and one visit (0.61 ms), and GROUP_STATUS
    // then reads 0.
    static task automatic writers_stop_after_justification(input int group, output realtime stopped);
      int kept, done;
      kept = expected_bound(group);
      mapper.jumps_until[group] = 1.0e12;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group && m != kept) begin
          mapper.masked[group][plan_sequence[m]] = 1'b1;
          ring.ops::write(MEMBER_CONFIG + m, {1'b0, member_word(m)[30:0]});
        end
      done = framer.justifications_done[kept];
      framer.justify(kept, 1'b0);
      while (framer.justifications_done[kept] == done)
        @(negedge ing_clk);
      ring.ops::write(MEMBER_CONFIG + kept, {1'b0, member_word(kept)[30:0]});
      stopped = $realtime;
      mapper.masked[group][plan_sequence[kept]] = 1'b1;
      note($sformatf("group %0d: member %0d justified and was disabled, the others before it", group, kept));
    endtask

    // BOUND MEMBER AFTER A JUSTIFICATION
    // In group 29 the bound member, last on the bus, justifies negatively, so that the member before
    // it on the bus becomes the bound. In group 30 the member first on the bus justifies positively and
    // becomes the bound. Rows are judged throughout, and GROUP_STATUS must show the new bound within
    // 250 us. Until both are made, group 31 is disabled and enabled over other groups' regions.
    static task automatic bound_after_justification();
      int lowered, raised, groups [2], members [2], expected, trial, attempts;
      int rounds [2];
      logic [63:0] watched;
      logic [31:0] status;
      realtime made [2];
      bit seen [2];
      bit judged [2];
      groups = '{29, 30};
      lowered = expected_bound(groups[0]);
      raised = -1;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == groups[1] && (raised < 0 || framer.column_of(m, 0) < framer.column_of(raised, 0)))
          raised = m;
      members = '{lowered, raised};
      watched = 64'd0;
      foreach (groups[i]) begin
        watched[groups[i]] = 1'b1;
        mapper.jumps_until[groups[i]] = $realtime + 600_000.0 + SETTLE_NS;
      end
      note($sformatf("member %0d of group %0d justifies negatively, member %0d of group %0d positively",
                     lowered, groups[0], raised, groups[1]));
      framer.justify(lowered, 1'b0);
      framer.justify(raised, 1'b1);
      foreach (groups[i])
        fork
          automatic int k = i;
          justification_round(members[k], groups[k], rounds[k]);
        join_none

      // Refusals go on at least 60 times and until both bounds are judged; GROUP_STATUS is read
      // between them from each justification on
      trial = 31;
      ring.ops::write(GROUP_CONFIG + trial, {1'b0, group_word(trial)[30:0]});
      made = '{0.0, 0.0};
      seen = '{1'b0, 1'b0};
      judged = '{1'b0, 1'b0};
      attempts = 0;
      while (attempts < 60 || !(judged[0] && judged[1])) begin
        overlap_in_traffic(trial);
        attempts++;
        foreach (members[i]) begin
          if (made[i] == 0.0 && framer.justifications_done[members[i]] > 0) begin
            made[i] = $realtime;
            plan_lag[members[i]] = (i == 0) ? -1 : 1;
          end
          if (made[i] > 0.0 && !judged[i]) begin
            ring.ops::read(GROUP_STATUS + groups[i], status);
            seen[i] = status[31] && status[24:16] == expected_bound(groups[i]);
            judged[i] = seen[i] || $realtime > made[i] + 250_000.0;
          end
        end
        if ($realtime > mapper.jumps_until[groups[0]] - SETTLE_NS)
          break;
      end
      check(made[0] > 0.0 && made[1] > 0.0, "justifications not made within 600 us");
      clear_refusals("overlapping regions while the justifications wait");
      foreach (groups[i]) begin
        expected = expected_bound(groups[i]);
        check(seen[i], $sformatf("group %0d: bound member %0d not shown within 250 us of member %0d's justification",
                                 groups[i], expected, members[i]));
      end
      wait_rows(watched, 5, $realtime + 300_000.0, "after justifications that change the bound member");

      // The negative justification's V3 comes a TU column before the positive one's stuff byte,
      // so group 29 is searched first
      foreach (groups[i]) begin
        check_group_status(groups[i]);
        check_restart_row(groups[i], rounds[i], i + 1);
      end
    endtask

    // Chip round of a member's justification, taken at the V3 or the stuff byte after it. The first
    // row sent 10 us later, when rows granted before the hold have left, is the restart row.
    static task automatic justification_round(input int member, input int group, output int round);
      int done;
      done = framer.justifications_done[member];
      while (framer.justifications_done[member] == done)
        @(negedge ing_clk);
      round = (framer.frame / 4) * vc_bytes(vt) + 18 * tu_width(vt) - 2;
      mapper.watch(group, $realtime + 10_000.0);
    endtask

    // Row of the least-delayed member's next whole word when its byte of the given round is the latest
    static function automatic int restart_row(input int lead, input int round);
      int number, b, index;
      number = framer.base[lead] + round;
      b = number % vc_bytes(vt);
      index = payload_index(vt, b);
      if (index < 0)
        index = payload_index(vt, b + 1);
      return (((number / vc_bytes(vt)) % lap_multiframes(vt) * payload_bytes(vt) + index) / 8 + 1) % lap_words(vt);
    endfunction

    // A bound change after a justification restarts the group at the least-delayed member's next
    // whole word, as it stands when the bound search ends. The search watches one whole round from
    // the boundary after the justification, and groups justified in one V3 round are searched in
    // turn, so the group searched in place turn (1 for the first) commits in round turn + 1 after
    // the justification's. One round earlier is also taken, for the latency of the commit.
    static task automatic check_restart_row(input int group, input int round, input int turn);
      int lead, row, early, late;
      lead = -1;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group && !mapper.masked[group][plan_sequence[m]] &&
            (lead < 0 || framer.base[m] > framer.base[lead]))
          lead = m;
      row = mapper.watched_row[group];
      early = restart_row(lead, round + turn);
      late = restart_row(lead, round + turn + 1);
      note($sformatf("group %0d restarted at row %0d after a justification in round %0d, least-delayed member %0d",
                     group, row, round, lead));
      check(row == early || row == late,
            $sformatf("group %0d restarted at row %0d after a justification in round %0d, expected %0d or %0d (member %0d's next whole word)",
                      group, row, round, early, late, lead));
    endtask

    static task automatic random_start_and_sweeps();
      logic [127:0] out;
      logic [1:0] status;
      logic [31:0] data;
      int id, frames, flagged;

      // Random start: no reset, noise on every input
      hold_inputs = 1'b1;
      hold_tap = 1'b1;
      repeat (400) begin
        #7.3;
        {held_data, held_dp, held_spe, held_v1, held_v5, held_ready, held_din, held_tms, held_tdi} = $urandom;
      end

      // Every reset together at its minimum length, an access on the ring and the TAP at once after
      rst_n = 1'b0;
      tap.trst_n = 1'b0;
      hold_inputs = 1'b0;
      hold_tap = 1'b0;
      ring.ops::abort();
      fork
        begin
          #50;
          tap.trst_n = 1'b1;
          tap.ops::idle(1);
          tap.ops::scan_dr(128'd0, 32, out);
          check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h after the resets together", out[31:0]));
        end
        begin
          for (int t = 1; t < 100; t += 7) begin
            #7;
            check_reset_pins("resets together");
          end
          #2;
          rst_n = 1'b1;
          cleared_at = $realtime;
          ring.ops::abort();
          ring.receive_enable = 1'b1;
          id = ring.ops::post(OP_READ, ID, 32'd0);
          ring.ops::collect(id, status, data);
          check(status == DONE && data == ID_VALUE,
                $sformatf("first frame after the resets together: status %b data 0x%08h", status, data));
        end
      join
      tap.check_edges = 1'b1;
      start_mapper_after_reset();

      // rst_n over every cycle of a ring frame's handshake into the core and back
      for (int k = 0; k < 24; k++) begin
        frames = ring.frames_sent;
        id = ring.ops::post(OP_READ, ID, 32'd0);
        while (ring.frames_sent == frames)
          @(posedge ring_clk);
        #(k * 57.3 + 1.3);
        pulse_reset(100.0, "rst_n during a ring handshake");
        ring.ops::collect(id, status, data);
        if (status != 2'b00)
          check(status == DONE && data == ID_VALUE,
                $sformatf("ring read cut by rst_n came back as status %b data 0x%08h", status, data));
        id = ring.ops::post(OP_READ, ID, 32'd0);
        ring.ops::collect(id, status, data);
        check(status == DONE && data == ID_VALUE,
              $sformatf("first frame after rst_n at offset %0d: status %b data 0x%08h", k, status, data));
      end
      #10_000;
      check_irq_status(7'h7F, 7'h00, "after the ring handshake sweep");

      // rst_n over every cycle of an ingress FIFO transfer; the bus restarts its frame after each,
      // so that the FIFO is busy when the next reset comes
      flagged = 0;
      for (int k = 0; k < 16; k++) begin
        pulse_reset(100.0, "rst_n during ingress FIFO transfers");
        framer.reframe_request = 1'b1;
        #(4_000.0 + k * 2.6);
        ring.ops::read(IRQ_STATUS, data);
        if (data[2:0] != 3'b000) begin
          if (flagged == 0)
            fail($sformatf("IRQ_STATUS 0x%02h 6 us after rst_n at FIFO offset %0d, with the bus framed 1 us after it", data[6:0], k));
          flagged++;
        end
      end
      if (flagged > 1)
        note($sformatf("IRQ_STATUS flagged after %0d of 16 resets during FIFO transfers", flagged));
      ring.ops::expect_read(PARITY_COUNT, 32'h0000_FFFF, 32'd0, "parity count after the FIFO sweep");

      // Ingress reset over every cycle of an ingress FIFO transfer
      ring.ops::write(IRQ_STATUS, 32'h7F);
      flagged = 0;
      for (int k = 0; k < 10; k++) begin
        #(k * 4.3 + 1000.0);
        ring.ops::write(CONTROL, 32'h10);
        ring.ops::write(CONTROL, 32'h00);
        cleared_at = $realtime;
        framer.reframe_request = 1'b1;
        #4_000;
        ring.ops::read(IRQ_STATUS, data);
        if (data[2:0] != 3'b000) begin
          if (flagged == 0)
            fail($sformatf("IRQ_STATUS 0x%02h 6 us after ingress reset at FIFO offset %0d", data[6:0], k));
          flagged++;
          ring.ops::write(IRQ_STATUS, 32'h7F);
        end
      end
      if (flagged > 1)
        note($sformatf("IRQ_STATUS flagged after %0d of 10 ingress resets", flagged));
      ring.ops::write(IRQ_STATUS, 32'h7F);
      start_mapper_after_reset();
      #20_000;
    endtask

    // Case 1, R5 and case 2: two members of a group justify, each once in each direction and
    // never as its least-delayed or bound member, while the mapper drops ready at every phase;
    // then parity errors on the same group
    static task automatic service_in_traffic(input int group, input logic [63:0] watched);
      real falls [9] = '{0.3, 2.0, 5.0, 8.0, 9.5, 9.9, 12.6, 15.0, 18.5};
      int lengths [5] = '{1, 2, 3, 4, 6};
      int low, high, first, second, index;
      realtime stop;
      low = 1 << 30;
      high = -1;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group) begin
          if (plan_lag[m] < low)
            low = plan_lag[m];
          if (plan_lag[m] > high)
            high = plan_lag[m];
        end
      first = -1;
      second = -1;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group && plan_lag[m] > low + 2 && plan_lag[m] < high - 2) begin
          if (first < 0)
            first = m;
          else if (second < 0 && plan_lag[m] != plan_lag[first])
            second = m;
        end
      stop = $realtime + 1_000_000.0;
      note($sformatf("members %0d and %0d of group %0d justify", first, second, group));
      fork
        begin
          framer.justify(first, 1'b0);
          #300_000;
          framer.justify(second, 1'b0);
          #200_000;
          framer.justify(first, 1'b1);
          #300_000;
          framer.justify(second, 1'b1);
        end
        begin
          index = 0;
          while ($realtime < stop) begin
            mapper.drop_ready(falls[index % 9], lengths[(index / 9) % 5], falls[(index + 4) % 9]);
            repeat (plan_range(3 * lengths[(index / 9) % 5] + 6, 3 * lengths[(index / 9) % 5] + 20))
              @(posedge egr_clk);
            index++;
          end
        end
      join
      note($sformatf("egr_ready dropped %0d times, at most %0d words after a drop", mapper.drops, mapper.most_after_drop));
      wait_rows(watched, 5, $realtime + 300_000.0, "after the justifications and stalls");

      // Parity errors are counted and the bytes still used
      framer.inject_parity(first, 7);
      #100_000;
      ring.ops::expect_read(PARITY_COUNT, 32'h0000_FFFF, 32'd7, "parity errors on seven VC bytes");
      check_irq_status(7'h01, 7'h01, "parity error in IRQ_STATUS");
      ring.ops::write(PARITY_COUNT, 32'd0);
      ring.ops::expect_read(PARITY_COUNT, 32'h0000_FFFF, 32'd0, "PARITY_COUNT after a write");
      ring.ops::write(IRQ_STATUS, 32'h01);
      wait_rows(watched, 5, $realtime + 300_000.0, "after the parity errors");
      check(framer.justifications_done[first] == 2 && framer.justifications_done[second] == 2,
            $sformatf("justifications of members %0d and %0d not all made", first, second));
      check_member(first, 1'b1, 1'b0, 1'b0, 1'b0, "member after two justifications");
      check_member(second, 1'b1, 1'b0, 1'b0, 1'b0, "member after two justifications");
    endtask

    // Egress reset: egr_valid low and egr_ready ignored while set, every group restarts
    static task automatic egress_reset_in_traffic(input logic [63:0] watched);
      logic [1:0] status;
      logic [31:0] data;
      int first, second;
      ring.ops::write(CONTROL, {31'd0, vt} | 32'h20);
      mapper.flush();
      mapper.forbidden_reason = "during the egress reset";
      mapper.valid_forbidden = 1'b1;
      repeat (1000) begin
        @(posedge egr_clk);
        #3;
        mapper.egr_ready = plan_next() % 2;
      end
      mapper.egr_ready = 1'b1;
      mapper.valid_forbidden = 1'b0;
      mapper.flush();
      first = ring.ops::post(OP_WRITE, CONTROL, {31'd0, vt});
      second = ring.ops::post(OP_READ, GROUP_STATUS + 0, 32'h0);
      ring.ops::collect(first, status, data);
      check(status == DONE, $sformatf("egress reset release: status %b", status));
      ring.ops::collect(second, status, data);
      check(status == DONE, $sformatf("first frame after the egress reset: status %b", status));
      wait_rows(watched, 5, $realtime + 1_500_000.0, "after the egress reset");
    endtask

    // TAP reset at its minimum length, then IDCODE from the first edge; traffic goes on
    static task automatic trst_in_traffic(input logic [63:0] watched);
      logic [127:0] out;
      logic [3:0] captured;
      tap.ops::scan_ir(IR_BYPASS, captured);
      tap.users++;
      @(posedge tck);
      #10;
      tap.ops::pulse_trst(50.0);
      tap.ops::idle(1);
      tap.users--;
      tap.ops::scan_dr(128'd0, 32, out);
      check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h after trst_n", out[31:0]));
      wait_rows(watched, 3, $realtime + 300_000.0, "across trst_n");
    endtask

    // R7: MBIST in traffic, then the configuration written again and traffic back
    static task automatic mbist_in_traffic();
      logic [3:0] captured;
      logic [127:0] out;
      logic [1:0] status;
      logic [31:0] data;
      realtime started;
      tap.ops::scan_ir(IR_MBIST, captured);
      check(captured == 4'b0001, $sformatf("Capture-IR loaded %b, expected 0001", captured));
      #1000;
      mapper.flush();
      mapper.forbidden_reason = "while MBIST is the instruction";
      mapper.valid_forbidden = 1'b1;
      ring.ops::access(OP_READ, MEMBER_STATUS + 7, 32'd0, status, data);
      check(status == BUSY, $sformatf("member register read during MBIST: status %b, expected busy", status));
      ring.ops::access(OP_READ, ID, 32'd0, status, data);
      check(status == DONE && data == ID_VALUE, $sformatf("ID read during MBIST: status %b data 0x%08h", status, data));
      tap.ops::scan_dr(128'h00, 8, out);
      check(out[1] == 1'b0 && out[7] == 1'b0, $sformatf("BIST register 0x%02h before start", out[7:0]));
      tap.ops::scan_dr(128'h01, 8, out);
      started = $realtime;
      for (int poll = 0; poll < 40; poll++) begin
        #100_000;
        if (poll == 5) begin
          ring.ops::access(OP_READ, MEMBER_CONFIG + 100, 32'd0, status, data);
          check(status == BUSY, $sformatf("member register read while BIST runs: status %b, expected busy", status));
        end
        tap.ops::scan_dr(128'h00, 8, out);
        // March C- makes 10 accesses a word, so the eight single-port banks alone take 81,920 cycles
        if ($realtime - started < 81_920 * clk_period)
          check(out[1] == 1'b0, $sformatf("BIST register 0x%02h %0.0f us after start, sooner than March C- can pass the banks",
                                          out[7:0], ($realtime - started) / 1000.0));
        if (out[1])
          break;
      end
      note($sformatf("BIST register 0x%02h after %0.0f us", out[7:0], ($realtime - started) / 1000.0));
      check(out[1] == 1'b1, "BIST not done within 4 ms");
      check(out[2] == 1'b0 && out[6:3] == 4'd0, $sformatf("BIST failed, first failing memory %0d", out[6:3]));
      check(out[7] == 1'b0, "BIST register bit 7 set");

      ring.ops::drain();
      mapper.enable = 1'b0;
      tap.ops::scan_ir(IR_IDCODE, captured);
      cleared_at = $realtime;
      #2000;
      start_mapper_after_reset();
      mapper.valid_forbidden = 1'b0;
      mapper.forget_groups();
      tap.ops::scan_dr(128'd0, 32, out);
      check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h after MBIST", out[31:0]));
      ring.ops::expect_read(GROUP_CONFIG + 2, 32'hFFFF_FFFF, 32'd0, "GROUP_CONFIG 2 after MBIST (clk domain reset)");
      ring.ops::expect_read(MEMBER_CONFIG + 3, 32'hFFFF_FFFF, 32'd0, "MEMBER_CONFIG 3 after MBIST");

      // Configuration written again, and parity errors counted once more
      ring.ops::write(GROUP_CONFIG + plan_group[order[0]], group_word(plan_group[order[0]]));
      ring.ops::write(MEMBER_CONFIG + order[0], member_word(order[0]));
      ring.ops::expect_read(GROUP_CONFIG + plan_group[order[0]], 32'hFFFF_FFFF, group_word(plan_group[order[0]]),
                            "group written after MBIST");
      ring.ops::expect_read(MEMBER_CONFIG + order[0], 32'hFFFF_FFFF, member_word(order[0]), "member written after MBIST");
      ring.ops::write(PARITY_COUNT, 32'd0);

      // The ingress side restarts with the core, so the errors are sent after the next V1
      @(posedge ing_v1);
      framer.inject_parity(order[1], 5);
      #40_000;
      ring.ops::expect_read(PARITY_COUNT, 32'h0000_FFFF, 32'd5, "parity errors on five VC bytes after MBIST");
      check_irq_status(7'h7E, 7'h00, "after MBIST and reconfiguration");
    endtask

    // A group restarts at its least-delayed member's next whole word: GROUP_STATUS is polled until the
    // read pointer jumps, and the new pointer is compared with where that member's payload stood.
    static task automatic watch_restart(input int group, input real window_ns);
      logic [31:0] status;
      int least, previous, pointer, words, step, earlier, later, offset;
      realtime stop;
      least = -1;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group && !mapper.masked[group][plan_sequence[m]] && (least < 0 || plan_lag[m] < plan_lag[least]))
          least = m;
      words = lap_words(vt);
      stop = $realtime + window_ns;
      ring.ops::read(GROUP_STATUS + group, status);
      previous = status[10:0];
      earlier = framer.last_word(least);
      while ($realtime < stop) begin
        ring.ops::read(GROUP_STATUS + group, status);
        later = framer.last_word(least);
        pointer = status[10:0];
        step = (pointer - previous + words) % words;
        if (step > 1) begin
          note($sformatf("group %0d restarted: read pointer %0d after %0d, member %0d's payload in word %0d to %0d",
                         group, pointer, previous, least, earlier, later));
          offset = (pointer - earlier + words) % sixteen_ms_words(vt);
          check(offset >= 1 && offset <= (later - earlier + words) % words + 2,
                $sformatf("group %0d restarted at word %0d; its least-delayed member %0d was writing word %0d to %0d (far-end count)",
                          group, pointer, least, earlier, later));
          return;
        end
        previous = pointer;
        earlier = later;
      end
      fail($sformatf("group %0d did not restart within %0.0f us", group, window_ns / 1000.0));
    endtask

    static function automatic int least_lag(input int group);
      int low;
      low = 1 << 30;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group && plan_lag[m] < low)
          low = plan_lag[m];
      return low;
    endfunction

    // The first member from a given number on whose delay lies strictly inside its group's spread
    static function automatic int inner_member_from(input int group, input int from);
      int low, high;
      low = 1 << 30;
      high = -1;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group) begin
          if (plan_lag[m] < low)
            low = plan_lag[m];
          if (plan_lag[m] > high)
            high = plan_lag[m];
        end
      for (int m = from; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group && plan_lag[m] > low + 2 && plan_lag[m] < high - 2)
          return m;
      return -1;
    endfunction

    static function automatic int inner_member(input int group);
      return inner_member_from(group, 0);
    endfunction

    // The writing member with the largest delay, ties to the later byte on the bus
    static function automatic int expected_bound(input int group);
      int bound;
      bound = -1;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group && !mapper.masked[group][plan_sequence[m]])
          if (bound < 0 || plan_lag[m] > plan_lag[bound] ||
              (plan_lag[m] == plan_lag[bound] && framer.column_of(m, 0) > framer.column_of(bound, 0)))
            bound = m;
      return bound;
    endfunction

    // Running, with the expected bound member
    static task automatic check_group_status(input int group);
      logic [31:0] status;
      int bound;
      bound = expected_bound(group);
      ring.ops::read(GROUP_STATUS + group, status);
      check(status[31] == 1'b1 && status[24:16] == bound,
            $sformatf("group %0d GROUP_STATUS 0x%08h: running %b, bound member %0d, expected running with bound %0d",
                      group, status, status[31], status[24:16], bound));
    endtask

    // rst_n alone at its minimum length in traffic, an access in its first ring cycle
    static task automatic reset_in_traffic();
      logic [1:0] status;
      logic [31:0] data;
      int first;
      ring.ops::drain();
      @(posedge clk);
      #(plan_range(1, 90) * 0.1);
      pulse_reset(100.0, "rst_n alone in traffic");
      first = ring.ops::post(OP_READ, ID, 32'd0);
      ring.ops::collect(first, status, data);
      check(status == DONE && data == ID_VALUE,
            $sformatf("first frame after rst_n: status %b data 0x%08h", status, data));
      for (int attempt = 0; attempt < 10; attempt++) begin
        ring.ops::access(OP_READ, MEMBER_CONFIG + 0, 32'd0, status, data);
        if (status == DONE)
          break;
        check(status == BUSY, $sformatf("member register after rst_n: status %b", status));
      end
      check(status == DONE, "member registers still busy 40 us after rst_n");
      check(data == 32'd0, $sformatf("MEMBER_CONFIG 0 reads 0x%08h after rst_n", data));
      ring.ops::expect_read(CONTROL, 32'h31, 32'd0, "CONTROL after rst_n");
      ring.ops::expect_read(GROUP_CONFIG + 0, 32'hFFFF_FFFF, 32'd0, "GROUP_CONFIG 0 after rst_n");
      check_irq_status(7'h7F, 7'h00, "after rst_n");
      check_idle_groups("GROUP_STATUS after rst_n in traffic");
      start_mapper_after_reset();
      mapper.forget_groups();
      ring.ops::write(GROUP_CONFIG + plan_group[order[0]], group_word(plan_group[order[0]]));
      ring.ops::write(MEMBER_CONFIG + order[0], member_word(order[0]));
      ring.ops::expect_read(GROUP_CONFIG + plan_group[order[0]], 32'hFFFF_FFFF, group_word(plan_group[order[0]]),
                            "group rewritten");
      ring.ops::expect_read(MEMBER_CONFIG + order[0], 32'hFFFF_FFFF, member_word(order[0]), "member rewritten");
    endtask

    // Ingress reset alone in traffic: rows already readable still leave, the bus is ignored,
    // and a member register write in the first frame after it is done
    static task automatic ingress_reset_in_traffic(input int member, input int neighbour);
      logic [1:0] status;
      logic [31:0] data;
      int first, second, rows_before;
      for (int g = 0; g < GROUPS_MAX; g++)
        mapper.jumps_until[g] = 1.0e12;
      ring.ops::write(CONTROL, {31'd0, vt} | 32'h10);
      rows_before = mapper.blocks[0];
      #30_000;
      note($sformatf("group 0 sent %0d rows during the ingress reset", mapper.blocks[0] - rows_before));
      first = ring.ops::post(OP_WRITE, CONTROL, {31'd0, vt});
      second = ring.ops::post(OP_WRITE, MEMBER_CONFIG + member, {1'b0, member_word(member)[30:0]});
      ring.ops::collect(first, status, data);
      cleared_at = $realtime;
      check(status == DONE, $sformatf("ingress reset release: status %b", status));
      ring.ops::collect(second, status, data);
      check(status == DONE, $sformatf("member write in the first frame after the ingress reset: status %b", status));
      ring.ops::expect_read(MEMBER_CONFIG + member, 32'hFFFF_FFFF, {1'b0, member_word(member)[30:0]},
                            "member disabled in the first frame after the ingress reset");
      #50_000;
      ring.ops::read(MEMBER_STATUS + neighbour, data);
      check(data[31] == 1'b0, $sformatf("member %0d still aligned after the ingress reset", neighbour));
    endtask

    // GROUP AND MEMBER REGISTERS
    // A group that is not running reads 0 in GROUP_STATUS
    static task automatic check_idle_groups(input string what, input int step = 1);
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      for (int g = 0; g < GROUPS_CHIP; g += step) begin
        addresses.push_back(GROUP_STATUS + g);
        values.push_back(32'd0);
      end
      read_all(addresses, values, what);
    endtask

    // A write expected to be refused: the register keeps its value and IRQ_STATUS bit 6 is set
    static task automatic expect_refused(input logic [15:0] address, input logic [31:0] value, input logic [31:0] kept,
                                         input string what);
      logic [1:0] status;
      logic [31:0] data;
      ring.ops::access(OP_WRITE, address, value, status, data);
      check(status == REFUSED, $sformatf("%s: write 0x%04h <= 0x%08h status %b, expected refused", what, address, value, status));
      ring.ops::expect_read(address, 32'hFFFF_FFFF, kept, {what, ", register after the refusal"});
      check_irq_status(7'h40, 7'h40, what);
      ring.ops::write(IRQ_STATUS, 32'h40);
    endtask

    // Frames sent back to back, each write expected done and each read compared with its value
    static task automatic write_all(input logic [15:0] addresses [$], input logic [31:0] values [$]);
      int ids [$];
      logic [1:0] status;
      logic [31:0] data;
      foreach (addresses[i])
        ids.push_back(ring.ops::post(OP_WRITE, addresses[i], values[i]));
      foreach (ids[i]) begin
        ring.ops::collect(ids[i], status, data);
        check(status == DONE, $sformatf("write 0x%04h <= 0x%08h: status %b, expected done", addresses[i], values[i], status));
      end
    endtask

    static task automatic read_all(input logic [15:0] addresses [$], input logic [31:0] values [$], input string what);
      int ids [$];
      logic [1:0] status;
      logic [31:0] data;
      foreach (addresses[i])
        ids.push_back(ring.ops::post(OP_READ, addresses[i], 32'd0));
      foreach (ids[i]) begin
        ring.ops::collect(ids[i], status, data);
        check(status == DONE && data == values[i],
              $sformatf("%s: register 0x%04h status %b reads 0x%08h, expected 0x%08h", what, addresses[i], status, data, values[i]));
      end
    endtask

    static function automatic logic [31:0] region_word(input bit enable, input int n, input int base);
      return {enable, 8'd0, n[6:0], 3'd0, base[12:0]};
    endfunction

    // Every group: each field bit both ways, first disabled where nothing is checked, then regions
    // of 1 to 64 members that together fill the buffer to its last word, and refusals among them.
    // All groups but 9 and 10 are left enabled, with no member in any.
    static task automatic every_group();
      int n [GROUPS_CHIP];
      int base [GROUPS_CHIP];
      int next;
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [31:0] data;
      next = 0;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        n[g] = (g == GROUPS_CHIP - 1) ? 64 : (g == GROUPS_CHIP - 2) ? 59 : 1 + (g * 5) % 8;
        base[g] = next;
        next += 32 * n[g];
      end
      check(next == 8192, $sformatf("bench: group regions end at %0d", next));

      for (int g = 0; g < GROUPS_CHIP; g++) begin
        addresses.push_back(GROUP_CONFIG + g);
        values.push_back(region_word(1'b0, ((~n[g]) & 63) == 0 ? 64 : (~n[g]) & 63, (~base[g]) & 8191));
      end
      write_all(addresses, values);
      read_all(addresses, values, "GROUP_CONFIG of every group, disabled");
      values.delete();
      for (int g = 0; g < GROUPS_CHIP; g++)
        values.push_back(region_word(1'b1, n[g], base[g]));
      write_all(addresses, values);
      read_all(addresses, values, "GROUP_CONFIG of every group, enabled");
      check_irq_status(7'h40, 7'h00, "regions that meet end to end");
      for (int g = 0; g < GROUPS_CHIP; g += 11) begin
        ring.ops::read(GROUP_STATUS + g, data);
        check(data[31] == 1'b0, $sformatf("group %0d running with no member (GROUP_STATUS 0x%08h)", g, data));
      end

      // Counts outside 1 to 64, regions over enabled ones and one word past the end
      ring.ops::write(GROUP_CONFIG + 9, region_word(1'b0, n[9], base[9]));
      expect_refused(GROUP_CONFIG + 9, region_word(1'b1, 0, base[9]), region_word(1'b0, n[9], base[9]),
                     "group enabled with no member");
      expect_refused(GROUP_CONFIG + 9, region_word(1'b1, 65, base[9]), region_word(1'b0, n[9], base[9]),
                     "group enabled with 65 members");
      expect_refused(GROUP_CONFIG + 9, region_word(1'b1, n[9] + 1, base[9]), region_word(1'b0, n[9], base[9]),
                     "region over the next group's");
      ring.ops::write(GROUP_CONFIG + 31, region_word(1'b0, n[31], base[31]));
      expect_refused(GROUP_CONFIG + 31, region_word(1'b1, n[31], base[31] + 1), region_word(1'b0, n[31], base[31]),
                     "region one word past 8,192");
      ring.ops::write(GROUP_CONFIG + 31, region_word(1'b1, n[31], base[31]));

      // A disabled group's region may be taken
      ring.ops::write(GROUP_CONFIG + 10, region_word(1'b0, n[10], base[10]));
      ring.ops::write(GROUP_CONFIG + 9, region_word(1'b1, n[9] + n[10], base[9]));
      expect_refused(GROUP_CONFIG + 10, region_word(1'b1, n[10], base[10]), region_word(1'b0, n[10], base[10]),
                     "group under an enabled group's region");
      ring.ops::write(GROUP_CONFIG + 9, region_word(1'b0, n[9] + n[10], base[9]));

      // Groups past the last one do not exist
      for (int g = GROUPS_CHIP; g < 64; g += GROUPS_CHIP - 1) begin
        ring.ops::write(GROUP_CONFIG + g, region_word(1'b1, 1, 0));
        ring.ops::expect_read(GROUP_CONFIG + g, 32'hFFFF_FFFF, 32'd0, "group past the last one");
        ring.ops::expect_read(GROUP_STATUS + g, 32'hFFFF_FFFF, 32'd0, "status of a group past the last one");
      end
      check_irq_status(7'h7F, 7'h00, "after the group registers");
    endtask

    // Highest members in both modes, SQ limits and a group that does not exist; group 26 has three members
    static task automatic member_limits();
      int last;
      for (int mode = 0; mode < 2; mode++) begin
        last = member_total(mode) - 1;
        ring.ops::write(CONTROL, mode);
        ring.ops::write(MEMBER_CONFIG + last, {1'b1, 17'd0, 6'd26, 2'd0, 6'd2});
        ring.ops::expect_read(MEMBER_CONFIG + last, 32'hFFFF_FFFF, {1'b1, 17'd0, 6'd26, 2'd0, 6'd2}, "highest member");
        ring.ops::expect_read(MEMBER_STATUS + last, 32'hFFFF_FFFF, 32'd0, "highest member, never aligned");
        ring.ops::write(MEMBER_CONFIG + last + 1, {1'b1, 17'd0, 6'd26, 2'd0, 6'd1});
        ring.ops::expect_read(MEMBER_CONFIG + last + 1, 32'hFFFF_FFFF, 32'd0, "member past the highest");
        expect_refused(MEMBER_CONFIG + last - 1, {1'b1, 17'd0, 6'd26, 2'd0, 6'd3}, 32'd0, "SQ equal to n");
        expect_refused(MEMBER_CONFIG + last - 1, {1'b1, 17'd0, 6'd40, 2'd0, 6'd0}, 32'd0, "member of a group that does not exist");
        ring.ops::write(MEMBER_CONFIG + last, {1'b0, 17'd0, 6'd26, 2'd0, 6'd2});
      end
      ring.ops::write(CONTROL, 32'h0);
    endtask

    // CONTROL read-back, and a refusal that writing ones to the other IRQ_STATUS bits leaves set
    static task automatic control_and_status();
      logic [1:0] status;
      logic [31:0] data;
      ring.ops::write(CONTROL, 32'h31);
      ring.ops::expect_read(CONTROL, 32'h31, 32'h31, "CONTROL with both resets and VT1.5");
      ring.ops::write(CONTROL, 32'h0);
      ring.ops::expect_read(CONTROL, 32'h31, 32'h0, "CONTROL cleared");
      ring.ops::write(IRQ_MASK, 32'h7F);
      ring.ops::expect_read(IRQ_MASK, 32'h7F, 32'h7F, "IRQ_MASK all ones");
      ring.ops::access(OP_WRITE, GROUP_CONFIG + 9, region_word(1'b1, 0, 0), status, data);
      check(status == REFUSED, $sformatf("group enabled with no member: status %b, expected refused", status));
      ring.ops::write(IRQ_STATUS, 32'h3F);
      check_irq_status(7'h40, 7'h40, "IRQ_STATUS bit 6 after writing ones to the other bits");
      #100;
      check(irq === 1'b1, "irq low with a refusal set and every bit unmasked");
      ring.ops::write(IRQ_MASK, 32'h3F);
      #100;
      check(irq === 1'b0, "irq high with the refusal masked");
      ring.ops::write(IRQ_STATUS, 32'h40);
      check_irq_status(7'h7F, 7'h00, "IRQ_STATUS after writing one to bit 6");
      ring.ops::write(IRQ_MASK, 32'h40);
    endtask

    // TAP AND REGISTER ACCESS
    static function automatic logic [17:0] input_pins();
      return {ring_din, ring_clk, egr_ready, ing_v5, ing_v1, ing_spe, ing_dp, ing_data, ing_clk, rst_n, clk};
    endfunction

    static function automatic logic [26:0] output_pins();
      return {irq, ring_dout, egr_clk, egr_valid, egr_par, egr_tag, egr_data};
    endfunction

    static function automatic logic [71:0] boundary(input logic [26:0] data, input logic [26:0] enables, input logic [17:0] inputs);
      logic [71:0] cells;
      cells[17:0] = inputs;
      for (int o = 0; o < 27; o++) begin
        cells[18 + 2 * o] = data[o];
        cells[19 + 2 * o] = enables[o];
      end
      return cells;
    endfunction

    // Inputs held at a pattern, clocks stopped at its levels
    static task automatic hold_pins(input logic [17:0] pattern);
      {clk_run, ing_run, ring_run} = 3'b000;
      #30;
      hold_inputs = 1'b1;
      clk = pattern[0];
      rst_n = pattern[1];
      ing_clk = pattern[2];
      held_data = pattern[10:3];
      held_dp = pattern[11];
      held_spe = pattern[12];
      held_v1 = pattern[13];
      held_v5 = pattern[14];
      held_ready = pattern[15];
      ring_clk = pattern[16];
      held_din = pattern[17];
      #30;
    endtask

    static task automatic check_outputs(input logic [26:0] data, input logic [26:0] enables, input string what);
      logic [26:0] expected;
      expected = data | ~enables;
      if (output_pins() !== expected)
        fail($sformatf("%s: output pads %b, expected %b", what, output_pins(), expected));
    endtask

    static task automatic test_access();
      logic [127:0] out;
      logic [3:0] captured;
      logic [1:0] status;
      logic [31:0] data;
      logic [71:0] cells;
      logic [26:0] pattern_a, pattern_b;
      logic [17:0] inputs_a;
      int id;
      vt = 1'b0;
      framer.vt = 1'b0;
      power_up();
      #20_000;
      check_idle_groups("GROUP_STATUS 20 us after rst_n", 5);

      // IDCODE straight after trst_n, then after Test-Logic-Reset by tms
      check(tdo === 1'b1, "tdo driven in Test-Logic-Reset");
      tap.ops::idle(1);
      tap.ops::scan_dr(128'd0, 32, out);
      check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h after trst_n", out[31:0]));
      check(tdo === 1'b1, "tdo driven in Run-Test/Idle");
      tap.ops::scan_ir(IR_IDCODE, captured);
      check(captured == 4'b0001, $sformatf("Capture-IR loaded %b, expected 0001", captured));
      tap.ops::reset_by_tms();
      tap.ops::scan_dr(128'd0, 32, out);
      check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h after Test-Logic-Reset", out[31:0]));

      // Scans that stop in Pause-DR and Pause-IR, and captures with nothing shifted
      tap.ops::scan_paused(1'b0, 128'd0, 32, out);
      check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h through Pause-DR", out[31:0]));
      tap.ops::scan_paused(1'b1, {124'd0, IR_BYPASS}, 4, out);
      check(out[3:0] == 4'b0001, $sformatf("Capture-IR through Pause-IR loaded %b, expected 0001", out[3:0]));
      tap.ops::scan_dr(128'h1, 2, out);
      check(out[1:0] == 2'b10, $sformatf("BYPASS chosen through Pause-IR shifted %b, expected 10", out[1:0]));
      tap.ops::scan_paused(1'b1, 128'd0, 0, out);
      tap.ops::scan_paused(1'b0, 128'd0, 0, out);
      tap.ops::scan_dr(128'd0, 32, out);
      check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h after an update of the captured 0001", out[31:0]));
      check(tdo === 1'b1, "tdo driven after scans through Pause");

      // BYPASS for its own code and two unused ones
      for (int i = 0; i < 3; i++) begin
        logic [3:0] code;
        code = (i == 0) ? IR_BYPASS : (i == 1) ? 4'b0101 : 4'b1110;
        tap.ops::scan_ir(code, captured);
        tap.ops::scan_dr(128'hA5C3, 17, out);
        check(out[0] == 1'b0, $sformatf("BYPASS (IR %b) captured %b, expected 0", code, out[0]));
        check(out[16:1] == 16'hA5C3, $sformatf("BYPASS (IR %b) shifted 0x%04h, expected 0xA5C3", code, out[16:1]));
      end

      // SAMPLE/PRELOAD captures the inputs and leaves the pads to the core
      mapper.enable = 1'b0;
      ring.receive_enable = 1'b0;
      pattern_a = 27'h5A3_C96F | (27'h1 << 26) | (27'h1 << 25) | (27'h1 << 23);
      inputs_a = 18'b10_1101_1010_0110_1011;
      tap.ops::scan_ir(IR_SAMPLE, captured);
      hold_pins(inputs_a);
      tap.ops::scan_dr({56'd0, boundary(pattern_a, 27'h7FF_FFFF, 18'd0)}, 72, out);
      check(out[17:0] == inputs_a, $sformatf("SAMPLE captured inputs %b, expected %b", out[17:0], inputs_a));
      check(ring_dout === 1'b0 && irq === 1'b0 && egr_valid === 1'b0, "SAMPLE/PRELOAD let the boundary register drive the pads");

      // EXTEST drives the preloaded values, then two more patterns; inputs are captured
      tap.ops::scan_ir(IR_EXTEST, captured);
      #100;
      check_outputs(pattern_a, 27'h7FF_FFFF, "EXTEST with the preloaded pattern");
      pattern_b = ~pattern_a;
      hold_pins(~inputs_a);
      tap.ops::scan_dr({56'd0, boundary(pattern_b, 27'h7FF_FFFF, 18'd0)}, 72, out);
      check(out[17:0] == ~inputs_a, $sformatf("EXTEST captured inputs %b, expected %b", out[17:0], ~inputs_a));
      #100;
      check_outputs(pattern_b, 27'h7FF_FFFF, "EXTEST with the inverse pattern");
      tap.ops::scan_dr({56'd0, boundary(27'd0, 27'h2AA_AAAA, 18'd0)}, 72, out);
      #100;
      check_outputs(27'd0, 27'h2AA_AAAA, "EXTEST with half the enables low");

      // Back to the core
      tap.ops::scan_ir(IR_IDCODE, captured);
      hold_inputs = 1'b0;
      {clk_run, ing_run, ring_run} = 3'b111;
      #200;
      pulse_reset(100.0, "reset after EXTEST");
      ring.receive_enable = 1'b1;
      #300;
      check(ring_dout === 1'b0 && irq === 1'b0, "pads not returned to the core after EXTEST");
      start_mapper_after_reset();

      // Registers
      ring.ops::expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      for (int i = 0; i < 5; i++) begin
        logic [15:0] address;
        address = (i == 0) ? 16'h0005 : (i == 1) ? 16'h00FF : (i == 2) ? 16'h0130 : (i == 3) ? 16'h1150 : 16'h3000;
        ring.ops::expect_read(address, 32'hFFFF_FFFF, 32'd0, "address that does not exist");
      end
      ring.ops::write(IRQ_MASK, 32'h55);
      ring.ops::expect_read(IRQ_MASK, 32'h7F, 32'h55, "IRQ_MASK");
      ring.ops::write(CONTROL, 32'h1);
      ring.ops::expect_read(CONTROL, 32'h31, 32'h1, "CONTROL mode");
      ring.ops::write(CONTROL, 32'h0);

      // Frames for other devices and frames already answered pass unchanged
      id = ring.ops::post(OP_WRITE, IRQ_MASK, 32'h2A, 4'd1);
      ring.ops::collect(id, status, data);
      id = ring.ops::post(OP_READ, ID, 32'h1234_5678, 4'd3);
      ring.ops::collect(id, status, data);
      for (int s = 1; s < 4; s++) begin
        id = ring.ops::post(OP_WRITE, IRQ_MASK, 32'h2A, 4'd0, s[1:0]);
        ring.ops::collect(id, status, data);
      end
      id = ring.ops::post(2'b00, IRQ_MASK, 32'h2A);
      ring.ops::collect(id, status, data);
      id = ring.ops::post(2'b11, IRQ_MASK, 32'h2A);
      ring.ops::collect(id, status, data);
      ring.ops::expect_read(IRQ_MASK, 32'h7F, 32'h55, "IRQ_MASK after frames that must not execute");

      // A frame executed here, then one for another device at the minimum gap: the second is
      // handled sooner, and must still leave 32 idle cycles after the first
      for (int i = 0; i < 4; i++) begin
        int second;
        id = ring.ops::post(i % 2 ? OP_WRITE : OP_READ, i < 2 ? IRQ_MASK : GROUP_CONFIG + 7, i < 2 ? 32'h55 : 32'd0);
        second = ring.ops::post(OP_READ, ID, 32'd0, 4'd1 + i[3:0]);
        ring.ops::collect(id, status, data);
        check(status == DONE, $sformatf("executed frame ahead of a passing one: status %b", status));
        ring.ops::collect(second, status, data);
      end

      // Group regions
      ring.ops::write(IRQ_MASK, 32'h40);
      ring.ops::write(GROUP_CONFIG + 0, {1'b1, 8'd0, 7'd10, 3'd0, 13'd0});
      ring.ops::expect_read(GROUP_CONFIG + 0, 32'hFFFF_FFFF, {1'b1, 8'd0, 7'd10, 3'd0, 13'd0}, "GROUP_CONFIG 0");
      check(irq === 1'b0, "irq high before any refusal");
      ring.ops::access(OP_WRITE, GROUP_CONFIG + 1, {1'b1, 8'd0, 7'd10, 3'd0, 13'd300}, status, data);
      check(status == REFUSED, $sformatf("overlapping region: status %b, expected refused", status));
      ring.ops::expect_read(GROUP_CONFIG + 1, 32'hFFFF_FFFF, 32'd0, "GROUP_CONFIG 1 after a refusal");
      check_irq_status(7'h40, 7'h40, "refused configuration");
      #100;
      check(irq === 1'b1, "irq low with a refusal unmasked");
      ring.ops::write(IRQ_STATUS, 32'h40);
      check_irq_status(7'h40, 7'h00, "refusal cleared by a write of one");
      #100;
      check(irq === 1'b0, "irq high after the refusal was cleared");
      ring.ops::access(OP_WRITE, GROUP_CONFIG + 2, {1'b1, 8'd0, 7'd10, 3'd0, 13'd8000}, status, data);
      check(status == REFUSED, $sformatf("region past 8,192 words: status %b, expected refused", status));
      ring.ops::write(GROUP_CONFIG + 3, {1'b1, 8'd0, 7'd10, 3'd0, 13'd320});
      ring.ops::access(OP_WRITE, GROUP_CONFIG + 0, {1'b1, 8'd0, 7'd11, 3'd0, 13'd0}, status, data);
      check(status == REFUSED, $sformatf("change of an enabled group: status %b, expected refused", status));
      ring.ops::expect_read(GROUP_CONFIG + 0, 32'hFFFF_FFFF, {1'b1, 8'd0, 7'd10, 3'd0, 13'd0}, "GROUP_CONFIG 0 after a refused change");
      ring.ops::write(GROUP_CONFIG + 3, {1'b0, 8'd0, 7'd10, 3'd0, 13'd320});

      // Members
      ring.ops::write(MEMBER_CONFIG + 3, {1'b1, 17'd0, 6'd0, 2'd0, 6'd9});
      ring.ops::expect_read(MEMBER_CONFIG + 3, 32'hFFFF_FFFF, {1'b1, 17'd0, 6'd0, 2'd0, 6'd9}, "MEMBER_CONFIG 3");
      ring.ops::access(OP_WRITE, MEMBER_CONFIG + 4, {1'b1, 17'd0, 6'd0, 2'd0, 6'd10}, status, data);
      check(status == REFUSED, $sformatf("SQ not below n: status %b, expected refused", status));
      ring.ops::expect_read(MEMBER_CONFIG + 4, 32'hFFFF_FFFF, 32'd0, "MEMBER_CONFIG 4 after a refusal");
      ring.ops::access(OP_WRITE, MEMBER_CONFIG + 3, {1'b1, 17'd0, 6'd0, 2'd0, 6'd8}, status, data);
      check(status == REFUSED, $sformatf("change of an enabled member: status %b, expected refused", status));
      ring.ops::read(MEMBER_STATUS + 3, data);
      check(data[31:28] == 4'b0000, $sformatf("member never aligned shows status 0x%08h", data));
      ring.ops::read(GROUP_STATUS + 0, data);
      check(data[31] == 1'b0, "group with no aligned member running");
      ring.ops::write(MEMBER_CONFIG + 3, {1'b0, 17'd0, 6'd0, 2'd0, 6'd9});
      ring.ops::write(GROUP_CONFIG + 0, {1'b0, 8'd0, 7'd10, 3'd0, 13'd0});

      // VT1.5 regions are 24 words a member
      ring.ops::write(CONTROL, 32'h1);
      ring.ops::write(GROUP_CONFIG + 4, {1'b1, 8'd0, 7'd12, 3'd0, 13'd7900});
      ring.ops::write(GROUP_CONFIG + 4, {1'b0, 8'd0, 7'd12, 3'd0, 13'd7900});
      ring.ops::write(CONTROL, 32'h0);
      ring.ops::access(OP_WRITE, GROUP_CONFIG + 4, {1'b1, 8'd0, 7'd12, 3'd0, 13'd7900}, status, data);
      check(status == REFUSED, $sformatf("VC-12 region past 8,192 words: status %b, expected refused", status));
      ring.ops::write(GROUP_CONFIG + 4, 32'd0);
      ring.ops::write(GROUP_CONFIG + 3, 32'd0);
      ring.ops::write(GROUP_CONFIG + 0, 32'd0);
      ring.ops::write(IRQ_STATUS, 32'h7F);

      every_group();
      member_limits();
      control_and_status();

      ring.ops::write(PARITY_COUNT, 32'd0);
      ring.ops::expect_read(PARITY_COUNT, 32'h0000_FFFF, 32'd0, "PARITY_COUNT");
      ring.ops::write(IRQ_STATUS, 32'h7F);

      // A V1 out of place raises bus alignment; the bus is framed first so that the chip has a count
      framer.reframe_request = 1'b1;
      #20_000;
      check_irq_status(7'h04, 7'h00, "bus alignment with V1 in place");
      framer.misplace_v1_request = 1'b1;
      wait (framer.misplace_v1_request == 1'b0);
      #5_000;
      check_irq_status(7'h04, 7'h04, "bus alignment after a misplaced V1");
      tap.ops::pulse_trst(50.0);
      tap.ops::idle(1);
      tap.ops::scan_dr(128'd0, 32, out);
      check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE 0x%08h after the last trst_n", out[31:0]));
    endtask

    // MBIST EXIT DURING A RING ACCESS
    // The IR leaves MBIST at a swept distance from the last bit of a ring frame, so that the
    // access completes in the clk domain just before, during or just after the exit reset.
    // The frame must come back once, done or busy, and what it wrote must be either cleared by
    // the reset or written after it.
    static task automatic test_mbist_exit();
      logic [3:0] captured;
      logic [1:0] status;
      logic [31:0] data, probe, previous;
      logic [15:0] address;
      realtime called, update_delay, last_bit;
      int id, kind, group, answered_busy, answered_done;
      vt = 1'b0;
      framer.vt = 1'b0;
      clear_plan();
      power_up();
      mapper.enable = 1'b0;
      tap.ops::idle(1);
      #200;

      // The new instruction takes effect on the falling edge of tck in Update-IR, half a
      // period before the scan returns
      called = $realtime;
      tap.ops::scan_ir(IR_MBIST, captured);
      update_delay = $realtime - called - 25.0;
      answered_busy = 0;
      answered_done = 0;

      for (int k = 0; k < 48; k++) begin
        kind = k % 3;
        group = 3 + k % 20;
        if (k > 0)
          tap.ops::scan_ir(IR_MBIST, captured);
        #500;

        // Probe frame: an ID read, an IRQ_MASK write or the enable of a group
        case (kind)
          0: begin
            address = ID;
            probe = 32'd0;
          end
          1: begin
            address = IRQ_MASK;
            previous = 32'h55;
            probe = {25'd0, k[6:0] | 7'h01} & 32'h7F;
          end
          default: begin
            address = GROUP_CONFIG + group;
            previous = region_word(1'b0, 2, 64 * group);
            probe = region_word(1'b1, 2, 64 * group);
          end
        endcase
        if (kind != 0) begin
          ring.ops::write(address, previous);
          ring.ops::expect_read(address, 32'hFFFF_FFFF, previous, "register written during MBIST");
        end
        id = ring.ops::post(kind == 0 ? OP_READ : OP_WRITE, address, probe);

        // Leave MBIST k * 8.3 ns after the frame's last bit reaches the chip
        @(posedge master_din);
        last_bit = $realtime - 2.0 + 64 * ring_period;
        wait_until(last_bit + k * 8.3 - update_delay);
        tap.ops::scan_ir(IR_IDCODE, captured);

        ring.ops::collect(id, status, data);
        if (status == BUSY)
          answered_busy++;
        else if (status == DONE)
          answered_done++;
        else
          fail($sformatf("offset %0.1f ns: 0x%04h %s across the MBIST exit answered %b, expected done or busy",
                         k * 8.3, address, kind == 0 ? "read" : "write", status));
        if (kind == 0 && status == DONE)
          check(data == ID_VALUE, $sformatf("offset %0.1f ns: ID read across the MBIST exit returned 0x%08h", k * 8.3, data));

        // After the reset the register holds the reset value or the probe, and the next frame is served
        #1000;
        id = ring.ops::post(OP_READ, ID, 32'd0);
        ring.ops::collect(id, status, data);
        check(status == DONE && data == ID_VALUE,
              $sformatf("offset %0.1f ns: first frame after the MBIST exit: status %b data 0x%08h", k * 8.3, status, data));
        if (kind != 0) begin
          ring.ops::read(address, data);
          check(data == 32'd0 || data == probe,
                $sformatf("offset %0.1f ns: 0x%04h reads 0x%08h after the MBIST exit, expected 0 or 0x%08h (answered %b)",
                          k * 8.3, address, data, probe, status));
        end
      end
      note($sformatf("accesses across the MBIST exit: %0d done, %0d busy", answered_done, answered_busy));
      check_irq_status(7'h7F, 7'h00, "after the MBIST exits");
    endtask

    // FRAMES THAT MUST NOT EXECUTE
    // Frames for other devices, frames already answered and no-operation frames carry random
    // addresses and data through the chip between real accesses. Only the real accesses may change
    // the group and member registers.
    static task automatic test_passing_frames();
      logic [31:0] group_value [GROUPS_CHIP];
      logic [31:0] member_value [GROUPS_CHIP];
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0] status;
      logic [31:0] data, noise;
      logic [15:0] address;
      logic [3:0] hop;
      logic [1:0] operation, answer;
      int ids [$];
      int base, group, passing;
      vt = 1'b0;
      framer.vt = 1'b0;
      clear_plan();
      power_up();

      // Regions end to end, every group enabled, one member in each even group
      base = 0;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        group_value[g] = region_word(1'b1, 1 + (g * 3) % 7, base);
        base += 32 * (1 + (g * 3) % 7);
        addresses.push_back(GROUP_CONFIG + g);
        values.push_back(group_value[g]);
      end
      write_all(addresses, values);
      for (int g = 0; g < GROUPS_CHIP; g += 2) begin
        member_value[g] = {1'b1, 17'd0, g[5:0], 2'd0, 6'd0};
        ring.ops::write(MEMBER_CONFIG + 7 * g, member_value[g]);
      end
      ring.ops::write(IRQ_MASK, 32'h2A);

      passing = 0;
      for (int round = 0; round < 36; round++) begin
        ids.delete();
        for (int f = 0; f < 3; f++) begin
          case (plan_range(0, 5))
            0: address = GROUP_CONFIG + plan_range(0, GROUPS_CHIP - 1);
            1: address = MEMBER_CONFIG + plan_range(0, 251);
            2: address = CONTROL;
            3: address = IRQ_STATUS;
            4: address = IRQ_MASK;
            default: address = plan_next();
          endcase
          noise = plan_next();
          case (f)
            0: begin
              hop = plan_range(1, 15);
              operation = plan_range(1, 2);
              answer = 2'b00;
            end
            1: begin
              hop = 4'd0;
              operation = plan_range(1, 2);
              answer = plan_range(1, 3);
            end
            default: begin
              hop = 4'd0;
              operation = plan_range(0, 1) ? 2'b11 : 2'b00;
              answer = 2'b00;
            end
          endcase
          ids.push_back(ring.ops::post(operation, address, noise, hop, answer));
          passing++;
        end

        // One real access: an odd group disabled or enabled again, which walks every region, or a read
        group = 2 * plan_range(0, GROUPS_CHIP / 2 - 1) + 1;
        if (round % 2 == 0) begin
          group_value[group][31] = ~group_value[group][31];
          ids.push_back(ring.ops::post(OP_WRITE, GROUP_CONFIG + group, group_value[group]));
        end else
          ids.push_back(ring.ops::post(OP_READ, GROUP_CONFIG + group, 32'd0));

        // A frame for another device right behind the real access, which is handled sooner
        ids.push_back(ring.ops::post(plan_range(1, 2), plan_next(), plan_next(), plan_range(1, 15)));
        passing++;
        foreach (ids[i]) begin
          ring.ops::collect(ids[i], status, data);
          if (i == 3) begin
            check(status == DONE, $sformatf("round %0d: GROUP_CONFIG %0d access answered %b", round, group, status));
            if (round % 2 == 1)
              check(data == group_value[group],
                    $sformatf("round %0d: GROUP_CONFIG %0d reads 0x%08h, expected 0x%08h", round, group, data, group_value[group]));
          end
        end
      end
      note($sformatf("%0d frames passed through between 36 real accesses", passing));

      // Every register as the real writes left it
      addresses.delete();
      values.delete();
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        addresses.push_back(GROUP_CONFIG + g);
        values.push_back(group_value[g]);
      end
      for (int g = 0; g < GROUPS_CHIP; g += 2) begin
        addresses.push_back(MEMBER_CONFIG + 7 * g);
        values.push_back(member_value[g]);
        addresses.push_back(MEMBER_CONFIG + 7 * g + 1);
        values.push_back(32'd0);
      end
      read_all(addresses, values, "after the passing frames");
      ring.ops::expect_read(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after the passing frames");
      ring.ops::expect_read(IRQ_MASK, 32'hFFFF_FFFF, 32'h2A, "IRQ_MASK after the passing frames");
      check_irq_status(7'h7F, 7'h00, "after the passing frames");
    endtask

    // JUSTIFICATIONS IN EVERY MEMBER AT ONCE
    // All 252 VC-12 members in 32 groups, each spread 252 bytes (the range's end), then every
    // member justifies positively in one TU multiframe. The first member on the bus steps first,
    // so no spread leaves the range. Spreads and bound members stay as they were, so every group
    // must go on with its rows in order and bit-exact, without a restart or an alarm. The row each
    // group completes while held must also leave within four rounds and one row of every group.
    static task automatic test_justify_all();
      int before_bad [GROUPS_CHIP];
      int before_jumps [GROUPS_CHIP];
      bit reported [GROUPS_CHIP];
      int multiframe, done, members, spread;
      realtime made;
      bit watching;
      vt = 1'b0;
      framer.vt = 1'b0;
      spread = 252;

      // A least lag of 346 VC bytes puts the bound members' word completion in the round after the
      // stuff byte, as 206 does a multiframe earlier. With 346 a scan pass also meets the
      // justifications where a least delay read before its step and a member's read after it differ
      // by 253 bytes. Below about 80 the seeding takes the phase from the enable times, and the lag
      // does not move it.
      wide_spread_plan(346, spread);
      members = member_total(vt);
      power_up();
      #2000;
      configure();
      wait_until(max_settled());
      wait_rows(used_groups(), 2, $realtime + 300_000.0, "every group before the justifications");
      check_irq_status(7'h7F, 7'h00, "before the justifications");

      // Stuff bytes follow V3 in frame 2, so flags set in frame 0 or 1 are all taken in this TU
      // multiframe, and flags set in frame 3 in the next
      if (framer.frame % 4 == 2)
        wait (framer.frame % 4 == 3);
      multiframe = (framer.frame + 1) / 4;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        before_bad[g] = mapper.bad_blocks[g];
        before_jumps[g] = mapper.jumps[g];
        reported[g] = 1'b0;
      end
      for (int m = 0; m < members; m++)
        framer.justify(m, 1'b1);
      wait (framer.frame == 4 * multiframe + 2);
      forever begin
        done = 0;
        for (int m = 0; m < members; m++)
          done += framer.justifications_done[m];
        if (done == members || framer.frame != 4 * multiframe + 2)
          break;
        @(negedge ing_clk);
      end
      made = $realtime;
      check(done == members, $sformatf("%0d of %0d justifications made in TU multiframe %0d", done, members, multiframe));
      for (int m = 0; m < members; m++)
        plan_lag[m]++;
      note($sformatf("every member justified positively in TU multiframe %0d", multiframe));

      // Each group's first wrong block is reported with its time after the justifications
      watching = 1'b1;
      fork
        begin
          wait_rows(used_groups(), 8, made + 400_000.0, "after every member justified");
          watching = 1'b0;
        end
        while (watching) begin
          #2000;
          for (int g = 0; g < GROUPS_CHIP; g++)
            if (!reported[g] && (mapper.bad_blocks[g] > before_bad[g] || mapper.jumps[g] > before_jumps[g])) begin
              reported[g] = 1'b1;
              fail($sformatf("group %0d: rows lost or overwritten before they were read, %0.1f us after all %0d members justified positively in one TU multiframe at a spread of %0d VC bytes",
                             g, ($realtime - made) / 1000.0, members, spread));
            end
        end
      join

      check_held_rows(multiframe * vc_bytes(vt) + 18 * tu_width(vt) - 2);
      for (int g = 0; g < GROUPS_CHIP; g++)
        check_group_status(g);
      for (int g = 0; g < GROUPS_CHIP; g += 31) begin
        check_member(member_with(g, 0), 1'b1, 1'b0, 1'b0, 1'b0, "least-delayed member after the justifications");
        check_member(member_with(g, 1), 1'b1, 1'b0, 1'b0, 1'b0, "most-delayed member after the justifications");
      end
      check_irq_status(7'h7F, 7'h00, "after the justifications");
      check(irq === 1'b0, "irq high after the justifications");
    endtask

    // HELD ROWS
    // Every bound member completes a word in the round after the stuff byte, while all groups are
    // held, and none completes another for nine rounds. A held row must be readable by the fourth
    // round boundary after it, which comes before the bound member's slot four rounds on. From
    // then on the round-robin grant lets at most one row of every other group ahead of it, so it
    // must have left once one row of every group and 1 us of pipeline have been sent. A row kept
    // until its group's hold ends is up to 33 rounds (119 us) late in the groups searched last.
    static task automatic check_held_rows(input int round);
      int bound [GROUPS_CHIP];
      int row [GROUPS_CHIP];
      realtime complete [GROUPS_CHIP];
      realtime ready [GROUPS_CHIP];
      int finished, number, index, longest;
      realtime next, sent, ahead, limit, longest_wait, longest_limit;
      next = 0.0;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        bound[g] = expected_bound(g);
        finished = round;
        for (int k = 0; k < 2; k++)
          do begin
            finished++;
            number = framer.base[bound[g]] + finished;
            index = payload_index(vt, number % vc_bytes(vt));
            if (k == 0 && index >= 0 && index % 8 == 7) begin
              row[g] = ((number / vc_bytes(vt)) % lap_multiframes(vt) * payload_bytes(vt) + index) / 8;
              complete[g] = framer.round_time(bound[g], finished);
              ready[g] = framer.round_time(bound[g], finished + 4);
            end
          end while (index < 0 || index % 8 != 7);
        if (next == 0.0 || framer.round_time(bound[g], finished) < next)
          next = framer.round_time(bound[g], finished);
      end

      longest = 0;
      longest_wait = 0.0;
      longest_limit = 0.0;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        ahead = 8 * (member_total(vt) - group_n[g]) * clk_period;
        limit = ready[g] + ahead + 8 * group_n[g] * clk_period + 1000.0;
        sent = mapper.row_time[g][row[g]];
        if (sent < complete[g])
          fail($sformatf("group %0d: row %0d, completed while held at %0.3f us, never sent after it",
                         g, row[g], complete[g] / 1000.0));
        else if (sent > limit)
          fail($sformatf("group %0d: row %0d, completed while held at %0.3f us, sent %0.1f us later, limit %0.1f us (four rounds and one row of every group)",
                         g, row[g], complete[g] / 1000.0, (sent - complete[g]) / 1000.0, (limit - complete[g]) / 1000.0));
        if (sent - complete[g] > longest_wait) begin
          longest = g;
          longest_wait = sent - complete[g];
          longest_limit = limit - complete[g];
        end
      end
      note($sformatf("held rows: longest wait %0.1f us in group %0d, limit %0.1f us, next completion %0.1f us after the first held row",
                     longest_wait / 1000.0, longest, longest_limit / 1000.0, (next - complete[0]) / 1000.0));
    endtask

    // Members dealt in turn into 32 groups, regions end to end. In each group sequence 0 is first
    // on the bus at lag low, sequence 1 last at low + spread, and the others lie between.
    static task automatic wide_spread_plan(input int low, input int spread);
      int members [GROUPS_CHIP][$];
      int swap, base, last;
      clear_plan();
      for (int m = 0; m < member_total(vt); m++)
        members[m % GROUPS_CHIP].push_back(m);
      base = 0;
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        for (int i = 1; i < members[g].size(); i++)
          for (int k = i; k > 0 && framer.column_of(members[g][k], 0) < framer.column_of(members[g][k - 1], 0); k--) begin
            swap = members[g][k];
            members[g][k] = members[g][k - 1];
            members[g][k - 1] = swap;
          end
        group_n[g] = members[g].size();
        group_base[g] = base;
        group_mfi[g] = (9 + 5 * g) % 32;
        base += group_n[g] * slot_words(vt);
        last = group_n[g] - 1;
        foreach (members[g][i]) begin
          plan_group[members[g][i]] = g;
          if (i == 0) begin
            plan_sequence[members[g][i]] = 0;
            plan_lag[members[g][i]] = low;
          end else if (i == last) begin
            plan_sequence[members[g][i]] = 1;
            plan_lag[members[g][i]] = low + spread;
          end else begin
            plan_sequence[members[g][i]] = i + 1;
            plan_lag[members[g][i]] = plan_range(low + 1, low + spread - 1);
            if (plan_lag[members[g][i]] % vc_bytes(vt) == 0)
              plan_lag[members[g][i]]++;
          end
        end
      end
    endtask

    // STEADY JUSTIFICATIONS
    // Nine groups of three VC-12 members at delays of 5 to 136 VC bytes. Every member justifies
    // every fourth TU multiframe, now and then up to the seventh, and never drifts more than two
    // bytes from its plan, so no writing set or bound member changes and no group may restart.
    // The fault needs a justification seen in the very cycle in which the delay scan ends a pass,
    // so the run keeps seed 136, with which one comes as the pass over group 25 ends at 9.26 ms.
    static task automatic test_justify_steady();
      int shuffled [$];
      int groups [$];
      int members [$];
      int sequences [3];
      int due [MEMBERS_MAX];
      int drift [MEMBERS_MAX];
      int group, member, swap, first_round, multiframe, made, polled, reads;
      bit positive;
      realtime aligned, stop;
      vt = 1'b0;
      framer.vt = 1'b0;
      clear_plan();
      power_up();
      #2000;

      // Fixed groups, members drawn at random
      groups = '{0, 4, 7, 11, 14, 18, 21, 25, 28};
      for (int m = 0; m < 252; m++)
        shuffled.push_back(m);
      for (int i = 0; i < 27; i++) begin
        swap = plan_range(i, 251);
        members.push_back(shuffled[swap]);
        shuffled[swap] = shuffled[i];
        shuffled[i] = members[i];
      end

      // Every group starts its multiframes on one TU multiframe, so a member's V5 comes in the
      // round slot equal to its lag. Middle members put V5 beside V3 and every other bound member
      // puts K4 there.
      first_round = (framer.round_after(members[0], $realtime + 250_000.0) / vc_bytes(vt) + 1) * vc_bytes(vt);
      foreach (groups[i]) begin
        group = groups[i];
        group_n[group] = 3;
        group_base[group] = group * 3 * slot_words(vt);
        group_mfi[group] = plan_range(0, 31);
        group_round[group] = first_round;
        sequences = '{0, 1, 2};
        for (int k = 2; k > 0; k--) begin
          swap = plan_range(0, k);
          {sequences[k], sequences[swap]} = {sequences[swap], sequences[k]};
        end
        for (int k = 0; k < 3; k++) begin
          member = members[3 * i + k];
          plan_group[member] = group;
          plan_sequence[member] = sequences[k];
        end
        plan_lag[members[3 * i]] = plan_range(5, 40);
        plan_lag[members[3 * i + 1]] = plan_range(66, 74);
        plan_lag[members[3 * i + 2]] = (i % 2) ? plan_range(101, 109) : plan_range(110, 136);
      end
      configure();
      aligned = max_settled() - SETTLE_NS;
      stop = max_settled() + 1_300_000.0;
      foreach (members[i]) begin
        drift[members[i]] = 0;
        due[members[i]] = plan_range(0, 3);
      end

      // Justifications from the first V1 after the last alignment, member status read in turn
      wait_until(aligned);
      multiframe = 0;
      made = 0;
      fork
        forever begin
          @(posedge ing_v1);
          foreach (members[i]) begin
            member = members[i];
            if (due[member] <= multiframe) begin
              positive = drift[member] == -2 || (drift[member] < 2 && plan_range(0, 1) == 1);
              framer.justify(member, positive);
              drift[member] += positive ? 1 : -1;
              plan_lag[member] += positive ? 1 : -1;
              due[member] = multiframe + ((plan_range(0, 3) == 0) ? plan_range(5, 7) : 4);
              made++;
            end
          end
          multiframe++;
        end
        watch_steady(groups, stop);
      join_none
      reads = 0;
      while ($realtime < stop) begin
        polled = members[reads % members.size()];
        check_member(polled, 1'b1, 1'b0, 1'b0, 1'b0, "member during the steady justifications");
        reads++;
      end
      disable fork;
      note($sformatf("%0d justifications in %0d TU multiframes, %0d member status reads", made, multiframe, reads));

      wait_rows(used_groups(), 2, $realtime + 300_000.0, "after the steady justifications");
      foreach (groups[i])
        check_group_status(groups[i]);
      check_irq_status(7'h7F, 7'h00, "after the steady justifications");
    endtask

    // Once a group has settled, a row that does not follow the one before is a restart
    static task automatic watch_steady(input int groups [$], input realtime stop);
      int previous [GROUPS_MAX];
      int jumps [GROUPS_MAX];
      int group;
      foreach (groups[i])
        jumps[groups[i]] = -1;
      while ($realtime < stop) begin
        #10_000;
        foreach (groups[i]) begin
          group = groups[i];
          if ($realtime < group_settled[group] + 50_000.0)
            continue;
          if (jumps[group] >= 0 && mapper.jumps[group] != jumps[group])
            fail($sformatf("group %0d restarted in steady traffic with no change of its writing members or bound member: row %0d came after row %0d (%0d rows skipped)",
                           group, mapper.last_row[group], previous[group],
                           (mapper.last_row[group] - previous[group] + lap_words(vt) - 1) % lap_words(vt)));
          jumps[group] = mapper.jumps[group];
          previous[group] = mapper.last_row[group];
        end
      end
    endtask

    // BOUND SWITCH WITH FEW GROUPS
    // Three of the 32 groups run, with VC-12 members, so that the delay scan is mostly visiting a
    // group with no writing member when a bound switch is committed. In group 6 the bound member, last on the bus,
    // justifies negatively and the member tied with it before it on the bus becomes the bound. In
    // group 17 the member tied with the bound member and before it on the bus justifies positively
    // and becomes the bound. Rows are judged throughout, and each switch must restart its group at
    // its least-delayed member's next whole word and show the new bound in GROUP_STATUS.
    static task automatic test_bound_switch();
      int plan [10][4];
      int groups [2], members [2], rounds [2];
      int first_round, member;
      logic [63:0] watched;
      vt = 1'b0;
      framer.vt = 1'b0;
      clear_plan();
      power_up();
      #2000;

      // Member, group, sequence number and lag, every group starting on one TU multiframe. The tied
      // members stand at a lag of 64, so that the old bound member completes a word in the round in
      // which its group is searched (round 71 of the TU multiframe in group 6, searched first, and
      // 72 in group 17) and the new bound member completes it one round later. The new bound members are the 205th and 206th member bytes of
      // a round, so they write that word some 2.5 us after the search ends.
      plan = '{'{63, 6, 2, 48}, '{11, 6, 0, 64}, '{38, 6, 1, 64},
               '{126, 17, 1, 52}, '{74, 17, 2, 64}, '{101, 17, 0, 64},
               '{7, 27, 3, 12}, '{50, 27, 1, 95}, '{133, 27, 0, 57}, '{200, 27, 2, 128}};
      first_round = (framer.round_after(0, $realtime + 120_000.0) / vc_bytes(vt) + 1) * vc_bytes(vt);
      foreach (plan[i]) begin
        member = plan[i][0];
        plan_group[member] = plan[i][1];
        plan_sequence[member] = plan[i][2];
        plan_lag[member] = plan[i][3];
        group_n[plan[i][1]]++;
        group_round[plan[i][1]] = first_round;
      end
      groups = '{6, 17};
      members = '{38, 74};
      foreach (groups[i]) begin
        group_base[groups[i]] = 3 * i * slot_words(vt);
        group_mfi[groups[i]] = 11 + 9 * i;
      end
      group_base[27] = 6 * slot_words(vt);
      group_mfi[27] = 29;
      check(expected_bound(6) == 38 && expected_bound(17) == 101, "bound switch plan: bound members not last on the bus");
      configure();
      wait_until(max_settled());
      wait_rows(used_groups(), 2, $realtime + 300_000.0, "few groups before the justifications");
      check_irq_status(7'h7F, 7'h00, "few groups before the justifications");
      foreach (groups[i])
        check_group_status(groups[i]);

      // Flags set outside frame 2 are both taken in the next V3 round. Jumps are allowed only
      // across the restarts.
      if (framer.frame % 4 == 2)
        wait (framer.frame % 4 == 3);
      framer.justify(members[0], 1'b0);
      framer.justify(members[1], 1'b1);
      fork
        justification_round(members[0], groups[0], rounds[0]);
        justification_round(members[1], groups[1], rounds[1]);
      join
      plan_lag[members[0]]--;
      plan_lag[members[1]]++;
      foreach (groups[i])
        mapper.jumps_until[groups[i]] = $realtime + 40_000.0;
      note($sformatf("member %0d of group %0d justified negatively and member %0d of group %0d positively in round %0d",
                     members[0], groups[0], members[1], groups[1], rounds[0]));

      watched = 64'd0;
      foreach (groups[i])
        watched[groups[i]] = 1'b1;
      wait_rows(watched, 5, $realtime + 400_000.0, "after the bound switches");
      wait_rows(used_groups(), 2, $realtime + 100_000.0, "few groups after the bound switches");
      foreach (groups[i]) begin
        check_group_status(groups[i]);
        check_restart_row(groups[i], rounds[i], i + 1);
      end
      check_irq_status(7'h7F, 7'h00, "after the bound switches");
    endtask

    // OPPOSITE JUSTIFICATIONS IN THE BOUND GROUP
    // Groups 0 to 30 hold two members each, and group 31 the last four members on the bus, all at a
    // lag of 81, so the last of them is the bound. Every group starts its multiframes on one TU
    // multiframe. In the first, third and fifth of five steps four TU multiframes apart the bound
    // member of group 31 justifies negatively and the member just before it on the bus positively,
    // which makes that member the bound two bytes behind the old one. The steps between take both
    // back. In every step the least-delayed member of every other group justifies negatively, so
    // all 32 groups are held from the V3 round and group 31 is searched last. The lag puts a word of
    // the old bound member, completed while the group is held, in the last round of a bus row, so
    // that the new bound member's write of it comes just after the boundary that ends the round
    // after next. The other bound members' lag keeps their rows four rounds clear of that boundary,
    // so the engine is idle at it. Every row is judged bit-exact.
    static task automatic test_justify_opposite(input bit mode);
      int members [$];
      int tied [4];
      int lead [GROUPS_CHIP];
      int member, first_round, multiframe, v3_round, held, rising, found;
      vt = mode;
      framer.vt = mode;
      clear_plan();
      power_up();
      #2000;

      // Last four members on the bus, in bus order
      tied = mode ? '{83, 167, 251, 335} : '{62, 125, 188, 251};
      for (int m = 0; members.size() < 2 * (GROUPS_CHIP - 1); m += mode ? 5 : 4)
        if (!(m inside {tied}))
          members.push_back(m);
      first_round = (framer.round_after(0, $realtime + 600_000.0) / vc_bytes(vt) + 1) * vc_bytes(vt);
      for (int g = 0; g < GROUPS_CHIP; g++) begin
        group_n[g] = (g == GROUPS_CHIP - 1) ? 4 : 2;
        group_base[g] = 2 * g * slot_words(vt);
        group_mfi[g] = (3 + 7 * g) % 32;
        group_round[g] = first_round;
      end
      for (int g = 0; g < GROUPS_CHIP - 1; g++) begin
        lead[g] = members[2 * g];
        plan_group[lead[g]] = g;
        plan_sequence[lead[g]] = 0;
        plan_lag[lead[g]] = plan_range(5, 19);
        member = members[2 * g + 1];
        plan_group[member] = g;
        plan_sequence[member] = 1;
        plan_lag[member] = mode ? 34 : 35;
      end
      // The new bound member of the first step reads first in its row
      foreach (tied[i]) begin
        plan_group[tied[i]] = GROUPS_CHIP - 1;
        plan_sequence[tied[i]] = (i == 3) ? 3 : 2 - i;
        plan_lag[tied[i]] = 81;
      end
      check(expected_bound(GROUPS_CHIP - 1) == tied[3], "opposite justification plan: last member on the bus not the bound");
      configure();
      wait_until(max_settled());
      wait_rows(used_groups(), 2, $realtime + 300_000.0, "before the opposite justifications");
      check_irq_status(7'h7F, 7'h00, "before the opposite justifications");

      // Flags set outside frame 2 are taken in the next V3 round. The other groups' steps are
      // negative, so that they fall in the V3 round with group 31's first and are searched first.
      if (framer.frame % 4 == 2)
        wait (framer.frame % 4 == 3);
      multiframe = (framer.frame + 1) / 4;
      for (int step = 0; step < 5; step++) begin
        held = (step % 2 == 0) ? tied[3] : tied[2];
        rising = (step % 2 == 0) ? tied[2] : tied[3];
        mapper.jumps_until[GROUPS_CHIP - 1] = $realtime + 1_000_000.0;
        framer.justify(held, 1'b0);
        framer.justify(rising, 1'b1);
        for (int g = 0; g < GROUPS_CHIP - 1; g++)
          framer.justify(lead[g], 1'b0);
        wait (framer.frame == 4 * multiframe + 3);
        check(framer.justifications_done[held] + framer.justifications_done[rising] == 2 * (step + 1),
              $sformatf("step %0d: justifications of members %0d and %0d not made in TU multiframe %0d", step, held, rising, multiframe));
        for (int g = 0; g < GROUPS_CHIP - 1; g++)
          check(framer.justifications_done[lead[g]] == step + 1,
                $sformatf("step %0d: justification of member %0d not made in TU multiframe %0d", step, lead[g], multiframe));
        plan_lag[held]--;
        plan_lag[rising]++;
        for (int g = 0; g < GROUPS_CHIP - 1; g++)
          plan_lag[lead[g]]--;
        v3_round = multiframe * vc_bytes(vt) + 18 * tu_width(vt) - 2;
        note($sformatf("step %0d: member %0d justified negatively and member %0d positively in TU multiframe %0d, bound member now %0d",
                       step, held, rising, multiframe, expected_bound(GROUPS_CHIP - 1)));
        if (step % 2 == 0) begin
          found = row_end_round(held, v3_round);
          check(found >= 0, $sformatf("step %0d: member %0d completes no word at the end of a bus row in the 20 rounds after round %0d",
                                      step, held, v3_round));
          note($sformatf("step %0d: member %0d completes a word at the end of a bus row %0d rounds after the V3 round",
                         step, held, found - v3_round));
        end
        wait_rows(used_groups(), 8, $realtime + 500_000.0, "after the opposite justifications");
        for (int g = 0; g < GROUPS_CHIP; g++)
          check_group_status(g);
        multiframe += 4;
        if (step < 4)
          wait (framer.frame == 4 * multiframe);
      end
      foreach (tied[i])
        check_member(tied[i], 1'b1, 1'b0, 1'b0, 1'b0, "group 31 after the opposite justifications");
      check_irq_status(7'h7F, 7'h00, "after the opposite justifications");
      check(irq === 1'b0, "irq high after the opposite justifications");
    endtask

    // First round from two to 20 after the V3 round in which the member completes a word in the
    // last round of a bus row, or -1
    static function automatic int row_end_round(input int member, input int v3_round);
      int number, index, slot, t;
      for (int round = v3_round + 2; round <= v3_round + 20; round++) begin
        number = framer.base[member] + round;
        index = payload_index(vt, number % vc_bytes(vt));
        slot = round % vc_bytes(vt);
        t = slot + 1 + slot / (9 * tu_width(vt) - 1);
        if (index >= 0 && ((number / vc_bytes(vt)) % lap_multiframes(vt) * payload_bytes(vt) + index) % 8 == 7 &&
            t % tu_width(vt) == tu_width(vt) - 1)
          return round;
      end
      return -1;
    endfunction
