Release 1.3: power recovery
===========================

Release 1.3 is a base-layer respin of release 1.2 that takes 11.3% off the
block's power in the workload's steady samples and 12.1% over the whole
workload run, with release 1.2's outline, pins, pin order, LEF footprint and
function. Its candidate layout is run D, which the sign-off command passed
with every check (``runs/signoff_run_D_1_3.txt``). The release run is still to
be made.

.. image:: release_1_3_routed.png
   :width: 600
   :alt: routed layout of release 1.3, run D

What changed
------------

- Release 1.2's change (STATUS window flags, ID revision 1) is in the RTL,
  model, bench and cases, and the bench is release 1.2's, locked.
- The power configuration counts activity in a window over the steady
  samples (``signoff/usbl.window.toml``), and ``signoff/usbl.toml`` holds a
  goal of at most 59.49 mW on ``power_mw``, 90% of release 1.2's 66.109 mW
  in that window ("Release 1.2 power in the steady samples").
- Clock tree: leaf buffers sg13g2_buf_8, buffers that drive only leaves
  sg13g2_buf_8, no dummy loads, and the tree builder's delay chains ahead of
  clock gates moved behind them.
- Lanes: each slice's operand register holds I + Q and I - Q, which its
  three lanes share, and each lane adds one selected, signed sum per part.
- Clock gating: 14 new gates over the detector's issue, window and update
  counts, the CORDIC datapath, the sequencer's sample, fill, result and busy
  counts, the BIST read data and the chain's decode and insertion banks.
- Decap: shared over the 200 um tiles by estimated current, capped at half
  of each tile's free sites. Tiles of little current now hold the least (15
  pF per mm2 of rows) and the densest keep half their free sites.
- The post-route ECO repairs hold at the SRAM pins to 0.08 ns.

Levers
------

The plan's order was kept, and each lever was carried to routing with the
next. At the clock tree, each was judged on its database's own figures
(insertion and skew on estimated wires, hold buffers, clock buffers) against
release 1.2 rebuilt to the same stage, and its power on the routed database
with sign-off's power check in the window. A power estimate of the clock-tree
database with the window's activity, from a gate-level run of the workload,
was tried and not used. Its run took about 50 minutes, and its bench failed
after the window on release 1.2's tree, a cause not found. The gains below
therefore come from the routed runs, split by unit and cell role with
``make power-breakdown``.

.. list-table:: Gains of the levers, release 1.2 to run D (mW, typical corner)
   :header-rows: 1

   * - lever
     - where it shows
     - window
     - whole run
   * - clock tree
     - clock buffers, inverters and dummy loads: 15.50 to 9.99 in the window
     - -5.51
     - -5.42
   * - lane datapath
     - lanes -1.12, slices' operand sums +0.22
     - -0.90
     - -0.82
   * - clock-gating coverage
     - detector -0.33, sequencer -0.41, chain -0.33, CORDIC -0.28, BIST port
       +0.15, gates +0.03
     - -1.17
     - -1.13
   * - sizing (run S, not carried)
     - ``repair_timing -recover_power`` after routing, 1,142 cells resized
     - -0.12
     -
   * - other
     - SRAM capture registers +0.13, the rest -0.01
     - +0.11
     - +0.06
   * - total
     -
     - -7.47
     - -7.30

Clock tree. Run L1, the clock tree alone on release 1.2's placement, put the
latest sink at 2.284 ns against 2.298 ns, with skew 0.236 ns, so the leaf
buffers' longer delay is paid for by their lighter load on the level above.
Leaves of sg13g2_buf_4 (2.749 ns) and the tree builder's
``-no_insertion_delay`` (skew 1.04 ns after balancing) failed there, and
resizing all delay buffers to sg13g2_buf_4 took the latest sink to 2.499 ns.
Of about 90 delay buffers, 22 sat in chains that end on clock gates alone and
were moved, 47 behind the gates. The rest delay the SRAMs and the register
tree's root and stay. Run D's own figures at the tree: 2.039 to 2.275 ns,
skew 0.236 ns, 849 hold buffers.

Lane datapath. The lanes' logic fell by 1.12 mW and the slices' operand sums
took 0.22 mW of it back, since the two 17-bit adders per channel switch on
every sweep cycle.

