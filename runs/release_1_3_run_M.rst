Release 1.3: timing after the port repairs, run M
==================================================

Run M is the layout of release 1.3 that carries the port repairs with their
timing restored, and one more repair of the test access command stage. It
was built from a clean clone of commit cf8e067 with 8 threads by ``make
final``, ``make eco`` (both ECO rounds, from the routed database) and ``make
views``, as the flow stands in the tree. The figures before are those of run
K ("Release 1.3: port repairs, run K") and run D ("Release 1.3: power
recovery").

.. image:: release_1_3_run_M_routed.png
   :width: 600
   :alt: routed layout of release 1.3, run M

Changes from run K
------------------

- Clock gates per bank: run K's hold and write data registers (160 flops
  each) had one clock gate each, spanning the five history banks. Their
  gated trees set the latest sinks: on run K's final database the hold
  register's leaves read 2.51 ns at the slow corner and one history SRAM's
  clock pin 2.558 ns, against a body of sinks at 2.17 to 2.45 ns, and the
  whole tree was balanced about 0.1 ns later than run D's (2.131 to 2.379 ns
  after balancing at the clock-tree stage, against 2.039 to 2.275 ns). Each
  channel's 32 bits of each register now have a gate of their own (82 clock
  gates in synthesis). The function is unchanged, cycle for cycle.
- Capture flops at their pins: after global placement each SRAM's read
  capture flops move to the first row outside the halo under their A_DOUT
  pins (``flow/capture_cells.tcl``), so that no other register takes that row.
  In run K H1's capture flops were placed above the macro behind three wire
  buffers, and its read path set the worst setup slack, +0.060 ns.
