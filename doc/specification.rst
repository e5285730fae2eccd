Ashore-USBL specification
=========================

Ashore-USBL is the correlator and bearing engine of a subsea USBL
transceiver, hardened as one flat macro (``usbl``) in IHP SG13G2 at 120 MHz.
The transceiver's processing ASIC abuts four instances in a row. Each instance
takes five hydrophone channels from the sample bus, keeps the last 512 samples
of each in SRAM, and correlates that window after each sample against
sign-quantized replicas of four transponder codes in 5 Doppler bins. It detects
replies against a running noise floor, measures the phase of each channel at
the peak, and reports phases and unwrapped baseline differences on an in-band
packet chain. The sample bus and the chain pass through the instances from
west to east.

The ports, registers, packet formats and exact arithmetic are specified in
"Ashore-USBL interface" and are not repeated here. Sizes are for the built
``LANES`` = 15 unless stated. Cell counts and areas come from the synthesized
netlist and the first placement. Figures of the routed runs are kept with the
run records.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Module
     - Contents
   * - edge registers
     - ``usbl_edge``
     - west input and east output registers of the 195-bit pass-through
       (sample bus and chain), 2 cycles of sample latency
   * - sample ingress
     - ``usbl_ingress``
     - one-sample hold register and write data register (160 bits each,
       with a clock gate per channel for each), history write request,
       overrun detection
   * - sequencer
     - ``usbl_sequencer``
     - write pointer, position and pass counters, SRAM controls, one address
       copy per SRAM, pipeline tags (pass, first, last), busy-cycle counter,
       history clear after reset
   * - history banks
     - ``usbl_history`` (x5)
     - ``usbl_sram_512x32`` wrapper and the read-data capture register at the
       SRAM pins
   * - replica store
     - ``usbl_replica``
     - ``usbl_sram_512x64`` wrapper, capture register, hypothesis select,
       load port
   * - lane slices
     - ``usbl_slice`` (x5), ``usbl_lane`` (``LANES``/5 per slice)
     - operand and replica registers, one-cycle accumulate loops, result
       registers
   * - detector
     - ``usbl_detector``
     - shift and saturate, squarer, channel sum, noise floors, threshold,
       crossing, window, peak store per code (bin, sample number, sum and
       ten 18-bit values)
   * - phase
     - ``usbl_cordic``
     - one 16-iteration vectoring CORDIC, shared by channels and codes
   * - bearing
     - ``usbl_bearing``
     - baseline differences, long-baseline unwrap, report words
   * - chain
     - ``usbl_chain``
     - packet decode, register access, replica loads, report and response
       insertion, 16-word passing queue, four report slots, four response
       entries
   * - registers
     - ``usbl_regs``
     - configuration, status and counters
   * - test
     - ``usbl_bist``, ``usbl_reset``, ``usbl_clock_gate``
     - BIST port registers and read path, reset retiming, clock-gate wrapper
       (sg13g2_slgcp_1)

A valid sample is written into the five history banks at the write pointer in
one cycle. A sweep then reads the window 7 times, once per pass, from the
oldest sample to the newest. At position p each history bank is read at
address (write pointer + 1 + p) mod 512 and the replica SRAM at address p.

Every SRAM read is captured by a flop at the SRAM pins with no logic in front
of it. The history and replica paths have the same number of stages, so the
sample and the replica bits of one position meet in the lanes in the same
cycle. Cycles count from the cycle in which the address registers hold
position p.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - History path
     - Replica path
   * - 0
     - address register (one copy per SRAM)
     - address register
   * - 1
     - SRAM access, capture register at the pins
     - SRAM access, capture register at the pins
   * - 2
     - slice operand register
     - hypothesis select, slice replica register
   * - 3
     - accumulate
     - accumulate

The pass number and the first and last position tags are delayed with the
address. Each lane holds a complex accumulator of 27 bits, so 512 terms of up
to 2^16 cannot wrap. At the first position of a pass the accumulator loads the
term instead of adding it, and at the last position the sum moves to the
slice's result register. Passes therefore run back to back with no gap.

A lane adds s_i I + s_q Q to its real part and s_i Q - s_q I to its imaginary
part, with the replica signs s_i and s_q. Where the signs agree these are
s_i (I + Q) and -s_i (I - Q), and where they differ s_i (I - Q) and
s_i (I + Q). The slice's operand register therefore holds the channel's two
17-bit sums I + Q and I - Q, which all its lanes share, and each lane selects
one sum per part, negates it by its sign and adds it with one adder per part.

The detector takes the 5H results of a pass (H hypotheses per channel) from
the result registers. It forms one square per cycle, 10H squares a pass, so it
finishes well within the 512 cycles of the next pass. The CORDIC and the
bearing unit work on closed windows while the next sweep runs.

