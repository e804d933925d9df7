truckee-ddc specification
=========================

truckee-ddc is a differential-delay compensator for low-order virtual
concatenation on STM-4/OC-12 Ethernet-over-SDH line cards. It sits between the
SDH framer and the GFP mapper, takes up to 252 VC-12 or 336 VT1.5 members from
the framer's telecom bus, stores each member's payload by its multiframe
position, and hands each group's payload, re-interleaved in sequence order, to
the mapper as 16-bit words tagged with the group number. The chip is flat on
IHP SG13G2, with about 31,000 standard cells, 13 kit SRAMs and 72 pads, and
runs its core at 103 MHz. What is seen at the pins and registers is given in
the interface note (doc/interface.rst); this note gives the design behind it.

This note describes the design at this revision, whose layout is run
pass14 (runs/pass14.rst). Release 1.0 (runs/rel10.rst) is the last named
release; since it, eleven faults have been mended in the RTL
(doc/verification.rst) and the output pads are timed into 9.7 pF of board,
where 1.0 used 9.75 pF (doc/integration.rst).

Data rates
----------

The bus carries 9,720 bytes every 125 us at 77.76 MHz. With 252 VC-12 members,
8,820 of them are low-order VC bytes (35 a member) and 8,568 are payload (34 a
member). The core has 12,875 cycles a frame, so taking one member byte a cycle
keeps it 68.5% busy. With 336 VT1.5 members the figures are 8,736 VC bytes (26
a member), 8,400 payload and 67.9%.

8,568 payload bytes make 1,071 words a frame, each written once to a bank and
read once. The egress sends 4,284 words of 16 bits a frame out of its 6,437
cycles at 51.5 MHz, 66.5% of them.

Buffer
------

