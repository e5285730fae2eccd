Clean run E
===========

Run E is the first ``make signoff`` from a clean checkout: a fresh clone of
commit 2f9390d with ``build/`` linked to an empty folder, 8 threads, started
on 2026-12-21 at 11:47 and ended at 14:32 (9,872 s). It ended in
``SIGNOFF FAIL`` on one SRAM input's slew and on ``record``, and every own
check passed. The group lines are in ``runs/signoff_clean_E.txt``.

Changes before the run
----------------------

Run D had passed, but it was built stage by stage and its ECO carried three
faults of earlier stages. These were moved to their source first.

* Outline. ``flow/config.mk`` sets ``CORE_AREA`` and ``DIE_AREA`` to the
  figures of RTL freeze, and ``flow/floorplan.tcl`` only reports the start
  utilization (``Cells and macros 1197949 um2, 52.9% of the frozen core``).
  The floorplan check fails when either box differs by one database unit or
  when the settings change. On a copy of the placed database with the die
  0.96 um wider it printed ``FAIL outline: ... die 1292.16 x 1803.06 um; die
  moved from the frozen core 1271.04 x 1780.38 um and die 1291.20 x 1803.06
  um``, and with ``CORE_AREA`` edited ``FAIL flow settings: CORE_AREA is
  '10.08 11.34 1290.00 1791.72'``.
