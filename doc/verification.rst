truckee-ddc verification
========================

The chip is verified by one self-checking top-level testbench, written from the
interface note and the specification alone. It drives and watches only the
pads of ``truckee_ddc``: it never looks inside the design, overrides no
parameter and writes no file. A reference model builds the framer's telecom
bus and knows, for every group, the byte stream that the mapper must receive.
The bench runs under Verilator (``--binary --timing``) from the repository
root, and each run is chosen with ``+test=NAME``.

One case needs a memory fault that no pin can cause. It runs in a second, small
bench that forces the read data of one SRAM wrapper for a single cycle, started
with ``tb/run_fault_bench.sh``. Sign-off cannot take that bench as an extra
bench, because its mutants simulate the flattened RTL, where the wrapper's
name does not exist. So the fault bench runs outside sign-off, in neither
coverage nor mutants, and never on a netlist.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Role
   * - framer
     - model/ddc_reference.v
     - STM-4 bus in VC-12 or VT1.5 mode: overhead, TU pointer bytes, floating
       low-order VCs with V5, J2, N2 and K4, ing_v1, ing_v5, ing_spe and odd
       parity; per-member lag, positive and negative justification, stream
       slips, a wrong SQ or MFI, one wrong alignment bit, wrong parity, a misplaced V1
       and a restart of the bus frame; the last payload byte sent by each member
   * - content
     - model/ddc_reference.v (package)
     - payload byte as a hash of group, sequence number and lap position, and
       the expected egress block for any row
   * - mapper
     - tb/ddc_mapper.sv
     - takes every valid word, checks parity on every word, tag, block
       boundaries and row order against the model, drives egr_ready and
       counts the words sent after it falls; a restart may skip rows but
       never send a row again or go back; a member that must never write
       may leave none of its own words in a block
   * - ring master
     - tb/ddc_ring_master.sv
     - 64-bit frames with hop count 0 (the chip is alone on the ring), frames
       queued back to back at the 32-cycle minimum gap, every returned frame
       checked for header, status and turnaround, and every gap between
       returned frames for the same 32-cycle minimum
   * - TAP driver
     - tb/ddc_tap_driver.sv
     - TCK at 50 ns while a scan runs, tms and tdi on the falling edge, tdo
       sampled on the rising edge and checked to move only on falling edges;
       scans straight through Shift or with a stop in Pause
   * - top
     - tb/truckee_ddc_tb.sv, tb/truckee_ddc_tests.svh
     - clocks, pins, scenario planning, configuration through the ring, the
       runs and a watchdog for each
   * - fault bench
     - tb/truckee_ddc_bist_tb.sv, tb/ddc_cell_models.sv,
       tb/run_fault_bench.sh
     - clk and the TAP driver only, the other inputs held; forces the
       transposer_hi wrapper's read data to all ones in the cycle that holds
       the last March read, counted from the wrapper's BIST read enable; plain
       models of the eight kit cells in the RTL, with the kit's SRAM models

Clocks run at the specified periods in every run: clk 9.708 ns (or the value
of ``+period_ns``), ing_clk 12.86 ns, ring_clk 40 ns and tck 50 ns. The egress
clock comes from the chip, and the mapper checks that its period is twice the
core clock's. Phases between the clocks follow ``+seed``.

Scenario and expected output
----------------------------

Each member's VC stream is a counter of VC bytes, offset per member by its lag
in bytes, so a lag is never rounded to whole multiframes. From that count the
framer derives the multiframe, the VC byte number, the 16 ms multiframe with
its MFI and SQ, and the payload position within the lap (544 words for VC-12,
1,200 for VT1.5). A justification moves the count by one byte exactly as the
interface note describes, so every later byte keeps its true position.

Members start a few hundred microseconds before their multiframe alignment
signal, and configuration is written through the ring in order of increasing
lag, so that each member is enabled and sees a V5 before its alignment signal
begins. Alignment then completes about 5.5 ms into the run, which is the
protocol's floor of 11 multiframes.

The mapper collects each block of ``8n`` bytes and finds its row by content.
Rows must follow one another; a jump is accepted only while the group may
restart (after a flush by a reset, or before its members have settled). Rows
are judged only once every member of the group has aligned and the 2 ms
re-evaluation bound has passed, because before that a row may legally hold
bytes of members that are not writing yet. A member that the specification
stops from writing (late, mismatched or in loss of multiframe) is masked for
the time it cannot write, and its group's other bytes are still judged.