The buffer holds 8,192 words of 64 bits in eight banks. A group of n members
owns ``n*L`` words from its base, with L = 32 words (256 bytes, 0.94 ms of one
member's payload) for VC-12 and L = 24 (192 bytes, 0.96 ms) for VT1.5.

Positions count modulo a lap that L divides. A VC-12 member carries exactly 17
words a multiframe, so its lap is 544 words (32 multiframes, 17 x 32). A VT1.5
member carries 12.5 words a multiframe, so 16 ms gives 400 words, which 24 does
not divide; its lap is 1,200 words (96 multiframes, 50 x 24). A member's
position therefore depends on which of three 16 ms multiframes it is in, and
that is set from its group when it aligns, never from its MFI.

The chip keeps one round counter ``R`` of VC slots, modulo 96 multiframes of VC
slots (13,440 for VC-12, 9,984 for VT1.5). A member's delay ``D`` is the
difference between R and the member's own VC byte count, modulo the same
cycle. Each member's VC bytes advance one a round, so its stream position at
any byte is ``R - D``, from which its multiframe, VC byte number b, payload byte
and word position follow. No per-byte count is kept for any member. A positive
justification raises D by one from the stuffed byte on, and a negative one
lowers it by one after the V3 byte, which is taken at the stream position of
the slot after V3.

A delay spread of 0.9 ms is 252 VC-12 bytes, or 245 payload bytes and 30.6
words, which leaves 1.4 words of the 32 for the read to finish before the
earliest member reuses a slot. That is 11 payload bytes, about 40 us of the
earliest member's stream. For VT1.5, 187 VC bytes hold at most 180 payload
bytes, which leaves 12 of the 192, about 60 us. In general a row must be read
within one member's L words (0.94 ms for VC-12, 0.96 ms for VT1.5) less the
spread between the group's least- and most-delayed writing members. At full
load without a stall a row is read within a few microseconds of becoming
readable. A row that completes while its group is held for a bound search
becomes readable up to four rounds later (14 us for VC-12, 19 us for VT1.5,
see Delay scan), which leaves 26 us and 41 us.

A stall of egr_ready holds back every row that becomes readable during it.
When ready returns, such a row waits at most until the four rows in the
transposer and one row of every other group have been sent, because the
arbiter is round robin. Four rows of up to 64 members are 2,048 bytes, and the
other groups hold at most 251 members (2,008 bytes) for VC-12 or 335 (2,680
bytes) for VT1.5. At one byte a clk cycle the 4,056 and 4,728 bytes take 39 us
and 46 us. A stall T is therefore without loss while T plus the spread stays
within 0.94 ms less 39 us, 0.90 ms, for VC-12 or 0.96 ms less 46 us, 0.91 ms,
for VT1.5. The interface note gives this as the limit on egr_ready.

Context and alignment
---------------------

Every member has one 64-bit entry in the context SRAM: its configuration,
alignment state, delay, K4 shift registers, received MFI and SQ, and alarms.
The demapper reads the entry once for every VC byte and never needs a second
access for the same byte, because members with equal pointers put all their
K4 and justification bytes into one round (252 read-modify-writes in about 357
core cycles would not fit). K4 bits 1 and 2 and the justification corrections
are latched per member in flip-flops with a pending flag. A pending correction
is applied to the entry as it is read, and the pending state is folded into
the entry in spare cycles, well before the member's next K4 byte. Ring accesses
to member registers and the delay scan also use spare cycles.

The delay scan reads every member's entry in turn, in spare cycles, and for
each group finds the least-delayed aligned member, the bound member and the
members out of range. Its results for a group take effect at the end of the
group's visit. Its timing is derived under Delay scan.

Context entry
~~~~~~~~~~~~~

Entries 0 to 335 belong to the members. Entry ``448 + g`` holds the scan's
record of group g. A clear after reset writes zero to all 512 entries, which
is pointer hunt, disabled, for every member.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - EN
     - member enabled (MEMBER_CONFIG bit 31)
   * - 62:57
     - GROUP
     - group number
   * - 56:51
     - PSQ
     - provisioned SQ
   * - 50:49
     - STATE
     - 0 pointer hunt, 1 multiframe hunt, 2 aligned with the 16 ms third not yet chosen, 3 aligned
   * - 48
     - LOM
     - loss of multiframe
   * - 47
     - SQM
     - sequence mismatch
   * - 46
     - OOR
     - out of range
   * - 45
     - W
     - writing, as last admitted by the delay scan
   * - 44
     - MISS
     - the alignment signal was wrong in the previous 16 ms multiframe
   * - 43
     - ERR
     - the alignment signal has been wrong in the present 16 ms multiframe
   * - 42:36
     - DM
     - delay, multiframe part (0 to 95)
   * - 35:28
     - DB
     - delay, VC slot part (0 to 139 or 103)
   * - 27:17
     - SH1
     - hunt: the last 11 K4 bit 1 values; aligned: K4 bit 2 of the present 16 ms multiframe
   * - 16:6
     - SH2
     - hunt: the last 11 K4 bit 2 values; aligned: received MFI (16:12) and SQ (11:6)
   * - 5:2
     -
     - 0
   * - 1:0
     - MT
     - aligned: the 16 ms third (0 to 2, multiframe 10, 42 or 74 of the member's stream) of the K4 that completed the MFI

A group entry holds the bound member (bits 8:0) and its valid bit (9) as last
committed, and a dirty bit (10) that a member register write sets when it
takes a writing member out of the group.

The delay ``D = (DM, DB)`` is kept in mixed radix, so that the member's stream
position ``R - D`` is two short subtractions with a borrow: the slot part gives
b, the multiframe part gives the member's multiframe number of the 96. Cyclic
delay differences are taken the same way, and a difference whose multiframe
part is 48 or more is negative.

Demapper pipeline
~~~~~~~~~~~~~~~~~

The demapper pops the ingress FIFO whenever it has an entry, and every popped
entry reads its member's context entry in the next cycle (S1), including the
justification marks. The entry arrives three cycles later (S4), the pending
correction sampled at S1 is added to the delay, S5 forms b and the member's
multiframe number, and S6 decides. A payload byte of a writing member leaves
on ``pay_*`` two cycles later, after the word position
(``(mf mod 32) * 17 + index/8`` for VC-12, ``(mf div 2) * 25 + (100 * (mf mod 2)
+ index) / 8`` for VT1.5) and the lane are formed. Overhead bytes take the
payload index of the byte that follows them.

The datapath never writes the context. S6 leaves three kinds of work behind:

- A K4 byte of a hunting or aligned member sets its K4 pending flag with bits
  1 and 2.
- A justification mark or a V3 byte sets the member's correction flag (+1 or
  -1) at S1, so any later read of the member already sees it.
- A V5 in pointer hunt, or a V5 where the count expects none, goes into an
  eight-entry V5 queue as a masked write of the new delay ``(multiframe,
  slot)`` and state. When the queue is full, the V5 sets the member's V5
  pending flag instead. Every V5 in one round shares its delay and state, so
  these are held once for the round, and a pointer that steps over the
  members like the fold pointer writes each flagged member's entry at the
  queue's priority. A V5 from another round is dropped while flags of an
  earlier round remain, and the member takes its next one 500 us later.
- A V5 write starts the member's K4 bit-1 history at all ones, because the
  alignment signal begins with a 0 and a history of zeros would match after
  only ten K4 bytes.

The per-member flags (K4 valid and two bits, correction valid and sign, V5
pending) are 2,016 flip-flops, the largest part of the demapper.

Spare cycles
~~~~~~~~~~~~

One engine does every other context access, one operation at a time, so that a
read-modify-write never meets another write to the same entry. An operation
reads the entry, waits for the data, computes in four register stages and
writes with a bit mask, nine cycles in all. A pending flag is cleared in the
cycle its write is issued: a datapath read issued before that cycle sees the old
entry with the flag still set, and one issued after sees the new entry without
it.

.. list-table::
   :header-rows: 1

   * - Priority
     - Operation
     - Access
   * - 1
     - V5 restart from the queue
     - masked write
   * - 2
     - member register read or write
     - read, write, and a dirty write to the group entry when a writing member is disabled or moved
   * - 3
     - fold of a member's pending K4 bits and correction, found by a pointer that steps over the members
     - read, write
   * - 4
     - delay scan update of one member (W, OOR, the 16 ms third)
     - read, write
   * - 5
     - delay scan commit or dirty mark of a group
     - read, write of the group entry

The context port serves, in order: the clear after reset, the datapath, the
engine, the ingress-reset sweep and the delay scan's reads. The ingress-reset
sweep writes the state fields of all 336 members with a mask (3.3 us), keeps
the configuration and W, and holds the FIFO until it is done. During the sweep
only member register operations run.

A fold computes where the member's latest K4 stood from the latest round seen
and the member's delay with the correction applied: the K4 multiframe k is
the present multiframe, or the one before if b has not yet passed the K4
byte. In multiframe hunt, when the last 11 bit 1 values match the alignment
signal, the delay's multiframe part becomes ``DM + k - 10`` so that this K4
stands in multiframe 10, MFI and SQ are taken from SH2, and the member is
aligned with its third not yet chosen. Aligned members check bit 1 in
multiframes 0 to 10 of each 16 ms multiframe, collect bit 2, and at
multiframe 10 update MFI and SQ, SQM, MISS, and LOM after a second wrong
16 ms multiframe.

Delay scan
~~~~~~~~~~

The scan visits the groups in turn. For group g it reads all members twice in
bus order (the order of their bytes in a round), one read in each cycle the
port is free:

- Pass 1 finds the least-delayed member among the resolved aligned members of
  g, with its MFI.
- Pass 2 chooses the 16 ms third of each newly aligned member nearest the
  least delay, evaluates OOR (more than 252 or 187 VC bytes later than the
  least delay, or an MFI that does not follow its position), decides which members write
  (enabled, aligned, not SQM, not OOR), and finds the bound member: the
  writing member with the largest delay, where a later member in bus order
  wins a tie. That member's word completes last in the round, so a row is
  complete when its bound write is in the bank.

A member's stored MFI changes at the fold of the K4 in its multiframe 10, 42
or 74, and the same fold writes MT, the third of the 96 multiframes of that
K4. Pass 1 keeps the least-delayed member's MFI and MT. The member's MFI must
equal the least-delayed member's when both MTs are the same third, be one
higher when the member's MT is the next third, and one lower when it is the
one before. A member that is not yet resolved is judged with the third it
would take. MFI and MT always change together, so the check holds at every
moment, whether or not the fold of a K4 just passed has been written, and a
member that never meets the rule is never taken as in range. When a member
is resolved, its MT moves by the thirds taken off its delay.

A member whose OOR, W or third must change is queued for an engine update, and
the scan issues no reads while that queue is not empty. A group with no
resolved member resolves its first new member with the third it found and the
others at the next visit. At the end of pass 2 the engine commits the group:
restart when any member's W changed, the group entry was dirty, or the bound
member differs from the stored one. The read pointer is the least-delayed
member's present word plus one.

A pass that sees a justification entry, or any pending correction, up to the
cycle in which its commit is taken, may have compared delays taken on both
sides of a step. From then on it queues no update, and the updates that the
engine has not yet taken are dropped, so a member at the edge of the range
is not judged OOR from a least delay before its step and its own after it.
If no update that the engine took changed a W, the pass is repeated without
a commit. Otherwise it marks the group entry dirty, so that the next pass
restarts the group. A justification that comes after the commit is taken is
left to the bound search below.

A justification can change the bound member at once, so the scan is too slow
to follow it. When a writing member justifies, its group is held and a bound
search watches the group's bytes at S5 for one whole round, from one round
boundary to the next. A writing member whose delay is
at or above the candidate's becomes the candidate, which gives the most
delayed member and, on equal delay, the one later in bus order. The
least-delayed member is kept as well. The engine then reads the group entry,
and if the group is running with another bound member, it writes the new one
there and commits a restart with the least-delayed member's next whole word,
so the next scan commit agrees. The hold ends with that operation.

A hold never stops a group's complete rows. A justification moves one
member's delay by one byte, and each member justifies at most once in a TU
multiframe. The largest change of the bound member comes when it steps down
while a member at its delay, earlier on the bus, steps up. The new bound
member is then two bytes more delayed, and its word completes less than two
rounds after the held bound member's. While a group is held, the tracker
keeps each row that the bound write completes for four round boundaries, or
until the hold ends, before the row can be requested. The held bound
member's write can complete just before a boundary, and the new bound
member's byte can then come at the end of the round that the third boundary
closes. The fourth boundary is a whole round later, far longer than the
write takes to reach its bank. Rows complete at least
eight rounds apart, so one row at a time waits. A row is therefore read at
most four rounds (14 us for VC-12, 19 us for VT1.5) later than without the
hold, however long the hold lasts.

One group is searched at a time. Groups that justify while another is searched
stay held and are searched in turn, each starting at the round boundary where
the previous one ends. A second justification in the group being searched
starts its search again, and one that comes during the engine operation gets
another search. With justifications in k groups in one V3 round, the last is
held for about k + 1 rounds (3.6 us each for VC-12, 4.8 us for VT1.5).

A fold, scan update or member register write that starts or stops a member's
writes also makes the search of its group stale. Four cycles after that
write, when the search's byte reads see it, a search of that group starts
again at the next round boundary, and a result that the engine has not yet
taken is dropped and searched again. A result already taken is followed by
the scan commit of the same pass.

A visit reads every member twice, 504 reads for VC-12 and 672 for VT1.5. The
datapath's load does not depend on how many members are enabled, because the
bus always carries every member. Of the 12,875 core cycles of a frame, the
datapath takes one for each VC byte (8,820 for VC-12, 8,736 for VT1.5) and the
K4 folds two each (126 and 168), which leaves 3,929 (30.5%) and 3,971 (30.8%)
for the scan. With about 40 cycles of pipeline drain and commit, a visit takes
about 16.4 us for VC-12 and 21.5 us for VT1.5, and a scan of all groups takes
GROUPS visits.

Justifications fall in the two rounds at V3 of each 500 us TU multiframe, and
the folds of their corrections follow within about 35 us (VC-12) or 45 us
(VT1.5). Counting the visit in progress when they start, at most about 60 us or
80 us of scan is lost in each TU multiframe, which lengthens a scan by up to
13% (VC-12) or 18% (VT1.5).

A change of one member takes effect at the end of the next visit of its group
that reads it in pass 2, so within one scan and one visit. In a group with no
resolved member, the members resolved after the first take one scan more, and
pass 1 of their visit still finds the first member as the least delay. Where
the first member is not the least-delayed one, OOR and the bound member are
settled against the true least delay one scan later again. The table gives the
worst case with justifications.

.. list-table::
   :header-rows: 1

   * - Case
     - GROUPS = 32, VC-12
     - GROUPS = 32, VT1.5
     - GROUPS = 64, VC-12
     - GROUPS = 64, VT1.5
   * - one scan
     - 0.59 ms
     - 0.81 ms
     - 1.19 ms
     - 1.63 ms
   * - change in a group with a resolved member
     - 0.61 ms
     - 0.84 ms
     - 1.20 ms
     - 1.65 ms
   * - a group's first members
     - 1.20 ms
     - 1.65 ms
     - 2.39 ms
     - 3.28 ms
   * - a group's first members, the first not the least delayed
     - 1.80 ms
     - 2.46 ms
     - 3.58 ms
     - 4.91 ms

Every member is re-evaluated within 2 ms over the whole GROUPS range, but a
group's first members take effect within 2 ms only up to GROUPS = 38 for VT1.5
and 53 for VC-12. The chip, at GROUPS = 32, is within the 1, 2 and 3 ms that
the interface note gives. These are counts, not simulation results.

Member registers
~~~~~~~~~~~~~~~~

A request is taken on ``mreg_req`` when none is open and held until the
demapper answers with a one-cycle ``mreg_ack``. It is answered busy at once
during the clear after reset or while ``core_hold`` is high. A MEMBER_CONFIG
write replaces the configuration fields and, when it enables or disables the
member, resets the state and alarm fields. MEMBER_STATUS shows MFI and SQ only
while the member is aligned.

Group tracker and read engine
-----------------------------

For each group the tracker holds the enable, member count, base, read pointer,
the position that the bound member has written up to, and a running flag. A
group is ready when it is running and its read pointer differs from the bound
member's written position.

The tracker grants a whole row: when one of the four transposer row buffers is
free it chooses a ready group, round robin, and the read engine reads that
group's n members in consecutive cycles. At the row's last member the group's
read pointer advances and the next group is chosen in the same cycle, and that
choice must see the update. This is the loop that must close in one core cycle.
Every group's state sits in its own registers, next state is computed for every
group in parallel, the arbiter's output is one-hot, and no pointer multiplexer
sits inside the loop.

Group registers
~~~~~~~~~~~~~~~

Each group has its own registers in the tracker, 54 flip-flops a group.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - enable, member_count, base
     - 1, 7, 13
     - GROUP_CONFIG as written
   * - running, bound_member
     - 1, 9
     - from the delay scan
   * - read_pointer
     - 11
     - next row to read, modulo the lap
   * - unread_rows
     - 6
     - rows from the read pointer up to the bound member's written position
   * - written_valid, written_follow
     - 1, 1
     - whether the written position is known, and how it is found again
   * - generation
     - 1
     - inverted at every restart
   * - young, young_age
     - 1, 2
     - a row completed while the group is held, and the round boundaries since

The bound member's written position is kept as its distance from the read
pointer, so it is ``read_pointer + unread_rows``. While the position is known
(written_valid), the group is ready when it is enabled, running and has an
unread row, which is the plan's rule of a pointer that differs from the written
position. A row's last member takes one unread row, and every bound-write
completion adds one, saturating at 63. While the group is held for a bound
search (``group_hold``), a completion sets young instead, and the row is added
at the fourth ``round_tick`` after it or when the hold ends. The next
completion, at least eight rounds later, adds a young row at once.

A bound write carries the group's generation bit as the stager read it
with the bound member, and a completion counts for the group only while that
bit still matches the group. A write of the former bound member that is still
queued or held at a restart is thereby ignored. Without this it could arm the
group, and the new bound member's write of the same word would then add a
second row, so every row would be read one word before it is written. One bit
is enough as long as no write is on its way across two restarts of its group.
A group is committed at most once a scan visit, and a visit reads every member
context twice, which takes far longer than a write spends in the stager queue
and the bank holding registers.

When the position is not known, a group waits in one of two ways.

- After a restart from the delay scan it waits with written_follow low. The
  new read pointer is the least-delayed member's next whole word, and the bound
  member is at or behind it. Its completions are ignored until one completes
  the word just before the read pointer, and the group then counts from there.
  With equal delays the bound member may have written that word before the
  restart took effect, so a completion of the pointer's own word also arms the
  group, with that row unread. A completion further back must not make the
  group ready, because the rows between it and the pointer may hold stale words
  of a member that has just joined.
- After reset, a GROUP_CONFIG write or an egress reset it waits with
  written_follow high. Its next bound-write completion sets the read pointer
  one past that word, with no unread row, so the first row read is the next
  one written in full. Rows already written are dropped.

The events of one cycle for one group are taken in this order.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the group
   * - GROUP_CONFIG write
     - configuration loaded; running cleared; read pointer 0; waits to follow
   * - delay scan commit
     - running and bound member loaded; with restart, read pointer loaded and
       the group waits for it
   * - egress reset, position known
     - read pointer 0, unread rows 0; waits to follow
   * - bound-write completion, position not known
     - as above for the way it waits; ignored if of another generation
   * - row's last member
     - read pointer one on, modulo the lap; one unread row less
   * - bound-write completion, position known
     - one unread row more, if of the group's generation; while held, a young row
   * - fourth round boundary of a young row, or the hold's end
     - one unread row more

A restart or configuration write that hits the group whose row is being read
cancels that row's advance (row_cancelled), so the new pointer stands. The
words already requested still reach the transposer, and that one row leaves
with the state it was granted under.

Grant loop
~~~~~~~~~~

The loop's registers are ``grant_onehot`` (the group of the row being read),
``priority_mask`` (the groups above the last grant), ``row_active``,
``alloc_buffer`` and every group's ``unread_rows``, ``written_valid``,
``running`` and ``enable``. Every group forms its request from its own
registers. A choice is made only while no row is read or at a row's last
member, so the group of an active row requests only if it has a second unread
row. The choice therefore sees the advance in the same cycle, and ``row_last``
from the read engine enters only the final select in front of
``grant_onehot``. No read pointer is on the loop: the granted pointer is
copied at the grant (``granted_pointer``) and written back, one on, at the
row's last member.

The arbiter takes the lowest request above the last grant, else the lowest
request. Both come from inclusive prefix ORs of log2(GROUPS) levels, whose
shifted result is also the next priority mask, so the one-hot choice and the
mask are ready together. A row is granted when a request exists, the engine
is free or at its last member, and row buffer ``alloc_buffer`` is free.
Buffers are given in rotation and rows leave in grant order, so buffers come
free in the same rotation and one bit of ``row_free`` is looked at.

Delay scan commits, configuration writes and bound-write completions are
registered once before they act. A group that a commit or write hits in a cycle
does not request in that cycle. The loop thus starts and ends on the tracker's
own registers, with no path from another unit's output.

Row timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Tracker
     - Read engine
   * - c
     - chooses the group, sets grant_onehot
     -
   * - c+1
     - row_grant; the group's count, base and pointer through the shared
       multiplexer
     - takes the row
   * - c+2
     -
     - start address ``base + (pointer mod L)``
   * - c+3 to c+2+n
     -
     - one bank read a cycle, ``row_last`` with the n-th
   * - c+2+n
     - advance and next choice
     - last read

A row of n members takes n+2 cycles, so the read side needs at most 3 cycles a
word (rows of one member), against 8 cycles a word for the egress.

Register access
~~~~~~~~~~~~~~~

The register read and the granted row share one multiplexer over the groups,
indexed by the granted group in the cycle of ``row_grant`` and by
``grp_read_index`` otherwise. ``grp_rdata`` holds GROUP_STATUS in bits 63:32
and GROUP_CONFIG in bits 31:0, in their register layouts. It is registered,
and it is valid from the second cycle after ``grp_read_index`` is set for as
long as the index is held, because two grants are never in consecutive cycles. A ``grp_write`` takes effect two
cycles after it is presented, and a GROUP_STATUS read then shows it. The
stager's lookup has its own combinational multiplexer.

Read engine
~~~~~~~~~~~

The engine registers the row at ``row_grant``, forms the start address in the
next cycle and then reads ``base + s*L + (pointer mod L)`` for s = 0 to n-1,
adding L each cycle. For VT1.5, ``pointer mod 24`` is
``8 * ((pointer div 8) mod 3) + pointer mod 8``, with the residue mod 3 found
from the base-4 digits of ``pointer div 8``. Each request's row buffer,
sequence number and last-member flag run through three registers, so they meet
the read data from the banks, and the word goes to the transposer from one
more register (``word_valid``, ``word_buffer``, ``word_sequence``,
``word_last``, ``word_data``).

Banks and transposer
--------------------

Each bank is a single-port 1024x64 SRAM behind a wrapper with registered
address, data and read data. A word address A (13 bits) goes to bank
``A[2:0] xor A[5:3] xor A[8:6]`` at index ``A[12:3]``, so the words of one row,
which stand L apart, spread over the banks. Reads go first, and a write waits
in the write stager's queue for a cycle in which its bank is not read.

The transposer holds four row buffers of up to 64 words in two two-port 256x32
SRAMs (low and high halves of each word), at address ``{row buffer, sequence
number}``. Port A writes words from the banks; port B reads one word a cycle
and the egress takes one byte of it, in byte-then-member order.

Write stager
~~~~~~~~~~~~

Each member has one staging address (its member number) in both staging SRAMs:
``staging_lo`` holds payload bytes 0 to 3 of its partial word and
``staging_hi`` bytes 4 to 7. Lanes 0 to 6 are written on port A with an 8-bit
mask. Lane 7 reads both halves on port B; three cycles later the word (lane 7
from the byte itself) goes into an eight-entry write queue with its address
``base + sequence * L + (position mod L)``. The group lookup is registered in
the cycle after the byte, and a write is marked bound when the group is running
and the byte's member is its bound member. The group's generation bit is
taken in the same lookup and goes with the write. The queue does not stall the
demapper. It covers the worst case because a write waits only while its bank is
read, and two consecutive words of one row never share a bank for VC-12 and
seldom for VT1.5.

Bank ports
~~~~~~~~~~

The bank unit holds up to two writes and raises ``bank_wr_ready`` from its own
registers. A read request goes straight to its bank's wrapper registers, so the
data, chosen by the bank number registered with the request, is valid three
cycles after ``bank_rd_valid``. The oldest write goes to its bank in any cycle
in which that bank is not read. ``wr_done`` pulses two cycles after a bound
write is issued, when the word is in the bank.

Transposer
~~~~~~~~~~

Each row buffer is free, filling or full. A grant makes it filling, with the
row's member count and group recorded, and the word with ``word_last`` makes it
full. The transposer writes every word as it arrives (port A of both SRAMs)
and empties full buffers in rotation, one SRAM read a cycle at
``{buffer, member}``. Only the SRAM that holds the byte is enabled, the low
one for bytes 0 to 3 and the high one for bytes 4 to 7, which halves the read
power. The byte is chosen from the registered read data three cycles later and
handed to the egress packer from a register with its group tag. A buffer is
marked free when its last byte leaves that register for the packer.

A read is issued only against a credit. The transposer starts with two credits
for each word of the packer's skid buffer (``SKID_WORDS``, the same parameter
in both units), spends one for each byte read, and gets two back for each word
that the packer sends (``egress_credit``). A row buffer can therefore never
overrun the skid buffer when the mapper drops ready, and no byte in flight
needs a stall.

