truckee-ddc interface
=====================

truckee-ddc takes the low-order members of an STM-4 telecom bus from the SDH
framer, stores each member's payload by its multiframe position, and sends each
virtual-concatenation group's payload to the GFP mapper in sequence order. This
note gives everything that is seen at the pads and through the register ring,
fully enough to write a testbench from. Bit 1 of an SDH byte is its most
significant bit (ing_data[7]).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - clk
     - in
     - (103 MHz)
     - core clock
   * - rst_n
     - in
     - async
     - chip reset, active low
   * - ing_clk
     - in
     - (77.76 MHz)
     - ingress bus clock, forwarded by the framer
   * - ing_data[7:0]
     - in
     - ing_clk
     - bus byte; scan inputs 0 to 7 in test mode
   * - ing_dp
     - in
     - ing_clk
     - odd parity over ing_data; scan input 8 in test mode
   * - ing_spe
     - in
     - ing_clk
     - byte carries a low-order VC byte; scan input 9 in test mode
   * - ing_v1
     - in
     - ing_clk
     - member 0's V1 byte
   * - ing_v5
     - in
     - ing_clk
     - a member's V5 byte
   * - egr_clk
     - out
     - (51.5 MHz)
     - forwarded egress clock, clk divided by two, 50% duty
   * - egr_data[15:0]
     - out
     - egr_clk
     - two payload bytes, first byte in [15:8]; scan outputs 0 to 9 on bits 9:0 in test mode
   * - egr_tag[5:0]
     - out
     - egr_clk
     - group number of the word
   * - egr_par
     - out
     - egr_clk
     - odd parity over egr_data and egr_tag
   * - egr_valid
     - out
     - egr_clk
     - word present
   * - egr_ready
     - in
     - egr_clk
     - mapper can take words
   * - ring_clk
     - in
     - (25 MHz)
     - register ring clock
   * - ring_din
     - in
     - ring_clk
     - ring input from the previous device
   * - ring_dout
     - out
     - ring_clk
     - ring output to the next device
   * - irq
     - out
     - clk
     - interrupt, active high
   * - tck, tms, tdi, trst_n
     - in
     - tck
     - IEEE 1149.1 test access port
   * - tdo
     - out
     - tck
     - test data out, three-state
   * - scan_en
     - in
     - static
     - scan shift enable
   * - test_mode
     - in
     - static
     - scan test mode; 0 in operation

Ingress bus
-----------

Every rising edge of ing_clk carries one byte of the STM-4 frame, sent row by
row: 9 rows of 1,080 columns, 9,720 bytes every 125 us. The framer holds each
AU-4 pointer at 522, so each VC-4 starts in row 0 in the first column after the
section overhead, and the low-order VCs inside float. Rows and columns count
from 0.

The columns are decoded as follows.

- Columns 0 to 35 carry section overhead and AU pointers.
- From column 36 the four AU-4s are byte-interleaved: AU-4 number ``a = (c-36) mod 4``, VC-4 column ``v = (c-36) div 4`` (0 to 260).
- VC-4 columns 0 to 2 carry path overhead and fixed stuff. From column 3, TUG-3 number ``k = (v-3) mod 3`` and TUG-3 column ``u = (v-3) div 3``.
- TUG-3 columns 0 and 1 carry the null pointer indication and fixed stuff. From column 2, ``j = u-2`` (0 to 83), TUG-2 number ``l = j mod 7`` and TUG-2 column ``q = j div 7`` (0 to 11).
- VC-12 mode: TU-12 number ``n = q mod 3``, TU column ``w = q div 3`` (0 to 3), member ``m = 63a + 21k + 3l + n`` (0 to 251).
- VT1.5 mode: TU-11 number ``n = q mod 4``, TU column ``w = q div 4`` (0 to 2), member ``m = 84a + 28k + 4l + n`` (0 to 335).

A member's TU byte index within its 500 us TU multiframe is
``t = 9W*f + W*row + w``, with W the TU width (4 for VC-12, 3 for VT1.5) and f
the frame number 0 to 3 in the TU multiframe. The V1, V2, V3 and V4 bytes are
at ``t = 0, 9W, 18W, 27W``. The other TU byte indices are the member's VC
slots, numbered ``s = t - 1 - t div 9W`` (0 to 139 for VC-12, 0 to 103 for
VT1.5). Slot s carries the same VC slot for every member, so one pass over all
members at one slot is called a round.