GROUP_STATUS is checked against the plan: the group runs, and its bound member
is the writing member with the largest delay, of equal delays the one whose
byte comes last on the bus. The read pointer in GROUP_STATUS counts in the
chip's own lap, which for VT1.5 may differ from the far end's count by whole
16 ms multiframes (400 words), so the bench compares it modulo 400 words.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 34

   * - Run
     - What it does
     - Covers
     - Pass criterion
   * - workload
     - All 252 VC-12 members in four groups of 63, lags spread from about 1 to
       249 bytes (up to 0.89 ms, no whole multiframes), egr_ready never low.
       After the groups settle, one member in every block of 16 member numbers
       justifies, positive and negative in turn, and two frames are measured.
       At the end rst_n is applied alone at its minimum length in this traffic.
     - R1, the full-load activity for power, VC-12 justifications, rst_n alone
       in traffic, GROUP_STATUS after it
     - ``FIGURE throughput_pct`` is 100 (payload bytes of the measured frames
       delivered in order over bytes offered); IRQ_STATUS, PARITY_COUNT zero;
       every group running with the right bound member; least- and
       most-delayed and justified members aligned with the right SQ and MFI;
       pins as the reset table says during rst_n, the first ring frame after it
       executed, member registers busy only during the context clear, and
       GROUP_STATUS 0 in all 32 groups after it
   * - vt15
     - 336 VT1.5 members in six groups of 56, 56, 56, 56, 56 and 53, and a
       seventh of 3. Group 0 spreads 0.85 ms and
       crosses its next 16 ms multiframe with MFI going from 31 to 0. Group 1
       has delays from 40 bytes before to 40 bytes after the chip's round
       counter's first 16 ms boundary. Group 2 has one member 1.5 ms late, one
       exactly 187 bytes behind its least-delayed member and one 188 bytes
       behind, one whose far end sends SQ 45 from the start, two 131 bytes
       behind whose far ends send an MFI one above and one below their own,
       and one whose path is 16 ms and 30 bytes longer. One member of
       group 3 has its alignment bit wrong once in its second 16 ms
       multiframe. Group 4's most-delayed member slips two bytes, loses
       multiframe and realigns 16 ms later. Group 5's far end sends SQ 63 for
       sequence 52, whose region would wrap into group 0. Group 6 has members
       329 and 323 at one delay and member 335, last of the three on the bus,
       five bytes less delayed, whose first alignment signal carries a wrong
       bit, so that it aligns 16 ms after them. Meanwhile group 3
       carries justifications, ready drops, parity errors, an egress reset and
       trst_n, and at the end an ingress reset.
     - R2; later review cases 1 to 5; R5; R6; range edges; SQM at alignment;
       the MFI range check; the bound member when a less-delayed member
       aligns later; restart pointer; egress reset, trst_n and ingress reset
       alone in traffic
     - every judged row bit-exact and in order, group 0 through the boundary;
       the late member and the one 188 bytes behind OOR, the one 187 behind
       in range and the bound of group 2; the three members with a wrong or
       16 ms old MFI OOR, and group 2 not restarted by the last of them;
       group 6's bound member 323 in every GROUP_STATUS read every 20 us
       until 2 ms after member 335 aligned, and its rows bit-exact with
       member 335 judged from then on; SQM and received SQ 45 at alignment;
       no LOM after one wrong alignment bit; LOM on the slipped member, its
       group running during LOM and bit-exact with it 2 ms after realignment;
       SQM and received SQ 63 on the renamed member, group 0 untouched, and
       group 5's read pointer moved to its least-delayed member's next whole
       word; LOM, SQM and OOR cleared by writing ones; at most two words after
       each drop of ready; PARITY_COUNT 7; egr_valid low during the egress
       reset; IDCODE after trst_n; the member write in the first frame after
       the ingress reset done
   * - zero_lag
     - From a random start: all resets together at their minimum lengths,
       rst_n swept over 24 points of a ring handshake, rst_n over 16 points of
       ingress FIFO transfers, the ingress reset over 10 more, with a ring or
       TAP access in the first cycle after each. Then 248 VC-12 members dealt
       at random into all 32 groups (7 or 8 each, regions end to end), with
       one pointer and one far-end phase and sequence numbers against bus
       order, every group ready at once. From the first alignment on, the ring reads GROUP_CONFIG of a
       group of 8 and then enables a spare member with SQ 7 in a group of 7,
       about 190 times, and with every group running also reads GROUP_STATUS.
       egr_ready low for 3,000 egress cycles so that every transposer row
       buffer fills. The bound member of group 29 then justifies
       negatively, which makes the member before it on the bus the bound,
       and the first member on the bus of group 30 positively, which makes it
       the bound. Until both are made group 31, disabled, is enabled over one
       other group's region at least 60 times. Before them, group 3 is cut to
       its bound member, which justifies negatively and is disabled as soon as
       its V3 has been sent. MBIST in that traffic, then the
       configuration written again.
     - R3, R4, R7, R8; every group carrying traffic; resets from a random
       state, together and across each crossing; group registers while rows
       are granted; the bound member after a justification
     - pins as the interface note's reset table says while rst_n is low; the
       first ring frame after each reset executed; IRQ_STATUS clean after every
       sweep point; rows bit-exact with no FIFO overflow in all 32 groups, and
       the bound member of each the one last on the bus; every GROUP_CONFIG
       and GROUP_STATUS read in traffic that of its own group, every SQ 7
       and every overlapping region refused, with IRQ_STATUS bit 6; rows
       bit-exact through both justifications and the new bound member in
       GROUP_STATUS within 250 us of each; the first row of groups 29 and 30
       10 us after their justification the least-delayed member's next whole
       word as it stood when the group's bound search ended (round j + 2 for
       group 29 and j + 3 for group 30, one round earlier also taken, with j
       the V3 round); GROUP_STATUS of group 3 0 0.65 ms after its last
       member was disabled; at most two words
       after the long drop of ready; during MBIST egr_valid low and member
       registers busy; BIST done with no failure, and not before the 81,920
       cycles that March C- needs for the eight banks alone; configuration
       cleared on exit, written again, and parity errors counted after the
       next V1
   * - access
     - TAP and register ring without traffic
     - IDCODE, BYPASS, SAMPLE/PRELOAD, EXTEST; ring protocol, refusals and
       every group's registers; GROUP_STATUS after power-up
     - IDCODE after trst_n, after Test-Logic-Reset and through Pause-DR;
       Capture-IR 0001, also through Pause-IR and with nothing shifted; BYPASS
       captures 0 for its code and unused codes; SAMPLE captures every input
       pin and leaves the pads to the core; EXTEST drives the preloaded and two
       further patterns on all 27 outputs and captures all 18 inputs;
       GROUP_STATUS 0 in groups 0, 5 and so on to 30, 20 us after rst_n;
       frames with a hop count or a status pass unchanged, also right behind
       a frame executed here; every group's
       GROUP_CONFIG read back with each base bit and the low six count bits
       both ways, the last time as 32 enabled regions that end at word 8,192; refusal of a group enabled with 0 or 65 members, of a region
       over an enabled one or one word past 8,192, and acceptance over a
       disabled one; groups 32 and 63 and members past the last read 0; SQ equal
       to n and a group that does not exist refused; CONTROL read-back; RW1C
       and irq masking; bus alignment after a misplaced V1
   * - mbist_exit
     - 48 times, MBIST is selected and then left k x 8.3 ns (k = 0 to 47)
       after the last bit of a ring frame reaches the chip, so that the access
       completes in the clk domain before, during or after the reset that ends
       MBIST. The frame is in turn an ID read, an IRQ_MASK write and the
       enable of a group whose register was written during MBIST.
     - design review L3
     - every frame back exactly once, done or busy; a done ID read returns the
       ID; after the exit the written register reads 0 or the frame's value,
       never the value written during MBIST; the first frame after the exit
       done; IRQ_STATUS clean at the end
   * - passing_frames
     - All 32 groups enabled with regions end to end and one member in each
       even group, then 36 rounds of three frames that must not execute (a hop
       count, a status already set, or no operation), each carrying a random
       address in the register map and random data, and one real access after
       them: an odd group disabled or enabled again, which walks every region,
       or a read of its GROUP_CONFIG. A fourth frame with a hop count follows
       the real access at once.
     - design review L4; the gap behind a frame executed here
     - every GROUP_CONFIG, the written and some unwritten MEMBER_CONFIG,
       CONTROL and IRQ_MASK read back as the real writes left them; no
       refusal in IRQ_STATUS; the passing frames come back as the ring master
       expects, at least 32 idle cycles after the frame before
   * - justify_all
     - All 252 VC-12 members dealt into the 32 groups (7 or 8 each, regions
       end to end). In every group sequence 0 is first on the bus with a lag
       of 346 bytes, sequence 1 last with 598, and the others lie between, so
       each spread is 252 bytes. egr_ready never low. Once every group has
       settled, every member justifies positively in one TU multiframe, which
       moves no spread and no bound member. The lags make every bound member
       complete a word in the round after its stuff byte, nine rounds before
       its next.
     - bound searches in all 32 groups after one V3 round at the end of the
       VC-12 range; scan passes across the justifications; rows completed
       while their groups are held (up to 33 rounds)
     - every row bit-exact and in order in all 32 groups, with no restart, and
       eight more rows of each within 400 us of the justifications; each
       group's first wrong or missing row reported with its time after them;
       each group's row completed in the round after the stuff byte sent
       before the bound member's slot four rounds on, plus one row of every
       group (2,016 bytes) and 1 us, 34.5 us after the completion;
       every group running with its sequence 1 member as the bound; sequences
       0 and 1 of groups 0 and 31 aligned and not OOR; IRQ_STATUS clean and
       irq low
   * - mfi_change, mfi_change_vt15
     - VC-12 and VT1.5, four members in each of the 32 groups: L (SQ 0) at
       delay d, N (SQ 1) 10 bytes behind L, M (SQ 2), whose far end runs
       16 ms less 30 bytes ahead of L, and P (SQ 3), whose far end runs 16 ms
       and 30 bytes behind L. The chip places M and P 30 bytes behind L. M's
       MFI is one above L's, and equal to it in the 30 bytes after L's MFI
       changes. P's is one below, and two below in those 30 bytes. In group
       g, d is 9 (g mod 16) + g div 16 bytes (0 to 136). The 9-byte step is
       about two scan visits of one group, so the scan meets L's MFI change
       at a different phase in each group. MEMBER_STATUS of N, M and P is
       read in turn, every 370 us for each member, until 0.8 ms after L's
       MFI change in its multiframe 42 in the last group. Sign-off's bench
       runs mfi_change only, to keep its time; mfi_change_vt15 is run by hand
       with ``+test=mfi_change_vt15``.
     - the MFI range check at every moment, also within 16 bytes after the
       least-delayed member's or a member's own MFI change; a member that
       straddles L's MFI change
     - M and P aligned and OOR at every read, and N aligned and in range;
       IRQ_STATUS OOR alone once every member has aligned, and clean at the
       end after OOR was cleared then; none of M's or P's words in any
       block; rows bit-exact and in order in every group, with no restart;
       N the bound member in every group at the end
   * - justify_steady (``+seed=136``)
     - Nine VC-12 groups of three members with delays of 5 to 136 bytes, all
       starting their multiframes on one TU multiframe, so that the middle
       member of each group has V5 and every other bound member has K4 within
       four bytes of V3. From the last alignment every member justifies,
       positive or negative at random, every fourth TU multiframe and now and
       then up to the seventh, never more than two bytes from its planned
       delay. egr_ready never low. MEMBER_STATUS of each member is read in
       turn throughout, and the run ends 1.3 ms after the last group settled.
       With this seed, on the RTL before the scan repair (commit bfaa0c8), a
       justification is seen in the cycle in which the delay scan ends its
       pass over group 25 (9.26 ms), so the seed must be kept.
     - the group restart rule with steady justifications
     - rows of every group in order with none skipped once it has settled, as
       no writing set or bound member changes; every member aligned with no
       LOM, SQM or OOR and with the right SQ and MFI in each read; every
       group running with its most delayed member as bound at the end;
       IRQ_STATUS clean
   * - bound_switch
     - Three VC-12 groups (6, 17 and 27) of three or four members, all on
       one TU multiframe, so that the delay scan mostly visits a group with
       no writing member. In group 6 the bound member (member 38), last on
       the bus, justifies negatively, and member 11 before it at the same lag
       becomes the bound. In the same V3 round member 74 of group 17, tied
       with the bound member and before it on the bus, justifies positively
       and becomes the bound. The tied members stand at a lag of 64 bytes, so
       that each old bound member completes a word in the round in which its
       group is searched and the new one completes it a round later, about
       205 member bytes into that round. egr_ready never low.
     - the restart read pointer of a bound switch while the scan holds no
       bound of its own; the end of the hold of a bound switch, with a row
       completed while the group was held
     - rows bit-exact and in order in all three groups, with a jump allowed
       only across the two restarts; the first row of groups 6 and 17 10 us
       after the justifications the least-delayed member's next whole word as
       it stood when the group's search ended; five rows of each within
       400 us; GROUP_STATUS running with the new bound member; IRQ_STATUS
       clean
   * - justify_opposite, justify_opposite_vt15
     - VC-12 and VT1.5, all 32 groups on one TU multiframe. Groups 0 to 30
       hold two members each, the least-delayed at 5 to 19 bytes and the
       bound at 35 (VC-12) or 34 (VT1.5). Group 31 holds the last four
       members on the bus (62, 125, 188 and 251 for VC-12, 83, 167, 251 and
       335 for VT1.5), all at 81 bytes, so the last is the bound. In five
       steps four TU multiframes apart, the least-delayed member of every
       other group justifies negatively. In steps one, three and five group
       31's bound member justifies negatively and the member before it on
       the bus positively, which makes that member the bound two bytes behind
       the old one. Steps two and four take both back. The lag of 81 puts a
       word of the old bound member, completed while group 31 is held, in
       the last round of a bus row, and the other groups' bound members
       complete their words four rounds away from it. egr_ready never low.
     - a row completed while its group is held, when the bound member
       changes to one two bytes more delayed; bound searches in all 32
       groups with group 31 last
     - every row bit-exact and in order in all 32 groups, with a jump allowed
       in group 31 only within 1 ms of each step; eight rows of every group
       within 500 us of each step; every group running with the expected
       bound member after each step; in each of steps one, three and five a
       word of the old bound member completed at the end of a bus row within
       20 rounds of the V3 round; group 31's members aligned and not OOR;
       IRQ_STATUS clean and irq low
   * - mbist_status (fault bench)
     - BIST is run five times with the last read of transposer_hi spoiled.
       The first run is polled to time the spoiled read from the start. Each
       later run takes one Capture-DR whose synchronizer sample falls in one
       clk cycle, from half a cycle before the spoiled data leaves the wrapper
       register to 2.5 cycles after.
     - design review L2
     - a Capture-DR that reads done also reads fail and index 12, as a read
       2 us later does; one capture reads fail and index 12 with done clear,
       because done is set a clk cycle after the last compare; the spoiled
       read at the same time in every run; done, fail and index 12 at the end
       of each run