Egress
------

The egress packer pairs bytes into 16-bit words and holds them in a skid buffer
in the clk domain. Its output registers run on clk_div2, the core clock through
a clock gate enabled every second cycle, whose rising edges match those of the
forwarded egr_clk. egr_clk comes from a divide-by-two register on clk through
the same pad type as the data, so pad delays largely cancel for the data.

egr_ready comes back 12.6 ns after egr_clk leaves its pad, so it reaches the
chip late in the egress cycle. It is captured on the following clk_div2 edge
by a plain single-cycle path, with the egr_clk divider clocked early from near
the clock root to gain setup margin. The valid decision uses the captured
value, so at most two words leave after the mapper drops ready, against its
bound of four. We rejected a capture by a core-clock register half an egress
cycle later, because that register samples while the mapper may already be
changing ready for the next edge.

Packer and output stage
~~~~~~~~~~~~~~~~~~~~~~~

The packer pairs the transposer's bytes, the first of a pair in bits 15:8.
A row has 8n bytes, so pairs never cross a row and both bytes carry the same
tag. The parity, odd over the 16 data and 6 tag bits, is formed as the word
enters the skid buffer, a first-in first-out buffer of ``SKID_WORDS`` = 5
entries of 23 bits in the clk domain.

The output registers (``egr_data``, ``egr_tag``, ``egr_par``, ``egr_valid``)
and the capture register ``egr_ready_seen`` run on clk_div2. The send decision
is made in the clk domain in the cycle with div2_phase low: send when the skid
buffer holds a word, ``egr_ready_seen`` is high and neither core_hold nor
egress_reset is set. At that cycle's closing edge the output registers load the
word and the skid buffer drops it. Without a send the data, tag and parity
hold, so the parity stays right while egr_valid is low. At edge k the capture
register takes egr_ready, and at edge k+1 egr_valid follows it, so a word
leaves at edge e only if egr_ready was high at edge e-2.

