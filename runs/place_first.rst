First placement
===============

We took the full RTL through synthesis, floorplan, global and detailed
placement with the project flow (``make place``, 8 threads), six times, and
fixed what each run showed before the next. The last run (F) is on the RTL
with ``LANES`` = 15 and the registered ``inst_id``, as the repository now
stands. Timing is the slow corner in mode ``func``
(``constraints/usbl_func.sdc``), with placement parasitics and an ideal clock,
from ``scripts/place_timing.tcl``.

.. image:: usbl_placed.png
   :width: 300

Figures of run F
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesis
     - 40,509 cells (8,050 of them buffers), 6,395 flip-flops, 59 clock
       gates, 1,179,131 um2 with the SRAMs
   * - Outline
     - 649,247 um2 of cells after scan replacement and without the synthesis
       buffers, and 548,702 um2 of SRAM at 53% give a core of 1271.04 x
       1780.38 um and a die of 1291.20 x 1803.06 um
   * - Placed
     - 42,956 cells (5,972 tie cells on unused flop resets, 4,534 buffers),
       729,822 um2, 56.5% of the core with the SRAMs
   * - Scan
     - 8 chains of 799 flops. The two reset retiming flops and the BIST
       unit's delayed scan enable stay outside.
   * - Setup, func
     - WNS -0.02 ns, TNS -0.04 ns, 3 endpoints (slice accumulators and one
       ``u_chain`` register)
   * - Hold, func
     - -0.44 ns at SRAM data pins, left to hold repair after the clock tree
   * - Setup, shift
     - met
   * - Supplies
     - every cell supply pin on VDD or VSS, ``check_power_grid`` finds all
       shapes of both nets connected
   * - Global route (outside the flow)
     - no overflow, 26% of the tracks, 3.30 m of wire
   * - Run time
     - 6 min: synthesis 0.8, floorplan 0.2, global placement 1.5,
       ``repair_design`` 1.9, detailed placement with setup repair 1.2

``scripts/check_floorplan.py`` passes on ``3_place.odb`` and on
``3_3_place_gp.odb``. ``signoff run --early`` on ``3_place.odb`` gives
PARTIAL, with lock, exceptions, constrained and sdc passed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - A
     - first run, ``LANES`` = 20
     - -7.08
     - -3,392
     - ``u_sequencer.hist_addr[17]``
   * - B
     - keep the per-SRAM and per-slice register copies, ``LANES`` = 15
     - -4.52
     - -408
     - ``u_chain.insert_word_q[23]``
   * - C
     - setup repair after detailed placement
     - -1.15
     - -20.7
     - ``u_chain.removing_q``
   * - D
     - every rebuffer cell next to another one taken out
     - -0.70
     - -15.6
     - ``u_chain.insert_word_q[18]``
   * - E
     - only stacked rebuffer strings taken out, a pin every second Metal3
       track
     - -1.45
     - -46.6
     - ``u_chain.insert_word_q[22]``
   * - F
     - ``inst_id`` registered in the RTL
     - -0.02
     - -0.04
     - ``g_slice[3]...acc_re[26]``

Merged register copies (A to B)
-------------------------------

In run A every slice path started in slice 4, and the replica SRAM's read
enable came from bank 0's copy::

    g_slice[2]  294 endpoints, worst -4.71 ns, from g_slice[4].u_slice.signs_q[5]$_DFF_P_/Q
    u_sequencer  55 endpoints, worst -7.08 ns, from u_sequencer.hist_ren[0]$_DFF_PN0_/Q

Flat synthesis had merged the five slices' sign and tag registers into one
copy, and ``rep_ren`` and ``rep_men`` into the bank 0 copies, because their
inputs are equal. One register then drove lanes or pins across the whole die.
``flow/synth_keep.tcl`` now puts a keep attribute on the sequencer's SRAM
controls and on each slice's input registers, found by query. Run B also
picked up the change to ``LANES`` = 15. With local copies the slices fell to
-1.5 ns, most of it in the unsized fan-out tree of the load-or-accumulate
select.

Repair at placement (B to C)
----------------------------

After ``repair_design`` the long nets hang on 1x buffers. On the sequencer's
address path a ``sg13g2_buf_2`` drove 0.53 pF with a 1.7 ns slew, and the BIST
read select reached its 7 x 32 bit mux through eleven ``sg13g2_buf_1``
fan-out stages. A setup repair pass after detailed placement
(``flow/place_repair.tcl``) took the WNS from -4.52 to -1.15 ns and left only
``u_chain`` failing.

The first attempt failed in the flow's own constraints, which leave
``scan_en`` free::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -11.168 | -91.4 | -7977.6 | 6538 | u_chain.insert_word_q\[23\]$_DFFE_PP_/D

Paths from ``scan_en`` through the reset OR gate and the scan enables were
timed at 8.333 ns. They exist only in shift, so ``flow/flow.sdc`` gives them
four functional periods (33.3 ns), short of the 40 ns shift period.

Rebuffer strings (C to E)
-------------------------

In run C the worst path held 32 ``rebuffer`` cells in a row, 3.4 ns of
delay, on the way to ``u_chain.removing_q``::

     1    0.005    0.043    0.167    5.526 v rebuffer10564/X (sg13g2_buf_1)
     1    0.003    0.032    0.104    5.630 v rebuffer10563/X (sg13g2_buf_1)
    ...
     1    0.003    0.034    0.101    8.788 v rebuffer10533/X (sg13g2_buf_1)

