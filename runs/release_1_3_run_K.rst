Release 1.3: port repairs, run K
================================

Run K is the layout of release 1.3 with three repairs of the RTL at the ports
and the Liberty models' ``scan_en`` arcs of the ``shift`` mode. It was built
from a clean clone of commit 7ab71ef with 8 threads and carried the flow
changes of 5080cfb, b6ef327 and 1553d1d, which the head's ``make final eco``
runs. Sign-off passed on it (SIGNOFF PASS, 29 passed; lock, frozen, levels, faults and record not applicable), and so did the nine own checks.
The figures before are those of run D ("Release 1.3: power recovery").

.. image:: release_1_3_run_K_routed.png
   :width: 600
   :alt: routed layout of release 1.3, run K

Repairs
-------

Each repair has a scene in the bench's runs file that failed on the RTL
before it and passes after it. The command allows twelve runs, so each scene
follows the run whose behaviour the repair changes.

- Hold register: a sample that found the sequencer free held the register
  until its write, so a sample one cycle later was dropped as an overrun.
  The register now frees when the write is issued, and a write data register
  of 160 flops drives the history SRAMs. A sample that waited still blocks
  its issue cycle, so the hand-over cycles are as before. The ``test=regs``
  run failed before with "stopped pair: SAMPLES read in cycle 17745 gives 1,
  expected 2" and OVERRUNS 1.
- Test access exit: STATUS bit 4 fell at the start of the exit, while loads
  were refused for four more cycles. It now covers the exit, and an entry
  whose request was withdrawn. The ``test=bist`` run failed before with "load
  right after a STATUS read 1 cycles after bist_en fell (STATUS 00000001) was
  refused".
- Armed flags: STATUS bits 11 to 8 lagged a disable by a cycle. They are now
  ANDed with the enables, like the window flags. The ``test=status`` run
  failed before with "STATUS 00000f02 read 1 cycles after the value word of
  enables 1110: armed 1111, expected 1110".

Eight own mutants bend the repairs, and all 47 own mutants fail the bench.
One of them, STATUS bit 4 raised through the whole entry, first survived; the
``test=bist`` run now also checks bit 4 against a command in each cycle of
the entry.

Flow
----

