Ashore-USBL integration notes
=============================

The ``usbl`` macro is placed four times in a row on the processing ASIC, with
no channel between the instances. The sample bus and the packet chain enter
each instance on its west edge and leave on its east edge, so the chip drives
only the west edge of the first instance and takes the chain from the east
edge of the last. Ports, registers, packets and reset behaviour are
specified in "Ashore-USBL interface".

The die is 1,291.20 um wide and 1,803.06 um tall, and the core inside it is
1,271.04 x 1,780.38 um. The outline has been fixed since RTL freeze, and the
floorplan check fails a run whose outline differs from it.

Abutment
--------

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Pins, in order
     - Count
     - Placement
   * - west
     - from the bottom: ``smp_in_valid``, ``smp_in_data`` bits 0 to 159,
       ``chain_in_data`` bits 0 to 31, ``chain_in_valid``, ``chain_in_last``
     - 195
     - Metal3, 0.72 x 0.2 um, one every 0.84 um (every second track), centers
       from 393.96 to 556.92 um above the bottom edge of the die
   * - east
     - the matching outputs (``smp_out_*``, ``chain_out_*``) in the same order
     - 195
     - same as west
   * - south
     - from the west: ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``inst_id``, ``bist_en``, ``bist_sel``, ``bist_addr``,
       ``bist_write``, ``bist_read``, ``bist_wdata``, ``bist_rdata``
     - 100
     - Metal2, 0.2 x 0.72 um, ``clk`` at 14.88 um from the west edge, the
       others every 2.88 um from 29.28 to 311.52 um

Each east pin sits at the same offset, on the same layer and with the same
shape as the west pin of the same signal. When two instances abut, the east
pins of one land on the west pins of the next and connect without routing.
The pin order file lists the offsets. The edge band lies between the south
history SRAM and the lower SRAMs of the two columns, where no macro blocks
Metal1 to Metal4 across the die.

``inst_id`` is a static strap. We expect 0 to 3 from west to east, but any
order works as long as the four values differ, because addressed packets and
the source field of reports use it. It is registered inside the macro and
must be stable before reset ends.

Clock
-----

``clk`` is on the south edge at the southwest corner, under the chip's clock
spine. The block's trunk starts at that pin and runs to the die center, where
its tree starts. The insertion delay (at most 2.7 ns at the slow corner) is
part of the Liberty models.

The chip must keep the skew between the clock pins of neighbouring instances
within 0.2 ns. The minimum delays on our west inputs and east outputs assume
this allowance, and hold across the abutment is only guaranteed within it.
The port budgets are given in "Ashore-USBL specification", Port timing. The
chip's drivers of the first instance's west pins, and its loads on the
last instance's east pins, must meet the same budgets as a neighbour.

Boundary
--------

The abutted nets join the east output wire of one instance to the west input
wire of the next at the shared pin, with no routing between them. The chip's
antenna check must judge these joined nets, so every signal pin of the LEF
carries the figures of the block's side:

- inputs: ``ANTENNAGATEAREA``, the gate area of the cell pins on the port net
- outputs: ``ANTENNADIFFAREA``, the diffusion area of the driver
- inputs whose net holds an antenna diode of the block: ``ANTENNADIFFAREA``
  of the diode