Run D took out every rebuffer cell standing next to another one (55 cells) and
ran a second pass that may only resize. WNS went from -1.15 to -0.70 ns. The
same rule at ``LANES`` = 20 took out repeaters on long nets as well and lost
1.2 ns (-0.74 to -1.94 ns). The hook now takes out only strings of four or
more cells that lie within 10 um of each other on average, which is a delay
line and not a repeated wire. Run E also put the edge pins on every second
Metal3 track, as "Ashore-USBL specification", Floorplan, states. Its chain
paths came out 0.7 ns worse than in run D after the first repair pass, on the
same logic.

The chain decode from inst_id (E to F)
--------------------------------------

From run B to run E the ten worst endpoints all started at ``inst_id``. The
south pins have a 4.2 ns budget, and ``usbl_chain`` compared the pin with the
header's instance field in the same cycle in which it decides removal and
insertion and selects the inserted word, 21 cells after the port buffer::

                            4.200    4.200 v input external delay
     1    0.151    0.178    0.244    4.444 v inst_id[1] (in)
     2    0.027    0.045    0.229    4.672 v input6060/X (sg13g2_buf_16)
    ...
     1    0.006    0.117    0.182    9.174 ^ _65614_/Y (sg13g2_a21oi_1)
                                    -1.450   slack (VIOLATED)

The placer puts the chain logic (3,227 cells) in the middle of the
pass-through band, between its west and east registers, about 600 um from the
``inst_id`` pins in the southwest corner, so the port net also carries 0.15 pF
of wire. ``inst_id`` is a static strap, so the RTL now registers it before the
chain decode. In run F these paths start at that register and meet timing.

Worst paths of run F
--------------------

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``g_slice[3].u_slice.signs_q[0]``
     - ``g_slice[3].u_slice.g_lane[0].u_lane.acc_re[26]``
     - -0.02
   * - ``g_slice[3].u_slice.signs_q[0]``
     - ``g_slice[3].u_slice.g_lane[0].u_lane.res_re[26]``
     - -0.02
   * - ``u_reset.retime_q[1]``
     - ``u_chain.insert_word_q[17]``
     - -0.01
   * - ``g_slice[2].u_slice.first_q``
     - ``g_slice[2].u_slice.g_lane[2].u_lane.res_im[26]``
     - 0.02
   * - ``g_slice[2].u_slice.first_q``
     - ``g_slice[2].u_slice.g_lane[2].u_lane.acc_im[26]``
     - 0.02
   * - ``u_reset.retime_q[1]``
     - ``u_chain.insert_word_q[19]``
     - 0.02
   * - ``g_slice[2].u_slice.first_q``
     - ``g_slice[2].u_slice.g_lane[2].u_lane.res_im[25]``
     - 0.03
   * - ``g_slice[2].u_slice.first_q``
     - ``g_slice[2].u_slice.g_lane[2].u_lane.acc_im[25]``
     - 0.03
   * - ``g_slice[4].u_slice.first_q``
     - ``g_slice[4].u_slice.g_lane[2].u_lane.res_im[23]``
     - 0.04
   * - ``g_slice[4].u_slice.first_q``
     - ``g_slice[4].u_slice.g_lane[2].u_lane.acc_im[23]``
     - 0.04

The slice paths are the 27-bit accumulate with its sign and load selects, the
plan's tightest loop. The ``u_chain`` path uses the internal reset as data.
Both are within reach of the repair after the clock tree.

Congestion
----------

The placer's own estimate reads 16% of its tiles over capacity. A global route
of run F's placement, outside the flow and with the flow's layer adjustment
of 0.3, found none::

    Metal2          320637        130162           40.59%             0 /  0 /  0
    Metal3          376275        136589           36.30%             0 /  0 /  0
    Metal4          322815         43260           13.40%             0 /  0 /  0
    Metal5          336136         43521           12.95%             0 /  0 /  0
    Total          1355863        353532           26.07%             0 /  0 /  0

At ``LANES`` = 20 the same flow gave 46,120 cells and a core of
1305.12 x 1829.52 um, and placed with a WNS of -0.79 ns on the unregistered
``inst_id``. Its last step (setup repair and legalization) was run again
outside the flow with the current hook.

Supplies
--------

Run F first left 9,068 supply pins on no net, those of the cells added after
the grid (port, repair and scan-out buffers). The flow connects them only in
its final report. The placement hooks now run ``global_connect`` after adding
cells, the floorplan check counts such pins, and the rerun placed the same
cells with the same timing.

Floorplan check on bad inputs
-----------------------------

``scripts/check_floorplan.py`` was run on three bad inputs, made in scratch
copies and not kept. Each failed with exit code 1:

* a copy of the global-placement database with H4 rotated R90, moved and
  unfixed failed on orientation, placement, keep-outs and the pin band
* ``flow/config.mk`` with ``MAX_ROUTING_LAYER = TopMetal1`` failed the
  flow-settings item
* the run F database from before the supply fix failed on supply pins

Not checked
-----------

* Timing with a clock tree, extracted parasitics or at the fast corner.
* Hold, which is repaired after the clock tree. SRAM inputs need about 1 ns.
* Detailed routing of any run.
* The static drop of the grid.
* Shift through the stitched chains in simulation.