Global routing first stopped on DPL-0033::

    [WARNING DPL-0005] Overlap check failed (6).
     u_edge.smp_west_data\[15\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps input6314 (sg13g2_buf_1)

The stage's timing repair had sized six FIRM west-edge flops up into the
FIRM port buffers beside them, and the legalizer moves neither. The hook now
frees the firm cells for one legalization (179 um of displacement in all,
22.7 um at most).

The first sign-off failed ``clocks``::

    fail slew/func/typ_1p20V_25C: 240.15 ps (at most 150), u_ingress.hold_data[9]$_DFF_P_/CLK; 18 of 6611 pins over

Four leaves of the hold register's gated clock stood about 400 um from their
flops, and leaves of the write data clock reached flops under two banks. The
post-route ECO now mends clock leaves with a pin over 150 ps at the slow
corner: 6 leaves, 5 buffers moved by 176 to 472 um, 10 pins moved to a
nearer leaf of the same branch. The second sign-off then failed hold::

    fail hold/func/fast_1p32V_m40C: -0.031136 ns (at least 0), u_ingress.write_data[2]$_DFF_P_/Q to g_history[0].u_history.u_sram.u_macro/A_DIN[2]; 2 of 13912 endpoints miss

The ECO had judged the moved leaves on estimated wires. The ECO now runs a
second round on the first one's result with fresh extraction, which saw the
same -0.031 ns and put delay cells at 5 SRAM inputs.

Run K's base database of the routing stage was removed by a stage clean in
its clone after the first ECO (its flow stamps had moved with a later
commit), so both rounds above ran from the base's final database, which is
the routed one with fill, and the ECO removes the plain fill first. ``make
eco`` runs them from the routed database; the two inputs differ only in the
plain fill, and that rebuild was not run.

Figures
-------

.. list-table:: Run D (before the repairs) and run K
   :header-rows: 1

   * - item
     - budget
     - run D
     - run K
   * - power, typical, steady samples
     - 59.49 mW
     - 58.637 mW
     - 58.822 mW (-11.0% on release 1.2's 66.109 mW)
   * - power, typical, whole workload run
     -
     - 53.154 mW
     - 53.322 mW
   * - setup WNS, slow, func
     - +0.15 ns
     - +0.367 ns
     - +0.060 ns
   * - hold WNS, fast
     - +0.05 ns
     - +0.075 ns
     - +0.064 ns
   * - clock insertion, slow, with derate
     - 2.31 ns (limit 2.7)
     - 2.321 ns
     - 2.558 ns
   * - skew, slow, typical, fast
     - 0.35 ns (limit 0.6)
     - 0.338, 0.201, 0.159 ns
     - 0.392, 0.286, 0.246 ns
   * - static IR drop
     - 3% per rail
     - VDD 0.107%, VSS 0.095%
     - VDD 0.113%, VSS 0.097%
   * - decap
     - 650 pF, in every tile
     - 722.7 pF, 51 of 51 tiles
     - 727.2 pF, 51 of 51 tiles, 13 to 725 pF per mm2 of rows
   * - scan chains
     -
     - 8 of 799 to 800 flops
     - 8 of 819 to 820 flops
   * - models against flat timing, func
     - 0.25 ns
     - 0.13 ns
     - 0.123 ns
   * - models against flat timing, shift (scan_en, scan_in)
     - 0.25 ns
     - not timed
     - 0.003 ns; hold 0.149 ns at the fast corner, -0.051 ns with one instance's clock 0.2 ns late (reported, not judged)
   * - west edge: path, boundary slew
     - 150 um, 0.3 ns
     - 109.7 um, 0.208 ns
     - 109.7 um, 0.205 ns

The Liberty models' ``scan_en`` arcs at the slow corner are setup
7.500/6.870 ns and hold -0.712/-0.351 ns (rise/fall), from the ``shift`` mode.

Sign-off on run K's views, in the clone, with ``signoff run
signoff/usbl.toml -j 10 --record``::

    N/A   lock         not applicable in the clone (the command's reason abridged here)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 104 s
    PASS  bench        15 of 15 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 132 s
    PASS  electrical   19 of 19 items passed, 133 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  corners      12 of 12 items passed, 138 s
    PASS  slack        42 of 42 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  crossings    4 of 4 items passed, 146 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  macros       11 of 11 items passed, 325 s
    PASS  exceptions   3 of 3 items passed, 340 s
    PASS  constrained  19 of 19 items passed, 341 s
    PASS  clocks       10 of 10 items passed, 341 s
    PASS  sdc          20 of 20 items passed, 502 s
    PASS  power        3 of 3 items passed, 697 s
    PASS  routing      6 of 6 items passed, 811 s
    PASS  lvs          11 of 11 items passed, 1089 s
    PASS  gatesim      24 of 24 items passed, 1169 s
    PASS  rtl          6 of 6 items passed, 1215 s
    PASS  ir           2 of 2 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 3081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_sweep_cycles=3588 synth_cells=37827 die_area_um2=2.3281e+06 core_area_um2=2.2629e+06 cell_area_um2=8.1829e+05 wire_length_um=2.7889e+06 power_mw=58.822 period_ns=8.333 setup_slack_ns=0.060327 hold_slack_ns=0.06396 timed_endpoints=36427 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS usbl: 29 passed; not applicable: lock, frozen, levels, faults, record

Own checks on run K: scan flush, reset, clock tree, abutment, pair, seam,
west edge, decap and LEF against release 1.0, 9 of 9 passing.

Open
----

- Setup at the slow corner is +0.060 ns, under release 1.3's +0.15 ns. The
  worst path is an SRAM read into its capture register (H1's A_DOUT[25]):
  the write data flops took the row under H1's pins, and H1's capture flops
  were placed above the macro, behind three wire buffers. Run L tried the
  capture flops under their pins after global placement (62233bc, reverted
  from the head in 903c729): in its placement H1's capture[25] sits at
  y 740.88 um under its pin at 748.44 um. Run L was stopped in detailed
  routing, so it gives no routed figure.
- Clock insertion is 2.558 ns and slow-corner skew 0.392 ns, over
  release 1.3's 2.31 ns and 0.35 ns (within the 2.7 and 0.6 ns limits). The
  earliest and latest sinks are write data flops under the one clock gate that
  spans the five banks. A gate per bank is the planned change, with the
  capture placement, in the next layout; neither is in run K.
- The release run of release 1.3 is not made.
- The ``lock`` check was not applicable in the clone; the head's bench run
  (``make bench`` in the work tree) compared the lock, 3 of 3.
