Release 1.3: clock trim after routing, run P
============================================

Run P is release 1.3's candidate layout. It is run M's routed database
("Release 1.3: timing after the port repairs, run M") through ``make eco``
at commit 4e51f85, whose post-route ECO trims the clock tree on extracted
wires (``flow/clock_trim.tcl``), and ``make views``, with 8 threads. The
flow's stages up to routing have the same inputs at 4e51f85 as at cf8e067,
which built run M from a clean clone (``git diff cf8e067 4e51f85 -- flow``
lists only ``flow/eco.tcl`` and ``flow/clock_trim.tcl``), so they were not
run again.

.. image:: release_1_3_run_P_routed.png
   :width: 600
   :alt: routed layout of release 1.3, run P

Clock trim
----------

Run M's latest sinks, the detector's ``clip`` and ``decayed`` registers at
up to 2.370 ns at the slow corner, sat below ``clk_balance_3``, a buffer that
the clock-tree stage's balancing had added on estimated wires. Its earliest
was one lane register at 1.998 ns. The ECO now removes the balance or delay
buffer on the latest sink's path that leaves the smallest spread over all
sinks, while the spread shrinks, until it is 0.30 ns. Run N (9cab44b) had
shown that a removal holds on routed wires (``clk_balance_5``: 0.118 ns
predicted, 0.106 ns after extraction), and that widened leaf buffers do not:
the ECO times the nets it changes on placement estimates.

In run P the first round removed ``clk_balance_3`` (0.148 ns, 584 sinks) and
``clk_balance_5`` (0.117 ns, 244 sinks) and predicted 1.921 to 2.262 ns in its
session. The second round's fresh extraction read 1.955 to 2.248 ns (run M:
1.959 to 2.326 ns in the same terms) and removed nothing more. The earlier
launch of the trimmed registers cost hold at the SRAM inputs: the first
round put delay cells at 63 of them (hold margin 0.08 ns at the fast
corner).

Figures
-------

.. list-table:: Run M (before the trim) and run P
   :header-rows: 1

   * - item
     - budget
     - run M
     - run P
   * - power, typical, steady samples
     - 59.49 mW
     - 59.032 mW
     - 58.992 mW (-10.8% on release 1.2's 66.109 mW)
   * - power, typical, whole workload run
     -
     - 53.547 mW
     - 53.509 mW
   * - setup WNS, slow, func
     - +0.15 ns
     - +0.464 ns
     - +0.550 ns
   * - hold WNS, fast
     - +0.05 ns
     - +0.073 ns
     - +0.073 ns
   * - clock insertion, slow, with derate
     - 2.31 ns; run D's 2.321 ns (limit 2.7)
     - 2.370 ns
     - 2.295 ns
   * - skew, slow, typical, fast
     - 0.35 ns (limit 0.6)
     - 0.372, 0.253, 0.177 ns
     - 0.296, 0.202, 0.143 ns
   * - static IR drop
     - 3% per rail
     - VDD 0.100%, VSS 0.086%
     - VDD 0.100%, VSS 0.086%
   * - decap
     - 650 pF, in every tile
     - 724.9 pF, 51 of 51 tiles
     - 724.4 pF, 51 of 51 tiles
   * - scan chains
     -
     - 8 of 819 to 820 flops
     - 8 of 819 to 820 flops, flushed
   * - models against flat timing, func and shift
     - 0.25 ns
     - 0.122 ns, 0.003 ns
     - 0.121 ns, 0.003 ns
   * - west edge: path, boundary slew
     - 150 um, 0.3 ns
     - 109.7 um, 0.205 ns
     - 109.7 um, 0.205 ns

In run P the clock pins spread over 1.998 to 2.295 ns at the slow corner
(``make clock-tree``): the earliest is the same lane register of slice 3 as
in run M, the latest a replica capture register. Abutted in ``make pair``, paths across the boundary keep at least 4.51 ns of
setup and 0.59 ns of hold in the ``func`` mode with 0.2 ns of neighbour skew
either way; in the ``shift`` mode the scan pins keep 0.152 ns of hold at the
fast corner, and -0.048 ns with one instance's clock 0.2 ns late (reported,
not judged).

Sign-off on run P's views, in the clone, with ``signoff run
signoff/usbl.toml -j 14 --record``::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         not applicable in the clone (the command's reason abridged here)
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  bench        15 of 15 items passed, 38 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 133 s
    PASS  corners      12 of 12 items passed, 141 s
    PASS  slack        42 of 42 items passed, 142 s
    PASS  crossings    4 of 4 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  macros       11 of 11 items passed, 167 s
    PASS  exceptions   3 of 3 items passed, 291 s
    PASS  clocks       10 of 10 items passed, 293 s
    PASS  constrained  19 of 19 items passed, 293 s
    PASS  sdc          20 of 20 items passed, 295 s
    PASS  power        3 of 3 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 633 s
    PASS  gatesim      24 of 24 items passed, 786 s
    PASS  rtl          6 of 6 items passed, 807 s
    PASS  routing      6 of 6 items passed, 846 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  lvs          11 of 11 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 2830 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_sweep_cycles=3588 synth_cells=38153 die_area_um2=2.3281e+06 core_area_um2=2.2629e+06 cell_area_um2=8.2608e+05 wire_length_um=2.6582e+06 power_mw=58.992 period_ns=8.333 setup_slack_ns=0.54998 hold_slack_ns=0.072664 timed_endpoints=36456 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS usbl: 29 passed; not applicable: lock, frozen, levels, faults, record

Own checks on run P (``make scan-flush``, ``reset-xcheck``, ``clock-tree``,
``abutment``, ``seam``, ``west-edge``, ``decap``, ``lef-compare`` and
``pair``): 9 of 9 passing.

Open
----

- The release run of release 1.3 is not made.
- The ``lock`` check was not applicable in the clone; ``make bench`` in the
  work tree compared it and passed (lock, design and bench, 15 of 15 runs).
- The two DRC decks were not run apart on run P's GDS; sign-off's ``drc``
  passed, 3 of 3.