Schedule
--------

The 120 MHz clock gives 3,750 cycles between samples at 32 kS/s. A sweep is 7
passes of 512 positions, 3,584 cycles of reads.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Event, counted from the cycle of the history write
     - Cycle
   * - history write of the sample
     - 0
   * - first read address (pass 0, position 0)
     - 1
   * - last read address (pass 6, position 511)
     - 3,584
   * - next held sample can be written
     - 3,585
   * - accumulators take the last position
     - 3,587
   * - busy time (BUSY register)
     - 3,588 cycles
   * - next sample at 32 kS/s
     - 3,750

That leaves 162 cycles (4.3%) spare after the busy time. The clock therefore
cannot be lowered, and the sample rate cannot rise. A new sample that reaches
the west pins in the cycle before a held sample is written takes the freed
place in the hold register without an overrun.

Two cases leave the normal schedule:

- A sample that arrives during a write, a sweep or the clear waits in the hold
  register. A second sample while one waits is an overrun. It is dropped,
  counted and flagged, because writing it would change a window that is still
  being read.
- After reset the sequencer writes zeros to all 512 entries of the five banks
  (512 cycles), so the first windows start from known data. The window counts
  as full once 512 samples have been written since the clear (FILL).

Hypotheses and LANES
--------------------

``LANES`` in ``usbl_pkg`` sets the size as 5H lanes, one slice of H lanes per
channel. The Doppler bin count is B = floor(7H/4). The 4B hypotheses are
ordered bin first and code second, and pass q takes hypotheses qH to
qH + H - 1, so each size needs 7 passes and keeps the schedule above.

The size is the allowed value whose cell count lies nearest the 31,000-cell
estimate. The first synthesis gave 46,120 cells at ``LANES`` = 20 and 40,169
at 15, so the block is built with 15. The RTL keeps 20 and 25 as valid
sizes, and each step of 5 lanes moves about 6,000 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - H
     - Bins B
     - Hypotheses 4B
     - Lane slots 7H
     - Unused slots
   * - 15 (built)
     - 3
     - 5
     - 20
     - 21
     - 1
   * - 20
     - 4
     - 7
     - 28
     - 28
     - 0
   * - 25
     - 5
     - 8
     - 32
     - 35
     - 3

A replica word holds all 32 possible hypotheses of one position, which fills
the 512x64 SRAM at 8 bins (the bit layout is in "Ashore-USBL interface",
Correlation). The replica unit picks the 2H sign bits of the current pass
from its capture register and sends them to all five slices, where they are
registered once before the fan-out to the lanes. At the built size pass q
takes hypotheses 3q to 3q + 2 in lanes 0 to 2, and hypothesis 20 (pass 6,
lane 2) gives no result.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 10 24

   * - Instance
     - Macro
     - Size (um)
     - Orient
     - Contents
   * - H0 to H3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - R0
     - last 512 samples of channels 0 to 3
   * - H4
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX
     - last 512 samples of channel 4
   * - R
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - R0
     - 512 positions x 32 hypotheses x 2 sign bits

Bank c is ``g_history[c].u_history`` and R is ``u_replica``, each behind its
wrapper. All signal pins are on the bottom edge on Metal2. The macros block
Metal1 to Metal4, and their supply pins (VDD!, VDDARRAY!, VSS!) run upright on
Metal4. A_DLY is tied high, as the kit's datasheet requires.

Read timing sets the capture register's place. At the slow corner the kit's
Liberty gives 6.4 to 6.7 ns from clock to read data, depending on clock slew
and load. The worst pin leaves:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Read path at the slow corner
     - ns
   * - clock period
     - 8.333
   * - setup uncertainty
     - -0.25
   * - clock to read data, 6.7 ns with 5% late derate
     - -7.04
   * - scan capture flop setup
     - -0.2
   * - derate on the clock branches that the SRAM and its capture flops do not
       share
     - -0.15
   * - left for the wire to the capture flop
     - 0.70

At 6.4 ns the same sum leaves 1.0 ns. We therefore keep the capture flop
within 50 um of its pin with no logic in between.

Input hold is the opposite problem. At the slow corner with realistic clock
slews the macros need 0.97 ns of hold on address pins and 1.06 ns on data and
mask pins, against about 0.42 ns clock to output of a nearby flop. Each
driven SRAM input therefore gets about one delay cell. That is some 1,000 pins
with the BIST port, fewer where masks are tied. Hold is repaired at the slow
and fast corners after the clock tree, so the synthesized area that sets the
outline does not contain these cells. At about 16 um² each they add some
16,000 um², under 1% of the core.

The kit characterizes the SRAMs' fast view at 1.32 V and -55 C. That view
serves our fast corner (fast_1p32V_m40C), as stated in "Ashore-USBL
integration notes", Corners.

