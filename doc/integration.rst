Ashore-USBL integration notes
=============================

The ``usbl`` macro is placed four times in a row on the processing ASIC, with
no channel between the instances. The sample bus and the packet chain enter
each instance on its west edge and leave on its east edge, so the chip drives
only the west edge of the first instance and takes the chain from the east
edge of the last. The macro is about 1,250 um wide and 1,750 um tall (final
figures come with the LEF). Ports, registers, packets and reset behaviour are
specified in "Ashore-USBL interface".

Abutment
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
   * - west
     - ``smp_in_valid``, ``smp_in_data``, ``chain_in_data``,
       ``chain_in_valid``, ``chain_in_last``
     - 195
     - Metal3
   * - east
     - ``smp_out_valid``, ``smp_out_data``, ``chain_out_data``,
       ``chain_out_valid``, ``chain_out_last``
     - 195
     - Metal3
   * - south
     - ``clk``, ``rst_n``, ``inst_id``, ``scan_*``, ``bist_*``
     - 100
     - Metal2

Each east pin sits at the same offset, on the same layer and with the same
shape as the west pin of the same signal. When two instances abut, the east
pins of one land on the west pins of the next and connect without routing.
The pin order file lists the offsets.

``inst_id`` is a static strap. We expect 0 to 3 from west to east, but any
order works as long as the four values differ, because addressed packets and
the source field of reports use it.

Clock
-----

``clk`` is on the south edge at the southwest corner, under the chip's clock
spine. The block's tree starts at that pin, and its insertion delay (at most
2.7 ns at the slow corner) is part of the Liberty models.

The chip must keep the skew between the clock pins of neighbouring instances
within 0.2 ns. The minimum delays on our west inputs and east outputs assume
this allowance, and hold across the abutment is only guaranteed within it.
The port budgets are given in "Ashore-USBL specification", Port timing. The
chip's drivers of the first instance's west pins, and its loads on the
last instance's east pins, must meet the same budgets as a neighbour.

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

- After power-up, hold ``rst_n`` low for at least 34 cycles with the chain
  idle (``chain_in_valid`` low). This covers the 2 retiming cycles and the 32
  idle cycles that clear the chain switch. Each instance's chain outputs
  become known only in the 36th cycle, so the next instance's idle cycles
  start then. A row of four instances sharing ``rst_n`` needs at least
  144 cycles, and we recommend 256.
- One instance can be reset alone at any time, also in mid-traffic. Its
  sample pass-through and chain forwarding keep running in reset, so the
  neighbours see no gap in samples and no broken packet.
- During scan capture, hold ``rst_n`` high. The reset retiming flops are not
  in the scan chains and follow the pin.

After reset, each instance clears its history (512 cycles) before it stores
samples. Samples that arrive meanwhile are held, as any sample during a
sweep.

Samples and chain
-----------------

Samples come one every 3,750 cycles at 32 kS/s. The sequencer accepts the
next sample 3,585 cycles after a write, so samples closer than that overrun.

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
  in cycles with no input word. A chain that never idles delays the reports.
- Load replicas only while the sequencer is stopped (clear ``run`` and wait
  for STATUS bit 0) and test access is off. Loads at other times are
  discarded and counted.

SRAM test
---------

The SRAMs are tested through the ``bist_*`` pins on the south edge.

1. Stop the sequencer: clear ``run`` and wait for STATUS bit 0.
2. Raise ``bist_en`` and hold it.
3. Wait for STATUS bit 4 to read 1. Commands sent before that are ignored.
4. Issue ``bist_write`` and ``bist_read`` with ``bist_sel``, ``bist_addr``
   and ``bist_wdata``. Read data appears on ``bist_rdata`` from the fourth
   rising edge after the edge that sampled ``bist_read``.
5. Lower ``bist_en``. The sequencer resumes after the exit, and ``run`` can
   be set again.

Test access only begins when the sequencer is idle, so it works without step
1 as well, but then the wait in step 3 can last up to a full sweep. While
test access is active, arriving samples are held, and a second one is an
overrun.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - LEF
     - abstract with pins, obstructions and supply straps
   * - GDS
     - full layout, SRAMs included
   * - Liberty
     - timing models at slow, typical and fast corners, each written alone
       from an SDC without a driving cell on ``clk``
   * - netlist
     - signed-off Verilog netlist with scan inserted
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - pin order
     - pin names, edges, layers and offsets

The Makefile builds all of them from a clean checkout.

Still estimated
---------------

Until the first full layout, these figures are planned rather than measured:

- cell count, area and outline (from the plan's estimate until the first
  synthesis and floorplan)
- clock insertion delay and skew (2.2 ns and 0.35 ns planned)
- static IR drop (2% planned for the block)
- the Liberty models and the two-instance check of the models against flat
  timing