.. list-table:: Ingress markers
   :header-rows: 1

   * - Pin
     - High on
   * - ing_v1
     - member 0's V1 byte (f = 0, row 0, column 72); it fixes f, row and column
   * - ing_spe
     - every byte that carries a low-order VC byte: the member's VC slots, V3 at
       a negative justification; low on V bytes, the byte after V3 at a positive
       justification, and all overhead and fixed stuff columns
   * - ing_v5
     - a member's V5 byte (ing_spe is also high)
   * - ing_dp
     - every byte, odd parity: ing_dp xor ing_data has an odd number of ones

The chip counts rows, columns and f from the last ing_v1. Bytes before the
first ing_v1 after rst_n, an ingress reset or leaving MBIST are ignored, and
that ing_v1 sets no status bit. An ing_v1 that does not fall where the count
expects it restarts the count there and sets IRQ_STATUS bit 2. Member data and
status are not valid from an ing_v1 out of place until the host writes an
ingress reset, which it does when IRQ_STATUS bit 2 is set.

Parity is checked on every member byte that ing_spe marks, for every member
whether enabled or not, and on the stuff byte after V3 at a positive
justification. An error on one of these bytes is counted in PARITY_COUNT and
sets IRQ_STATUS bit 0, and the byte is still used. Errors on other bytes, or on
bytes that the chip ignores or drops, are not counted.

Low-order VC
~~~~~~~~~~~~

A member's VC bytes, counted from its V5, are numbered ``b`` within the
low-order multiframe (0 to 139 for VC-12, 0 to 103 for VC-11). V5, J2, N2 and
K4 stand at ``b = 0, 35, 70, 105`` (VC-11: 0, 26, 52, 78). The remaining 136 (100)
bytes are payload, numbered in order. A positive justification drops the
member's VC byte from the byte after V3, which then carries stuff, and a
negative justification adds one in V3 itself. Every later byte keeps its true
position; the pointer's new value takes effect at the next V5.

K4 bit 1 over 32 consecutive multiframes (16 ms) carries the multiframe
alignment signal ``0111 1111 110`` in its first 11 multiframes; K4 bit 2
carries the multiframe indicator MFI (5 bits, most significant first) in
multiframes 0 to 4 and the sequence number SQ (6 bits) in multiframes 5 to 10.
Multiframe 0 is the first of those 11. The remaining bits are not read.

Member alignment
~~~~~~~~~~~~~~~~

An enabled member goes through three states.

.. list-table::
   :header-rows: 1

   * - State
     - Left when
   * - pointer hunt
     - a V5 is seen; the member's byte count starts there
   * - multiframe hunt
     - the last 11 K4 bit-1 values equal the alignment signal; MFI and SQ are
       taken from the last 11 K4 bit-2 values and the member is aligned. A V5
       where the count expects none restarts the count there.
   * - aligned
     - the alignment signal is wrong at its place in two consecutive 16 ms
       multiframes (loss of multiframe, back to pointer hunt), or a V5 is seen
       where the count expects none (loss of multiframe, and the count restarts
       there in multiframe hunt)

Loss of multiframe (LOM) is reported from leaving the aligned state until
alignment is found again. A member that was never aligned since it was enabled
is not in LOM. In the aligned state the received SQ and MFI are read again
every 16 ms; a received SQ that differs from the provisioned one raises
sequence mismatch (SQM) until they agree.

A member writes its payload only while it is aligned, enabled, and neither in
SQM nor out of range. The provisioned SQ, never the received one, places its
words in the buffer.

Delay buffer and groups
-----------------------

Each group g has a base word address, a member count n and an enable. It owns
``n*L`` words from its base, with L = 32 (VC-12) or 24 (VT1.5). The member with
provisioned SQ s writes its payload word number p at word address
``base + s*L + (p mod L)``. A payload word is eight payload bytes in order, the
first byte in bits 7:0. Positions count modulo the lap, 544 words for VC-12
(32 multiframes) and 1,200 words for VT1.5 (96 multiframes, three 16 ms
multiframes).