Test select rule
~~~~~~~~~~~~~~~~

The macro allows no access in the cycle before and after A_BIST_EN changes.
The BIST unit meets this as follows:

- A change of ``bist_en`` takes effect only when the sequencer is idle and
  no replica load is in progress. Loads are refused while test access is
  requested, because a load can write up to 256 words after it is accepted,
  and through the exit, which STATUS bit 4 covers.
- All memory enables are held low for two cycles on each side of the
  A_BIST_EN edge, and ``bist_read`` and ``bist_write`` are ignored until the
  change is complete.
- A_BIST_EN and all memory enables are low while ``scan_en`` is high, and the
  enables stay low in the first cycle after shift ends. The delayed scan
  enable that covers that cycle (``u_bist.scan_en_q``) is kept out of the
  scan chains, so it never holds shift data.

Both SRAM wrappers assert the rule in simulation. The port behaviour is in
"Ashore-USBL interface", BIST port.

Floorplan
---------

.. code-block:: text

    north +-----------------------------------------------------------+
          |               R (512x64, R0, pins south)                  |
          |        replica capture, select, load (60 um band)         |
          | H0 (R0)           |                     | H2 (R0)         |
          | slice 0 ---------------> corridor  <--------- slice 2     |
          | H1 (R0)           |  sequencer          | H3 (R0)         |
          | slice 1 --------------->  detector <--------- slice 3     |
          |                      CORDIC, bearing, registers           |
    west  | pins ===== pass-through crossing, chain, queue ===== pins | east
          | BIST,                     slice 4                         |
          | reset, scan    |      H4 (MX, pins north)  |              |
    south +-clk-------------------------------------------------------+

The data flow sets the plan. Each history bank faces its slice with its
pins, and the replica word is broadcast from the north to all five slices.
The rules are:

- R sits on the north edge, centered, with its pins facing south over a row
  band of at least 60 um across its whole width.
- H0 to H3 stand in two columns, flush with the west and east edges, below the
  band. Each faces the slice directly below it.
- H4 sits on the south edge, mirrored so that its pins face north into
  slice 4. It stays east of the southwest corner, which keeps the clock root
  and the south pins.
- The pass-through crosses between the lower slices and H4, where no SRAM
  blocks Metal1 to Metal4. Its wires may run over placed logic, and its pins
  sit at the same height on both edges.
- SRAMs are never rotated by 90 degrees. Each is flush with the nearest core
  edge and keeps 40 um channels on its other sides.
- Each SRAM keeps exactly one empty row on its pin side. The follow-pin rail on
  a row edge would otherwise run along the macro's edge and touch its Metal1,
  and a flipped row would bring cell N-well within the N-well spacing of the
  macro's own.
- The port buffers sit at their pins, and the west registers and east
  registers of the sample bus and the chain sit directly behind them. They
  are placed as firm cells before global placement and are not resized, so
  that every boundary net is a few micrometres long.

Macro placement and pin placement are scripts that find objects by query.
No region constraints are used. The placer puts the chain logic (3,227
cells) in the pass-through band between the west and east edge registers,
where its data enters and leaves, and not in the southwest corner as first
planned. The southwest corner keeps the BIST registers, the reset retiming,
the ``inst_id`` register and the scan ports.

Sizes
~~~~~

The outline was sized at RTL freeze from the synthesized cells and the
macros at 53% starting utilization, with the core 1.4 times as tall as it is
wide. The cell area is that of the scan netlist after the synthesis buffers
are removed, because placement buffers the nets again from their real
lengths. Since RTL freeze the core (1,271.04 x 1,780.38 um) and the die
(1,291.20 x 1,803.06 um) are fixed figures in the flow settings, because the
chip's floorplan and the abutment depend on them, and a new synthesis result
must not move them. The floorplan check fails when the outline differs from
these figures and reports the utilization that the placed design reaches
against the 53% start.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Item
     - Built (``LANES`` = 15)
     - Plan estimate
   * - cells
     - 40,509 cells (8,050 buffers), 6,395 flops, 59 clock gates
     - 31,000 cells, 5,400 flops
   * - cells with scan
     - 649,247 um² = 0.649 mm², without synthesis buffers
     - 0.600 mm²
   * - SRAM
     - 5 x 79,720 + 150,102 um² = 0.549 mm²
     - 0.549 mm²
   * - core area
     - (0.649 + 0.549) / 0.53 = 2.260 mm²
     - 2.17 mm²
   * - core width
     - sqrt(2.260 mm² / 1.4) = 1,270.6 um, rounded up to the 0.48 um site:
       1,271.04 um
     - 1,244 um
   * - core height
     - 1.4 x 1,271.04 = 1,779.5 um, rounded up to the 3.78 um row:
       1,780.38 um
     - 1,742 um
   * - die
     - core + 2 x 10.08 um (21 sites) by core + 2 x 11.34 um (3 rows):
       1,291.20 x 1,803.06 um
     -
   * - utilization after placement
     - (729,822 + 548,702) um² / 2.263 mm² = 56.5%
     -
   * - placed and routed, release 1.1 (run G)
     - 47,193 cells and 833,136 um² with the spares; 46,493 cells and
       824,427 um² without the 500 spare and 200 tie cells (8,709 um²);
       decap and fill not counted
     -
   * - slice region, H = 3
     - 42,000 um² of cells at 60% = 70,000 um², 417 x 168 um
     - 90,000 um² of cells at H = 4
   * - band under R
     - 784 x 60 um = 47,000 um² for about 15,000 um² of cells
     -
   * - channel beside an SRAM
     - 40 um = 83 tracks on Metal2 and on Metal4, 95 on Metal3
     -