- every pin: ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` per
  layer, the block's own wiring of the port net

Inside the block every abutted net reaches exactly one cell. In run G, the
clean ``make signoff`` whose layout release 1.1 carries, each west input
drives one port buffer (``sg13g2_buf_1``) at most 102 um from its pin
(center to pin, Manhattan), the input nets carry no antenna diode of the
block, and each east output is driven by one ``sg13g2_buf_1`` at most 92 um
from its pin. Behind each west port buffer two delay cells and the input
register sit in the same group, so the path from pin to register is at most
110 um (87 um on average), and in front of each east port buffer one delay
cell and the output register; every net between pin and register has a
slew under 0.21 ns at the slow corner (``make west-edge``). A joined net
therefore has one driver and one gate. The pins are on Metal3, so the
driver's diffusion reaches the far half of the net once Metal3 is etched.
The wiring of each half below the pin layer is covered by the block's own
antenna check.

The seam between two instances was checked with the kit's KLayout decks
(main and extra rules, density rules left out): two instances abutted at the
macro width, clipped to a band of 60 um by the full height around the seam.
Markers within 0.5 um of the clip's cut lines and markers inside an SRAM
outline (the kit's SRAM has Metal1 pin shapes off the 5 nm grid) are not
counted. A run with a 0.1 um gap between the instances fails with one M3.b
marker per pin pair.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS).
TopMetal2 belongs to the chip, whose straps cross the array and connect to
our TopMetal1 straps where they cross.

Static IR drop is limited to 3% per rail for block and chip together. The
block's grid is designed for 2%, which leaves 1% for the chip's grid. We
analyze the block with TopMetal2 straps every 100 um, feeding our TopMetal1
straps at the crossings. The chip grid should be at least that dense, or the
block's figure does not hold.

What the chip must add
----------------------

The block leaves the following to the chip, and none of it was analyzed in
the block:

- metal and active fill on every layer. The block has none, and the kit's
  density deck on release 1.3's GDS reads 33.3% on Activ, 30.3% on Metal1,
  15.1% to 17.4% on Metal2 to Metal5 and 5.7% on TopMetal1, under the global
  minimums (35%, and 25% on the top metals), with Metal2 to Metal5 also under
  the local 25% in every 800 um window. No maximum is exceeded
- decoupling capacitance beyond the block's own: the rows hold the kit's
  decap cells up to three times the capacitance that the block's standard
  cells switch per cycle ("Ashore-USBL specification", Layout features), and
  the chip's share for its own supply network is not analyzed here
- dynamic IR drop and electromigration
- the TopMetal2 straps; the static IR figure assumes straps every 100 um that
  feed our TopMetal1 straps at each crossing

Spare cells
-----------

The block carries spare gates and flops for a metal-only change after the
chip's base layers are fixed ("Ashore-USBL specification", Layout features):
50 groups on a grid of about 200 um, each with two inverters, two NAND2,
two NOR2, a 2:1 mux, an AOI21, an sg13g2_buf_8, a reset flop
(sg13g2_dfrbpq_1) and four tie cells. ``views/usbl_spares.csv`` lists every
spare and tie cell with its group, cell, lower-left corner and orientation
in the macro's coordinates.

A metal-only change uses them as follows:

1. Pick the spares of the group nearest the logic to change. The groups are
   about 200 um apart, so a new gate is at most about 140 um from some group.
2. In the routed database, disconnect the spare's inputs from its group's
   tie net and connect them to the nets of the change; connect its output to
   the new loads. The tie cells and the other spares stay as they are.
3. A spare flop is already a sink of the clock tree, so it needs no clock
   change: its CLK pin stays on its leaf net. Reconnect its D, and its
   RESET_B from the tie-high net to the internal reset (``rst_int_n`` of
   ``u_reset``, which drives the other flops' RESET_B pins) if the new state
   must be cleared by reset.
   The spare flops are not in the scan chains and have no scan pins, so a
   flop that a change uses is not scanned.
4. Route only the changed nets, on Metal2 to Metal4 and their vias, with
   every other wire held; extract, time at the three corners, and run DRC,
   LVS and the hand-off views again. The cells, the diffusion and the poly
   are unchanged, so the chip's base-layer masks are too.

Release 1.1's Metal2 wiring runs over some spare pins. Before picking a
spare, ``make metal-access`` lists the free Via1 sites on every spare pin;
the output pins of the 2:1 muxes in groups r1c2, r2c2 and r2c3 have none.
``make metal`` is the scripted form of steps 2 and 4 used for release 1.2.

The spare gates are dont_touch in the database so that no repair step
removes them; the spare flops are not, because the clock tree builder must
reach them. The spares count in the placed cell figures and not in the
synthesized ones.

Release 1.2
-----------

Release 1.2 is a metal-only change on release 1.1. It adds two read-only
fields, which read 0 in releases 1.0 and 1.1 ("Ashore-USBL interface",
Window flags and revision):

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Release 1.2
   * - STATUS (0x02)
     - 15:12
     - open window of codes 3 to 0, the window flag ANDed with the code's
       enable in CONTROL
   * - ID (0x00)
     - 7:4
     - metal revision, 1 (0 in releases 1.0 and 1.1)

Software should read the revision in ID before it relies on the STATUS
bits. Every later metal-only change raises it.

The change uses 19 spare gates of six groups (r1c1, r1c2, r1c3, r2c2, r2c3
and r3c2), and ``views/release_1_2/usbl_spares.csv`` marks each with its
new function. The other 431 spare gates and the 50 spare flops stay free.
No cell was added, removed, moved or resized, so the base layers and
Metal5 and above are release 1.1's. The changed masks are Metal1 (only the
landing pads of new Via1 cuts), Via1, Metal2, Via2, Metal3, Via3 and
Metal4. The LEF keeps release 1.0's outline and pins; only a few of its
obstruction rectangles differ from release 1.1's.

Release 1.3
-----------

Release 1.3 drops in for release 1.2. It is a base-layer respin with release
1.2's outline, pins, pin order, LEF footprint and boundary budgets, so the
chip's floorplan and timing budgets stay as they are. Its function is release
1.2's, cycle for cycle, except for four repairs at the ports:

- A sample in the cycle after a sample that found the sequencer free is
  written one cycle after it while stopped, and waits in the hold register
  while running. Release 1.2 dropped it and counted an overrun.
- STATUS bit 4 stays 1 through the test access exit, until loads are carried
  out again. Release 1.2 cleared it at the start of the exit and still
  refused loads for four more cycles.
- The armed bit of a code that a CONTROL write disables reads 0 from the
  first STATUS read after the write, one cycle earlier than in release 1.2.
- When ``bist_en`` falls during the test access entry and stays low, no BIST
  command is carried out. Release 1.2 carried out the command sent 5 cycles after the
  rise of ``bist_en``, in the one active cycle before the exit.

Software written for release 1.2 works unchanged. A host that loads a
replica right after it sees STATUS bit 4 fall no longer loses the load. ID
still reads revision 1, which describes the register map.

Its power is lower: 59.0 mW per instance at the typical corner in the
workload's steady samples, 236.0 mW for four instances, against 66.1 mW and
264.4 mW for release 1.2 (run P, "Release 1.3: clock trim after routing, run
P"). Over the whole workload run, reset and test included, it is 53.5 mW
per instance. The
SRAMs took 27.4 mW in operation in run D, the same logic without the repairs
("Release 1.3: power recovery"). The chip's supply and IR budgets made for
release 1.2 therefore hold.

The spare cells stay in 50 groups on the 200 um grid, and the release's
``views/usbl_spares.csv`` lists them at their new places. Release 1.2's spare
usage does not carry over, since its change is now in the logic.

Corners
-------

The block is timed at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
The kit characterizes the SRAM macros' fast view at 1.32 V and -55 C, not
-40 C. That view serves the fast corner of the block and of its fast Liberty
model. Chip timing at the fast corner therefore uses SRAM figures from a
colder point than the cells.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, with a 4.2 ns input
budget. Requirements on the chip:

- After power-up, hold ``rst_n`` low for at least 36 cycles per instance in
  the row, counted from the first cycle in which the chain at the first
  instance's west pins is idle (``chain_in_valid`` low). That is 144 cycles
  for four, and we recommend 256.
- Each instance needs 2 retiming cycles and 32 idle cycles to clear its
  chain switch. Its chain outputs are known and idle only from the 36th
  cycle, and the next instance's idle count starts then. The four-state
  simulation of the placed netlist shows ``chain_out_valid`` and
  ``chain_out_last`` known from cycle 36.
- One instance can be reset alone at any time, also in mid-traffic. Its
  sample pass-through and chain forwarding keep running in reset, so the
  neighbours see no gap in samples and no broken packet.
- During scan capture, hold ``rst_n`` high. The reset retiming flops are not
  in the scan chains and follow the pin.

After reset, each instance clears its history (512 cycles) before it stores
samples. Samples that arrive meanwhile are held, as any sample during a
sweep.

Test
----

The block has full scan in 8 chains of 799 flops, from ``scan_in[i]`` to
``scan_out[i]`` on the south edge, with ``scan_en`` as the shift enable.
The chain order file lists each chain's flops in shift order, from the
database. Shift runs in the ``shift`` mode:

- ``clk`` at 40 ns (25 MHz), with 0.25 ns setup and 0.05 ns hold
  uncertainty
- the south port budgets of the ``func`` mode, with ``scan_en`` free, so the
  shift paths and the ``scan_en`` fan-out to the scan multiplexers and clock
  gates are timed
- ``rst_n`` held high, because the internal reset is held inactive while
  ``scan_en`` is high, and the retiming flops follow the pin in capture

The ``func`` mode holds ``scan_en`` at 0, so the Liberty models take their
``scan_en`` setup and hold arcs from the ``shift`` mode, with the block's
5% derates folded in as for every input. The first line of each model says
which mode each set of arcs comes from. In functional timing, hold
``scan_en`` at 0 by case analysis, and in shift timing use the same models
with the 40 ns clock. The ``scan_in`` arcs come from the ``func`` mode, in
which the scan multiplexers still pass them. The chip's ``scan_en`` and
``scan_in`` trees are timed against these arcs, since they drive every
instance from the chip and no neighbour does.

Three of the 6,395 flops are kept out of the chains. The two reset retiming
flops (``u_reset.retime_q``) follow ``rst_n`` in capture, which the tester
holds high, so capture cannot clear the design. The BIST unit's delayed scan
enable (``u_bist.scan_en_q``) keeps the SRAMs disabled in the first cycle
after shift, and in a chain it would hold shift data instead. The clock gates
take ``scan_en`` as their test enable, so every gated register shifts.

Samples and chain
-----------------

Samples come one every 3,750 cycles at 32 kS/s. The sequencer takes the next
sample 3,585 cycles after a write. One sample can wait in the hold register
meanwhile, so a steady stream of samples closer than that overruns.

The host's rules for the chain are:

- Send the words of a packet in consecutive cycles. A cycle with
  ``chain_in_valid`` low ends any packet, and the instances treat it as a
  packet boundary.
- The first packet after a reset takes effect if the chain was idle when the
  reset ended.
- Keep at most 4 reads waiting for one instance. A further read is discarded
  and counted.
- Leave idle cycles on the chain. Reports and read responses are inserted only
  between packets when the passing queue is empty, and the queue empties only
  in cycles with no passing input word (idle, or a word that the instance
  removes). A chain that never idles delays the reports.
- Load replicas only while the sequencer is stopped (clear ``run`` and wait
  for STATUS bit 0) and test access has ended (``bist_en`` low and STATUS
  bit 4 reading 0). Loads at other times are discarded and counted.

SRAM test
---------

The SRAMs are tested through the ``bist_*`` pins on the south edge.

1. Stop the sequencer: clear ``run`` and wait for STATUS bit 0.
2. Raise ``bist_en`` and hold it.
3. Wait for STATUS bit 4 to read 1. Commands sent before that are ignored.
4. Issue ``bist_write`` and ``bist_read`` with ``bist_sel``, ``bist_addr``
   and ``bist_wdata``. Read data appears on ``bist_rdata`` from the fourth
   rising edge after the edge that sampled ``bist_read``.
5. Lower ``bist_en`` and wait for STATUS bit 4 to read 0. Loads sent before
   that are discarded and counted. The sequencer resumes after the exit, and
   ``run`` can be set again.

Test access only begins when the sequencer is idle and no replica load is in
progress, so it works without step 1 as well, but then the wait in step 3 can
last up to a full sweep. Loads sent while ``bist_en`` is high are discarded
and counted. While test access is active, arriving samples are held, and a
second one is an overrun.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - LEF
     - abstract with pins, obstructions and supply straps, and antenna data
       on every signal pin
   * - GDS
     - full layout, SRAMs included
   * - Liberty
     - timing models at slow, typical and fast corners, each corner and
       mode written in a session of its own from an SDC without a driving
       cell on ``clk``. Every arc is of the ``func`` mode, except the setup
       and hold arcs on ``scan_en``, which are of the ``shift`` mode
   * - netlists
     - Verilog with scan inserted, without supply pins for simulation and
       with them for the chip's LVS (only fill cells are left out)
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, written out resolved,
       and their port lines
   * - pin order
     - pin names, edges, layers and offsets
   * - scan chains
     - each chain's scan-in port, flops in shift order and scan-out port
   * - spare cells
     - group, instance, cell, role (spare or tie), lower-left corner and
       orientation of every spare and tie cell

``make views`` builds all of them from the routed database of a clean
``make signoff`` run. The LEF, the three Liberty models, the pin order and
the list of spare cells of the release set are kept in ``views/``, and every
``make signoff`` compares its rebuilt views with them. The LEF's outline and
pins are those of release 1.0, so the chip's floorplan keeps its instances'
places (``make lef-compare``).

Measured on the routed layout
-----------------------------

The figures below are from run P of release 1.3 ("Release 1.3: clock trim
after routing, run P"), and the release run of commit 67bd8be rebuilt the
same figures and views from an empty build folder ("Release 1.3: release
run"). The views in ``views/`` are built from its final database:

- setup WNS +0.550 ns at the slow corner and hold WNS +0.073 ns at the fast
  corner (sign-off)
- clock insertion 2.295 ns at the slow corner with extracted parasitics and
  the 5% late derate, skew 0.296 ns (slow), 0.202 ns (typical) and 0.143 ns
  (fast), over 6,618 clock pins (the 50 spare flops among them)
- static IR drop 0.100% on VDD and 0.086% on VSS, fed at the 100 um chip
  strap pitch
- 724.4 pF of decap in the rows, in every 200 um tile that holds rows
- in the ``func`` mode the Liberty models agree with flat timing of two
  abutted instances within 0.121 ns at every corner, and paths across the
  abutment keep positive slack (at least 4.51 ns setup and 0.58 ns hold)
  with 0.2 ns of neighbour skew either way
- in the ``shift`` mode the models' ``scan_en`` and ``scan_in`` arcs agree
  with flat timing within 0.003 ns, with 0.152 ns of hold at the fast corner
  at both instances. With the chip's scan tree 0.2 ns late at one instance
  that hold reads -0.048 ns, so the chip keeps its ``scan_en`` and
  ``scan_in`` skew between instances under about 0.15 ns at the fast corner
- the seam check counted no marker
- 8 scan chains of 819 to 820 flops traced from the database and flushed

Release 1.1's figures (run G) are in its commit's integration notes.
Release 1.0 (commit 6b5fb0b) had no decap and no spares, and its west
inputs' delay cells lay up to 971 um along the path from their pins; its
figures are in its own commit's integration notes.