Ready is dropped at nine phases after an egress edge (0.3 to 18.5 ns, both
sides of the core edge in the middle of the egress cycle) for one to six
egress cycles, about 1,900 times.

The interface note gives the member count as 1 to 64 but names only region
faults as reasons for refusal. We take a count outside that range as a
configuration that must be refused, as the RTL does.

Mutants
-------

On the current RTL the previous bench caught 22 of 30 drawn mutants and 13 of
20 control mutants. One of the survivors lies in the scan output multiplexer,
which came in with the scan chains. Each survivor is answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Survivor
     - Answered by
     - Result
   * - tracker groups 13 and 24 (request, advance, arming)
     - zero_lag with traffic in all 32 groups
     - caught
   * - zero-count refusal
     - access, group enabled with no member
     - caught
   * - transposer row-release tag bit
     - zero_lag, egr_ready low until every row buffer is full
     - caught
   * - justification flag decode, member number bit 6
     - workload, a justification in every block of 16 members
     - caught
   * - restart read pointer, payload index bit 6
     - vt15, group 5's read pointer after its restart
     - caught
   * - bank 1 read enable during a write
     - none: the read data register changes only between reads, where no
       output uses it
     - survives
   * - ingress overhead decode at the end of a row
     - none: it shows only with ing_spe high in section overhead columns,
       which the interface note forbids
     - survives
   * - scan output multiplexer select
     - none: it shows only in test mode, which the scan shift simulation
       covers
     - survives
   * - demapper scan abort, engine state constants
     - not answered; see below
     - survive