- The mapper drops egr_ready after edge E. The words taken at E+1 and E+2
  still leave, and none after, so two words follow the drop.
- The mapper raises egr_ready after edge E. The capture register sees it at
  E+1, and the first word is driven at E+2, the second edge, and taken at E+3.

A word's credit loop is eight clk cycles: a send, the credit back a cycle
later, two byte reads, three cycles of SRAM latency, the output register, the
pairing, and the next send cycle. Four words of skid buffer therefore carry one
byte a cycle exactly. Five give one cycle of margin for a change of latency
anywhere in the loop. In the egress packer testbench (tests/unit/egress_packer_tb.v),
2,000 words leave in 2,000 egress cycles with ready high at 5 and at 4 words,
and 1,500 at 3.

rst_n resets the clk_div2 registers as well as the clk ones: egr_valid 0,
egr_data 0, egr_tag 0 and egr_par 1. egress_reset empties the skid buffer and
the pairing register, returns every credit to the transposer and frees every
row buffer. egr_valid falls at the next clk_div2 edge after core_hold or
egress_reset rises.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Logic
   * - clk
     - pad clk
     - 9.708
     - demapper, stager, banks, tracker, read engine, transposer, register file, memory BIST
   * - clk_div2
     - clk through a clock gate
     - 19.416
     - egress output registers
   * - egr_clk
     - pad egr_clk, from a divider on clk
     - 19.416
     - none inside the chip
   * - ing_clk
     - pad ing_clk
     - 12.86
     - ingress capture, ingress FIFO write side
   * - ring_clk
     - pad ring_clk
     - 40
     - register ring shifter
   * - tck
     - pad tck
     - 50
     - TAP, boundary register, BIST register

