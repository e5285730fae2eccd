Third pass
==========

Run D takes the design through the flow again from synthesis, since the
flow configuration changed, with the repair steps working on wire parasitics
fitted to run C's extraction, and then through the post-route ECO stage. The flow's inputs are commit 6828900 and the ECO's
commit 11b5dde, run on 2026-12-21 with 8 threads. The group lines of the
final sign-off are in ``runs/signoff_eco_D.txt``.

Estimated against extracted wires
---------------------------------

Run C's repair after global routing ended at +0.053 ns, and sign-off read
-0.77 ns on the extracted layout, with 84 slew and 125 capacitance misses.
``scripts/rc_fit.py`` compares each net's routed length per layer (from the
final DEF) with its extracted capacitance (from the final SPEF) over the
7,482 nets of 100 um and more:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's value (fF/um)
     - Fit to run C (fF/um)
     - Median, nets mostly on the layer (fF/um)
   * - Metal2
     - 0.169
     - 0.139
     - 0.146 (279 nets)
   * - Metal3
     - 0.183
     - 0.169
     - 0.162 (705 nets)
   * - Metal4
     - 0.166
     - 0.158
     - 0.168 (1,014 nets)
   * - Metal5
     - 0.086
     - 0.191
     - 0.189 (564 nets)

Long nets run on Metal4 and Metal5, so against the kit's values they
extracted 1.27 times their estimate at the median and 2.07 times at the 90th
percentile (nets of 1 mm and more). With the values of
``flow/parasitics.tcl`` (the fit, rounded up) the ratio is 0.97 at the median
and 1.11 at the 90th percentile. The placement estimate uses one value for
every layer and was already close (0.173 fF/um over nets of 500 um and more,
against the kit's 0.173).

On run C's global-route database, in a separate session with both corners
loaded, the estimate with the new values reads much nearer to sign-off:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Slew, capacitance and fanout misses
   * - kit's values, global route
     - -0.122
     - -0.44
     - 13 (``report_check_types``, both corners)
   * - ``flow/parasitics.tcl``, global route
     - -0.985
     - -38.06
     - 205 (``report_check_types``, both corners)
   * - sign-off, extracted (final layout)
     - -0.77
     - -7.61
     - 84 slew, 125 capacitance and 2 fanout pins

The worst path there shows the cause directly: a chain of sg13g2_buf_1
repair buffers, each driving 0.13 to 0.28 pF of long wire with a 0.5 to
1.7 ns slew.

Changes
-------

* ``LAYER_PARASITICS_FILE`` is ``flow/parasitics.tcl``, so every repair step
  of the flow (placement, after the tree, after global routing) reads the
  fitted values, scaled by 1.12 at the slow corner and 0.88 at the fast one
  as sign-off scales extraction. The clock keeps the kit's wire values.
* ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20%, and a setup margin of 0.1 ns,
  for the spread that the fit leaves.
* ``flow/place_repair.tcl`` splits every signal net over the fanout limit
  of 8 into groups of neighbouring loads behind sg13g2_buf_4 cells. In run C
  ``repair_design`` had left two buffers with 13 and 9 loads on the replica
  SRAM's column controls; on run C's placement the step split four nets.

Run D through the flow
----------------------

The flow's own figures, with the fitted parasitics (slow corner setup, fast
corner hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run C
     - Run D
   * - placement, after ``repair_design``
     - 4,112 buffers in 668 nets
     - 4,394 buffers in 976 nets (309 capacitance and 419 slew
       violations found, against 84 and 290)
   * - after the tree and its repair
     - setup -0.00 ns, hold +0.10 ns
     - setup +0.106 ns, hold +0.100 ns, 2,055 hold buffers
   * - global route, after repair
     - setup +0.053 ns, hold +0.091 ns
     - setup +0.057 ns, hold +0.100 ns, no overflow
   * - detailed route
     - 116 minutes, five antenna rounds
     - 67 minutes, two antenna rounds, no violation
   * - flow, synthesis to GDS
     -
     - 93 minutes with 8 threads

Sign-off of run D
-----------------

The full sign-off of run D's final database left setup at -0.005 ns (one
endpoint, ``A_DOUT[27]`` of H1 to its capture flop), hold at -0.011 ns (one
endpoint, BIST write data into ``A_BIST_DIN[3]`` of H3, fast corner), and no
slew, capacitance or fanout miss. Against run C:

.. list-table::
   :header-rows: 1

   * - Item
     - Run C
     - Run D
   * - setup, func, slow
     - -0.77 ns, TNS -7.61 ns, 40 endpoints
     - -0.005 ns, 1 endpoint
   * - hold, fast
     - -0.007 ns, 2 endpoints
     - -0.011 ns, 1 endpoint
   * - slew, slow
     - 84 pins
     - none
   * - capacitance, slow / typical / fast
     - 125 / 64 / 14 pins
     - none
   * - fanout over 8
     - 2 pins
     - none

Two faults showed up that the flow had made itself:

* The fanout split of ``place_repair.tcl`` gave ``insert_buffer`` the same
  prefix for the buffer and for its net, so six buffers and their output nets
  share a name. A Verilog netlist can't hold that::

      ERROR: Failed to detect width for identifier \fanout_split10854!

  and sign-off's netlist, structure, equivalence, power and parasitics items
  failed on it, as did our scan flush and reset checks.