On this RTL, ``signoff run --only lock,design,bench,coverage,mutants``
(output ``build/signoff/mut32``, twelve runs) caught 26 of 30 drawn mutants
and 14 of 20 control mutants, against bars of 26 and 14. They are the same
mutants, with the same verdicts, as on the RTL before the mend of 5ec165f.
Lines were covered at 98.54% and branches at 98.14%, and the runs took 118 s
of simulation together. These checks catch drawn mutants in the bound search
and the tracker's held rows (the figures are from the RTL before that
mend):

- zero_lag's exact restart row catches a bit of the search's least-delayed
  delay taken into the restart pointer (row 311 against 310).
- zero_lag's group 3 is the group cut to one member that justifies and is
  disabled. The drawn mutant that keeps a group wanted after its search found
  no writing member changes bit 3 of the wanted vector only, so the stopped
  group must be group 3. With it, group 3 is searched every other round,
  ahead of groups 29 and 30, which then restart at row 311 instead of 310.
- justify_all's held-row check catches group 14's young row that never ages
  (round_tick stuck at 0): the row is sent 38.2 us after its completion
  against the 31.2 us allowed.
- bound_switch catches the end of a bound operation signalled before its C4
  cycle. The hold then ends a few cycles before the switch is committed, and
  group 6 reads the row that its old bound member completed while held,
  before member 11 has written its word of it (row 272, 8 of 24 bytes wrong).

