Release 1.0
===========

Release 1.0 is commit 6b5fb0b. Its release run is one ``make signoff
RELEASE=1`` from a fresh clone of that commit beside the work tree, with
``build/`` linked to an empty folder and 8 threads. It started on 2026-12-21
at 18:20 and ended at 20:20 (7,201 s). The group lines are in
``runs/signoff_release_1_0.txt``.

The command ran with ``--release`` and ended::

  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS usbl: 31 passed; not applicable: frozen, levels, faults
  make signoff: the command ended in 'SIGNOFF PASS usbl: 31 passed; not applicable: frozen, levels, faults'; own checks: 6 of 6 passed, 0 failed, 0 open

``signoff/pending`` is empty. ``frozen`` and ``levels`` have nothing to
judge, because no ECO configuration freezes the design and the block holds no
hardened partition. ``faults`` has no project fault listed.

The run
-------

The flow gave the same databases as run F, with equal checksums at every
stage (``5_3_fillcell 0e80165edd11``), except global routing, whose DEF was
equal in run F too ("Clean run F"). The views that ``make views`` built from
the release database are byte for byte equal to the committed set in
``views/`` (LEF, three Liberty models, pin order), so ``rebuilt`` passed on
all five. The GDS has the same size as run F's and differs only in the date
fields of its 219 library and structure records. ``record`` compared every
main figure with ``runs/signoff.csv`` (run F) and found them equal to the
file's precision.

With ``--release``, the command's DRC ran the kit's main deck only (590
rules) and noted "the kit's extra rules were not run: this is a release of
over 10,000 cells". Run F had run both decks (862 rules) on the same layout,
with no marker. After the release run, ``signoff run signoff/usbl.toml
--only drc`` without ``--release`` ran both decks (862 rules) on the release
run's own build, with its own output folder, and passed with no marker in
2,476 s (``runs/signoff_release_1_0.txt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - From
   * - setup WNS, func, slow (ns)
     - +0.277 (typical +2.254, fast +3.038)
     - sign-off
   * - hold WNS, fast (ns)
     - +0.057 (typical +0.127, slow +0.238), equal in shift
     - sign-off
   * - slew, capacitance, fanout misses
     - none
     - sign-off
   * - synthesized cells, placed cells
     - 40,503, 47,079
     - sign-off
   * - cell area without SRAMs (um2), utilization
     - 831,730, 61.0%
     - sign-off
   * - wire (m), vias
     - 2.877, 306,370
     - sign-off
   * - power on the workload, typical (mW)
     - 60.1 (clock 15.5, SRAMs 22.8)
     - sign-off
   * - static IR drop
     - VDD 0.085%, VSS 0.094% (1.13 mV)
     - sign-off
   * - DRC, LVS
     - clean, clean
     - sign-off
   * - clock insertion, slow (ns)
     - 2.263
     - ``make clock-tree``
   * - skew slow, typical, fast (ns)
     - 0.306, 0.226, 0.187
     - ``make clock-tree``
   * - scan
     - 8 chains of 799, flushed
     - ``make scan-flush``
   * - reset
     - no control output unknown after reset
     - ``make reset-xcheck``
   * - abutment
     - 195 of 195 pins, Metal3, 393.86 to 556.82 um
     - ``make abutment``
   * - model against flat, worst (ns)
     - 0.109 (hold, slow)
     - ``make pair``
   * - flat slack with 0.2 ns neighbour skew, setup and hold (ns)
     - 1.369 (slow), 0.689 (fast)
     - ``make pair``
   * - seam, 60 um clip, main and extra decks
     - 0 markers
     - ``make seam``

Boundary paths
--------------

The worst flat path of the pair check is ``smp_in_data[115]`` at the slow
corner with u_east's clock 0.2 ns early (1.369 ns). We traced it in the
pair's own timing session on run F's views, which the release run matches.
The 5.9 ns from the launching register's clock pin to the capturing
register's data pin pass five cells after the flop (delay, arrival, slew in
ns)::

  u_west/hold17498/X   sg13g2_dlygate4sd3_1   0.699   3.222   0.069
  u_west/output6309/X  sg13g2_buf_1           0.819   4.041   1.053
  u_east/hold17137/X   sg13g2_dlygate4sd3_1   1.622   5.748   0.994
  u_east/input6082/X   sg13g2_buf_1           0.986   6.801   0.960
  u_east/hold17138/X   sg13g2_dlygate4sd3_1   1.085   7.947   0.252

The registers sit at their pins (17.8 um and 34 um in from the edge), but
the delay cells and port buffers between them do not. u_east's first delay
cell lies 185 um south of the pin, its input buffer 136 um north of the pin
and its second delay cell 143 um south of the pin, so the net runs back and
forth along the edge for 967 um. ``make west-edge``
(``scripts/west_edge.tcl``) follows every west input from its pin to its
flop. On the release build, all 195 pass a delay cell, a port buffer and a
second delay cell, and the Manhattan path from the pin through them to the
flop is 460 um on average and 971 um at worst (``smp_in_data[106]``). 191
paths exceed 200 um. With ``WEST_TIMING=0`` the same target reads only the
placement of an earlier stage's database. After detailed placement each
input passes only its port buffer, and the path is 57 um on average and 113
um at worst. The two delay cells come from the hold repair of the clock-tree
stage (``flow/cts_repair.tcl``), and after it the path is 424 um on average
and 866 um at worst (971 um after global routing). The repair is the stage
to change in a later release. Why it places the cells so far away was not
traced. The 195 pins share a band of 163 um, and the band is already full of
port buffers, flops and their tie cells.

The same target checks whether one delay cell of each west input could go.
At the fast corner, on the release views' parasitics and the func
constraints, the input hold slack is 0.158 to 0.825 ns, and the delay cells
give 0.234 to 0.443 ns each. Without the faster of the two, 24 of the 195
inputs would miss hold (worst -0.076 ns), before any change in wire. Both
cells therefore stay. Of the 5.4 ns from the flop's output to the capturing
pin in the traced path, about 2.1 ns is the three delay cells at a light
load (0.70 ns each, as hold17498), and most of the rest is the long wires on
weak drivers::

  WEST fast_1p32V_m40C: 195 inputs, pin to first flop 460.4 um on average, 971.0 um at worst (smp_in_data[106]), 191 over 200 um
  WEST fast_1p32V_m40C: without the faster delay cell, 24 inputs miss hold, worst -0.076 ns

Open
----

* The west edge's spread of delay cells and port buffers, above. The margin
  is 1.369 ns, so nothing fails, but a later release should keep the delay
  cells of the clock-tree stage's hold repair at their pins.
* The latest clock sink at 2.263 ns is over the plan's 2.2 ns budget for
  insertion. The specification's limit of 2.7 ns is met.
* Slice 4 of the lane array is placed in the corridor between H1 and H3,
  not over H4, since the flow uses no region constraints.
* The release run's own DRC did not run the kit's extra rules. They were
  run on its build afterwards and passed (above). Density was not checked
  in any run and is left to the chip (see the integration notes).