clk, ing_clk, ring_clk and tck are mutually asynchronous. Each crossing sits
behind a wrapper.

- ing_clk to clk: an asynchronous FIFO of 16 entries with Gray-coded pointers
  and two-flop synchronizers. The worst burst at full load leaves it far from
  full, because the bus never delivers more than one byte per ing_clk cycle.
- ring_clk to clk and back: a request and acknowledge handshake, with the
  frame's address and data held stable while the request is up. Every clk
  register that takes the address or data loads only in an access state that
  the synchronized request started. The ring_clk half of the handshake is
  reset with the clk domain through a reset synchronizer of its own, so a
  reset of the clk domain alone, as on leaving MBIST, clears both halves.
- tck to clk: the MBIST hold and start through synchronizers; the BIST status
  is read into tck through synchronizers. done is set one clk cycle after the
  last compare has set fail and the index, so the status is static whenever
  done is seen.
- rst_n reaches each domain through a reset synchronizer, asserted at once and
  released on that domain's clock. The ring input line alone is cleared by
  the rst_n pad directly, so a start bit at the first ring_clk edge after
  rst_n rises can fall within the line's recovery time and be lost. In test
  mode the synchronizers are bypassed.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ingress_capture
     - ing_clk
     - registers the bus, checks parity, counts rows, columns and frames from
       ing_v1, finds each byte's member and slot, marks justifications
   * - ingress_fifo
     - ing_clk, clk
     - carries VC bytes and justification marks into the core
   * - slot_demapper
     - clk
     - context access, delay and position of each byte, K4 and alignment,
       pending folds, delay scan, member register access
   * - write_stager
     - clk
     - byte-masked writes of each member's partial word into the staging
       SRAMs, then a 64-bit bank write at the group's address
   * - buffer_banks
     - clk
     - eight banks, read-first arbitration, write completions
   * - group_tracker
     - clk
     - group registers, readiness, the one-cycle choice and advance
   * - read_engine
     - clk
     - reads a granted row's n words in consecutive cycles
   * - transposer
     - clk
     - four row buffers, read back byte by byte in sequence order
   * - egress_packer
     - clk, clk_div2
     - 16-bit words with tag and parity, skid buffer, valid and ready
   * - register_ring, register_file
     - ring_clk, clk
     - ring frames; registers and the routing of accesses to units
   * - memory_bist
     - clk
     - March C- on each SRAM in turn through its BIST port
   * - tap_controller, boundary_register
     - tck
     - IEEE 1149.1 TAP and 72 boundary cells