A member's delay is its lag behind the chip's own round counter, counted in VC
bytes modulo 96 multiframes. Within a group, delays are compared by their
cyclic difference, which the limited differential range keeps under half a
cycle. When a member becomes aligned its 16 ms part is exact and its 16 ms
multiframe within the 96 is chosen to come nearest the group's least-delayed
member. The MFI alone never sets it.

- The group's least-delayed member is the aligned member with the smallest
  delay. A member whose delay exceeds the least delay by more than 252 VC bytes
  (VC-12, 0.9 ms) or 187 VC bytes (VT1.5, 0.9 ms) is out of range (OOR). Its
  received MFI must also equal the least-delayed member's, or differ by one
  where the two straddle an MFI boundary; otherwise it is OOR too.
- The group's bound member is the writing member with the largest delay. Of
  members with equal delay, the one whose byte comes last in a round (bus
  order, not member number) is the bound, because its word completes last.
- Row p of the group is readable once the bound member's bank write of word p
  has completed.
- The group restarts whenever its set of writing members or its bound member
  changes: stored rows are dropped, the read pointer moves to the
  least-delayed member's next whole word, and rows are read again, from the
  row at the pointer on, once the bound member chosen at the restart has
  written them. This also restarts a group whose bound member stopped
  writing.
- A member of a running group that is not writing keeps its place in the
  group's blocks, and its bytes there are whatever its buffer slots last held.
  A group without LCAS cannot be rebuilt without that member, so the mapper's
  payload is lost until the member writes again.

With GROUPS = 32, as in this chip, least delay, bound member and OOR are
re-evaluated for every member at least once every 1 ms, so a change in a
member's alignment takes effect within 1 ms in a group that already has an
aligned member. In a group with none, one of the members that align takes
effect first and the others at the next re-evaluation, within 2 ms. Where that
first member is not the group's least-delayed member, least delay, bound
member and OOR can take one re-evaluation more to settle, within 3 ms.

A configuration whose region ``[base, base + n*L)`` passes 8,192 words, or
overlaps the region of another enabled group, is refused when the group is
enabled. A member whose provisioned SQ is not below its group's n is refused
when the member is enabled.

Egress
------

The chip sends each readable row of a group as one block of ``8n`` bytes, all
with the group's tag: payload byte 0 of the members in sequence order 0 to
n-1, then byte 1 of each, and so on to byte 7. This is the group's payload in
the order that the far end sent it. Rows of a group leave in position order.
Blocks of different groups may follow each other in any order, and a block is
never interleaved with another. Two bytes form a word, the first in
egr_data[15:8].

egr_data, egr_tag, egr_par and egr_valid change after the rising edge of
egr_clk. The mapper takes every word for which egr_valid is high at a rising
edge of egr_clk. egr_ready tells the chip whether the mapper wants more: the
chip samples it at each rising edge of egr_clk, and after the mapper drives
egr_ready low following an edge, at most two more words are sent (the mapper
accepts up to four). The chip resumes at the second edge after egr_ready
returns high. egr_par is the odd parity over egr_data and egr_tag, valid or
not.

A stall is covered only by the part of the delay buffer that a group's delay
spread leaves free. egr_ready may stay low for a time T without loss when, in
every group, T plus the spread between its least- and most-delayed writing
members is at most 0.90 ms (VC-12) or 0.91 ms (VT1.5). At the largest spread
that the chip accepts (0.9 ms) this leaves no time for a stall in VC-12 and
about 10 us in VT1.5. What is sent after a longer stall is undefined until the
group restarts, which an egress reset forces.

egr_clk stops low while rst_n is low.

Register ring
-------------

The framer, this chip and the mapper sit on one serial ring, clocked by
ring_clk. ring_din is sampled and ring_dout driven on the rising edge. The
line idles at 0. A frame is 64 bits, most significant first, starting with a 1.

.. list-table:: Ring frame
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - start, 1
   * - 62:59
     - hop count
   * - 58:57
     - operation: 01 read, 10 write, 00 and 11 no operation
   * - 56:50
     - 0
   * - 49:34
     - register address
   * - 33:2
     - data
   * - 1:0
     - status: 00 not executed, 01 done, 10 busy, 11 refused

