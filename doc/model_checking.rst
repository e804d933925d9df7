Model checking of the delay buffer and group tracker
=====================================================

The delay buffer is a protocol between many writers and one reader. Every
member writes its words by multiframe position into its own L words of the
group region. The group tracker lets the read engine take a row once the
group's most-delayed member has written it, and the transposer and egress
packer hand the row on to the mapper. We checked these rules with two small
Murphi models (rumur) before the group tracker and read engine RTL was
written. The rules we settled on are listed under Decisions, and the
counterexamples found on the way are listed with the bench case that each
one should become.

Buffer protocol model
---------------------

``model/murphi/buffer_protocol.m`` models one group at message level. Each
unit moves by its own rules, and every message is checked against the state
of the unit that receives it. A bank write completion that the tracker does
not expect, a word for a row buffer that is not filling, and a drain of a row
buffer that is not full are all errors. The following units are modelled:

- the line, as a common word counter. At each word time every writing member
  stages the word for position ``round - D_m``, and the stager writes staged
  words to the banks one at a time in slot order
- the demapper events, which are alignment with a new delay, loss of
  multiframe, and sequence mismatch and its clearing
- the tracker, with the read pointer, the bound member and its write
  position, and the group restart
- the read engine, which reads one member word per step in sequence order
  into a transposer row buffer
- the egress packer with its ready pipeline, and the mapper

The model checks these properties:

- ownership: no bank word that the reader will still read is overwritten
- data: every word read carries the position being read and the member that
  owns the address. A word that was discarded at a restart counts as stale
- order: rows are granted in position order, and egress words leave in row
  and word order
- deadlock: once the alarms stop changing, the group keeps delivering rows
  whenever a member writes or every member is aligned with its provisioned
  SQ. This is checked as two rumur liveness properties, on top of rumur's
  stuttering deadlock check

Tracker pipeline model
----------------------

``model/murphi/tracker_pipeline.m`` models the group tracker, read engine,
bank read pipeline and transposer cycle by cycle. One rule firing is one
core cycle, and its inputs (bound writes for each group, egress drain) are
chosen freely in every cycle. It holds the tracker's tables (enable, member
count, buffer base, read pointer, bound write position), the round-robin
priority, the read engine, a bank read pipeline with registered address and
registered read data, four row buffers and the hand-off queue to the egress.

Only the plan's stalls and bypass are modelled. A grant waits for a free row
buffer. At a row's last member the read pointer advances and the next choice
sees the advanced pointer in the same cycle. A bound write, and a row buffer
freed by the egress, are seen one cycle later. The model checks that every
issued read is of a readable row inside the group region, that no row buffer
takes a word of another group or a word out of sequence order, that rows
leave in order for each group, that a ready group is passed over at most once,
and that each group keeps delivering.

Sizes
-----

We used the smallest sizes at which the requests collide.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Why it is enough
   * - Buffer protocol
     - one group of two members in slots 0 and 1 (provisioned SQ 1 and 0);
       L = 2 words; lap 4; delay cycle 8, delays drawn from 6, 7, 0 and 1;
       coverage 1 word; two row buffers; two egress words a row; skid bound
       2; at most five demapper events in a run
     - two members can tie, can be one word apart (in range) or two words
       apart (out of range), and the delays cross the wrap of the delay
       cycle. Five events cover alignment of both members, one loss, one
       realignment and one more event
   * - Tracker pipeline
     - two groups of two members and one member; pointers modulo 4; at most
       two readable rows a group; four row buffers; two-stage read pipeline
     - both groups can be ready in the same cycle, a one-member group ends a
       row in every cycle it is read, and a group can hold one or two
       readable rows when its row ends

Running
-------

``make model`` generates each verifier with rumur, compiles it with
``gcc -O2 -mcx16`` and runs it in ``build/model/``. It is not part of CI. The
correct models and the two liveness variants run on four threads. The other
bad variants run on one thread, so that the search order, and so the
first error found, is the same in every run. Each bad variant is the correct
model with one constant changed by ``sed``. It must fail with its own error
message, and an edit that changes nothing stops the run. A verifier still
running after 300 s counts as a failure, and so does a missing rumur.