Wrappers: one per SRAM type (sram_1p_512x64, sram_2p_512x32, sram_1p_1024x64,
sram_2p_256x32), each with registered inputs and outputs and the BIST port
passed through; clock_gate (sg13g2_slgcp_1); synchronizer; reset_synchronizer.
The SRAM wrappers are placed in ddc_core, so each unit sees a plain memory port
and memory_bist reaches every macro directly.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - u_context_ram
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - one entry per member
   * - u_staging_lo_ram, u_staging_hi_ram
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - partial word per member, byte-masked writes on port A, reads on port B
   * - u_bank0_ram to u_bank7_ram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - delay buffer, 8,192 x 64
   * - u_transposer_lo_ram, u_transposer_hi_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - four row buffers

A_DLY and B_DLY are tied to 1. The macros cover 2.755 mm2. SRAM input hold at
the slow corner is about 1 ns, so every SRAM input gets a hold delay beside its
wrapper register, and rows at the pin edges are kept free for those cells.

BIST tests one SRAM at a time, because all 13 at once would draw about 119 mW at
103 MHz, ten times the full-load workload that the grid is sized for.

Sizing
------

GROUPS (range 32 to 64) is a parameter of ddc_core and
group_tracker, and sets the group count. It is fixed after the first synthesis
to come nearest 31,000 cells. The delay scan's times grow with it (Delay
scan).

