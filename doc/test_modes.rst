truckee-ddc test modes
======================

Every flop of the chip outside the TAP and the boundary register is a kit scan
flop (``sg13g2_sdfrbpq``), and the flow stitches them into ten chains after
placement: eight on clk, one on ing_clk and one on ring_clk. The flops on
clk_div2 belong to clk chains, because the divider's clock gate is held open
while test_mode is high. Each chain starts at the core side of one of the
scan input pads (ing_data[7:0], ing_dp, ing_spe) and ends at one of egr_data[9:0],
through a mux at the pad that test_mode selects. With test_mode high the reset
synchronizers are bypassed, so rst_n reaches every flop directly. The flow
writes each chain, in shift order, to ``scan_chains.json`` beside the placed
database.

The boundary register and the TAP follow IEEE 1149.1 and are described in the
interface note (truckee-ddc interface, Test access port).

Signoff does not trace scan chains, so we flush them in a simulation of our
own, next to a four-state check of the outputs after reset and an EXTEST run
on the netlist. All three use Icarus Verilog with the kit's cell, pad and SRAM
models and run from the repository root.

.. list-table::
   :header-rows: 1

   * - Target
     - Simulates
     - Fails on
   * - ``make scan-sim``
     - shift through every chain of the placed or routed netlist
     - a broken, shortened, lengthened, misordered or inverting chain, X on a
       flop or scan output, an unchained scan flop, a chain of zero length,
       a missing file
   * - ``make reset-xcheck``
     - the RTL through power-up reset, a TAP access and a second reset
     - X or Z on a control output, a wrong value in reset, tdo driven outside
       the shift states
   * - ``make extest-sim``
     - EXTEST through the TAP on the placed or routed netlist
     - an output pad that does not follow its boundary cells, an input cell
       that does not capture its pin

``scan-sim`` and ``extest-sim`` take the latest database of the flow from
``3_place.odb`` to ``6_final.odb`` and write its netlist with OpenROAD into
``build/scansim``. ``extest-rtl`` runs the EXTEST bench on the RTL.

When a flow script gives a buffer the name of the net that it drives,
OpenROAD writes both names into the netlist, which Verilog does not allow, and
Icarus refuses it. Both scripts therefore rename such instances in a copy of
the netlist and print a note. The egress-clock buffers of the clock tree had
this clash (egr_clk_early_0 to egr_clk_early_7) in the first run below.

Scan shift
----------

The netlist is simulated in shift mode with every chain shifting at once.

.. list-table::
   :header-rows: 1

   * - Pin
     - Held to
   * - test_mode, scan_en
     - 1
   * - rst_n
     - 1 (flops out of reset)
   * - trst_n
     - 0 (TAP and boundary register in reset)
   * - clk, ing_clk, ring_clk
     - 40 ns, in phase, rising 20 ns into each cycle
   * - scan inputs
     - a new bit 5 ns into each cycle
   * - every other input, tck included
     - 0

Each chain gets its own phase of one maximal-length LFSR sequence. After as
many shifts as the longest chain has flops, the bench reads every flop's Q by
its instance name on as many consecutive cycles as the LFSR's degree (16 for
this chip). In such a sequence every window of that length is unique, so each
flop's history names the
position it actually holds, and a swapped pair or a flop from another chain
cannot pass. Each scan output is read on every cycle and must give the first
bit shifted in after exactly ``length`` shifts and every later bit in order.
The script also fails when a listed flop is missing from the netlist or is not
a scan flop, when a flop or a scan port is listed twice, and when a scan flop
of the netlist is in no chain.

The kit's models have zero delays. Behind a clock tree a flop with fewer
buffers on its clock then changes before its neighbour has sampled, and bits
are lost. The script therefore compiles a scratch copy of the stdcell models,
outside the repository, in which flop and latch outputs have 0.1 ns of delay.
With ``--q-delay 0`` the hand-made netlist in ``tests/scan_sim`` loses a bit,
and the chip after the clock tree breaks seven of its ten chains. The
simulation checks the chains' connections, not their timing, which
signoff judges in the shift mode.

``make scan-sim-test`` runs the script on a hand-made three-chain netlist and
on spoiled copies, each of which must fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Spoiled input
     - Result
   * - good
     - none
     - pass
   * - no_q_delay
     - the kit's zero-delay flops behind a six-buffer clock tree
     - fail, first bit after 5 shifts, not 6
   * - broken_link
     - one scan input tied low
     - fail, output stuck at 0
   * - skipped_flop
     - one link bypasses a flop
     - fail, first bit after 5 shifts, not 6
   * - swapped_pair
     - two flops stitched in the wrong order
     - fail, flop 2 holds the bits of position 3
   * - inverted_link
     - an inverter in one link
     - fail, every bit inverted
   * - wrong_length
     - description's length one too high
     - fail
   * - empty_chain
     - a chain with no flops
     - fail
   * - swapped_list
     - two flops swapped in the description
     - fail
   * - crossed_outputs
     - two chains' scan outputs swapped in the description
     - fail
   * - missing_chains, missing_netlist
     - file absent
     - fail

Given the chip's netlist and description as arguments, the same script also
ties low one link in the middle of the longest chain and swaps two of its
neighbours in the description (``make scan-sim-spoils``). Both fail on the
placed database and after the clock tree.

Reset X check
-------------

The RTL of ``design.json`` is simulated with the kit's pad, clock-gate and
SRAM models. All four clocks run at their functional periods from time 0.
rst_n and trst_n are asserted 1 ns in, before the first clock edge, so that a
register which a reset misses is still X from power-up when the outputs are
checked. Both are held for their minimum lengths from the interface note
(truckee-ddc interface, Resets): 100 ns and 50 ns. The bench then reads IDCODE
and the instruction register's capture value through the TAP, applies trst_n
alone at 4 us and rst_n alone at 5 us (during the context clear), and ends at
9 us. Inputs stay at fixed values: ing_data 0 with ing_dp 1, every marker 0,
egr_ready 1, ring_din 0, scan_en and test_mode 0.