Clock-gating coverage. The window's enable duty of each new gate is 5.8% or
less (``make power-window``), and each gated bank has at least 8 flops. The
SRAM capture registers, lane accumulators and slice operands load on 93.6 to
95.6% of the cycles and stay ungated, as do the edge registers. The BIST
port's logic reads 0.25 mW more in run D. Its cells carry no unit in their
names and take the unit of the registers they reach first, and that split
was not traced further.

Sizing. In run S, run C's post-route ECO downsized 1,142 cells on paths with
0.25 ns of setup slack and rerouted 2,252 nets for 0.115 mW (0.2%), while the
ECO's setup slack fell from 0.528 to 0.249 ns. The gain does not pay for the
margin and the rerouting, so the lever was not carried.

Power
-----

Sign-off's figures, release 1.2 against run D:

.. list-table:: Power by class (mW, typical corner)
   :header-rows: 1

   * - figure
     - 1.2, window
     - 1.3, window
     - 1.2, whole run
     - 1.3, whole run
   * - power_mw
     - 66.109
     - 58.637
     - 60.455
     - 53.154
   * - macro_power_mw
     - 27.408
     - 27.407
     - 22.827
     - 22.826
   * - clock_power_mw
     - 15.605
     - 10.117
     - 15.599
     - 10.204
   * - sequential_power_mw
     - 16.417
     - 14.950
     - 15.920
     - 14.486
   * - combinational_power_mw
     - 6.680
     - 6.163
     - 6.108
     - 5.638
   * - internal_power_mw
     - 54.908
     - 48.693
     - 49.751
     - 43.681
   * - switching_power_mw
     - 11.177
     - 9.919
     - 10.678
     - 9.449
   * - leakage_power_mw
     - 0.025
     - 0.024
     - 0.025
     - 0.024

Four instances draw 234.5 mW in the steady samples, against 264.4 mW for
release 1.2, and 212.6 mW over the whole run, against 241.8 mW.

.. list-table:: Release 1.3 (run D) in the window: by cell role (mW)
   :header-rows: 1

   * - role
     - cells
     - internal
     - switching
     - leakage
     - total
     - %
   * - SRAMs
     - 6
     - 27.351
     - 0.054
     - 0.001
     - 27.407
     - 46.7
   * - registers
     - 6450
     - 13.560
     - 1.385
     - 0.004
     - 14.950
     - 25.5
   * - clock buffers and inverters
     - 1579
     - 5.733
     - 4.250
     - 0.002
     - 9.985
     - 17.0
   * - logic
     - 28724
     - 1.871
     - 4.218
     - 0.003
     - 6.093
     - 10.4
   * - clock gates
     - 73
     - 0.132
     - 0.001
     - 0.000
     - 0.133
     - 0.2
   * - delay and hold cells
     - 1535
     - 0.046
     - 0.011
     - 0.001
     - 0.058
     - 0.1
   * - decap
     - 18234
     - 0.000
     - 0.000
     - 0.012
     - 0.012
     - 0.0
   * - tie cells
     - 5977
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - spares
     - 650
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - antenna cells
     - 232
     - -0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - fill
     - 82045
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - total
     - 145505
     - 48.693
     - 9.919
     - 0.024
     - 58.637
     - 100.0

.. list-table:: Release 1.3 (run D) in the window: by unit, clock network apart (mW)
   :header-rows: 1

   * - unit
     - SRAMs
     - registers
     - logic
     - clock gates
     - delay cells
     - total
   * - history banks (5)
     - 19.826
     - 1.830
     - 0.002
     - 0.000
     - 0.033
     - 21.691
   * - lanes (15)
     - 0.000
     - 5.624
     - 4.564
     - 0.000
     - 0.001
     - 10.190
   * - replica store
     - 7.581
     - 0.726
     - 0.031
     - 0.000
     - 0.000
     - 8.338
   * - slices, operands (5)
     - 0.000
     - 1.752
     - 0.748
     - 0.009
     - 0.000
     - 2.508
   * - edge registers
     - 0.000
     - 1.620
     - 0.000
     - 0.000
     - 0.000
     - 1.620
   * - detector
     - 0.000
     - 1.210
     - 0.060
     - 0.032
     - 0.000
     - 1.301
   * - SRAM BIST port
     - 0.000
     - 0.678
     - 0.619
     - 0.002
     - 0.000
     - 1.299
   * - sequencer
     - 0.000
     - 0.589
     - 0.056
     - 0.007
     - 0.023
     - 0.675
   * - chain
     - 0.000
     - 0.486
     - 0.000
     - 0.047
     - 0.000
     - 0.534
   * - unattributed
     - 0.000
     - 0.318
     - 0.000
     - 0.000
     - 0.000
     - 0.318
   * - bearing
     - 0.000
     - 0.041
     - 0.000
     - 0.004
     - 0.000
     - 0.045
   * - CORDIC
     - 0.000
     - 0.033
     - 0.001
     - 0.002
     - 0.000
     - 0.036
   * - registers (CSR)
     - 0.000
     - 0.006
     - 0.000
     - 0.029
     - 0.000
     - 0.035
   * - sample ingress
     - 0.000
     - 0.022
     - 0.000
     - 0.002
     - 0.000
     - 0.024
   * - reset
     - 0.000
     - 0.015
     - 0.000
     - 0.000
     - 0.000
     - 0.015
   * - top level
     - 0.000
     - 0.000
     - 0.011
     - 0.000
     - 0.000
     - 0.012