The chip receives a whole frame, handles it, and sends it on within 32 ring_clk
cycles of its last bit. A frame whose status is not 00 is sent on unchanged. A
frame with a hop count above zero is sent on with the count one lower. A frame
with hop count zero and status 00 is executed here: a read fills the data
field, a write takes it, and the status is set. A no-operation frame executed
here is answered done. Only a read answered done changes the data field. An
address that does not exist reads 0 and is done. The next frame may start as
soon as the previous one has been received; the chip holds one frame being
sent while it receives the next.
Frames must be at least 32 idle cycles apart.

A busy status means that the access could not be made now and must be
repeated: a member register while the context memory is being cleared, while
memory BIST runs, or when the datapath left the context memory no free cycle in
time (see Where accesses meet).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x0DDC0100
   * - 0x0001
     - CONTROL
     - RW
     - 0 mode (0 VC-12, 1 VT1.5); 4 ingress reset; 5 egress reset
   * - 0x0002
     - IRQ_STATUS
     - RW1C
     - 0 parity error; 1 FIFO overflow; 2 bus alignment; 3 LOM; 4 SQM; 5 OOR; 6 refused configuration
   * - 0x0003
     - IRQ_MASK
     - RW
     - same bits; a bit of 1 lets its status bit drive irq
   * - 0x0004
     - PARITY_COUNT
     - RO, write clears
     - 15:0 parity errors (see Ingress bus), saturating
   * - 0x0100 + g
     - GROUP_CONFIG
     - RW
     - 31 enable; 22:16 member count n (1 to 64, n outside 1 to 64 is refused
       when the group is enabled); 12:0 base word address
   * - 0x0200 + g
     - GROUP_STATUS
     - RO
     - 31 running (the group has a writing member); 24:16 bound member;
       10:0 read pointer. The register reads 0 while the group is not
       running.
   * - 0x1000 + m
     - MEMBER_CONFIG
     - RW
     - 31 enable; 13:8 group (a group number of GROUPS or more is refused when
       the member is enabled); 5:0 provisioned SQ
   * - 0x2000 + m
     - MEMBER_STATUS
     - RO
     - 31 aligned; 30 LOM; 29 SQM; 28 OOR; 20:16 received MFI; 13:8 received SQ

Group numbers run from 0 to GROUPS-1 (31 in this chip) and member numbers from
0 to 251 (VC-12) or 335 (VT1.5). Bits not listed read 0 and are ignored on
write. A write to ID, GROUP_STATUS or MEMBER_STATUS is answered done and
changes nothing. IRQ_STATUS bits 3 to 5 are set when any member enters that
state.

A write to GROUP_CONFIG or MEMBER_CONFIG that is refused (a refused region,
n, SQ or group number) is answered refused, leaves the register as it was, and
sets IRQ_STATUS bit 6. A group's configuration may change only while it is
disabled, and a member's only while it is disabled; a write that changes
anything else in an enabled entry is refused.

The host must keep three further rules, which the chip does not check:

- Mode may change only while every group and every member is disabled.
- A member may be enabled only while its group is enabled.
- A group may be disabled or written only while none of its members is
  enabled.

A sequence that breaks them can make two groups write one region of the buffer
and mix their payloads.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

- Ring access to member registers against the datapath's context accesses: the
  datapath always goes first, and the ring access takes the next free cycle.
  If no free cycle comes within 24 ring_clk cycles of the frame's last bit,
  the frame is answered busy so that it still leaves within 32 cycles. The
  access may complete all the same, so repeating a busy write does no harm.
- Bank write against bank read in one cycle: the read goes first and the write
  waits; no word is lost and every read returns the last completed write.
- Transposer row hand-off: a row buffer is given to the next row only after the
  egress has taken its last byte.