Outputs are checked at the edge opposite to the one on which they change.

.. list-table::
   :header-rows: 1

   * - Output
     - While rst_n is low
     - Otherwise
   * - egr_valid
     - 0
     - 0 (no group is enabled)
   * - egr_data, egr_tag
     - 0
     - 0 or 1
   * - egr_par
     - 1
     - odd parity over egr_data and egr_tag, valid or not
   * - egr_clk
     - 0
     - 0 or 1, and toggling
   * - irq
     - 0
     - 0 (no status bit is set)
   * - ring_dout
     - 0
     - 0 (idle ring)
   * - tdo
     - Z while trst_n is low
     - 0 or 1 in Shift-IR and Shift-DR, with the IDCODE and 0001, Z elsewhere

The run takes about 1 s. ``make reset-xcheck-spoils`` copies one RTL file at a
time into ``build/scansim`` with one reset assignment removed and runs the
check on it. Each must fail.

.. list-table::
   :header-rows: 1

   * - Reset removed
     - First miss
   * - egr_valid in the egress packer
     - 9.7 ns, egr_valid X in reset
   * - ring_dout in the register ring
     - 40 ns, ring_dout X
   * - irq in the register file
     - 9.7 ns, irq X in reset
   * - tdo_en in the TAP
     - 25 ns, tdo X where it must be Z
   * - the egress clock divider
     - 9.7 ns, egr_clk X in reset

EXTEST
------

The bench reads IDCODE after reset and again by instruction, checks the
Capture-IR value on every instruction shift, and checks BYPASS and an unused
code that must act as BYPASS. Two SAMPLE passes with the core held in reset
check what the input and output cells capture, and that the pads keep their
core values after the preload is updated. Twenty EXTEST passes then give each
pin a 5-bit code and its complement, so every output pad is driven both ways,
every enable cell both releases and drives its pad, and every input cell
captures both values. From those codes the run works out which cell reaches
each pad and writes the order to ``boundary_cells.tsv``, which ``make
bsdl-check`` compares with the BSDL. Test-Logic-Reset must hand the pads back
to the core. scan_en and test_mode are not in the boundary register and stay
at 0.

``make extest-sim-spoils`` crosses ing_v1 and ing_v5 at the boundary register
in a copy of the top-level RTL, and the drivers of egr_data[0] and
egr_data[1] in a copy of the netlist, among five spoils that must each fail.

Memory BIST
-----------

``make mbist-sim`` writes the routed netlist and runs two simulations side by
side. Each selects MBIST through the TAP, writes start and polls done every
10 us, then reads done, fail and fail_index. The clean run must end with done
1 and fail 0. The fault run holds one bit of bank6's read data (macro index 9)
and must end with fail 1 and fail_index 9. The kit's SRAM models are forced
at their read-data register each time it changes, since Icarus cannot force
one bit of a vector. ``make mbist-rtl`` runs the same bench on the RTL with a
fault in each of the 13 memories in turn, and ``make mbist-sim-spoils`` runs
four spoiled variants that must fail. None of these runs uses SDF, because
Icarus reports no timing-check violations and the kit's SRAM models carry no
timing; timing is left to sign-off.

Results
-------

Two flow runs were checked. The first gave the name clash above, and the
second has the renamed egress-clock buffers and a new stitch.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
     - Time
     - Peak memory
   * - scan-sim
     - first run, 3_place.odb (69,814 cells, 9,784 scan flops)
     - pass, 10 chains of 191 to 1,105 flops
     - 67 s
     - 0.74 GB
   * - scan-sim
     - first run, 4_cts.odb and 5_route.odb
     - pass
     - 74 s, 89 s
     - 0.76 GB
   * - scan-sim
     - first run, 6_final.odb (74,973 cells without fill and decap)
     - pass
     - 72 s (5 s compile, 56 s for 1,185 shifts)
     - 0.75 GB compile, 0.29 GB run
   * - scan-sim
     - first run, the flow's 6_final.v (74,357 cells)
     - pass
     - 75 s
     - 0.76 GB
   * - scan-sim
     - second run, 4_cts.odb and 5_route.odb
     - pass
     - 49 s, 76 s
     - 0.77 GB
   * - scan-sim, ``--q-delay 0``
     - first run, 4_cts.odb
     - 7 of 10 chains broken, as expected
     - 80 s
     - 0.75 GB
   * - scan-sim-spoils
     - hand-made and spoiled, with chip spoils on the first run's 4_cts.odb,
       5_route.odb and 6_final.odb
     - 14 of 14 as expected each time
     - 2.5 to 3 minutes
     -
   * - reset-xcheck
     - RTL
     - pass, 1,331 checks
     - 1 s
     -
   * - reset-xcheck-spoils
     - RTL with one reset removed
     - 5 of 5 fail
     - 5 s
     -
   * - extest-sim
     - first run from 3_place.odb to 6_final.odb, second run 4_cts.odb and
       5_route.odb
     - pass, 163 checks each
     - 12 to 22 s
     - 0.76 GB
   * - extest-sim-spoils
     - RTL, and the first run's netlists with crossed pads
     - 2 of 2 fail each time
     - 17 to 42 s
     -

Not yet run or not covered:

- The second run had not reached 6_final.odb.
- Capture mode and memory BIST are not simulated here, and shift timing is
  left to signoff.
- The reset check runs on the RTL only, and with no traffic, so it does not
  show that a reset in mid-traffic leaves no X behind. It sees a missing reset
  only where the register reaches a checked output within 9 us.