- Test access command stage: when ``bist_en`` falls during the entry, the
  one active cycle before the exit no longer carries out the command sent 5
  cycles after the rise. A command is carried out only if ``bist_en`` was
  high when it was sampled, or if it is the first sampled low. The
  ``test=bist`` run adds a scene with ``bist_en`` high for 1 to 4 cycles and
  a write in each of 20 cycles (replica high half and history bank 2). On the
  RTL before the repair it failed in all five cases ("select 6 address 405
  holds bad00005 after bist_en was high for 1 cycles: the write sent 5 cycles
  after the rise was carried out"); after it, all 15 runs pass. Two new own
  mutants bend the repair and are caught by ``test=bist``; ``make
  own-mutants`` in CI at 0eafec1 caught 49 of 49 with the clean copy
  passing.

Flow
----

The flow ran from synthesis to the GDS without a stop: 82 clock gates in
synthesis (74 in run K), 224 read capture flops moved under their pins after
global placement, and after balancing at the clock-tree stage the sinks
spread over 2.041 to 2.290 ns on estimated wires (run K 2.131 to 2.379 ns,
run D 2.039 to 2.275 ns). Global routing read -0.019 ns of setup (run D
+0.104 ns). Detailed routing took 74 minutes. The post-route ECO found no
clock leaf over 150 ps of slew, gave 11 SRAM inputs a delay cell for hold in
its first round and none in its second, and read setup +0.465 ns and hold
+0.016 ns before its repairs on the routed database's extracted wires.

Clock trim, tried and not kept (run N)
--------------------------------------

Run M's latest sinks are detector registers (``clip`` and ``decayed``) at up
to 2.370 ns, below an sg13g2_buf_8 leaf and branch driver with 0.13 pF and a
balance buffer that the clock-tree stage had added on estimated wires; the
earliest is one lane register at 1.998 ns. Run N added a step to the
post-route ECO (9cab44b): the latest sink's nearest balance buffer is taken
out where no sink below comes before the earliest, and otherwise the lowest
sg13g2_buf_8 on its path is widened to sg13g2_buf_16. On run M's routed
database, ``make eco``'s first round removed one buffer and widened six, and
predicted 1.959 to 2.258 ns on its session's wires. Its second round's fresh
extraction read 1.954 to 2.318 ns, against 1.954 to 2.326 ns before the trim
in the same terms, so routing took back almost all of the gain. The ECO
times the nets that it changes on placement estimates, so the step judged
each move on lighter wires than the routed ones: on ``clip[15]``'s path the
two widened buffers gained 0.018 ns on the second round's extraction,
against 0.072 ns predicted. The second round then stopped on DPL-0036, a
widened buffer with no legal site. The step
left the flow again (0eafec1), and run M stays the layout.

Figures
-------

.. list-table:: Run D (before the repairs), run K (the repairs) and run M
   :header-rows: 1

   * - item
     - budget
     - run D
     - run K
     - run M
   * - power, typical, steady samples
     - 59.49 mW
     - 58.637 mW
     - 58.822 mW
     - 59.032 mW (-10.7% on release 1.2's 66.109 mW)
   * - power, typical, whole workload run
     -
     - 53.154 mW
     - 53.322 mW
     - 53.547 mW
   * - setup WNS, slow, func
     - +0.15 ns
     - +0.367 ns
     - +0.060 ns
     - +0.464 ns
   * - hold WNS, fast
     - +0.05 ns
     - +0.075 ns
     - +0.064 ns
     - +0.073 ns
   * - clock insertion, slow, with derate
     - 2.31 ns; run D's 2.321 ns (limit 2.7)
     - 2.321 ns
     - 2.558 ns
     - 2.370 ns (missed)
   * - skew, slow, typical, fast
     - 0.35 ns (limit 0.6)
     - 0.338, 0.201, 0.159 ns
     - 0.392, 0.286, 0.246 ns
     - 0.372 (missed), 0.253, 0.177 ns
   * - static IR drop
     - 3% per rail
     - VDD 0.107%, VSS 0.095%
     - VDD 0.113%, VSS 0.097%
     - VDD 0.100%, VSS 0.086%
   * - decap
     - 650 pF, in every tile
     - 722.7 pF, 51 of 51 tiles
     - 727.2 pF, 51 of 51 tiles
     - 724.9 pF, 51 of 51 tiles, 24 to 741 pF per mm2 of rows
   * - scan chains
     -
     - 8 of 799 to 800 flops
     - 8 of 819 to 820 flops
     - 8 of 819 to 820 flops
   * - models against flat timing, func
     - 0.25 ns
     - 0.13 ns
     - 0.123 ns
     - 0.122 ns
   * - models against flat timing, shift
     - 0.25 ns
     - not timed
     - 0.003 ns
     - 0.003 ns; hold 0.131 ns at the fast corner, -0.069 ns with one instance's clock 0.2 ns late (reported, not judged)
   * - west edge: path, boundary slew
     - 150 um, 0.3 ns
     - 109.7 um, 0.208 ns
     - 109.7 um, 0.205 ns
     - 109.7 um, 0.205 ns

In run M the clock pins spread over 1.998 to 2.370 ns at the slow corner
(``make clock-tree``): the earliest is one lane register of slice 3, the
latest the detector's ``clip`` and ``decayed`` registers. The hold and write
data registers are no longer among the outliers. Abutted in ``make pair``,
paths across the boundary keep at least 4.50 ns of setup and 0.58 ns of hold
in the ``func`` mode with 0.2 ns of neighbour skew either way.

Sign-off on run M's views, in the clone, with ``signoff run
signoff/usbl.toml -j 10 --record``::

    N/A   lock         not applicable in the clone (the command's reason abridged here)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  crossings    4 of 4 items passed, 121 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 161 s
    PASS  electrical   19 of 19 items passed, 163 s
    PASS  slack        42 of 42 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  corners      12 of 12 items passed, 167 s
    PASS  macros       11 of 11 items passed, 206 s
    PASS  exceptions   3 of 3 items passed, 327 s
    PASS  clocks       10 of 10 items passed, 328 s
    PASS  constrained  19 of 19 items passed, 328 s
    PASS  sdc          20 of 20 items passed, 490 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  power        3 of 3 items passed, 964 s
    PASS  lvs          11 of 11 items passed, 1059 s
    PASS  gatesim      24 of 24 items passed, 1307 s
    PASS  rtl          6 of 6 items passed, 1311 s
    PASS  ir           2 of 2 items passed, 1319 s
    PASS  mutants      2 of 2 items passed, 1343 s
    PASS  drc          3 of 3 items passed, 3230 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_sweep_cycles=3588 synth_cells=38153 die_area_um2=2.3281e+06 core_area_um2=2.2629e+06 cell_area_um2=8.2484e+05 wire_length_um=2.6461e+06 power_mw=59.032 period_ns=8.333 setup_slack_ns=0.46431 hold_slack_ns=0.072638 timed_endpoints=36456 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS usbl: 29 passed; not applicable: lock, frozen, levels, faults, record

Own checks on run M (``make scan-flush``, ``reset-xcheck``, ``clock-tree``,
``abutment``, ``seam``, ``west-edge``, ``decap``, ``lef-compare`` and
``pair``): 9 of 9 passing.

Open
----

- Clock insertion 2.370 ns and slow-corner skew 0.372 ns miss release 1.3's
  2.31 ns (and run D's 2.321 ns) and 0.35 ns; both are within the 2.7 ns
  and 0.6 ns limits. The typical and fast skews meet 0.35 ns. The latest
  sinks are the detector's ``clip`` and ``decayed`` registers, 0.05 ns after
  the next group, below a slow sg13g2_buf_8 branch and a balance buffer that
  the clock-tree stage placed on estimated wires; the earliest is a single
  lane register 0.013 ns before the next. The tree's balance on estimated
  wires leaves about 0.1 ns of error once routed, and a trim after routing
  (run N) was undone by the new wires.
- The release run of release 1.3 is not made.
- The ``lock`` check was not applicable in the clone; ``make bench`` in the
  work tree, at the commit that records run M, compared it and passed (lock,
  design and bench, 15 of 15 runs).