The first synthesis gave 56,696 logic cells at GROUPS = 48, so GROUPS is 32,
the nearest to 31,000 in its range. The demapper's per-member flags and the
tracker's per-group registers keep the count well above the estimate: 51,925
logic cells and 10,044 registers at RTL freeze (run pass3), under the ceiling
of 1.5 times the planned cells.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 3337346, after the group tracker's restart fixes
(design review L1). Since then it has changed only where a report, a review
finding or a failing test named the cause, and each change reran the bench,
coverage, mutants and the scan, reset and EXTEST simulations:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Unit
     - Change
     - Cause
   * - memory_bist
     - Each SRAM's read data is compared on its own and the 13 results are
       registered; fail and fail_index follow a cycle later, and done a cycle
       after them. bist_read is the first stage of the check pipeline.
     - Setup miss of 1.381 ns into fail_index (run pass3); design review L2;
       8 B-port BIST enables unmatched by the rtl proof (merged register)
   * - SRAM wrappers
     - BIST_MEN is gated by the wrapper's own bist_en.
     - The SRAM Liberty charges BIST-port power whenever BIST_MEN is high, so
       the BIST-window power counted all 13 SRAMs as active (design review R10)
   * - register_ring, ddc_core, truckee_ddc
     - The ring_clk half of the ring handshake has its own reset synchronizer
       on the MBIST-exit reset.
     - Design review L3
   * - group_tracker, register_file
     - The configuration and walk registers load only when the synchronized
       strobe says the ring data is held.
     - Design review L4
   * - slot_demapper, slot_demapper_pending
     - fold_valid and v5_valid come from registers computed a cycle ahead;
       eng_addr2 becomes the 6-bit eng_group and eng_wmask the 10-bit
       eng_mask_fields.
     - Setup miss of 0.290 ns into eng_wdata (run pass3); constant and
       duplicate registers that the rtl proof could not match

The outline follows from the placed standard-cell
area of run pass3, 1,125,002 um2 after scan replacement, and the SRAMs'
2,755,505 um2 at 53% utilization:

``CORE_SIDE = sqrt((1,125,002 + 2,755,505) / 0.53) = 2,705.9 um``

rounded up to 2,710 um, so the core is 2,710 um square and the die, with
360 um of supply ring, pads, bond pads and seal ring on each side, is 3,430 um
square. The placed design fills 52.91% of that core.

Unit interfaces
---------------

Widths used throughout: member 9 bits, group 6, sequence number 6, word
position 11, word address 13. Every unit of the clk domain takes ``clk`` and an
active-low ``rst_n`` that is already synchronous to clk. A pulse lasts one
cycle.

ddc_core takes five active-low resets from the top. In test mode every
synchronizer passes the rst_n pad straight through.

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - rst_n
     - the chip reset synchronized into clk, also asserted for 16 clk cycles
       on leaving MBIST
   * - ing_rst_n
     - that reset synchronized into ing_clk
   * - ring_handshake_rst_n
     - that reset synchronized into ring_clk, for the ring_clk half of the
       register handshake
   * - ring_rst_n
     - the rst_n pad synchronized into ring_clk, for the rest of the ring
       domain
   * - ring_line_rst_n
     - the rst_n pad itself, for the ring input line