The 6,395 flops are 18% above the estimate, which did not count the chain
and the detector in detail. The chain holds about 1,750 flops in its passing
queue, report slots and response entries, and the detector's peak store
about 1,000.
The die margin holds only the edge pins, because the grid has no ring, and it
is a whole number of sites and rows so that rows and tracks stay aligned with
the die. Placement adds tie cells and buffers, which take utilization from
53% to 56.5%.

A slice at H = 3 holds 366 flops: the two 17-bit operand sums, six replica
signs, two
tags, and 108 accumulator and result bits per lane. Synthesized alone with
scan cells it is about 42,000 um² (55,000 um² at H = 4 and 68,000 um² at
H = 5). At 60% local density it fits under its bank's 417 um width in 168 um
of rows (271 um at H = 5), well inside the rows below each upper bank, so the
slices need not widen into the corridor at any allowed size.

The band under R must hold the capture flops of all 64 read-data pins within
50 um of those pins, so it needs at least 50 um of rows. We take 60 um, which
also holds the select and load registers and the hold cells of about 280
driven inputs at about 30% density.

The 40 um channels give the router room for nets that turn around the macro
corners, where Metal1 to Metal4 are blocked, and keep the placer from packing
cells against the macro edges.

Below the band, the floorplan script gives 40% of the free height to the
upper slices and 60% to the lower ones, which share it with the crossing. The
west column as placed:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - West column, north to south
     - Height (um)
   * - R (overlapping the column by 174 um)
     - 191.34
   * - band under R
     - 60.00
   * - channel behind H0 (with row rounding)
     - 41.16
   * - H0
     - 191.34
   * - slice 0
     - 328.10
   * - channel behind H1
     - 40.00
   * - H1
     - 191.34
   * - slice 1, crossing and southwest logic
     - 737.10
   * - core
     - 1,780.38

In the center, H4 fills the south edge from 11.34 to 202.68 um (x from
437.28 to 853.92 um), and slice 4 lies above it. The 195 pins of each side
take 163 um at one pin every second Metal3 track (0.84 um). They are centered
between the top of H4 and the bottom of H1, from 394 to 557 um above the
bottom edge of the die.

Clocking
--------

``clk`` enters at the southwest corner, under the chip's clock spine, and most
loads lie north and east of it. The tree is built as follows:

- A trunk on Metal4 and Metal5 with a non-default rule (double width and
  spacing) runs along the straight line from the pin to the die center, with
  1.5 mm of wire. It has four sg13g2_inv_16, one every 380 um of wire, and an
  sg13g2_buf_16 at the center. An inverter stage is faster than a buffer
  stage here, and four hops took 0.68 ns with placement parasitics, against
  0.86 ns with buffers at the same sites. Routed and extracted, the trunk
  reaches the center in 0.50 ns at the slow corner (run C).
- The tool's tree starts at the trunk's end. It splits the die into quadrants
  with sg13g2_buf_16 and reaches clusters of at most 8 sinks, which the kit's
  fanout limit requires. Each cluster is driven by an sg13g2_buf_8, which
  carries eight flops of 2.8 fF and their wire at about half the internal
  power of an sg13g2_buf_16. The tree builder adds no dummy loads. Each clock
  gate drives an sg13g2_buf_16 next to it, which drives the root of its gated
  tree.
- A clock net that the tree leaves with more than 8 loads is split into
  groups of neighbouring loads, each behind its own sg13g2_buf_16.

.. list-table::
   :header-rows: 1

   * - Part of the latest path at the slow corner
     - Budget (ns)
   * - trunk to the die center
     - 0.7
   * - H-tree and distribution
     - 1.1
   * - clock gate and leaf
     - 0.4
   * - latest sink
     - 2.2