The drawn survivors are the tracker's generation of group 8 stuck at one, the
overhead decode at the end of a row, the bank 1 read enable and the scan
output multiplexer select. The generation is never tested by the bench. A
copy of the tracker that printed every bound-write completion of another
generation printed none in workload, vt15 or zero_lag. A stale completion
needs the former bound member's word to be looked up before a restart and to
complete after it. After a bound search the restart follows the first byte of
a round by about 12 clk cycles, so only the first few members on the bus can
be caught in flight. In zero_lag group 8's first member on the bus is member
3, 12 bytes (about 16 clk cycles) after member 0, so no case of this bench
reaches it.

The control survivors are these:

- The scan abort outside CTL_RUN. It needs the context sweep to outlast the
  ingress reset, which the ring cannot arrange, because two ring writes are
  at least 3.84 us apart and the sweep of 336 entries takes about 3.3 us.
- The value that an abort gives the scan pipeline's first valid bit, and the
  engine's ES_RD constant for the two justification flags. No case tried so
  far shows them.
- The case match of the read pointer at an engine commit. bound_switch was
  written for one reading of it, a bound switch that takes the scan's
  ``bound_valid ? rp_next : 0`` as its restart pointer. With that change made
  by hand both switching groups restart at row 0 and the run fails, but the
  drawn mutant survives the run, so it changes something else. What it
  changes has not been traced.
- The egress reset's clear of group 22's young row with written_valid
  inverted. An egress reset is a CONTROL bit that stays high until the next
  ring write, at least 3.84 us. Its first cycle clears written_valid, so the
  inverted term clears the young row one cycle later. The mutant shows only
  when group 22 holds a young row that ripens in exactly that cycle, and no
  run times an egress reset to a cycle.

Run time
--------

Simulated time of each run in ``signoff run --only
lock,design,bench,coverage,mutants`` on this RTL (output
``build/signoff/mut32``):

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (ms)
   * - workload
     - 10.0
   * - vt15
     - 24.5
   * - zero_lag
     - 12.7
   * - access
     - 1.5
   * - mbist_exit
     - 1.3
   * - passing_frames
     - 1.3
   * - justify_all
     - 10.2
   * - mfi_change
     - 23.3
   * - justify_steady
     - 9.8
   * - bound_switch
     - 9.1
   * - justify_opposite
     - 17.9
   * - justify_opposite_vt15
     - 18.0
   * - mfi_change_vt15 (by hand, outside sign-off)
     - 23.5
   * - mbist_status (fault bench, outside sign-off)
     - 5.0

