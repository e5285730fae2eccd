Ashore-USBL specification
=========================

Ashore-USBL is the correlator and bearing engine of a subsea USBL
transceiver, hardened as one flat macro (``usbl``) in IHP SG13G2 at 120 MHz.
The transceiver's processing ASIC abuts four instances in a row. Each instance
takes five hydrophone channels from the sample bus, keeps the last 512 samples
of each in SRAM, and correlates that window after each sample against
sign-quantized replicas of four transponder codes in 7 Doppler bins. It detects
replies against a running noise floor, measures the phase of each channel at
the peak, and reports phases and unwrapped baseline differences on an in-band
packet chain. The sample bus and the chain pass through the instances from
west to east.

The ports, registers, packet formats and exact arithmetic are specified in
"Ashore-USBL interface" and are not repeated here. Sizes are for the planned
``LANES`` = 20 unless stated, and area figures are estimates until the first
synthesis.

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
     - one-sample hold register (160 bits), history write request, overrun
       detection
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
       crossing, window, peak store per code
   * - phase
     - ``usbl_cordic``
     - one 16-iteration vectoring CORDIC, shared by channels and codes
   * - bearing
     - ``usbl_bearing``
     - baseline differences, long-baseline unwrap, report words
   * - chain
     - ``usbl_chain``
     - packet decode, register access, replica loads, report and response
       insertion, 16-word passing queue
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
cannot be lowered, and the sample rate cannot rise.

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

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - H
     - Bins B
     - Hypotheses 4B
     - Lane slots 7H
     - Unused slots
   * - 15
     - 3
     - 5
     - 20
     - 21
     - 1
   * - 20 (planned)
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
registered once before the fan-out to the lanes. With H = 4, lane h of each
slice is code h and pass q is bin q.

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
with the BIST port, fewer where masks are tied, and the cell estimate includes
them. Hold is repaired at the slow and fast corners.

The kit characterizes the SRAMs' fast view at 1.32 V and -55 C. That view
serves our fast corner (fast_1p32V_m40C), as stated in "Ashore-USBL
integration notes", Corners.

Test select rule
~~~~~~~~~~~~~~~~

The macro allows no access in the cycle before and after A_BIST_EN changes.
The BIST unit meets this as follows:

- A change of ``bist_en`` takes effect only when the sequencer is idle.
- All memory enables are held low for one cycle on each side of the
  A_BIST_EN edge, and ``bist_read`` and ``bist_write`` are ignored until the
  change is complete.
- A_BIST_EN and all memory enables are low while ``scan_en`` is high, and the
  enables stay low in the first cycle after shift ends.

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
    west  | pins ====== pass-through crossing (no SRAM) ====== pins   | east
          | chain, queue, BIST,       slice 4                         |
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

Macro placement, pin placement and any regions are scripts that find objects
by query. The first floorplan run checks this plan against the synthesized
areas, and the plan is revised if it does not fit.

Sizes
~~~~~

Core area comes from the estimated cells and the macros at 53% starting
utilization, and the outline is 1.4 times as tall as it is wide.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Derivation
   * - cells with scan
     - 31,000 cells, about 5,400 flops, 0.600 mm² (estimate)
   * - SRAM
     - 5 x 79,720 + 150,102 um² = 0.549 mm²
   * - core area
     - (0.600 + 0.549) / 0.53 = 2.17 mm²
   * - core width
     - sqrt(2.17 mm² / 1.4) = 1,244 um
   * - core height
     - 1.4 x 1,244 = 1,742 um
   * - slice region, H = 4
     - 90,000 um² of cells at 60% = 150,000 um², 500 x 300 um
   * - slice region, H = 5
     - 110,000 um² of cells at 60% = 183,000 um², 611 x 300 um
   * - band under R
     - 784 x 60 um = 47,000 um² for about 15,000 um² of cells
   * - channel beside an SRAM
     - 40 um = 83 tracks on Metal2 and on Metal4, 95 on Metal3

A slice holds about 500 flops at H = 4 (operand, replica, accumulator and
result registers). We hold each slice region at 300 um tall and let it widen
into the corridor as H grows, so the columns keep their height at all
allowed ``LANES``. Two slices side by side take 1,000 um of the 1,244 um width
at H = 4, which leaves 244 um of corridor between them. At H = 5 the core
grows with the extra cells to about 1,300 um wide, and the two slices take
1,222 um.