* Net names. The fanout split names its nets ``fanout_net``. In a session
  that splits two nets of run E's placement the buffers drive
  ``fanout_net16682`` to ``fanout_net16685`` (no net shares a cell's name),
  against ``fanout_split16682`` to ``fanout_split16685`` with the old
  arguments (four shared names). The ECO now stops on such a name
  (``FLW-0964``), and on run D's routed database it stopped with ``6 nets
  share a cell's name, such as fanout_split10853``. Run E's placement needed
  no split.
* Clock skew. See below.
* IR drop. See below.
* Verdict line. ``scripts/signoff.sh`` no longer prints a ``SIGNOFF`` verdict
  of its own. It ends with ``make signoff: the command ended in '...'; own
  checks: 6 of 6 passed, 0 failed, 0 open``.
* Placement. ``GPL_TIMING_DRIVEN = 0`` was never backed by a run. On run D's
  floorplan, with 4 threads each, timing-driven placement left +0.207 ns of
  setup slack at the slow corner with the fitted wire values before any
  repair, against -0.614 ns (132 endpoints) without it, with 2.12 against
  2.18 m of wire, no global-route overflow either way and the same 8 chains
  of 799 flops. Global placement took 243 s against 70 s. It is now on. The
  same trial found that the flow's detailed placement step loads the kit's
  wire values after the project's, so ``place_repair.tcl`` sized against
  them. It now loads the project's values again.

Clock skew
~~~~~~~~~~

Run D's tree measured 0.58 ns of skew at the slow corner. Its estimated
arrivals at the clock-tree stage matched the extracted ones poorly
(correlation 0.86, errors up to 0.26 ns, ``build/skew``), because the clock
wire value was the kit's 2.49 ohm/um. The long clock nets that set the
delays run on Metal4 and Metal5, and with 0.85 ohm/um (and the 0.154 fF/um
that run D's clock nets extracted) the same estimate matched with a
correlation of 0.97 and errors within 0.08 ns. The tree builder balances
against this value, so it is now set in ``flow/parasitics.tcl``. On run D's
placement the rebuilt tree estimated 0.275 ns against 0.548 ns for run D's
own tree.

``flow/clock_balance.tcl`` then trims the tree in the clock-tree stage, in
place of the ECO's SRAM clock pin bypass. In run E::

  [INFO FLW-0991] Clock sinks before balancing: 1.885 to 2.205 ns, skew 0.319 ns.
  [INFO FLW-0992] Clock sinks after balancing: 1.955 to 2.205 ns, skew 0.249 ns,
                  0 delay buffers bypassed and 2 inserted in 3 rounds (slow corner, estimated wires).

Measured on the routed and extracted layout (``make clock-tree``), before
and after the ECO alike since the ECO holds the tree:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - slow_1p08V_125C
     - 1.957
     - 2.263
     - 0.306
   * - typ_1p20V_25C
     - 1.290
     - 1.516
     - 0.226
   * - fast_1p32V_m40C
     - 0.921
     - 1.109
     - 0.187

The plan's 0.35 ns is met at every corner. What remains is the spread
inside the tree builder's ungated tree, which alone covers 1.957 to 2.263 ns.
The earliest sinks are slice 3's accumulator flops on that tree, and the
latest are the detector's operand registers and H2's clock pin at the end of
its delay chain. The middle 98% of the 6,401 sinks lie within 1.974 to
2.241 ns. The balancing step estimated 0.249 ns, so routing added about
0.06 ns.

IR drop
~~~~~~~

Run D read VSS 0.70% and VDD 0.15% at sign-off on a grid that is symmetric
in plan. The grid had 2,774 of 2,774 Metal1-to-TopMetal1 stacks on VDD and
2,776 of 2,800 on VSS. The missing 24 were on the VSS rails at y = 744.66
and 1,304.10 um, one row below H0 to H3, outside the corridor between the
columns. The SRAMs have a one-row halo on their pin side, and the grid
generator places no core via inside a macro's halo. H0 to H3 sit on the row
grid, so the halo's edge fell on the center of the next rail, and by row
parity both rails are VSS. ``flow/pdn.tcl`` now gives the SRAM grids a halo
of half a row on the pin side, and the floorplan's grid differs from run D's
by exactly these 24 stacks.

Our own static analysis of run D's routed database (vectorless, 137 mW, the
306 feed points of each net) before and after rebuilding its grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS worst
     - VSS row at y = 744.66 um
     - VDD worst
   * - run D
     - 81.1 mV at (1280.9, 744.7)
     - 441 cells, mean 34.9 mV
     - 11.9 mV at (701.0, 597.2)
   * - fixed
     - 10.6 mV at (1272.4, 382.1), east edge flops
     - mean 0.47 mV
     - 11.9 mV, unchanged

Sign-off on run E read ``drop/VSS 0.094333 % ... 1.13 mV at
clkbuf_6_5__f_clk_trunk_net_4_regs (387.6, 170.489)`` and ``drop/VDD
0.085083 % ... 1.02 mV at hold17911 (481.156, 1489.63)``.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Notes
   * - synthesis
     - 41
     - 40,503 cells
   * - floorplan
     - 10
     - frozen outline, 52.9% start
   * - global placement
     - 289
     - timing-driven
   * - resize, detailed placement and repair
     - 94
     - ``No setup violations found``
   * - clock tree
     - 132
     - balancing as above, setup +0.44 ns and hold +0.10 ns estimated
   * - global route
     - 602
     - no overflow, setup +0.118 ns after repair, 355 hold buffers
   * - detailed route
     - 3,334
     - 14,424 violations in the first pass, none after the fifth
   * - ECO
     - about 1,150
     - 7 delay cells at SRAM inputs, one antenna round
   * - sign-off command
     - about 2,850
     - DRC 2,804 s
   * - own checks
     - about 900
     -

The ECO's extraction found the layout already met timing::

  [INFO FLW-0952] Base, slow: setup WNS 0.274 TNS 0.00, hold WNS 0.157 TNS 0.000 ns
  [INFO FLW-0952] Base, fast: setup WNS 3.037 TNS 0.00, hold WNS 0.011 TNS 0.000 ns
  [INFO FLW-0953] Base: pins over the limits: 1 slew, 0 capacitance, 1 fanout (antenna diodes counted as loads).

Its repair placed 7 delay cells at SRAM inputs under the 0.05 ns hold
margin and nothing else. The one slew pin was left alone, and sign-off
failed on it (the fanout pin is ``u_chain.load_write`` with 6 loads and 8
antenna diodes, and sign-off does not count diodes as fanout).

The slew miss
-------------

The BIST write data bit 8 reaches ``A_BIST_DIN[8]`` of H0 over 560 um from an
``sg13g2_buf_4`` at (119, 743) um, with four antenna diodes near the pin.
Sign-off read 0.688 ns at the slow corner against the SRAM's 0.595 ns, and
0.480 against 0.476 ns at the typical one. Neither repair saw it, because
the resizer judges a net's slew at its driver and not at the far pin. The
ECO now gives every input pin over the slew limit on extracted wires a
buffer next to the pin. On run E's routed database that ECO placed one
buffer, at this pin, and left no pin over the limits (see below for the
check of its result).

Against run D
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D, built stage by stage, after the ECO
     - Run E, clean run
   * - setup WNS, slow (ns)
     - +0.094
     - +0.273
   * - hold WNS, fast (ns)
     - +0.044
     - +0.057
   * - before the ECO, setup and hold (ns)
     - -0.005, -0.011
     - +0.274, +0.011
   * - slew, capacitance, fanout misses
     - none
     - 1 slew pin
   * - placed cells, cell area (um2)
     - 47,880, 851,028
     - 47,078, 831,716
   * - wire length (m)
     - 2.939
     - 2.878
   * - power on the workload (mW)
     - 60.7
     - 60.1
   * - IR drop VDD, VSS
     - 0.15%, 0.70%
     - 0.085%, 0.094%
   * - clock insertion, slow (ns)
     - 2.62
     - 2.26
   * - skew slow, typical, fast (ns)
     - 0.58, 0.36, 0.25
     - 0.31, 0.23, 0.19
   * - model against flat, worst (ns)
     - 0.116
     - 0.109
   * - flat slack with 0.2 ns neighbour skew, setup and hold (ns)
     - 2.54, 0.68
     - 1.37, 0.69
   * - seam check
     - 0 markers
     - 0 markers
   * - detailed route (min)
     - 67
     - 56

Layout
------

``runs/usbl_routed.png`` and its small copy in the README are drawn by
``scripts/layout_picture.py`` (``make route-picture``) from run E's final
database. Only the flops keep their hierarchy in the flat netlist, so the
other cells take the unit of most of their neighbours on signal nets (807
cells stay unassigned). The slices sit between H0 to H3 as planned, but
slice 4 lies in the corridor between H1 and H3, next to the detector, and
not over H4. No region constraint is used, and the placer follows the
connectivity.

Failed or unchecked
-------------------

* ``electrical``: one slew pin, above. ``record``: cell area, setup slack
  and wire length moved beyond 2% of run D's figures. ``runs/signoff.csv``
  was not renewed, because ``record`` was not the only failure.
* The lock reads N/A in the clean clone, which lies outside the work tree.
* The run is not signed off. The ECO's slew step was checked on run E's
  routed database only, not in a clean run.
* The flat setup slack across the abutment with the neighbour skew fell
  from 2.54 to 1.37 ns. It stays positive. The worst path enters at
  ``smp_in_data[115]`` (1.57 ns flat without skew), and every west input of
  run E passes two ``sg13g2_dlygate4sd3_1`` around its port buffer before
  its edge register. They serve the inputs' minimum delay of -0.2 ns at the
  fast corner, where the budget lets a neighbour's output change just before
  the clock. Between two real instances the same path keeps 1.75 ns of hold
  slack at the fast corner and 5.0 ns at the slow one. Whether one delay cell
  per input could go has not been checked.
