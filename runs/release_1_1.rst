Release 1.1
===========

Release 1.1 is a respin of release 1.0's layout on the same RTL (frozen at
4233d61, ``LANES`` = 15), the same outline and the same pins. It adds decap
in the rows, spare cells for a metal-only change, and delay cells at the
edge pins in place of the clock-tree stage's far-placed hold cells
("Ashore-USBL specification", Layout features).

What changed in the flow
------------------------

- ``flow/decap.tcl`` (before detailed routing): the kit's decap cells to
  720 pF, the same share per site in every free stretch of a row, with free
  sites at both ends and between the cells.
- ``flow/eco.tcl``: the post-route ECO removes only plain fill, takes decap
  off only the sites that its new, moved or resized cells need, and refills
  with plain fill.
- ``flow/spares.tcl`` (after global placement): 50 groups of ten spares and
  four tie cells on a 200 um grid. Spare gates and tie cells are dont_touch;
  spare flops are clock-tree sinks, off the scan chains.
- ``flow/port_buffers.tcl`` and ``flow/edge_cells.tcl``: two delay cells
  behind each west port buffer and one in front of each east port buffer,
  placed with the buffer and the register as one group at the pin.
  ``flow/place_repair.tcl`` holds the edge cells firm through the clock tree
  and global routing, and ``flow/cts_repair.tcl`` adds one more delay cell
  where the built tree leaves less than the hold margin and keeps the
  general hold repair off the edge nets.