* The tree builder delays each SRAM clock pin with a chain of delay buffers
  to balance it with the flops. On H1 the chain of eleven ends after the
  latest flop, and ``make clock-tree`` failed the skew limit at the slow
  corner::

      slow_1p08V_125C: skew 0.606 ns over 0.6 ns (earliest g_slice[0].u_slice.g_lane[2].u_lane.res_im[20]$_DFF_P_/CLK, latest g_history[1].u_history.u_sram.u_macro/A_CLK)

Post-route ECO
--------------

``make eco`` runs ``flow/eco.tcl`` on the base variant's routed database
and writes the variant ``eco``, which then goes through the flow's own
report and GDS steps. Sign-off, the views and our checks read that variant.
The stage extracts the routed database in a session of its own with the
kit's OpenRCX rules, scales capacitance by 1.12 and 0.88 for the slow and
fast corners, and starts from the same figures as sign-off::

    [INFO FLW-0952] Base, slow: setup WNS -0.005 TNS -0.00, hold WNS 0.117 TNS 0.000 ns
    [INFO FLW-0952] Base, fast: setup WNS 3.109 TNS 0.00, hold WNS -0.011 TNS -0.011 ns

It then:

* renames the six nets that share a buffer's name (``fanout_split10854``
  becomes ``fanout_split10854_net``),
* moves an SRAM clock pin that arrives after every flop up its delay chain,
  past single-load buffers, to the first point that arrives no later than
  the latest flop::

      [INFO FLW-0965] g_history\[1\].u_history.u_sram.u_macro/A_CLK: 2.600 ns against 2.564 ns at the latest flop, 1 buffers bypassed, now 2.504 ns.

* puts a delay cell at each SRAM input under the hold margin of 0.05 ns
  (three pins),
* runs ``repair_timing`` for setup and hold with the clock nets and tree
  buffers held (18 hold buffers),
* legalizes only new and resized cells, and routes the nets that changed.

Three trials came before this one:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - repair only
     - the router rewrote the clock trunk and tree root nets, whose
       non-default spacing it checks against their neighbours, and left
       ``clk_trunk_net_3`` open (sign-off: ``1 of 47651 loaded nets have no
       or partial parasitics``). The clock then read early everywhere.
   * - non-default rules lifted from routed wires while the router runs
     - trunk kept, but ``A_BIST_DIN[3]`` of H3 still missed hold by
       0.012 ns: the repair had buffered other branches of its net, on
       estimated wires, and saw +0.051 ns
   * - delay cell at SRAM inputs first
     - clean, see below

The stage took about 12 minutes with 8 threads, of which detailed routing
took 572 s (79 violations in the first pass, none at the end) and antenna
repair none. The router still rewrote 147 of the wires that it was given (14 of
the 20 that the log names are gated clock nets), and sign-off extracted
them with the rest.

Sign-off after the ECO
----------------------

The full run on the ECO result, with ``--record``, ended::

    SIGNOFF PASS usbl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own checks on the same database passed (scan flush of 8
chains, four-state reset check, clock tree, abutment, two-instance check).

.. list-table::
   :header-rows: 1

   * - Item
     - Run D, before the ECO
     - Run D, after the ECO
   * - setup, func, slow
     - -0.005 ns, 1 endpoint
     - +0.094 ns
   * - hold, fast
     - -0.011 ns, 1 endpoint
     - +0.044 ns
   * - slew, capacitance, fanout
     - none
     - none
   * - netlist, equivalence, power, parasitics
     - failed on the shared names
     - pass
   * - LVS, DRC
     - LVS clean, DRC not run (stopped)
     - clean
   * - static IR drop, VDD / VSS
     - not run
     - 0.15% / 0.70%
   * - power, workload at the typical corner
     - not run
     - 60.7 mW
   * - placed cells (sign-off's count)
     -
     - 47,880
   * - clock insertion, slow (``make clock-tree``)
     - 2.65 ns
     - 2.62 ns
   * - clock skew, slow / typical / fast
     - 0.61 / 0.36 / 0.26 ns
     - 0.58 / 0.36 / 0.25 ns
   * - two instances, model against flat (``make pair``)
     - 0.12 ns at the slow corner
     - 0.12 / 0.09 / 0.08 ns
   * - flat slack across the abutment with 0.2 ns neighbour skew
     - setup 2.54 ns, hold 0.68 ns
     - setup 2.54 ns, hold 0.68 ns

The skew stays within the 0.6 ns limit by 20 ps at the slow corner and
misses the plan's 0.35 ns target there. The setup margin after the ECO is
0.094 ns at the slow corner and the hold margin 0.044 ns at the fast corner.

Open points
-----------

* The fanout split in ``place_repair.tcl`` still gives a buffer and its net
  one name, and the ECO renames the net. Fixing the name at its source would
  change every later stage of run D, so it waits for the next full run.
* The ECO compares a wire's shape count and encoded length to see which
  wires the router rewrote. That is an indication, not a check of each
  shape.
* Run D was built stage by stage in the work folder with the flow's make
  targets, all stages from synthesis, and not by one ``make signoff`` on a
  clean clone, which takes about three hours here.
