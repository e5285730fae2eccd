Routing
=======

Run B (the tree of "Clock tree", run B) was taken through global routing,
antenna repair, detailed routing, fill and GDS with ``make grt``, ``make
route`` and ``make final`` on 8 threads. It is the first database with wires
and the one that the first full sign-off judges.

.. image:: usbl_routed.png
   :width: 300

Global routing
--------------

Run A, on the first tree, was stopped after its first global route. It used
the flat layer adjustment of 0.3 that the floorplan sets and found no
overflow, with most of the demand on Metal2 and Metal3::

    Metal2          320637        141440           44.11%             0 /  0 /  0
    Metal3          376275        144937           38.52%             0 /  0 /  0
    Metal4          322815         54334           16.83%             0 /  0 /  0
    Metal5          336136         49235           14.65%             0 /  0 /  0

On this kit the detailed router spends most of its time where Metal2 is
crowded, so run B keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 free in global routing (``flow/global_route.tcl``). The long wires
moved up and there was still no overflow::

    Metal2          158014         85220           53.93%             0 /  0 /  0
    Metal3          274764        119769           43.59%             0 /  0 /  0
    Metal4          390878        109441           28.00%             0 /  0 /  0
    Metal5          417019         78100           18.73%             0 /  0 /  0
    Total          1240675        392530           31.64%             0 /  0 /  0

Run A was not routed in detail, so the effect of the adjustments on the
detailed router's time is not measured.

The flow's repair at global route fixed 243 setup endpoints to -0.17 ns on
4 (``g_history[1].u_history.capture[8]``, an SRAM read capture) and added
226 hold buffers. ``repair_antennas -ratio_margin 30`` then found 194 nets
over the ratio and placed 265 diodes, after which ``check_antennas`` was
clean. Timed alone in mode ``func`` with global-route parasitics, the slow
corner read -0.36 ns (TNS -21.5 ns, the slice accumulate paths behind
the sign registers' buf_1 fan-out) and the fast corner -0.01 ns of hold on
three inputs. We started detailed routing from there, because the slow
corner reads about 0.6 ns pessimistic at global route on this kit.

Detailed routing
----------------

The router converged in seven passes::

    [INFO DRT-0199]   Number of violations = 12403.
    [INFO DRT-0199]   Number of violations = 2471.
    [INFO DRT-0199]   Number of violations = 2053.
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Most of the first pass's markers were Metal2 spacing and shorts between
neighbouring pins. The flow's antenna loop after routing found 29 nets,
added 47 diodes and routed again (394 markers down to 0), then found one
more net and added 2 diodes. The last check found no antenna violation and
the router left no marker.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
   * - global routing with repair and antennas (``5_1_grt``)
     - 10.5
   * - detailed routing with the two antenna rounds (``5_2_route``)
     - 60.8
   * - of which the first pass to 0 markers
     - 36.7
   * - fill cells, density fill, extraction and report (``5_3``, ``6_1``, ``6_report``)
     - 3.3
   * - GDS merge
     - 0.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (no fill)
     - 47,974
   * - cell area
     - 858,498 um2
   * - antenna diodes
     - 314
   * - wire length
     - 2.857 m
   * - vias
     - 307,055
   * - router markers
     - 0
