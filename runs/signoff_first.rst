First sign-off
==============

We ran the whole sign-off on the routed database of run B ("Routing") with
``signoff run signoff/usbl.toml --out build/signoff/usbl_full -j 8``. Every
group ran. The function, logic, placement, routing, power and clock checks
pass. Setup and hold slack, the electrical limits, DRC (one marker) and LVS
fail, and the failures are listed in ``signoff/pending`` with their figures.
The project's own checks on the same database are in the table after the
next one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Checks that pass
     - Checks that fail
   * - function
     - design, bench, coverage, mutants, gatesim
     -
   * - logic
     - size, equiv, rtl, structure, crossings
     -
   * - layout
     - placement, macros, grid, routing (0 router markers), antenna, power
       (68.4 mW), ir (VDD 0.50%, VSS 0.11%)
     -
   * - decks
     -
     - drc (1 marker, NW.b1 at 645.60, 203.32 um), lvs (4 faults at H0 to H3)
   * - timing
     - corners, parasitics, clocks, sdc, constrained, exceptions
     - slack (setup -0.68 ns func slow, hold -0.004 ns fast), electrical
       (slew 60 pins, capacitance 87 pins, fanout 4 pins, 2 unbuffered
       scan inputs)
   * - project
     - lock, goals (bench_sweep_cycles 3,588)
     - record (no runs/signoff.csv yet)

The verdict line was ``SIGNOFF FAIL``, since the rows in ``signoff/pending``
were written after the run. DRC took 68 minutes and LVS 30 on 8 cores.

Clock figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Source
   * - insertion, latest flop or SRAM clock pin (ns)
     - 2.40
     -
     -
     - ``make clock-tree``, 5% late derate, limit 2.7 ns
   * - skew over flop and SRAM clock pins (ns)
     - 0.51
     - 0.32
     - 0.23
     - ``make clock-tree``, limit 0.6 ns
   * - clock_latency_ns, clock_skew_ns of the sign-off run
     - 2.06, 0.45
     -
     -
     - sign-off's own figures, registers only

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush (``make scan-flush``)
     - pass, 8 chains of 799 flops, 848 pattern bits a chain
   * - four-state reset (``make reset-xcheck``)
     - pass, east edge valid and last known from cycle 36
   * - abutment (``make abutment``)
     - pass, 195 pairs on Metal3 at 393.86 to 556.82 um
   * - clock insertion and skew (``make clock-tree``)
     - pass, see the table above
   * - two instances, model against flat (``make pair``)
     - fail at the slow corner, 0.45 ns on 20 long boundary nets (limit
       0.25 ns); typical 0.25 ns and fast 0.12 ns pass; flat slack with 0.2 ns
       of neighbour skew either way is positive (setup 2.22 ns, hold 0.49 ns)

Failures and their causes
-------------------------

Setup, mode ``func``, slow corner (-0.68 ns, 43 endpoints, TNS -8.43 ns)
    The worst paths are slew paths rather than long logic. On the worst one
    (``u_bist.scan_en_q`` to ``u_bist.hist_bist_men[4]``) an sg13g2_inv_1 drives
    212 fF and an sg13g2_buf_2 drives 520 fF, with 1.1 to 1.5 ns slews::

         3  212.2202    1.0849    0.9661    3.6403 v _59747_/Y (sg13g2_inv_1)
         8  519.6219    1.3471    1.2438    4.8841 v fanout7028/X (sg13g2_buf_2)
         1  102.9896    1.5252    1.4365   10.1247 ^ _59806_/Y (sg13g2_nor4_2)
                                           -0.6806   slack (VIOLATED)

    These nets looked legal to the repair at global route. The next item
    explains why.

Slew and capacitance, slow corner (60 and 87 pins)
    Most of the pins over 300 fF drive long nets: 32 west sample registers
    of the pass-through (``u_edge.smp_west_data``, worst 397 fF), 21 port
    buffers of ``bist_rdata`` placed away from their south pins, and 8 east
    registers and port buffers of ``smp_out_data``. The global-route estimate of
    ``smp_west_data[144]`` was 168 fF of wire, and extraction gives 345 fF.
    Over all nets the estimate and extraction agree within 20% above 30 fF.
    The 195 pass-through wires, however, run side by side at the pin pitch,
    and their coupling is about twice what the kit's average layer values
    assume. Our Metal5 adjustment moved long wires to Metal5, whose estimated
    capacitance (0.086 fF/um) is half that of the lower layers.

SRAM read data, typical and fast corners (11 pins over 64 fF)
    ``A_DOUT`` of the history banks drives up to 136 fF against the macro's
    64 fF limit. The estimate already read 91 fF at global route, and the
    net was still over after the repair there.

Clock fanout (4 pins)
    ``clkbuf_0_u_detector.pipe_clk`` drives 32 and ``clkbuf_0_u_bearing.phase_clk``
    16 leaf buffers. With a buffer every 200 um the tree builder puts no
    buffer on the short branches of these small gated trees (``CTS-0100 Leaf
    buffers 0``). The other two are buffers that the repair itself inserted,
    ``load_slew7238`` with 13 loads and ``wire7789`` with 9. Antenna diodes are
    not counted as fanout here.

Ports without a buffer (2)
    ``scan_in[5]`` and ``scan_in[6]`` reach their first scan flop directly. The
    scan stitching after placement connected the flop's scan input to a port
    that had no port buffer.

Hold, fast corner (-0.004 ns, one endpoint in each mode)
    ``scan_in[5]`` to ``u_chain.quiet_q[11]``, an input path. The flow repaired
    hold with a 0.1 ns margin against both corners in one session, and
    sign-off times one corner a session with a port delay taken from the mean
    arrival at that corner.

LVS at the history banks (4 faults)
    The Metal1 follow-pin rail on the row edge under H0 to H3 (VDD at
    y = 748.44 and 1307.88 um) is centered on the macro's bottom edge, so half
    of its 0.44 um width lies inside the macro and touches its inner Metal1.
    H0 to H3 sit exactly on a row boundary, and H4 and the replica SRAM do
    not, which is why they are clean.

N-well spacing above H4 (1 marker)
    Row 51 is flipped, so its cells' N-well lies along its bottom edge,
    1.44 um above the top edge of the mirrored H4. At (645.60, 203.32) a hold
    cell (``hold10713``, sg13g2_dlygate4sd3_1) leaves less than the 1.8 um of
    P-well that NW.b1 needs to the macro's own N-well.

Record
    ``runs/signoff.csv`` does not exist. We left the figures unrecorded,
    because recording now would hold later runs to a failing layout.

Next
----

* Pull H0 to H3 off the row boundary (or cut the last row under them) so that
  no rail reaches into a macro, and keep the first row above H4 free of
  cells, in the floorplan scripts.
* Repair with extracted parasitics after detailed routing (one ECO round:
  extraction, ``repair_design``, ``repair_timing``, incremental global and
  detailed routing), which sees the real bus coupling.
* Correct the flow's layer capacitances for Metal5 from our own extraction,
  so that global-route repair sees the pass-through's load.
* Split clock nets over 8 loads after the tree (tried in a scratch session:
  six sg13g2_buf_16 fix both nets).
* Buffer the SRAM read data next to the macro pins where the capture flop is
  further than the 64 fF allows.
* Place the pass-through's edge registers and port buffers at their pins, so
  the boundary nets are short and the two-instance check agrees at the slow
  corner.
* Buffer the two scan inputs that meet a flop directly.
* Build the planned trunk and H-tree from the corner pin; the stock tree is in
  use.