The 2.2 ns stands against the 2.7 ns insertion limit. Insertion is the latest
arrival at any flop or SRAM clock pin at the slow corner, measured on the
routed database with extracted parasitics and the 5% late derate (2.31 ns for
the budget). Skew is the spread of arrivals over all flop and SRAM clock
pins, with a target of 0.35 ns against the 0.6 ns limit at each corner. Both
are measured by a project script.

SRAM clock pins are balanced with the flops and get no planned lead. The read
path keeps 0.7 ns without a lead, and a lead would use up the skew target.
The tree builder balances each SRAM clock pin and each gated tree with chains
of delay buffers. A chain ahead of a clock gate switches on every cycle, so
each chain that ends on clock gates alone is taken out, and every gate on it
gets a chain of the same length behind it, ahead of its gate buffer, where it
switches only while the gate is open. After that, the clock-tree stage trims
the tree on estimated wires at the slow corner. The latest sink loses the
delay buffer nearest to it whose removal leaves every sink below it no earlier
than the earliest sink, and the earliest sink's largest subtree that stays
below the latest gets one more buffer, placed below the clock gate where the
path has one, until the spread is 0.25 ns or neither move applies. The routed
database then meets the skew limit without an ECO.

Clock gates (sg13g2_slgcp_1 behind ``usbl_clock_gate``, test enable on
``scan_en``) sit on the banks of 8 flops or more that load on few cycles of
the steady samples: sample hold, results, peaks, floors, the detector's
issue, window and update counts, the CORDIC datapath, the sequencer's sample,
fill, result and busy counts, the BIST read data, the chain's decode,
insertion and queue, and the control and status registers. Each gate's
enable is its bank's load condition, so a gate changes no cycle of the
function. The hold and write data registers have a gate per channel, so
that each gated tree stays at its own history bank. The lanes, the SRAM
capture registers and the slice operands load
on 94 to 96% of the cycles and run ungated. The edge registers stay ungated
because their bits pass on every cycle whatever the valid.

Reset and scan
--------------

``rst_n`` is synchronous to ``clk`` and is timed with the south budget. Two
retiming flops in ``usbl_reset`` give the internal reset, which clears the
sequencer, lanes, detector, registers, decoder and BIST control through the
flops' reset pins. The sample pass-through and the chain switch follow separate
rules in reset, given in "Ashore-USBL interface", Reset.

- While ``scan_en`` is high the internal reset is held inactive, so shift
  cannot be disturbed.
- Full scan in 8 chains (``scan_in[i]`` to ``scan_out[i]``) of 799 flops
  each, stitched by placement.
- Three flops are kept out of the chains, so 6,392 of the 6,395 are scanned.
  The two retiming flops follow ``rst_n`` in capture, which the tester holds
  high, so capture cannot clear the design. The BIST unit's delayed scan
  enable (``u_bist.scan_en_q``) must be 1 in the first cycle after shift to
  keep the SRAMs disabled, and in a chain it would hold shift data instead.
- Shift runs at 25 MHz on ``clk`` (mode ``shift``, 40 ns).

The ``func`` mode holds ``scan_en`` at 0 by case analysis. The ``shift`` mode
leaves it free, so both the shift paths and the ``scan_en`` fan-out to the
scan muxes and clock gates are timed.

Power
-----

- Metal1 follow-pin rails in the rows.
- Horizontal Metal5 straps across the whole core. Over the SRAMs they cross
  the Metal4 supply pins and join them to the grid.
- Vertical TopMetal1 straps, which are the block's supply pins.
- TopMetal2 is left to the chip.

The limit is 3% static drop per rail. Drops of the block and the chip add, so
we design the block's grid for 2% and leave 1% to the chip's TopMetal2 grid.
Static drop is analyzed with the supply fed only where the chip's TopMetal2
straps cross our TopMetal1 straps, at the pitch given in "Ashore-USBL
integration notes", Power, with the activity of the sustained workload.

Power in operation
~~~~~~~~~~~~~~~~~~