The band under R must hold the capture flops of all 64 read-data pins within
50 um of those pins, so it needs at least 50 um of rows. We take 60 um, which
also holds the select and load registers and the hold cells of about 280
driven inputs at about 30% density.

The 40 um channels give the router room for nets that turn around the macro
corners, where Metal1 to Metal4 are blocked, and keep the placer from packing
cells against the macro edges.

The west column then stacks from north to south:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - West column, north to south
     - Height (um)
   * - R (overlapping the column by 187 um)
     - 191
   * - band under R
     - 60
   * - channel behind H0
     - 40
   * - H0
     - 191
   * - slice 0
     - 300
   * - channel behind H1
     - 40
   * - H1
     - 191
   * - slice 1
     - 300
   * - crossing and southwest logic
     - 429

In the center, H4 (191 um) and slice 4 above it (about 870 x 175 um,
spreading east of H4) reach about 365 um from the south edge. That leaves
about 65 um of open rows under slices 1 and 3 for the crossing, and the
195 pins of each side take about 165 um of edge at one pin every second
Metal3 track. The southwest region (about 370 x 430 um) holds the chain,
its queue, the BIST registers, the reset retiming and the scan ports.

Clocking
--------

``clk`` enters at the southwest corner, under the chip's clock spine, and most
loads lie north and east of it. The tree is built as follows:

- A buffered trunk on Metal4 and Metal5 with a non-default rule runs from the
  pin to the die center (about 1.5 mm).
- An H-tree splits it to the four quadrants.
- The tool's tree reaches clusters of at most 8 sinks, which the kit's fanout
  limit requires.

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

Clock gates (sg13g2_slgcp_1 behind ``usbl_clock_gate``, test enable on
``scan_en``) sit on the banks that load rarely: sample hold, results, peaks,
floors, CORDIC, chain queue and registers. The lanes run ungated during
sweeps.

Reset and scan
--------------

``rst_n`` is synchronous to ``clk`` and is timed with the south budget. Two
retiming flops in ``usbl_reset`` give the internal reset, which clears the
sequencer, lanes, detector, registers, decoder and BIST control through the
flops' reset pins. The sample pass-through and the chain switch follow separate
rules in reset, given in "Ashore-USBL interface", Reset.

- While ``scan_en`` is high the internal reset is held inactive, so shift
  cannot be disturbed.
- The two retiming flops are kept out of the scan chains. In capture they
  follow ``rst_n``, which the tester holds high, so capture cannot clear the
  design.
- Full scan in 8 chains (``scan_in[i]`` to ``scan_out[i]``), stitched by
  placement, about 680 flops a chain.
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

The negative minimum delays allow for 0.2 ns of skew between the clock pins of
neighbouring instances. With them, hold across the boundary keeps its margin
whichever neighbour's clock is late. The south pins have 0 ns minimum delay.

Verification
------------

The reference model in model/ is bit-exact to "Ashore-USBL interface" and
writes the test cases into tests/cases/. The self-checking testbench in tb/
is written from the specification and compares every report and response
word and the register values with the model.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Testbench run
     - Checks
   * - ``test=workload``
     - samples every 3,750 cycles with replies on several codes, reports and
       registers, busy time, overrun at a shorter interval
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
       stopped and while running
   * - ``test=reset``
     - reset alone, in mid-packet and in mid-insertion, switch clear, access in
       the first cycle after reset
   * - ``test=bist``
     - entry and exit during a sweep, read latency, writes per select, sample
       held during test access

The workload run prints ``FIGURE sweep_cycles N``, the largest busy time seen
(BUSY). Sign-off reads it as ``bench_sweep_cycles``, which must lie between
3,584 and 3,750. The RTL is expected to give 3,588. The run also checks that
no sample overran at 3,750 cycles and that a shorter interval than the figure
does overrun. Its activity is used for power and IR analysis.

Further checks:

- The SRAM wrappers assert the test select rule in every run.
- ``scripts/check_floorplan.py`` holds the placed database and the flow
  settings to the floorplan and scan rules (utilization, channels, pin sides
  and layers, macro orientation, chains, routing layers).
- Project scripts flush each scan chain in simulation and run a four-state
  reset simulation in which no control output is unknown after reset.
- The ``pair`` check times two abutted instances with the 0.2 ns neighbour
  skew, once with the Liberty models and once flat with both netlists.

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