The twelve runs of the main bench took 118 s together, with 6 jobs beside
a layout run, three times the 40 s that sign-off asks for, so sign-off's
gatesim and mutants take longer. mfi_change alone takes about 18 s on a quiet machine,
and mfi_change_vt15 as long, which is why the VT1.5 run is left to be run by
hand. The fault bench is outside that budget, and ``tb/run_fault_bench.sh``
takes about 25 s with its build. Nearly all of the time is the 16 ms
multiframe: every alignment costs 5.5 ms, and three of the vt15 checks and
both MFI runs wait for a second alignment signal.

Checks of the mended faults
---------------------------

Faults found by simulations of the chip from its pins are mended, and each
has a check in the runs below. Every run passes on this RTL. The first six
were mended after commit b1b0133, on which five of those six runs failed
(``signoff run --only design,bench,coverage,mutants``). The last four were
mended after commit bfaa0c8, on which justify_all, justify_steady,
mfi_change and mfi_change_vt15 fail (``signoff run --only bench`` with
those runs). The last was mended in commit 5ec165f. With the group tracker
from before it and this bench, ``signoff run --only design,bench`` passes 16
of its 18 items and fails justify_opposite and justify_opposite_vt15. Each
row gives the first message on the RTL before its mend.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Rule
     - Run
     - First message on the RTL before the mends
   * - group registers show their own group while rows are granted
     - zero_lag
     - ``GROUP_CONFIG 21 read in traffic: status 01, 0x80071d40, expected
       0x80081500`` (four of about 200 reads)
   * - the bound member is the most delayed writing member, also when a
       less-delayed member aligns later
     - vt15
     - ``group 6 GROUP_STATUS 0x814f021f 372 us after member 335 aligned:
       bound 335, expected 323``, then blocks of group 6 that match no row
   * - the bound member follows a justification at once
     - zero_lag
     - ``group 29 block for row 275: 48 of 56 bytes wrong``, and the same in
       group 30
   * - the MFI may differ by one only across a boundary
     - vt15
     - ``member 242, 131 bytes behind with its MFI one above: MEMBER_STATUS
       0x800d2800, expected aligned and OOR``; the member 16 ms and 30 bytes
       behind is not OOR and restarts group 2
   * - frames leave at least 32 idle cycles apart
     - access, passing_frames, zero_lag, vt15
     - ``ring frame returned 30 idle cycles after the previous one (at least
       32)``; 21 idle cycles at the least in passing_frames
   * - GROUP_STATUS of a group that is not running reads 0
     - workload
     - ``GROUP_STATUS after rst_n in traffic: register 0x0200 status 01 reads
       0x00fb0000, expected 0x00000000``, in every group
   * - a group's complete rows are read while it waits for a bound search,
       however many groups justify in one round
     - justify_all
     - ``group 12 block for row 258: 8 of 64 bytes wrong``, then ``group 12:
       rows lost or overwritten before they were read, 46.0 us after all 252
       members justified positively in one TU multiframe at a spread of 252
       VC bytes``, and the same in the groups after it
   * - a scan pass across a justification judges no member out of range
     - justify_all
     - with the hold mended alone (commit 149ad9f): ``group 15 sent 0 rows,
       expected 8``, then ``IRQ_STATUS 0x20, expected 0x00``
   * - a group restarts only when its writing set or bound member changes,
       also when a justification meets the end of a scan pass
     - justify_steady
     - ``group 25 restarted in steady traffic with no change of its writing
       members or bound member: row 295 came after row 285 (9 rows
       skipped)``
   * - the MFI range check holds at every moment, also just after an MFI
       change
     - mfi_change (mfi_change_vt15 by hand)
     - ``group 17 member 123 (SQ 2, MFI one above the least-delayed member's,
       equal only in the 30 bytes after its change) MEMBER_STATUS 0x80170200
       139.8 us after the MFI change of member 87 in its multiframe 42,
       expected aligned and OOR``; in VT1.5 the same in group 1
   * - a row completed while its group is held is read only after the bound
       member's write of it, also when two members justify in opposite
       directions
     - justify_opposite, justify_opposite_vt15
     - ``group 31 block for row 408: 8 of 32 bytes wrong, first at byte 0
       (sequence 0, byte 0)`` in step three, and row 0 in step five (four
       blocks wrong in all); in VT1.5 row 198 in step one and row 298 in
       step three (five blocks wrong in all)

The register checks depend on a ring access meeting a row grant in one clk
cycle, about one access in a hundred with all 32 groups running. Over the run
about 200 GROUP_CONFIG reads, 190 refused member writes, 8 GROUP_STATUS reads
and 60 refused regions are made in traffic, so a register fault of that kind
is likely but not certain to be seen. On this RTL the reads caught it four
times and the refusals never. The GROUP_STATUS check after power-up in access
sees a stale bound member only when registers start at random values, as in
gate-level simulation; in RTL simulation they start at zero, so workload's
check after rst_n in traffic is the one that fails here.

