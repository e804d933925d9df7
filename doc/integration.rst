truckee-ddc integration
=======================

truckee-ddc is a 72-pad die of 3,430 um square on IHP SG13G2. It sits on the
line card between the SDH framer, which drives its ingress bus and forwards
ing_clk, and the GFP mapper, which takes its egress words on the forwarded
egr_clk. All three devices share one serial register ring. Every signal pad is
a kit I/O cell, ``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadTriOut16mA``
for outputs, at a pad pitch of 90 um with a 70 um bond pad outside each cell.
The pads, their pin numbers, coordinates and boundary cells are listed in the
truckee-ddc pinout, and the boundary-scan description is
``doc/truckee_ddc.bsd``. What each pin does is given in truckee-ddc interface,
Pins.

Pin numbers count counterclockwise from the north end of the west side, as seen
from above. No package has been chosen, so the BSDL pin map uses these pad
numbers.

Supplies
--------

The core and the pad ring have separate supplies. A signal pad takes its core
side from VDD and its driver and receiver from IOVDD, so signal levels at the
pins follow IOVDD.

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Range timed
     - Pads
     - Pins
   * - VDD
     - 1.2 V
     - 1.08 V to 1.32 V
     - 6
     - 17, 18, 35, 37, 70, 72
   * - VSS
     - 0 V
     -
     - 6
     - 16, 19, 36, 38, 69, 71
   * - IOVDD
     - 3.3 V
     - 3.0 V to 3.6 V
     - 4
     - 15, 30, 39, 68
   * - IOVSS
     - 0 V
     -
     - 4
     - 14, 25, 40, 67

The ranges are those of the kit's slow and fast I/O libraries that sign-off
uses. Every side has at least one VDD and VSS pair and one IOVDD and IOVSS
pair. The south and north sides carry a second core pair. The core ring on
TopMetal2 joins all VDD pads and all VSS pads inside the chip, and the abutted
pad cells join the I/O supplies around the ring. The drop and electromigration
analyses feed the core through all six VDD and six VSS pads, so every supply
pad must be bonded.

Board load and pad drive
------------------------

Every output, tdo included, is a 16 mA three-state pad. Outputs are timed into
9.7 pF of board at each pin. With the pad's own pin, 0.2505 pF in the slow
I/O library, that is 9.95 pF, inside the 10 pF at which the kit's timing
tables for this cell end. Release 1.0 was timed into 9.75 pF of board, which
with the pad's pin came to 10,000.5 fF, just past the tables. A heavier board
load than 9.7 pF is outside the tables and has not been timed. The library's max_capacitance
attribute for the cell (2.2 pF) is below this load, so that figure is not a
limit of the board design.

Inputs are timed with 1.0 ns edges on clk, ing_clk, ring_clk and tck and
1.5 ns edges on every other input. The input pad has no pull-up or pull-down,
so no input may float.

.. list-table::
   :header-rows: 1

   * - Pins
     - Board connection
   * - test_mode, scan_en
     - tied low, or held low by the tester outside scan test
   * - tms, tdi
     - pull-up
   * - trst_n
     - pull-down (see Resets)
   * - tck
     - pull-down
   * - egr_ready, ring_din
     - driven by the mapper and the previous ring device

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Data timed against it
   * - clk
     - 103 MHz (9.708 ns)
     - board oscillator
     - none at the pins
   * - ing_clk
     - 77.76 MHz (12.86 ns)
     - framer, with the ingress bus
     - ing_data, ing_dp, ing_spe, ing_v1 and ing_v5 change within 5.8 ns of
       the rising edge.
   * - egr_clk (output)
     - 51.5 MHz (19.416 ns)
     - clk divided by two, 50% duty
     - egr_data, egr_tag, egr_par and egr_valid change after the rising edge
       and settle within 6.8 ns. egr_ready from the mapper arrives within
       12.6 ns of the rising edge.
   * - ring_clk
     - 25 MHz (40 ns)
     - ring master
     - ring_din changes within 16 ns of the rising edge, and ring_dout
       settles within 24 ns of it.
   * - tck
     - up to 20 MHz (50 ns)
     - tester
     - tms and tdi change within 20 ns of the rising edge. tdo changes on
       the falling edge and settles 10 ns before the next rising edge.