The figures below come from one ``make model`` run of this revision (commit
f203a0d) on the development machine (rumur 2025.02.02, 15 cores, four
threads used, beside a layout run on eight). The whole target took 4 min
24 s including generation and compilation. The logs are
``build/model/*.log``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - buffer_protocol
     - no error
     - 15,830,792
     - 65
   * - tracker_pipeline
     - no error
     - 682,656
     - 40
   * - bad_restart_range
     - liveness violated
     - 13,690,424
     - 55
   * - bad_restart_waiting
     - liveness violated
     - 15,830,792
     - 68
   * - the other eleven bad variants
     - assertion, as expected
     - 38 to 92,464
     - 1 or less

Decisions
---------

The models follow these rules, and the specification and RTL must follow
them too.

- Positions count modulo a lap that is a multiple of L (544 for VC-12 and
  1,200 for VT1.5). The member with provisioned sequence number s writes
  position p at ``base + s * L + (p mod lap) mod L``.
- The buffer covers a delay spread of L - 1 words when every readable row
  is read before the next word time. A read lag longer than that comes off
  the figure. A member whose delay exceeds the least delay of the group's
  aligned members with matching SQ by more than the coverage is out of range.
  The least-delayed member is never out of range.
- Delays are compared by their cyclic difference from a reference member,
  the lowest aligned slot. This is valid only while every aligned delay of
  the group lies within half the delay cycle.
- The bound is the most-delayed writing member. Among members with equal
  delay it is the highest slot, because the stager writes the words of one
  round in slot order and the highest slot's word lands last. The bank
  arbitration may delay the bank writes of a group but must never reorder
  them.
- The tracker holds the bound's write position and advances it on each bank
  write completion of the bound member, in position order. A row is
  readable when ``(write_bound - read_pointer) mod lap`` lies in 1 to
  lap/2 - 1. The test must be signed, because after a restart the read
  pointer is ahead of the bound's write position.
- The provisioned SQ addresses the buffer. A member in loss of multiframe,
  sequence mismatch or out of range writes nothing.
- A member writes only if it was in range at the group's last restart and
  has not stopped since. A member that aligns, clears sequence mismatch or
  comes back in range while its group runs writes nothing until the next
  restart.
- The bound changes only at a restart. While the bound member is stopped the
  group is stalled. The earlier members keep writing and overwrite unread
  rows, so nothing stored before a restart may be read after it.
- The read engine sends fill for a member that is not writing and never
  reads its bank word. The specification fixes the fill value.
- A group restarts when every enabled member is aligned with its provisioned
  SQ and either the group is stalled or an in-range member is not writing.
  A member that stays out of range does not hold the restart back.
- A restart waits until no row of the group is in progress and the stager
  holds no word of the group. It then discards what is stored, sets the read
  pointer to the least-delayed member's next position, raises out-of-range
  again for every member still beyond the coverage, and takes the most-delayed
  in-range member as the bound. The bound's write position is loaded from
  the common round counter and the bound's delay.
- The tracker chooses a group only when the read engine is idle or at a
  row's last member, and only when a row buffer is free. At the last member
  the choice uses the advanced read pointer of that group. Bound write
  completions and freed row buffers are seen one cycle later. Two ready
  groups alternate (round robin), so a ready group waits for at most one
  other row.
- Row buffers are taken lowest free first, handed to the egress packer in
  the order they fill, and freed when the packer has taken the row's last
  word.
- egr_ready is captured one egress cycle after the pin and the valid
  decision is registered, so exactly two words can leave after the mapper
  drops ready.

Counterexamples and bench cases
-------------------------------

Each row below is a bad variant that ``make model`` runs and expects to
fail. Variants 1, 5 and 6 are the buffer rules as first written
(lowest-slot ties, members that write as soon as they align, and a restart
that needs every member within range). Variants 2, 3 and 13 are the failing
cases R6, R2 and R8 of the design review. Variants 7 and 9 came up while the
models were being built. Variants 4, 8, 10 and 12 are likely implementation
shortcuts, and variant 11 shows that the skid bound is reached.

.. list-table::
   :header-rows: 1

   * - #
     - Run and error
     - Counterexample
     - Bench case
   * - 1
     - bad_tie, stale word read
     - Both members have delay 6 and the bound is slot 0. Slot 0's word for
       row 2 lands first, the row is granted, and the read engine reads
       slot 1 (SQ 0) before its word is written.
     - Zero-lag group with the members in reverse slot order to their SQ,
       with bank writes delayed by reads. Check every byte of every row.
   * - 2
     - bad_received_sq, write outside the group region
     - A member in sequence mismatch keeps writing, addressed by its
       received SQ (one above its own), and writes past the group region.
     - Change one member's received SQ mid-traffic, to a sibling's SQ and to
       one past the group. Check that sequence mismatch is raised, that the
       member is sent as fill, and that the other members and the next group
       are bit-exact.
   * - 3
     - bad_lap, unread word overwritten
     - With lap 5 and L = 2, members one word apart (delays 8 and 9 in a
       cycle of 10). The early member writes position 5 into the address
       of position 4 before row 4 is read.
     - VT1.5 group with 0.85 ms lag across a 16 ms boundary and an MFI wrap,
       and a VC-12 group with a lag of L - 1 words across the wrap at 544.
   * - 4
     - bad_cover, unread word overwritten
     - With the coverage set to L, members two words apart. The early
       member overwrites a row that the bound has not reached.
     - Lags at the coverage (no alarm, bit-exact output) and one word past
       it (out-of-range on the late member only, early members bit-exact).
   * - 5
     - bad_join, bound member written out of order
     - The bound member loses multiframe and realigns with another delay
       while the group runs. It writes at once, and the tracker's bound
       position still follows the old delay.
     - Realign the bound member, and then a non-bound member, with a new
       delay mid-traffic. The member must be sent as fill until the group
       restarts, and the output must be bit-exact after the restart.
   * - 6
     - bad_restart_range, liveness violated
     - Both members have delay 7. The bound (slot 1) loses multiframe and
       realigns with delay 1, which makes slot 0 two words late. A restart
       that needs every member within range never comes, and the group
       stalls for good.
     - Bound member realigns so that another member falls out of range. The
       group must restart and deliver, with out-of-range on that member.
   * - 7
     - bad_restart_waiting, liveness violated
     - The same events, with a restart only when an in-range member is
       waiting. The bound came back out of range, so nobody waits, and the
       stalled group never restarts.
     - Bound member realigns later than the coverage. The group must restart
       without it and raise out-of-range on it.
   * - 8
     - bad_restart_row, stale word read
     - A restart lands after the grant of row 2 and before its members are
       read. The read pointer jumps to row 3 under the row in progress.
     - Complete an alignment so that the restart falls on the cycle of a
       row's first member read, and again on its last. Check row integrity
       and tags.
   * - 9
     - bad_restart_staged, bound member written out of order
     - A member loses and regains alignment while the bound's word for row
       2 is in the stager. The restart reloads the bound position to row 3,
       and the old word then completes.
     - Realign a member so that its group restarts while the bound
       member's last word is still in the stager. No byte from before the
       restart may leave, and the rows after it must be bit-exact.
   * - 10
     - bad_readable, stale word read
     - Readability tested as ``write_bound != read_pointer``. After a restart
       the read pointer is one row ahead of the bound, and the test passes.
     - Restart a group with lag. No row may leave until the bound member has
       written it.
   * - 11
     - bad_skid, mapper overrun after ready dropped
     - The skid bound set to one word. The packer sends the word in flight
       and the next one after ready drops, so two is reached.
     - Drop egr_ready at every phase of the egress cycle. At most two words
       may follow, and two must occur.
   * - 12
     - bad_bypass, stale word read
     - The choice uses the registered read pointer. The one-member group with
       one readable row is chosen again at its last member and reads a row
       that was never written.
     - Two groups, one with one member, each with exactly one readable row,
       both ready in the same cycle, with rows becoming readable one at a
       time.
   * - 13
     - bad_choice, row buffer mixes two groups
     - The tracker chooses a group in every cycle. Group 1's word enters
       group 0's row buffer.
     - Four groups ready at once with different member counts. Check tags
       and byte order.

While the ownership check was being built, it flagged overwrites in a
stalled group. These overwrites are harmless only because a stalled group
never reads those rows again. That is the reason for the discard rule above.
The ownership check now ignores rows past the bound in a stalled group.

What the models leave out
-------------------------

- Three or more members in one group. A trial of the buffer model with
  three members explored about 65 million states in 243 s and had not
  finished its liveness check when it was stopped at 300 s. Three members
  with ties (the design review, R3) are therefore left to the bench.
- More than one group sharing the banks. Region isolation is checked only
  as the address bound of each write.
- Bytes. A delay is counted in words, and a word time gives one word per
  member. Byte order inside an egress word follows from the packer and is
  not checked.
- The read side's rate. The buffer model assumes that every readable row is
  read, and every staged word written, before the next word time. The
  throughput run must show that this holds, and any longer lag reduces the
  coverage.
- Bank read/write arbitration stalls, restart and member alarms in the
  tracker pipeline model, which takes bound writes as free inputs and drains
  a whole row buffer in one cycle.
- Delays more than half the delay cycle apart, alignment itself, the VT1.5
  lap set from the group, and runs with more than five demapper events.
- Pointer justifications. A member's delay changes only through its
  alignment events, so the bound search that holds a group's rows after a
  justification, and the restart on a changed bound, are left to the bench
  (zero_lag) and are not model-checked.