.. list-table:: Release 1.3 (run D) in the window: clock buffers and inverters (switching: over 1 uW in the run)
   :header-rows: 1

   * - cell
     - count
     - switching
   * - sg13g2_buf_16
     - 1043
     - 179
   * - sg13g2_buf_8
     - 532
     - 372
   * - sg13g2_inv_16
     - 4
     - 4
   * - total
     - 1579
     - 555

Clock network: 1653 nets, 41.1 pF of pins and 39.3 pF of wire, 80.5 pF at the typical corner.


.. list-table:: Release 1.3 (run D) over the whole run: by cell role (mW)
   :header-rows: 1

   * - role
     - cells
     - internal
     - switching
     - leakage
     - total
     - %
   * - SRAMs
     - 6
     - 22.776
     - 0.049
     - 0.001
     - 22.826
     - 42.9
   * - registers
     - 6450
     - 13.219
     - 1.262
     - 0.004
     - 14.486
     - 27.3
   * - clock buffers and inverters
     - 1579
     - 5.801
     - 4.265
     - 0.002
     - 10.068
     - 18.9
   * - logic
     - 28724
     - 1.709
     - 3.859
     - 0.003
     - 5.571
     - 10.5
   * - clock gates
     - 73
     - 0.133
     - 0.003
     - 0.000
     - 0.136
     - 0.3
   * - delay and hold cells
     - 1535
     - 0.043
     - 0.011
     - 0.001
     - 0.055
     - 0.1
   * - decap
     - 18234
     - 0.000
     - 0.000
     - 0.012
     - 0.012
     - 0.0
   * - tie cells
     - 5977
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - spares
     - 650
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - antenna cells
     - 232
     - -0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - fill
     - 82045
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - total
     - 145505
     - 43.681
     - 9.449
     - 0.024
     - 53.154
     - 100.0


Clock network
-------------

.. list-table:: Clock network at the typical corner
   :header-rows: 1

   * - figure
     - release 1.2
     - run D
   * - buffers and inverters
     - 1,469 (1,465 sg13g2_buf_16), and 26 dummy loads
     - 1,579 (1,043 sg13g2_buf_16, 532 sg13g2_buf_8), no dummy loads
   * - switching in the window
     - 587, and the 26 dummy loads
     - 555
   * - clock nets
     - 1,529
     - 1,653
   * - capacitance (pins and wire)
     - 83.5 pF (45.0 and 38.5)
     - 80.5 pF (41.1 and 39.3)
   * - power of buffers, inverters and dummy loads, window
     - 15.50 mW
     - 9.99 mW

The clock tree's measurement on the routed database (``make clock-tree``)
puts the latest sink at 2.321 ns at the slow corner with the 5% derate,
0.011 ns over the specification's 2.31 ns, with skew of 0.338, 0.201 and
0.159 ns. Run C, without the last H-tree level at sg13g2_buf_8, gave 2.285 ns
and 0.275, 0.186 and 0.158 ns. The lighter level saves 0.54 mW in the window
and costs 0.036 ns on the latest sink.

The count rises because the chains behind the gates are copied once per gate
and the gated trees grew with the new gates. Those copies switch only while
their gate is open.

Timing, clock, IR and decap
---------------------------