clk, ing_clk, ring_clk and tck are mutually asynchronous, and the chip needs
no phase relation between them. egr_clk is made from clk inside the chip and
leaves through the same pad type as the egress data, so the mapper must
capture the data with egr_clk and never with its own clock. Every budget above
counts at the pins. Hold is taken from zero, so inputs may change at the clock
edge and outputs change no earlier than it. irq is a level from the clk domain
and has no clock at the pins, so the host must sample it through its own
synchronizer.

Resets
------

rst_n resets the clk, ing_clk and ring_clk domains and must be low for at
least 100 ns. It is asserted at once and released in each domain on that
domain's clock, so clk, ing_clk and ring_clk should run before rst_n rises. A
domain whose clock starts later leaves reset when that clock arrives. While
rst_n is low the outputs hold their reset values (truckee-ddc interface,
Resets) and egr_clk stops low. After rst_n rises the context memory is cleared
within 6 us. The first ring frame may start from the second rising edge of
ring_clk after rst_n rises, and member registers answer busy until the clear
ends.

trst_n resets the TAP and the boundary register's update stage and must be low
for at least 50 ns. It acts on the TAP alone, so the two resets can be applied
in any order. The TAP has no power-on reset, and at power-up it could come up
in EXTEST and drive the outputs from the boundary register. trst_n must
therefore be low at power-up and in operation, held by a pull-down on the
board, and a tester takes it high only while it uses the TAP.

Leaving the MBIST instruction resets the clk and ing_clk domains again, for
16 clk cycles, and the configuration must then be written again.

Register ring
-------------

The framer, this chip and the mapper sit on one ring clocked by ring_clk, with
ring_din from the previous device and ring_dout to the next. A frame is
executed by the device at which its hop count reaches zero, so the ring master
sets the hop count from the number of devices between itself and this chip.
The frame, the registers and the rules for busy and refused answers are in
truckee-ddc interface, Register ring.

We bring the chip up in this order:

- Read ID (0x0000) and check 0x0DDC0100, which confirms the hop count.
- Write CONTROL with the mode while every group and every member is disabled.
- Write GROUP_CONFIG for each group, then MEMBER_CONFIG for each member, and
  repeat any access answered busy.
- Write IRQ_MASK, and read IRQ_STATUS and the status registers when irq rises.

Each frame leaves the chip within 32 ring_clk cycles of its last bit, and the
master must leave at least 32 idle cycles between frames.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Instruction
     - Use
   * - functional
     - 0
     - 0
     - IDCODE or BYPASS
     - operation on the card
   * - boundary scan
     - 0
     - 0
     - SAMPLE/PRELOAD, EXTEST
     - board interconnect test
   * - memory BIST
     - 0
     - 0
     - MBIST
     - SRAM test on the card or on the tester
   * - scan shift and capture
     - 1
     - 1, 0
     - any
     - production test only

In scan test the ten chains enter on ing_data[7:0], ing_dp and ing_spe and
leave on egr_data[9:0], so the framer and mapper must not drive those nets
then. The BSDL states the compliance pattern (test_mode and scan_en both low),
because test_mode switches egr_data[9:0] to the scan outputs.

The instruction register is 4 bits long.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register
   * - 0000
     - EXTEST
     - boundary register, 72 cells
   * - 0001
     - IDCODE, selected by Test-Logic-Reset
     - 0x1DDC0001
   * - 0010
     - SAMPLE/PRELOAD
     - boundary register
   * - 1000
     - MBIST
     - BIST register, 8 bits
   * - all others
     - BYPASS
     - 1 bit

Boundary scan
~~~~~~~~~~~~~

The boundary register has an observe-only cell on each of the 18 functional
inputs, and a data cell and an enable cell on each of the 27 functional
outputs. The TAP pins, scan_en and test_mode have no cell. An EXTEST run goes
as follows:

- Hold test_mode and scan_en low and reset the TAP (trst_n low, or five TCK
  cycles with TMS high).
- Load SAMPLE/PRELOAD and shift in the 72 cells, cell 0 first, with the output
  values and enables the test starts from.
- Load EXTEST. The pads now follow the update stage, and each Capture-DR takes
  the 18 input pins.