Before these checks all runs passed (signoff output
``build/signoff/rtlfix_bench``). zero_lag first failed on the RTL, and the
failure was the RTL's. Both faults followed a
restart of a group whose members have equal delays:

- Group 2 stopped sending rows. Its GROUP_STATUS read 0x803A00CF, so the read
  pointer stayed at word 207 while the bound member went on writing words 207,
  208 and later. A restarted group was armed only by the bound write of the
  word just before its pointer, which with equal delays came before the
  restart, so the group would have waited a whole lap of 16 ms.
- Group 6 read every row one word before its bound member had written it, so
  its blocks carried bytes 32 words old. Its restart moved the bound member
  from sequence 7 to sequence 0, and a bank write of sequence 7 still in
  flight, marked as the bound's when the stager looked the group up, armed
  the group.

The tracker now also arms a group on the bound write of the pointer's own
word, with that row readable, and each group carries a generation bit that
flips at every restart. The stager takes it with the bound lookup, and a
completion counts only with the group's current generation (design review
L1). The unit benches of the tracker and the stager fail with either fault
put back.

With zero_lag passing, signoff judges coverage and mutants on this revision
(``build/signoff/rtlfix_mut``). No code needed a coverage exclusion. The lines
left are mostly the LOM by two wrong alignment signals, a BIST failure and the
lap wrap of a read pointer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - lines covered
     - 98.72% (1,847 of 1,871)
     - 90%
   * - branches covered
     - 98.06% (807 of 823)
     - 90%
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control
     - 15 of 20
     - 14 of 20

The survivors are a bank read enable that no output sees, overhead decode that
needs ing_spe high in section overhead (which the interface forbids), the scan
output mux select (test mode only), the demapper's scan abort outside CTL_RUN,
the engine's ES_RD constant and, in the new logic, a group's generation stuck
at one, which only a stale write across two restarts of one group would show.
The bench has no such case, and the one-bit generation rests on no write being
in flight across two restarts, argued from the scan's visit time and not
proved.

BIST reports done 1.01 ms after start, as March C- over the 13 memories is
102,400 accesses, 0.99 ms at 103 MHz; the bench checks only the lower bound.

The parity check after MBIST found that the ingress side also restarts when
the TAP leaves MBIST (the RTL resets ing_clk with the core), so bytes are
ignored until the next ing_v1. The bench waits for the next V1 before it sends
the errors.

Two misses of zero_lag were settled earlier on the way:

- A ring frame sent 4 us after a 100 ns rst_n came back shifted by one bit.
  The ring master had driven the start bit at the moment it was woken, which
  can fall on a ring_clk edge and hold the bit across two edges. That breaks
  the 16 ns input budget of the specification, so the ring master now drives
  the start bit 2 ns after an edge like every other bit.
- A member write at full load was answered busy with no clear or BIST running.
  The chip answers busy when the datapath leaves the context memory no free
  cycle within 24 ring_clk cycles, so that the frame still leaves within 32.
  The interface note now lists this case, and the bench repeats such a write
  as it does during the clear.

The checks were seen to fail on faulty designs: a throwaway behavioural chip
that broke ties by the lowest member number gave wrong last bytes in a row and
a throughput figure of 98.5%, a bench mistake that cleared the mode bit during
an egress reset was caught by the row and status checks, and each answered
survivor above was run as a mutant and failed its run.

Cases for design review L2 to L4
--------------------------------