- Memory BIST against traffic: described under Test access port.
- Group or member configuration written while the datapath uses it: refused,
  as above.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Ports while applied
   * - rst_n low
     - every register of the clk, ing_clk and ring_clk domains; the context
       memory is cleared afterwards, within 6 us
     - 100 ns
     - egr_valid 0, egr_data 0, egr_tag 0, egr_par 1, egr_clk 0, ring_dout 0,
       irq 0; ingress, egr_ready and ring_din ignored
   * - trst_n low
     - the TAP (Test-Logic-Reset, IDCODE selected) and the boundary register's
       update stage
     - 50 ns
     - tdo high impedance; other pins as in operation
   * - CONTROL bit 4 (ingress reset)
     - ingress capture, ingress FIFO, every member's alignment, pending K4
       bits and delay; members return to pointer hunt without LOM and keep
       their configuration
     - set by one ring write, cleared by a later one
     - ingress ignored; egress sends rows already readable
   * - CONTROL bit 5 (egress reset)
     - read pointers, transposer rows, the egress packer; every group
       restarts, the block being sent is cut short, and the next word after
       the reset starts a new block
     - set by one ring write, cleared by a later one
     - egr_valid 0; egr_ready ignored

rst_n is taken into each domain through its own reset synchronizer, asserted at
once and released on that domain's clock. The first ring frame may start from
the second rising edge of ring_clk after rst_n rises, which also holds when
ring_clk starts only after rst_n has risen. Member registers answer busy until
the context memory has been cleared, and bus bytes received meanwhile are
dropped without raising FIFO overflow. A member register write in the first
ring frame after an ingress reset ends is executed normally.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register; Capture-IR loads
0001. tdo changes on the falling edge of tck and is driven only in Shift-IR and
Shift-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0000
     - EXTEST
     - boundary register, 72 bits
   * - 0001
     - IDCODE (after reset)
     - 0x1DDC0001
   * - 0010
     - SAMPLE/PRELOAD
     - boundary register
   * - 1000
     - MBIST
     - BIST register, 8 bits
   * - 1111, all others
     - BYPASS
     - 1 bit, captures 0

The IDCODE manufacturer field is 0x000 until one is assigned.

BIST register: bit 0 start (written by Update-DR), bit 1 done, bit 2 fail, bits
6:3 index of the first failing memory, bit 7 zero. Capture-DR loads the status
into bits 7:1 and the start bit as written into bit 0. While MBIST is the
current instruction the core is held: the ingress FIFO is not read, bus bytes
that arrive meanwhile are dropped without raising FIFO overflow, egr_valid is
low and ring accesses to member registers are answered busy. Writing start runs
March C- on the 13 memories one at a time, in the order context, staging_lo,
staging_hi, bank0 to bank7, transposer_lo, transposer_hi (indices 0 to 12), and
sets done. done is set one clk cycle after the last read's result has reached
fail and the index, so a Capture-DR that reads done set also reads the final
fail bits. At 103 MHz a whole run takes about 1.0 ms (102,400 accesses). When
the instruction register leaves MBIST, the clk and ing_clk domains are reset as
by rst_n, so the configuration must be written again. A ring access that is
open at that moment is answered busy, unless its answer has already reached the
ring side, and is executed at most once. Frames for other devices are forwarded
as usual.

Boundary register
~~~~~~~~~~~~~~~~~

Cell 0 is nearest tdo. Inputs have one observe cell. Outputs have a data cell
and an enable cell (1 drives the pad); in EXTEST they drive the pads, and
otherwise the core drives the pads with the enable high.

.. list-table::
   :header-rows: 1

   * - Cells
     - Pins
   * - 0 to 17
     - inputs clk, rst_n, ing_clk, ing_data[0] to ing_data[7], ing_dp, ing_spe,
       ing_v1, ing_v5, egr_ready, ring_clk, ring_din
   * - 18 to 71
     - for each output in the order egr_data[0] to egr_data[15], egr_tag[0] to
       egr_tag[5], egr_par, egr_valid, egr_clk, ring_dout, irq: its data cell,
       then its enable cell

Scan test
---------

With test_mode high the reset synchronizers are bypassed, so rst_n drives every
register directly, the egress divider's clock gate is held open, and ten scan
chains run from the scan inputs on ing_data[7:0], ing_dp and ing_spe to the scan
outputs on egr_data[9:0]. scan_en selects shift. test_mode must be low in
operation.