- End in Test-Logic-Reset, which gives the pads back to the core.

trst_n clears the update stage, so EXTEST loaded without a preload leaves
every output at high impedance. The input cells do not drive the core, and
the core runs on during EXTEST, seeing the pins as the board drives them.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on the 13 SRAMs one at a time and takes about 1.0 ms
with clk at 103 MHz. clk must run throughout. The register layout is in
truckee-ddc interface, Test access port.

- Load MBIST. While it is the current instruction the core is held, so
  ingress bytes are not read, egr_valid stays low and member register accesses
  answer busy.
- Shift in 0x01 and pass Update-DR. The run starts on the rising edge of the
  start bit.
- After 1.0 ms, pass Capture-DR and shift out the 8 bits while shifting in
  0x01 again, which keeps the start bit high and starts no new run. Repeat
  until done is set.
- Read fail and, when it is set, the index of the first failing memory.
- Load another instruction. This resets the clk and ing_clk domains, and the
  registers must be written again.

A second run needs the start bit written low and then high.

.. list-table::
   :header-rows: 1

   * - Index
     - Memory
   * - 0
     - context
   * - 1, 2
     - staging_lo, staging_hi
   * - 3 to 10
     - bank0 to bank7
   * - 11, 12
     - transposer_lo, transposer_hi

Hand-off files
--------------