.. list-table:: Against release 1.2 (release run) and the budgets
   :header-rows: 1

   * - item
     - budget
     - release 1.2
     - run D
   * - setup WNS, slow, func
     - +0.15 ns or more
     - +0.287 ns
     - +0.367 ns
   * - hold WNS, fast
     - +0.05 ns or more
     - +0.050 ns
     - +0.075 ns
   * - clock insertion, slow (with the 5% derate)
     - 2.31 ns
     - 2.288 ns
     - 2.321 ns, 0.011 ns over
   * - skew, slow, typical, fast
     - 0.35 ns
     - 0.250, 0.171, 0.136 ns
     - 0.338, 0.201, 0.159 ns
   * - static IR drop
     - 3% per rail
     - VDD 0.113%
     - VDD 0.107%, VSS 0.095%
   * - decap
     - 650 pF, in every tile
     - 722.4 pF in 51 of 51 tiles, 22 to 715 pF per mm2 of rows
     - 722.7 pF in 51 of 51 tiles, 15 to 731 pF per mm2 of rows
   * - wire length
     -
     - 2.692 m
     - 2.604 m
   * - cells, area without fill and decap
     -
     - 47,193 placed
     - 45,220 placed, 805,115 um2

Run C, on the same flow without the last H-tree level resized and with the
ECO's SRAM-pin hold margin at 0.05 ns, read +0.026 ns of hold at sign-off's
fast corner on an SRAM test address pin, where the ECO had seen +0.051 ns.
The margin is 0.08 ns since, and run D reads +0.075 ns.

Sign-off
--------

Run D was signed off in the work tree with ``signoff run signoff/usbl.toml
-j 14 --record`` on commit 233314c's views, 22:38 to 23:07 UTC::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        15 of 15 items passed, 23 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  electrical   19 of 19 items passed, 85 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  corners      12 of 12 items passed, 87 s
    PASS  slack        42 of 42 items passed, 87 s
    PASS  crossings    4 of 4 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  macros       11 of 11 items passed, 105 s
    PASS  exceptions   3 of 3 items passed, 240 s
    PASS  clocks       10 of 10 items passed, 248 s
    PASS  constrained  19 of 19 items passed, 248 s
    PASS  sdc          20 of 20 items passed, 350 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 675 s
    PASS  power        3 of 3 items passed, 680 s
    PASS  rtl          6 of 6 items passed, 708 s
    PASS  lvs          11 of 11 items passed, 777 s
    PASS  gatesim      24 of 24 items passed, 845 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  drc          3 of 3 items passed, 1638 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_sweep_cycles=3588 synth_cells=37839 die_area_um2=2.3281e+06 core_area_um2=2.2629e+06 cell_area_um2=8.0511e+05 wire_length_um=2.6038e+06 power_mw=58.637 period_ns=8.333 setup_slack_ns=0.36686 hold_slack_ns=0.074534 timed_endpoints=35617 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS usbl: 30 passed; not applicable: frozen, levels, faults, record

The own checks on run D's database: scan flush, reset, clock tree, abutment, pair, seam, west edge, decap and LEF against release 1.0, 9 of 9 passed (``make scan-flush`` to ``make lef-compare`` one by one, as ``make signoff`` runs them).

Open
----

- Clock insertion is 2.321 ns against the specification's 2.31 ns (limit
  2.7 ns). Run C2, run C's layout through the post-route ECO with the
  0.08 ns SRAM-pin hold margin, keeps the budget at 2.285 ns (skew 0.275,
  0.185 and 0.158 ns) and 59.17 mW, but sign-off's power and slack checks on
  it read +0.036 ns of hold at the fast corner on the SRAM test address pin
  ``A_BIST_ADDR[7]`` of H4, under the 0.05 ns budget. Run D meets the hold
  budget and misses the insertion budget by 0.011 ns, so it stays the
  candidate. The SRAM test address hold at H4 and the latest sink are the
  two figures to move next.
- The release run (``make signoff RELEASE=1`` from a clean clone of the
  release commit, early in a session) and both DRC decks on its GDS.
- The power estimate at the clock tree with the window's activity was not
  available, as above.
- Two own mutants that hold the chain's decode and insertion gates open
  survive the bench. They were later proved equal to the RTL at every
  output in every cycle by ``make chain-gate-proof`` (yices, k-induction at
  depth 2 steps, one cycle), which closes this item.
- Metal density is not checked, as in release 1.1.
