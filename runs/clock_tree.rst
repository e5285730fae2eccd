Clock tree
==========

The tree is the tool's own (TritonCTS) from the ``clk`` pin in the
southwest corner, with clusters of at most 8 sinks and the double-spacing
rule on the root nets (``-apply_ndr root_only``). The buffered trunk and
H-tree of "Ashore-USBL specification", Clocking, are not built yet. After the
tree, ``flow/cts_repair.tcl`` reads the flow SDC again, so that the port
budgets take the mean arrival of the built tree, and repairs setup and then
hold with the slow and fast corners loaded.

Arrivals below are late arrivals with the 5% derate, taken by script over
every flop and SRAM clock pin, with placement parasitics after the tree and
global-route parasitics after global routing. Gated sinks are those behind one
of the 59 clock gates. Timing is mode ``func`` at one corner a session.

Run A: a buffer every 100 um
----------------------------

The first tree split its sinks into a tree for the SRAMs and clock gates and
one for the ungated registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 71 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2510 sinks.
    [INFO CTS-0102]  Path depth 6 - 6
    [INFO CTS-0102]  Path depth 12 - 13

Every path from the corner pin crossed 12 or 13 sg13g2_buf_16 stages, and
every sink arrived after 2.6 ns:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Latest (ns)
   * - ungated flops
     - 2,510
     - 2.646
     - 2.884
   * - gated flops
     - 3,885
     - 2.736
     - 3.132
   * - SRAMs
     - 6
     - 2.914
     - 3.193

Insertion was 3.19 ns against the 2.7 ns limit, and the spread 0.55 ns. The
worst setup path after repair (-0.65 ns) was launched late and captured
early, 0.6 ns of skew on one path::

    3.085    3.085   clock network delay (propagated)        u_regs.control_q[0] (gated)
    2.488   10.821   clock network delay (propagated)        u_sequencer.hist_addr[35]

Most loads lie 1 to 1.5 mm from the pin, and a buffer every 100 um puts ten
or more stages on that distance alone. We doubled the buffer distance to
200 um, the top of the range that has served on this kit. Run B also carried
``-balance_levels``, which this OpenROAD ignores (``CTS-0132 -balance_levels
is obsolete``), so it was taken out again.

Run B: a buffer every 200 um
----------------------------

::

    [INFO CTS-0102]  Path depth 4 - 4
    [INFO CTS-0102]  Path depth 8 - 9

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A, after the tree
     - Run B, after the tree
     - Run B, global route
   * - clock buffers
     - 845
     - 761
     - 761
   * - ungated flops (ns)
     - 2.646 to 2.884
     - 2.229 to 2.473
     - 2.266 to 2.501
   * - gated flops (ns)
     - 2.736 to 3.132
     - 2.252 to 2.726
     - 2.299 to 2.785
   * - SRAMs (ns)
     - 2.914 to 3.193
     - 2.545 to 2.715
     - 2.550 to 2.806
   * - insertion, slow (ns)
     - 3.19
     - 2.73
     - 2.81
   * - skew, slow (ns)
     - 0.55
     - 0.50
     - 0.54
   * - insertion and skew, fast (ns)
     -
     -
     - 1.48 and 0.32
   * - setup WNS and TNS, slow (ns)
     - -0.65 and -12.2
     - -0.49 and -13.2
     - -0.36 and -21.5
   * - hold WNS, fast (ns)
     -
     - -0.05
     - -0.01
   * - hold buffers
     - 1,732
     - 1,169
     - 1,395
   * - cells, area (um2)
     - 47,888, 870,948
     - 47,349, 851,598
     - 47,925, 858,231

The shorter tree took 0.45 ns off insertion and needed 560 fewer hold
buffers. With estimated wires it still read about 0.1 ns over the 2.7 ns
limit, and the latest sinks were the SRAMs and the gated chain queue.

On the routed database with extracted parasitics (``scripts/clock_tree.tcl``,
one corner a session) the tree meets both limits but not the plan:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - slow_1p08V_125C
     - 1.890
     - 2.402
     - 0.512
   * - typ_1p20V_25C
     - 1.207
     - 1.525
     - 0.318
   * - fast_1p32V_m40C
     - 0.821
     - 1.054
     - 0.233

The latest sink at every corner is the clock pin of history bank 1, and the
earliest a gated peak register of the detector. Insertion is 2.40 ns against
2.31 ns planned (2.2 ns before derate) and the 2.7 ns limit. Skew at the slow
corner is 0.51 ns against the 0.35 ns target and the 0.6 ns limit.

What the tree still does wrong
------------------------------

* The tool puts the SRAMs and the clock gates on one tree and clusters them
  four at a time with a diameter of 1,729 um, so single leaf nets run across
  the die to the history banks. The SRAMs arrive 0.1 to 0.3 ns after the
  ungated flops.
* A gated flop arrives up to 0.3 ns after the ungated ones, the delay of the
  gate and its own small tree. The worst setup path of run A (register bank
  to sequencer) is one such pair.
* The register tree starts behind three delay buffers (``delaybuf_79_clk``
  to ``delaybuf_81_clk``, about 0.5 ns at the slow corner) that the tool
  adds to match it to the SRAM and gate tree. That tree therefore sets the
  insertion of every flop.
* Small gated trees get no branch buffers within the 200 um buffer distance,
  so ``clkbuf_0_u_detector.pipe_clk`` drives 32 leaf buffers against the
  fanout limit of 8 ("First sign-off").
* The trunk from the corner has no non-default rule beyond the root nets, and
  no hand-placed buffers. The planned trunk and H-tree stay open.

The next tree should limit the macro clusters' diameter, so that each SRAM
gets a leaf buffer near its pin, and start the gated branches earlier. Both
are to be judged after the tree and at global route.