SRAM ports
~~~~~~~~~~

Each wrapper port has ``men, wen, addr, din, bm`` in and ``dout`` out, plus
``bist_en, bist_men, bist_wen, bist_addr, bist_din, bist_bm`` from memory_bist.
A request presented in cycle c is registered at the end of c, reaches the macro
at the end of c+1 (a write is done then), and the read data is registered and
valid throughout cycle c+3. ``bm`` is a bit mask: a bit written only where
``bm`` is 1. The two-port wrappers have port A for writes and port B for reads,
so each of their ports has a single enable (``a_men`` writes, ``b_men`` reads),
and memory_bist also writes through port A and reads through port B
(``a_bist_men``, ``b_bist_men``). The bank and transposer wrappers always write
whole words and have no ``bm``. BIST and functional ports are selected inside
the macro by ``bist_en``.

Ingress FIFO entry
~~~~~~~~~~~~~~~~~~

The FIFO carries one entry per VC byte and per positive-justification mark, 37
bits, popped by the demapper with ``fifo_pop`` while ``fifo_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 36
     - FIFO overflow since the last entry (entries were dropped)
   * - 35
     - bus alignment error since the last entry (ing_v1 out of place)
   * - 34
     - parity error on this byte
   * - 33:32
     - kind: 00 VC byte, 01 V5 byte, 10 VC byte in V3 (negative justification), 11 positive justification mark (no data)
   * - 31:23
     - member
   * - 22:16
     - multiframe number modulo 96, counted from the first ing_v1
   * - 15:8
     - VC slot s (for the V3 byte, the slot after V3)
   * - 7:0
     - data

The round counter is ``R = multiframe * VCB + s`` with VCB = 140 (VC-12) or
104 (VT1.5).

Demapper and stager
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - pay_valid, pay_member, pay_group, pay_sequence, pay_position, pay_lane, pay_data
     - slot_demapper to write_stager
     - one payload byte of a writing member; lane 0 to 7 within the word
   * - lookup_group; lookup_base, lookup_count, lookup_bound, lookup_running, lookup_generation
     - write_stager to group_tracker and back, combinational
     - the group's base, member count, bound member, running flag and generation
   * - bank_wr_valid, bank_wr_addr, bank_wr_data, bank_wr_bound, bank_wr_generation, bank_wr_group, bank_wr_position; bank_wr_ready
     - write_stager to buffer_banks
     - a word write; ``bank_wr_ready`` low holds it; the last four mark a bound member's write
   * - wr_done, wr_done_group, wr_done_position, wr_done_generation
     - buffer_banks to group_tracker
     - a bound member's word is in its bank, with the generation of its lookup
   * - scan_commit, scan_group, scan_running, scan_bound, scan_restart, scan_read_pointer
     - slot_demapper to group_tracker
     - the delay scan's result for one group; restart sets the read pointer and forgets the written position
   * - group_hold, round_tick
     - slot_demapper to group_tracker
     - the groups waiting for a bound search, one bit a group, and a pulse at every bus round boundary

Read side
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - bank_rd_valid, bank_rd_addr
     - read_engine to buffer_banks
     - a word read; never held back
   * - bank_rd_data_valid, bank_rd_data
     - buffer_banks to read_engine
     - the word, three cycles after the request
   * - row_free[3:0], row_grant, row_buffer, row_group, row_count
     - transposer and group_tracker
     - free row buffers; a row given to one group
   * - row_base, row_pointer; row_last
     - group_tracker to read_engine and back
     - the granted row's base and read pointer, valid with ``row_grant``; the
       read of the row's last member
   * - word_valid, word_buffer, word_sequence, word_last, word_data
     - read_engine to transposer
     - a member word from the banks, registered, with its row buffer, sequence
       number and last-member flag
   * - tram_wr_men, tram_wr_addr, tram_wr_din; tram_rd_lo_men, tram_rd_hi_men, tram_rd_addr, tram_rd_dout
     - transposer to the transposer SRAM wrappers
     - port A of both SRAMs (din 31:0 to transposer_lo, 63:32 to
       transposer_hi, wen and bm tied high); port B with an enable for each
       SRAM and dout 63:32 from transposer_hi
   * - egress_byte_valid, egress_byte, egress_byte_group; egress_credit
     - transposer to egress_packer and back
     - one byte with its group tag; a word sent, which returns two byte credits
   * - div2_phase
     - top to egress_packer
     - low in the clk cycle that ends on a clk_div2 rising edge

Control
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - mreg_req, mreg_write, mreg_member, mreg_status_sel, mreg_wdata; mreg_ack, mreg_result, mreg_rdata
     - register_file to slot_demapper
     - a member register access; result 01 done or 10 busy; the register file checks refusals before it writes
   * - grp_write, grp_index, grp_wdata; grp_read_index, grp_rdata
     - register_file to group_tracker
     - group configuration and status; grp_rdata (64 bits, registered) holds
       GROUP_STATUS in 63:32 and GROUP_CONFIG in 31:0
   * - mode, ingress_reset, egress_reset, core_hold
     - register_file and TAP to the units
     - static controls, each already in the unit's clock domain
   * - event_parity, event_overflow, event_alignment, event_lom, event_sqm, event_oor
     - slot_demapper to register_file
     - status pulses for IRQ_STATUS and PARITY_COUNT