The pinout and the BSDL are generated and committed. ``make pinout`` reads the
routed database (run pass14) and the RTL, and ``make bsdl`` reads
the RTL's boundary-register order, the TAP's instruction codes and IDCODE, and
the pinout. ``make bsdl-check`` regenerates the BSDL and compares it with the
committed one, has UrJTAG parse it (Debian package urjtag), and compares its
boundary register cell by cell with the list that the EXTEST simulation writes
(``boundary_cells.tsv`` in the simulation's work folder). A missing list, tool
or cell fails the check. ``make bsdl-check-test`` shows the check failing on
two swapped cells, a wrong control cell, a syntax error and missing files.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make pinout`` on run pass14
     - 72 pads, 52 signal and 20 supply
   * - ``make bsdl``
     - 72 boundary cells, 72 pins
   * - ``make bsdl-check`` against the EXTEST simulation of run pass14's routed netlist
     - pass, 72 cells agree
   * - ``make bsdl-check-test``
     - 6 of 6 cases as expected

UrJTAG accepts the BSDL but warns once for each BYPASS code after the
first, because it keeps only one code for an instruction.

Known limits
------------

- IEEE 1149.1 expects tms, tdi and trst_n to read high when undriven, but the
  kit's input pad has no pull resistor. The board provides pull-ups on tms and
  tdi, and a pull-down on trst_n because the TAP has no power-on reset.
- The IDCODE manufacturer field is 0x000 until one is assigned, and tools that
  check it against the JEDEC list will report it.
- After the mapper drops egr_ready the chip sends at most two more words.
- How long egr_ready may stay low without loss depends on the groups' delay
  spread, and at the largest spread nearly no stall is covered (truckee-ddc
  interface, Egress).
- Scan test shares the ingress and egress pads, so it cannot run with the
  framer and mapper driving the bus.
- No power-up order between VDD and IOVDD has been analysed.

Figures of run pass14
---------------------

These figures come from run pass14, the layout of commit 5ec165f and its
``make signoff`` at commit 5e3ef98 (runs/pass14.rst). Its RTL carries every
mend of this revision. No release has been named on it; release 1.0's
figures are in runs/rel10.rst.

Sign-off
~~~~~~~~

Sign-off gives ``SIGNOFF OPEN``, so the chip is not signed off. One item
stays open, and nothing else fails: sign-off's routing check counts the 52
signal ports' terminals on the bond pads (TopMetal2) as wiring above Metal5.
Every signal wire is on Metal2 to Metal5, which ``make
check-routing-layers`` checks in its place. The output pads' board pins
read 9,950 fF at the slow corner, within the 10 pF at which the pad's tables
end.

Pad timing
~~~~~~~~~~

The table gives the worst slack at the signal pads in each mode, from ``make
pad-timing`` on the run's sign-off output. Each pad's own figures are in
runs/pass14_pad_timing.txt. Setup is given at the slow corner and hold at
the fast one, where each is smallest. Each entry is the slack, the pad and
the clock of the path; irq and rst_n are held to a maximum delay with no
clock.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Mode
     - Input setup, slow
     - Input hold, fast
     - Output setup, slow
     - Output hold, fast
   * - func
     - +0.573 ns, egr_ready (clk_div2)
     - +0.325 ns, ing_dp (ing_clk)
     - +1.508 ns, irq (maximum delay)
     - +0.052 ns, egr_data[10] (egr_clk)
   * - shift
     - +16.916 ns, ing_v1 (ing_clk)
     - +0.383 ns, tdi (tck)
     - +3.697 ns, tdo (tck)
     - +2.334 ns, egr_clk (clk)
   * - capture
     - +1.054 ns, ing_v1 (ing_clk)
     - +0.325 ns, ing_dp (ing_clk)
     - +0.129 ns, egr_tag[4] (clk)
     - +2.991 ns, egr_data[10] (clk)
   * - bist
     - +0.573 ns, egr_ready (clk_div2)
     - +0.325 ns, ing_dp (ing_clk)
     - +1.508 ns, irq (maximum delay)
     - +0.052 ns, egr_data[10] (egr_clk)
   * - bscan
     - +5.776 ns, ing_v1 (ing_clk)
     - +0.095 ns, egr_ready (tck)
     - +2.139 ns, ring_dout (tck)
     - +28.238 ns, egr_data[6] (tck)

A pad with no path of a kind in a mode is marked 'untimed' in the per-pad
list and left out of the table: scan_en and test_mode in every mode, since
case analysis holds them; egr_clk outside shift, since it is the clock that
the egress outputs are timed against; the hold of rst_n and trst_n, which are
held to a maximum delay only, and rst_n altogether in shift; the hold of irq
outside shift and bscan; and in capture the hold of egr_data[8] and
egr_data[5], the scan outputs of the ing_clk and ring_clk chains.

Power and supply currents
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check reads 155.7 mW in the full-load window of the
workload run (test=workload, mode func, 8,498,679 to 8,748,679 ns, once
every member writes and the egress sends) at the typical corner, 1.20 V and
25 C: 131.6 mW in the core and 24.1 mW in the 72 pad cells. Of the pads'
figure, 21.2 mW is the outputs switching their board loads, 6.31 mW at
egr_clk alone. SRAM power (10.1 mW) comes from the kit's typical Liberty of
the SRAMs, so it and every current below that includes it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Supply
     - Current
     - Source
   * - VDD, 1.20 V
     - 110 mA at full load; 137 mA at 1.25 times
     - the core's 131.6 mW over 1.20 V; at 1.25 times, the sum of the six
       VDD pads' currents from ``make check-supply-em``: north2 43.8,
       north1 35.0, south1 24.7, south2 22.4, east1 9.7, west1 1.4 mA
   * - IOVDD, 3.3 V
     - 7.3 mA at full load; 22 mA at most
     - at full load, the pads' 24.1 mW over 3.3 V, taken as if all of it
       came from IOVDD (an upper bound). The most is a calculation, not a
       run: the 24 egress outputs each toggling on every egr_clk cycle
       (51.5 MHz) into the 10 pF board and pad load at 3.3 V, 2.80 mW each,
       and egr_clk itself at 5.61 mW, 72.9 mW in all

The workload keeps tck, and so the boundary register, still. The memory-BIST
window draws 133.1 mW, less than the full-load window's 155.7 mW, with a
drop of 0.768% against 0.795% (``make ir-bist``, runs/pass14.rst).

Boundary scan
~~~~~~~~~~~~~

On the run's routed netlist, ``make extest-sim`` passes its 1,233 checks:
IDCODE and BYPASS read, SAMPLE/PRELOAD and EXTEST through every boundary
cell, each output pad driven high and low and each enable cell turning its
pad to high impedance, and each input pad captured. ``make bsdl-check``
passes: the committed BSDL matches a fresh one, UrJTAG parses it, and its 72
cells agree one by one with the order that the simulation found. Sign-off
times bscan mode with tck at 50 ns, inputs 20 ns and outputs 10 ns before its
edge; the worst slack is +0.095 ns hold from egr_ready into its boundary
cell at the fast corner (Pad timing above).