We wrote mbist_status, mbist_exit and passing_frames from the interface note
and the three findings, and ran them on the RTL of commit ddec08f, before the
fixes, and on the RTL with the fixes. mbist_exit and passing_frames ran in
``signoff run --only design,bench,coverage`` (with ``lock`` as well on the
fixed RTL). mbist_status ran with ``tb/run_fault_bench.sh``, which takes the
older RTL from a directory given as its argument (``git archive ddec08f rtl
design.json | tar -x -C DIR``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the fixes
     - RTL with the fixes
   * - mbist_status
     - fails: no capture saw fail and index 12 before done
     - passes
   * - mbist_exit
     - fails at 7 of 48 offsets (207.5 to 282.2 ns): status 00
     - passes, 8 frames done and 40 busy
   * - passing_frames
     - passes
     - passes

Before the fixes, the capture half a clk cycle after the spoiled data left the
wrapper read 0x67 (done, fail and index 12 together), and the one half a cycle
before read only the start bit (0x01). So done and the failure came on one
edge, as L2 says. With the fixes the capture 1.5 cycles after read 0x65 (fail
and index 12 without done) and the one 2.5 cycles after read 0x67. Before the
fixes, the ID reads and IRQ_MASK writes whose acknowledge was crossing into
ring_clk at the exit reset came back with status 00:

::

    [615.582 us] ERROR ring frame 0x8400000c00000064 came back not executed
    [615.622 us] ERROR offset 207.5 ns: 0x0003 write across the MBIST exit answered 00, expected done or busy

With the fixes, 40 frames were answered busy and 8 done, and every register
read 0 or the written value after the exit. No group enable failed in the
sweep before the fixes, so L3 is shown by the ID reads and IRQ_MASK writes
alone.

On the fixed RTL with the two new runs, the main bench covers 98.73% of the
lines (1,873 of 1,897) and 98.07% of the branches (811 of 827). The failure
branch of the BIST results is among the lines left, because the fault bench
does not count. ``signoff run --only mutants`` caught 26 of 30 drawn mutants
and 15 of 20 control mutants, against bars of 26 and 14, with the same
survivors as before. Four of the caught mutants (a hop count bit of the ring
frame, the ring's acknowledge synchronizer, and two in the register file's
write and walk) were caught in passing_frames.

These cases have limits that we could not remove in simulation:

- A Capture-DR that reads done with a stale fail needs one synchronizer bit to
  resolve differently from its neighbour, which a two-state simulation
  without delays never does. The check on every capture that reads done
  therefore cannot fail by itself. mbist_status catches L2 through the check
  that fail is seen ahead of done. That check depends on where the sample
  falls: the status synchronizer samples at the first tck rise of Select-DR,
  75 ns after a scan starts with tck stopped. A change of that timing would
  move the samples by whole tck periods and make the run fail, never pass
  wrongly.
- The fault is planted through a hierarchical force on the transposer_hi
  wrapper, so the fault bench names ``u_core.u_transposer_hi_ram`` and its
  ports. It cannot run on a netlist or under sign-off, and its lines do not
  count towards coverage or mutants.
- mbist_exit cannot show an access run twice when both runs write the same
  value, and it accepts either 0 or the written value after the exit, since
  the interface note leaves open which side of the reset a done access fell on.
- passing_frames passes on both RTLs. Registers that sample without an enable
  go wrong only through metastability, which the simulation does not have, so
  the run can show only that the fixed RTL still ignores the passing frames.
  L4 stays a matter for the crossing check.

Not covered
-----------

- Loss of multiframe by two wrong alignment signals is not run. It needs two
  16 ms multiframes after alignment, about 38 ms of simulated time and
  30 s of wall time; only one wrong alignment signal is run, which must not
  raise LOM. The return of a corrected SQ is not run for the same reason.
- Traffic after MBIST is shown only as far as the configuration and the
  parity count; the groups are not realigned, which would cost 5.5 ms.
- The simulator has two states, so a pad that is not driven is only seen
  through a pull-up on every output: EXTEST checks an undriven pad with data
  0, and tdo is checked high outside Shift states.
- Whether delays straddle the 96-multiframe wrap depends on which 16 ms block
  the chip gives the first member of a group; the bench places them across the
  round counter's 16 ms boundary.
- A memory fault is planted only on the last read of transposer_hi. No
  other memory, read or failing index is checked through the pins.
- Scan modes are left to the scan shift simulation.
- PARITY_COUNT is not driven to saturation.
- The tracker's one generation bit assumes no bound write in flight across
  two restarts of a group. A scan-commit restart followed within the write
  latency by a bound-search restart could break that. The bench never
  produces a stale write, so the generation survivor above stays.
- A member that starts or stops writing while its group's bound search runs,
  which makes the search start again, is not run.
- justify_steady catches the pass that ends as a justification is seen in
  one cycle only. A change of the bench's or the chip's timing before
  9.26 ms can move the justification off that cycle, and the run would then
  pass on an RTL with the fault.
- justify_all's held-row check judges groups 9 to 31. Groups 0 to 8 end
  their bound search before their next completion, so a young row that never
  aged would still be sent in time there.
- bound_switch sees a hold released before the switch only in group 6, and
  nothing forces the scan to be on an empty group at the switches.
- mfi_change_vt15 is run by hand, outside sign-off's bench.
- In justify_opposite the new bound member's write of the held row and the
  engine's read of it are about one clk cycle apart on the RTL before the
  mend, which loses the race in sign-off's bench build. A plain Verilator
  build of the same sources, without sign-off's bound monitors, gives the
  write first, and both runs then pass on that RTL. The cause of the
  difference was not traced. In VC-12 step one the new bound member's writes
  already count as bound writes when the old one completes the word at the
  end of the bus row, so only steps three and five show the fault there.
- justify_all's held-row limit (34.5 us) now lies beyond the group's next
  completion (30.8 us), so the check no longer tells a row kept until the
  next completion from one read in time. A row kept until its hold ends is
  still late in the groups searched last.
- The Murphi models do not model the hold or the young rows.
- A member resolved in pass 2 below the least delay becomes the least only
  at the next visit. For that visit the other members' out-of-range checks
  and the restart read pointer use pass 1's least.
- The group register check in traffic catches a read that meets a row grant
  by chance, about one access in a hundred. On the RTL before its mend the
  GROUP_CONFIG reads caught it, and the refused member writes and region
  tries did not.
- GROUP_STATUS after power-up (access) cannot fail in an RTL simulation,
  where registers start at zero. The check after rst_n in traffic (workload)
  is the one that catches a stale bound.
- The bound member of a less-delayed member resolved later is checked in
  VT1.5 only.