- New own checks in ``make signoff``: ``make west-edge`` (pin-to-register
  path under 150 um, boundary slew under 0.3 ns at the slow corner),
  ``make decap`` (650 pF, decap in every 200 um tile with rows) and
  ``make lef-compare`` (outline and every pin against release 1.0's LEF).
  ``make views`` writes ``usbl_spares.csv``, which ``rebuilt`` compares.

Why the clock-tree stage placed the west cells far away
-------------------------------------------------------

The release 1.0 flow's clock-tree stage was run again from release 1.0's
placement (the release build's ``3_place.odb``, a clone of 6b5fb0b with one
line added to write the database before the stage's legalization), and the
west chains were read before and after that legalization:

- Before it, each of the 195 first delay cells lay between the pin and the
  port buffer, at x = 5.5 to 10.3 um, partly outside the rows, which start at
  x = 10.08 um; each second one lay on top of the register. The port buffers
  were still within 7.6 um of their pins (2.6 um on average). The general
  hold repair puts a new cell between its driver and its load, and here
  driver and load sat side by side in the first sites of the rows.
- The band behind the 195 pins was already full: the placement packs the
  port buffers and registers of all 195 inputs into the first sites of the
  rows that the 163 um pin band crosses.
- The edge cells had been released from firm at placement, so the
  legalization moved them together with the 390 new cells. After it, the
  first delay cells lay at x = 10 to 131 um and y = 314 to 627 um, and the
  port buffers 108 um from their pins on average and 173 um at worst (the
  stage's maximum displacement was 174 um).

The fix is at that stage and before it: the delay cells are made at
placement and placed in the group at the pin, the edge cells stay firm
through the clock tree and global routing, a delay cell that the clock-tree
stage adds is legalized around the firm cells, and the general hold repair
does not touch the edge nets.

Checks seen to fail on a bad input
----------------------------------

- ``make decap`` on release 1.0's signed-off database
  (``eco/6_final.odb`` of the release run's build)::

    DECAP 6_final.odb:
    DECAP capacitance 0.0 pF (target 650 pF), leakage 0.000 uW at the typical corner
    DECAP regions: 51 tiles of 200 um with rows, 51 without decap; 0 to 0 pF per mm2 of rows
    DECAP FAIL: 0.0 pF of decap is under the target of 650 pF; 51 regions have no decap: 0,0 1,0 2,3 3,3 4,3 4,0 5,0 6,0 0,1 1,1

- ``make west-edge`` on release 1.0's build::

    WEST slow_1p08V_125C: 195 inputs, pin to first flop 460.4 um on average, 971.0 um at worst (smp_in_data[106]), 195 at 150 um or more
    WEST slow_1p08V_125C: 195 east outputs, flop to pin 245.6 um on average, 484.4 um at worst
    WEST slow_1p08V_125C: boundary slew 1.103 ns at worst (hold17286/A) over 1365 nets, 114 chains at 0.3 ns or more
    WEST FAIL slow_1p08V_125C: 195 west inputs have a pin-to-register path of 150.0 um or more; 114 boundary chains have a slew of 0.3 ns or more at slow_1p08V_125C

- ``scripts/lef_compare.py`` on release 1.0's LEF with one pin moved by
  0.42 um (``--moved-pin``, also a CI step)::

    LEF views/usbl.lef against 6b5fb0b:views/usbl.lef: outline 1291.2 BY 1803.06, 492 pins, 524 pin shapes
      pin bist_addr[0]: shapes [('Metal2', 'RECT', (98.3, 0.0, 98.5, 0.72))] became [('Metal2', 'RECT', (98.3, 0.42, 98.5, 1.14))]
    LEF FAIL: 1 differences

Trial to global routing
-----------------------

The flow of commit bd4036c was run in the work tree (6 threads) to global
routing and judged there before the clean run:

- Placement: 500 spares and 200 tie cells in 50 groups (4 grid points on
  the SRAMs left out); 390 west and 195 east delay cells. West pin-to-register
  path 86.7 um on average and 109.7 um at worst, east 91.7 and 111.7 um.
  The floorplan check passed (scan chains 8 x 799 with 50 spare flops off
  them, every supply pin on a net).
- Clock-tree stage: no edge path needed another delay cell (all at or over
  the 0.1 ns hold margin with the tree), 1,170 edge nets held, 635 general
  hold cells (1,354 in release 1.0, whose count held the 390 west cells).
  Estimated setup WNS +0.19 ns, hold +0.10 ns. Latest sink 2.274 ns
  estimated (2.205 ns in release 1.0), skew 0.236 ns.
- Global routing: no overflow (Metal2 53%, Metal3 40%), antenna repair clean
  in four rounds, estimated setup WNS +0.03 ns and hold WNS +0.10 ns. West
  path unchanged (109.7 um at worst). ``flow/decap.tcl`` on this database
  placed 11,418 sg13g2_decap_8 and 7,265 sg13g2_decap_4, 722.4 pF, in
  26,708 free stretches of 400,675 sites.

Clean run G
-----------

Run G is one ``make signoff`` from a fresh clone of commit bd4036c beside
the work tree, ``build/`` linked to an empty folder, 8 threads, started on
2026-12-21 at 23:17. It built the same layout as the trial up to global
routing (the same decap count on the same free sites). Detailed routing
took 1,943 s (1,307 s in release 1.0's release run) and two antenna rounds;
the post-route ECO read::

  [INFO FLW-0967] 2 SRAM inputs under the hold margin of 0.05 ns got a delay cell at the pin.
  [INFO FLW-0952] After repair_timing, slow: setup WNS 0.288 TNS 0.00, hold WNS 0.192 TNS 0.000 ns
  [INFO FLW-0952] After repair_timing, fast: setup WNS 3.111 TNS 0.00, hold WNS 0.054 TNS 0.000 ns
  [INFO FLW-0842] Removed 0 decap cells under new, moved or resized cells; 722.4 pF stays.
  [INFO FLW-0843] Decap after the ECO: 722.4 pF.

The command ran without ``--release`` and ended ``SIGNOFF FAIL usbl (not
signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels,
faults``. ``rebuilt`` failed as it had to: the committed views were still
release 1.0's, and ``views/usbl_spares.csv`` did not exist yet. DRC ran both
of the kit's decks on the signed-off GDS and passed (3,382 s), and LVS
passed.

``record`` passed in that run only because the figures had been renewed in
the same clone before the command reached it: once run G's views were
built, ``signoff run signoff/usbl.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` ran on the
same build with its own output folder (821 s) and wrote
``runs/signoff.csv``. Against release 1.0's figures, the wire length
(2.687 m against 2.877 m) is outside the 2% band, so ``record`` would have
failed on the old file. The renewed ``runs/signoff.csv`` and run G's views
are committed (536d1f2), and the release run compares with them.

All nine own checks passed: scan flush (8 chains of 799, the 50 spare
flops off the chains), reset, clock tree, abutment (195 pins), pair, seam,
west edge, decap and the LEF comparison. The run ended at 02:31 on
2026-12-22 (11,664 s; from 01:09 the recording run and from 01:23 the
release run shared the machine with it).

Before and after
----------------

Release 1.0's figures are its release run's ("Release 1.0"). Release 1.1's
are run G's: sign-off groups from its command and the recording run on its
build, the rest from its own checks. Setup is the slow corner and hold the
fast corner, in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (run G)
     - From
   * - setup WNS (ns)
     - +0.277
     - +0.287 (typical +2.620, fast +3.106)
     - sign-off
   * - hold WNS (ns)
     - +0.057
     - +0.050 (typical +0.113, slow +0.192), equal in shift
     - sign-off
   * - synthesized cells
     - 40,503
     - 40,503
     - sign-off
   * - placed cells, with spares / without
     - 47,079
     - 47,193 / 46,493 (500 spares and 200 tie cells)
     - sign-off, ``views/usbl_spares.csv``
   * - cell area without SRAMs (um2), with spares / without
     - 831,730
     - 833,136 / 824,427 (spares 7,258, tie cells 1,452)
     - sign-off, ``views/usbl_spares.csv``
   * - wire (m), vias
     - 2.877, 306,370
     - 2.687, 296,058
     - sign-off
   * - power on the workload, typical (mW)
     - 60.09 (SRAMs 22.83)
     - 60.45 (SRAMs 22.83)
     - sign-off
   * - leakage, typical (uW)
     - 13.0
     - 24.8, of which decap 11.9
     - sign-off, ``make decap``
   * - static IR drop, VDD / VSS
     - 0.085% / 0.094%
     - 0.113% (1.36 mV) / 0.092% (1.10 mV)
     - sign-off
   * - decap
     - none
     - 722.4 pF: 11,418 sg13g2_decap_8 and 7,265 sg13g2_decap_4, in all 51
       tiles of 200 um with rows (22 to 715 pF per mm2 of rows)
     - ``make decap``
   * - clock insertion, slow (ns)
     - 2.263
     - 2.288 (6,451 sinks, 50 of them spare flops)
     - ``make clock-tree``
   * - skew slow, typical, fast (ns)
     - 0.306, 0.226, 0.187
     - 0.250, 0.171, 0.136
     - ``make clock-tree``
   * - west pin-to-register path, average / worst (um)
     - 460.4 / 971.0
     - 86.7 / 109.7 (east: 91.8 / 125.3)
     - ``make west-edge``
   * - boundary slew, slow, worst (ns)
     - 1.103 (114 chains at 0.3 ns or more)
     - 0.208 (none at 0.3 ns or more)
     - ``make west-edge``
   * - model against flat, worst (ns)
     - 0.109
     - 0.124 (hold, slow)
     - ``make pair``
   * - flat slack with 0.2 ns neighbour skew, setup / hold (ns)
     - 1.369 / 0.689
     - 4.562 (slow) / 0.590 (fast)
     - ``make pair``
   * - DRC, LVS
     - clean (862 rules in a separate run), clean
     - clean (862 rules in the command), clean
     - sign-off
   * - scan
     - 8 chains of 799, flushed
     - 8 chains of 799, flushed; 50 spare flops off the chains
     - ``make scan-flush``
   * - seam, 60 um clip, main and extra decks
     - 0 markers
     - 0 markers (9,693 at the clip's cut lines, 112 inside SRAM outlines)
     - ``make seam``
   * - run time of ``make signoff`` (s)
     - 7,201 (release run, alone on the machine)
     - 11,664 (run G, sharing the machine from 01:09); detailed routing
       1,943 against 1,307
     - run logs

Release run
-----------

Release 1.1 is commit 536d1f2, which holds run G's views and recorded
figures. Its release run is one ``make signoff RELEASE=1`` from a fresh
clone of that commit beside the work tree, with ``build/`` linked to an empty
folder and 8 threads, started on 2026-12-22 at 01:23 while run G's own
sign-off was still running on the same machine. The group lines are in
``runs/signoff_release_1_1.txt``.

The command ran with ``--release`` and ended::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS usbl: 31 passed; not applicable: frozen, levels, faults

``signoff/pending`` is empty. The flow gave the same databases as run G,
with equal checksums at every stage (``5_3_fillcell e81c87e755c3``) except
the global routing database (``8bcc526c`` against ``cb67b807``), as in
release 1.0's release run; the detailed routing database after it was equal
again (``79dfe3f3``). The post-route ECO printed the same lines as
run G's, and the six views that ``make views`` built are byte for byte equal
to the committed ones. The figures of the table above therefore hold for
the release run, which ``record`` confirmed within its 2% band.

All nine own checks passed::

  make signoff: the command ended in 'SIGNOFF PASS usbl: 31 passed; not applicable: frozen, levels, faults'; own checks: 9 of 9 passed, 0 failed, 0 open

with the same figures as run G: clock insertion 2.288 ns and skew 0.250,
0.171 and 0.136 ns; 195 abutted pins; pair within 0.124 ns, flat slack with
neighbour skew 4.562 ns setup and 0.590 ns hold; seam 0 markers; west path
86.7 um on average and 109.7 um at worst, boundary slew 0.208 ns; decap
722.4 pF in all 51 tiles; the LEF's outline and every pin equal to release
1.0's. The run ended at 04:06 (9,745 s, the first 70 minutes beside run G's
sign-off).

With ``--release`` the command's DRC ran the kit's main deck only and noted
"the kit's extra rules were not run: this is a release of over 10,000
cells". Once the release run's views were built, ``signoff run
signoff/usbl.toml --only drc`` without ``--release`` ran on the release
run's own build, with its own output folder, beside the release run: it ran
both decks (862 rules, M1.b among them) and passed with no marker in 3,172
s, ending at 04:16. Density was not checked in either run.