In operation a sweep runs 3,584 of every 3,750 cycles, while the workload run
spends part of its time in reset, the history clear, the BIST preload and the
checks at its end. Power is therefore judged in a window over the workload's
steady samples, from the first sample's history write to the end of the last
sample's sweep (254,839 cycles). Release 1.2 gives 66.109 mW there at the
typical corner, of which 27.41 mW are in the SRAMs, 15.4 mW in the clock
buffers, 16.42 mW in the registers and 7.1 mW in the logic ("Release 1.2 power
in the steady samples"). Over the whole run it gives 60.455 mW.

Release 1.3 must take at least 10% off, so its target is 0.9 x 66.109 mW =
59.50 mW in the same window, held as a goal of at most 59.49 mW on sign-off's
power figure. The SRAMs' part is fixed by the schedule, so the cut must come
from the other 38.7 mW.

Layout features
---------------

Three features of the layout serve production rather than the function: decap
in the rows, spare cells for a metal-only change, and the delay cells at the
edge pins. None of them is in the RTL.

Decap
~~~~~

The rows hold the kit's decap cells up to at least three times the
capacitance that the standard cells switch per cycle, P / (V² f), with P the
workload power at the typical corner without the SRAMs, which hold their own.
Release 1.0's sign-off gave 60.09 mW on the workload, 22.83 mW of it in the
SRAMs, so P = 37.26 mW and P / (V² f) = 37.26 mW / ((1.2 V)² x 120 MHz) =
215.6 pF. The target is therefore 647 pF, checked at 650 pF. In release 1.3
the power in the steady samples without the SRAMs is 59.17 - 27.41 = 31.76 mW
(run C), so three times P / (V² f) is 551 pF, and the 650 pF floor sets the
target.

The capacitance of a decap cell is its gate area times the kit's oxide
capacitance. Each cell is an NMOS with its gate on VDD and a PMOS with its
gate on VSS, both 1 um long (the kit's cell netlists), so both channels are
inverted at 1.2 V. The kit's transistor models give an electrical oxide
thickness of 2.2404 nm for the NMOS and 1.9704 nm for the PMOS with a
relative permittivity of 3.9, so the oxide capacitance is 3.9 x 8.854 aF/um /
2.2404 nm = 15.41 fF/um² for the NMOS and 17.52 fF/um² for the PMOS.

.. list-table::
   :header-rows: 1

   * - Cell
     - NMOS gate
     - PMOS gate
     - Capacitance
     - Width
   * - sg13g2_decap_8
     - 0.84 um² (12.95 fF)
     - 2.00 um² (35.05 fF)
     - 48.0 fF
     - 7 sites, 3.36 um
   * - sg13g2_decap_4
     - 0.42 um² (6.47 fF)
     - 1.00 um² (17.52 fF)
     - 24.0 fF
     - 4 sites, 1.92 um

The figures leave out the gate overlap and fringe capacitance, which add to
them, and the channel resistance in series, which makes the cells less
effective above a few hundred MHz.

The decap goes in before detailed routing, which keeps the kit's M1.b rule
clean around it, to 720 pF, not into every free site. The 720 pF are shared
over the tiles of a 200 um grid by the power that the timer estimates for
each tile's cells, with at least a fifth of an even share in every tile and
no tile filling more than half of its free sites. The densest tiles draw the
most current, and the cap keeps free sites there for antenna repair and the
post-route ECO. Within a tile, each free stretch of a row takes the same
share per site, placed in its middle, with free sites at both ends and
between the cells. The kit marks its decap
cells as fill, so the post-route ECO removes only plain fill, takes decap off
only the sites that its new cells need, and refills with plain fill. The
decap check reads the signed-off database and fails when the capacitance is
under 650 pF or when a tile of a 200 um grid with rows holds none.

Spare cells
~~~~~~~~~~~

The block carries spare cells for a metal-only change after the chip's base
layers are fixed: about 1% of its cells, in 50 groups on a grid of 200 um
over the rows, 100 um in from the core edges. A grid point on an SRAM or its
15 um halo moves off it along x or y by up to 100 um, or is left out (four
points are). Each group holds ten spares and four tie cells:

- sg13g2_inv_1 and sg13g2_inv_4, two sg13g2_nand2_1, two sg13g2_nor2_1,
  sg13g2_mux2_1, sg13g2_a21oi_1 and sg13g2_buf_8;
- one reset flop, sg13g2_dfrbpq_1;
- three sg13g2_tielo and one sg13g2_tiehi, which tie every spare input, at
  most 8 to a tie cell.

The spare gates have their inputs tied low and are dont_touch. The spare
flops have D tied low and RESET_B tied high (inactive), and their clock pins
are ordinary sinks of the clock tree: they are created after global
placement, before the tree is built, and are not dont_touch, since a flop
with a tied clock would be unclocked at sign-off and could not be clocked
later without a base-layer change. The spare flops are not in the scan
chains; the scan flush check counts them as kept off the chains, and fails
when one is on a chain or when any other flop is off them.

The spares serve no function until a change uses them, and are not in the
RTL or the synthesized netlist: the cell figures of the synthesized netlist
are without them, and the placed figures are given with and without them.
``make views`` writes their list with cell, group and location to
``views/usbl_spares.csv``. In run G the block holds 47,193 placed cells
with the spares and 46,493 without the 500 spares and their 200 tie cells
(Sizes); the synthesized netlist holds 40,503 cells, without them. How a metal-only change uses them is in
"Ashore-USBL integration notes", Spare cells.

Edge delay cells
~~~~~~~~~~~~~~~~

The neighbours' boundary registers launch and capture up to 0.2 ns away from
the mean clock arrival (Port timing), so the edge paths need hold delay. It
comes only from delay cells (sg13g2_dlygate4sd3_1) beside the pins, never
from long wires or an earlier clock on the capture registers, because port
registers stay near the mean clock arrival and the skew target would be
spent:

- Each west input: port buffer, two delay cells, register, placed in a row as
  one group on the free sites nearest the pin. The clock-tree stage adds a
  third delay cell, next to the register, where the built tree leaves less
  than the 0.1 ns hold margin at either corner.
- Each east output: register, one delay cell, port buffer, placed the same
  way at the east edge, with a second delay cell where the margin needs it.

These cells and the nets between pin and register are dont_touch from the
clock-tree stage on, so that later repair leaves them where they are. The
west pin-to-register path must stay under 150 um and every boundary net's
slew under 0.3 ns at the slow corner (``make west-edge``).

Port timing
-----------

Port budgets count from the mean clock arrival at the registers (the SDC uses
``at_mean_arrival``), so the block's insertion delay is not part of them.
Each west input is registered close to its pin, and each east output comes
straight from a register. All budgets hold in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Max delay (ns)
     - Min delay (ns)
     - Drive or load
   * - ``smp_in_*``, ``chain_in_*``
     - west
     - 3.3 input
     - -0.2
     - sg13g2_buf_4
   * - ``smp_out_*``, ``chain_out_*``
     - east
     - 3.3 output
     - -0.2
     - 10 fF
   * - ``rst_n``, ``inst_id``, ``scan_en``, ``scan_in``, ``bist_*`` inputs
     - south
     - 4.2 input
     - 0
     - sg13g2_buf_4
   * - ``scan_out``, ``bist_rdata``
     - south
     - 4.2 output
     - 0
     - 20 fF
   * - ``clk``
     - south, west corner
     - clock
     -
     - sg13g2_buf_4

Each budget leaves the block 8.333 - 0.25 - 3.3 = 4.78 ns for its part of
a path across the boundary. The east outputs come straight from registers and
the west inputs go to registers next to the pins, so either side uses a small
part of that.

``inst_id`` is registered next to its pins (``inst_id_q``, no reset), and
the chain decode and the ID register start from that flop. Taken straight
from the pins, the decode failed setup by 0.70 ns at placement, because the
4.2 ns budget left too little for 21 cells of logic about 600 um away.

The negative minimum delays allow for 0.2 ns of skew between the clock pins of
neighbouring instances. With them, hold across the boundary keeps its margin
whichever neighbour's clock is late. The south pins have 0 ns minimum delay.

Verification
------------

The reference model in model/ is bit-exact to "Ashore-USBL interface" and
writes the test cases into tests/cases/. The self-checking testbench in tb/
is written from the specification and compares every report and response
word and the register values with the model. It has 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Testbench run
     - Checks
   * - ``test=workload``
     - samples every 3,750 cycles with replies on several codes, reports and
       registers, busy time, overrun at a shorter interval, hold register
       hand-over
   * - ``test=case,case=detect_basic``
     - one reply detected from a seeded floor
   * - ``test=case,case=window_1_ratio_2``
     - shortest window, ratio 2
   * - ``test=case,case=window_64_ratio_8``
     - longest window, ratio 8
   * - ``test=case,case=full_scale``
     - full-scale reply, phase from unsaturated values
   * - ``test=case,case=floor_from_zero``
     - noise floor that starts at zero rises and detects
   * - ``test=chain``
     - forwarding and latency, sample pass-through, removal, broadcast,
       malformed packets, first packet after reset
   * - ``test=insert``
     - reports and responses against saturated passing traffic, response
       limit
   * - ``test=regs``
     - reset values, access rules, counters, RATIO clamp, replica loads while
       stopped, while running and during test access; then samples in
       consecutive cycles, stopped and running, and their history words
   * - ``test=reset``
     - reset alone, in mid-packet and in mid-insertion, switch clear, access in
       the first cycle after reset
   * - ``test=bist``
     - entry and exit during a sweep, read latency, writes per select, sample
       held during test access; then a STATUS read and a load in each cycle
       after ``bist_en`` falls, and after a one-cycle ``bist_en``
   * - ``test=status``
     - window flags in STATUS at each edge of a window, revision in ID; then
       the armed flags in the cycles after each disable

The workload run prints ``FIGURE sweep_cycles N``, the largest busy time seen
(BUSY). Sign-off reads it as ``bench_sweep_cycles``, which must lie between
3,584 and 3,750. The run also checks that no sample overran at 3,750 cycles,
that a shorter interval than the figure does overrun, and that a sample
reaching the pins in the cycle before a held sample is written does not
overrun. Its activity is used for power and IR analysis.

The twelfth run, ``test=status``, came with release 1.2's change. It reads
the window flags in STATUS and the revision in ID through the chain. On a
synthetic scene it arms all four codes with windows of 1, 64, 2 and 3 sweeps
and reads each edge of the flags in consecutive cycles: the opening of every
code, the end of the closing sweep, the cycle right after a CONTROL write
that disables a code, and a stop and restart with the 64-sweep window open.
Its reports are checked word for word. The bench is fixed at release 1.2's
version for release 1.3, so a power change that moves any cycle fails it,
except for the runs file. The command allows twelve runs, so the scenes for
the repairs of release 1.3 follow the runs whose behaviour they change:
consecutive samples after ``test=regs``, the test access exit and the
commands sent around a withdrawn entry after ``test=bist``, and the armed
flags after a disable after ``test=status``. Each of them failed on the RTL
before its repair.

``make own-mutants`` applies chosen mutants to fresh copies of the sources and
requires a failing run for each, with the unchanged copy passing. They cover
the STATUS field and ID revision of release 1.2, and for release 1.3 every new
clock gate stopped, opened a cycle late or missing a term of its enable, the
lanes' shared sums corrupted, and the repairs of the hold register, STATUS
bit 4, the test access command stage and the armed flags undone or bent. ``tests/slice_tb.sv`` runs beside the bench
on each copy. It drives one slice with full-scale samples, where I + Q and
I - Q need 17 bits, and compares each pass's results with the correlation
sums. A mutant that only holds a clock gate open changes no output. The
command's mutant check replaces such a mutant by its proof, and the own list
does not carry one.

Further checks:

- The SRAM wrappers assert the test select rule in every run.
- ``scripts/check_floorplan.py`` holds the placed database and the flow
  settings to the floorplan and scan rules (utilization, channels, pin sides
  and layers, macro orientation, chains and the flops kept out of them,
  routing layers).
- ``scripts/scan_flush.py`` shifts patterns through every chain of the
  placed netlist and fails on a flop that must stay out of the chains.
- ``scripts/reset_xcheck.py`` simulates the placed netlist in four states
  and requires every control output to be known after reset.
- The ``pair`` check times two abutted instances with the 0.2 ns neighbour
  skew, once with the Liberty models and once flat with both netlists.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Result
     - Figure
     - Run
   * - testbench runs
     - 11 of 11 pass
     - sign-off bench run
   * - ``bench_sweep_cycles``
     - 3,588
     - sign-off bench run
   * - mutants caught
     - 29 of 30, control 20 of 20
     - sign-off mutant run
   * - coverage
     - 99.4% of lines, 98.9% of branches
     - sign-off coverage run
   * - setup, ``func``, slow corner
     - WNS -0.02 ns, ideal clock
     - placement run
   * - scan chains
     - 8 chains of 799 flops, 3 flops kept out
     - placement run
   * - four-state reset check
     - pass, chain outputs known from cycle 36
     - reset check of the placed netlist
   * - scan flush
     - pass, 799 flops delivered on each of 8 chains
     - scan flush of the placed netlist

The one surviving mutant keeps the detector's ``window_lost`` flag clear when
a window opens. The flag marks a window that opens while the code's previous
report is still being formed. No port sequence reaches that case, because a
report takes about 430 cycles and sweeps start at least 3,585 cycles apart.

The routed runs, their sign-off and the checks on the routed database are
recorded with the runs ("First sign-off" and "Second pass").

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Limit
     - Checked by
   * - frequency
     - 120 MHz (8.333 ns) at the slow corner
     - sign-off timing
   * - setup and hold
     - met in ``func`` and ``shift`` at slow and fast corners
     - sign-off timing, extracted, 5% derate
   * - clock insertion
     - at most 2.7 ns at the slow corner (2.2 ns planned)
     - project script on the routed database
   * - clock skew
     - at most 0.6 ns (0.35 ns planned)
     - project script on the routed database
   * - static IR drop
     - at most 3% per rail (2% planned)
     - sign-off IR with feeds at the chip strap pitch
   * - abutment
     - every east pin on its west pin, same layer, offset and shape
     - abutment check on the LEF
   * - Liberty models
     - slow, typical and fast corners
     - hand-off build
   * - two-instance check
     - models and flat timing agree within 0.25 ns at every corner
     - ``pair``
   * - throughput
     - ``bench_sweep_cycles`` 3,584 to 3,750
     - ``test=workload``
   * - power in operation
     - at most 59.50 mW at the typical corner in the window of steady samples
     - sign-off power, goal on ``power_mw``
