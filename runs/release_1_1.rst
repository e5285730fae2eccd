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
