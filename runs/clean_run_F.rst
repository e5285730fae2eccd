Clean run F
===========

Run F is the second ``make signoff`` from a clean checkout: a fresh clone of
commit b876db5 beside the work tree, ``build/`` linked to an empty folder,
8 threads, started on 2026-12-21 at 14:44 and ended at 17:27 (9,772 s). Its
flow inputs are those of run E. Only the post-route ECO changed, and it now
buffers every input pin over the slew limit ("Clean run E", The slew miss).
The group lines are in ``runs/signoff_clean_F.txt``.

The command ended ``SIGNOFF FAIL usbl (not signed off): 29 passed; failed:
record``, and every own check passed. ``record`` failed only because the
figures of ``runs/signoff.csv`` were still run D's. As that was the only
failure, ``signoff run signoff/usbl.toml --record`` was run once on the same
build, without a rebuild, and its ``runs/signoff.csv`` is committed.

The run
-------

Synthesis, floorplan, placement, clock tree and routing gave the same
databases as run E, with equal checksums at every stage up to the filled
layout (``5_3_fillcell 0e80165edd11``). The one exception is the global
route database, whose DEF is equal to run E's (a trial run from the same
placement had run F's checksum). The figures of "Clean run E" therefore hold
up to the ECO. Detailed routing took 3,127 s. The ECO read the same layout::

  [INFO FLW-0953] Base: pins over the limits: 1 slew, 0 capacitance, 1 fanout (antenna diodes counted as loads).
  [INFO FLW-0968] 1 input pins over the slew limit got a buffer at the pin.
  [INFO FLW-0953] After the slew buffers: pins over the limits: 0 slew, 0 capacitance, 1 fanout (antenna diodes counted as loads).
  [INFO FLW-0967] 7 SRAM inputs under the hold margin of 0.05 ns got a delay cell at the pin.
  [INFO FLW-0952] After repair_timing, slow: setup WNS 0.274 TNS 0.00, hold WNS 0.238 TNS 0.000 ns
  [INFO FLW-0952] After repair_timing, fast: setup WNS 3.037 TNS 0.00, hold WNS 0.057 TNS 0.000 ns

The fanout pin is ``u_chain.load_write`` with 6 loads and 8 antenna
diodes. Sign-off does not count diodes as fanout and passed it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E
     - Run F
   * - sign-off groups
     - 27 passed; electrical, record failed
     - 29 passed; record failed, then SIGNOFF PASS with --record
   * - slew, capacitance, fanout misses
     - 1 slew pin (A_BIST_DIN[8] of H0, 0.688 ns)
     - none
   * - setup WNS, slow (ns)
     - +0.273
     - +0.277
   * - hold WNS, fast (ns)
     - +0.057
     - +0.057
   * - placed cells, cell area (um2)
     - 47,078, 831,716
     - 47,079, 831,730
   * - wire length (m)
     - 2.878
     - 2.877
   * - power on the workload (mW)
     - 60.1
     - 60.1
   * - IR drop VDD, VSS
     - 0.085%, 0.094%
     - 0.085%, 0.094%
   * - DRC, LVS
     - clean
     - clean
   * - clock insertion, slow (ns)
     - 2.263
     - 2.263
   * - skew slow, typical, fast (ns)
     - 0.306, 0.226, 0.187
     - 0.306, 0.226, 0.187
   * - model against flat, worst (ns)
     - 0.109
     - 0.109
   * - flat slack with 0.2 ns neighbour skew, setup and hold (ns)
     - 1.37, 0.69
     - 1.37, 0.69
   * - scan flush, reset, abutment, seam
     - pass, pass, 195 pins, 0 markers
     - pass, pass, 195 pins, 0 markers

Against run D, the sign-off figures of run F moved as follows: setup slack
+0.094 to +0.277 ns, cell area 851,028 to 831,730 um2, wire 2.939 to 2.877 m,
power 60.7 to 60.1 mW, IR drop on VSS 0.70% to 0.094%, skew at the slow
corner 0.58 to 0.31 ns.

Failed or unchecked
-------------------

* ``record``, on run D's figures, as above. The new ``runs/signoff.csv``
  holds run F's, and the release run has to reproduce them.
* The clone lay beside the work tree, so the lock was compared (2 of 2).
* The worst boundary path and the delay cells on the west inputs are as in
  "Clean run E".
