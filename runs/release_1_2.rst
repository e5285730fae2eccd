Release 1.2
===========

Release 1.2 is the first metal-only change on release 1.1. It adds two
read-only fields: STATUS bits 15 to 12 read the open windows of codes 3 to 0,
each ANDed with its enable in CONTROL, and ID bits 7 to 4 read the metal
revision, 1 ("Ashore-USBL interface", Window flags and revision). The frozen
RTL, testbench and model in the tree stay release 1.1's. The change is the
patch ``eco/release_1_2.patch``, which ``make patched`` applies to a copy in
``build/patched``, and a scripted stage, ``make metal``, on release 1.1's
signed-off database. The ECO has its own sign-off configuration,
``signoff/usbl_eco.toml``.

Run H is that stage and ``signoff run signoff/usbl_eco.toml --record`` in
the work tree, on commit 72af812 with 8 threads, on 2026-12-22. Its build
folder started empty: ``make final``, ``make eco`` and ``make views``
rebuilt release 1.1 first, and the rebuilt LEF, slow Liberty model, pin
order and spares list were byte-equal to release 1.1's committed views.

The patch
---------

The change was mapped onto the spare kinds before the stage
(``eco/spares.csv``, with the existing pins moved in ``eco/rewire.csv``):

.. list-table::
   :header-rows: 1
   :widths: 10 9 9 24 48

   * - Group
     - Spare
     - Cell
     - Function
     - Nets
   * - r3c2
     - inv_a, inv_b
     - inv_1, inv_4
     - window 3 tap
     - ``u_detector.window_open[3]`` to ``eco_window_3_n`` and
       ``eco_window_3``
   * - r3c2
     - nand_a, buf
     - nand2_1, buf_8
     - STATUS bit 15 open window
     - ``eco_window_3``, ``code_enable[3]`` to ``eco_open_3_n``, buffered to
       ``eco_open_3_nb``
   * - r2c3
     - buf
     - buf_8
     - window 2 tap
     - ``u_detector.window_open[2]`` to ``eco_window_2``
   * - r2c3
     - nor_b
     - nor2_1
     - STATUS bit 13 open window
     - ``_29485_`` (flag 1 inverted), ``_29548_`` (enable 1 inverted) to
       ``eco_open_1``
   * - r2c3
     - inv_b, nor_a
     - inv_4, nor2_1
     - ID bit 4 revision
     - ``_22539_`` and the ID decode ``_21751_`` to ``eco_read_4``
   * - r2c2
     - buf
     - buf_8
     - STATUS decode tap
     - ``net12610`` to ``eco_status_select``
   * - r2c2
     - nor_a
     - nor2_1
     - STATUS bit 12 open window
     - ``_29590_`` (flag 0 inverted), ``_29643_`` (enable 0 inverted) to
       ``eco_open_0``
   * - r2c2
     - nand_a, inv_b, nor_b, nand_b
     - nand2_1, inv_4, nor2_1, nand2_1
     - STATUS bit 12 select
     - ``eco_status_select``, ``eco_open_0`` and ``_22285_`` to
       ``eco_read_12``
   * - r1c2
     - aoi, nand_b
     - a21oi_1, nand2_1
     - STATUS bit 13 select
     - ``eco_status_select``, ``eco_open_1`` and ``_22256_`` to
       ``eco_read_13``
   * - r1c3
     - nand_b, mux
     - nand2_1, mux2_1
     - STATUS bit 14
     - ``eco_window_2``, ``code_enable[2]``; the mux selects ``_22229_`` or
       the term by ``eco_status_select``, to ``eco_read_14``
   * - r1c1
     - mux
     - mux2_1
     - STATUS bit 15 select
     - the mux selects ``_22205_`` or ``eco_open_3_nb`` by
       ``eco_status_select``, to ``eco_read_15``

That is 19 spare gates from six groups and no flop. The new terms enter the
read multiplexer at an input of the last gate of each bit, or of the NOR3
before it, whose value is fixed at the STATUS or ID address (1 on a NAND
input, 0 on a NOR input, since the old bits read 0 there). Of those inputs
we took the one with the most setup slack in release 1.1 (1.18 to 1.66 ns at
the slow corner), and each moved pin is in ``eco/rewire.csv``.

How the mapping was found:

- ``make metal-decodes`` evaluates every net of the read multiplexer that
  depends only on the address bits, over all 256 addresses. ``_22320_`` and
  its buffered copy ``net12610`` equal the STATUS decode, and ``_21751_`` and
  ``net12612`` the ID decode, so no decode was rebuilt.
- ``make metal-access`` counts the free Via1 sites on every spare pin under
  release 1.1's Metal2 wiring. The mux outputs of r1c2, r2c2 and r2c3, the
  first inverter's output of r1c2 and r3c3, and the AOI21 output of r2c2
  have none or one. Bits 12 and 13 therefore use an AOI21 or NOR2 term with
  a NAND2 wired as the output inverter, and bits 14 and 15 the muxes of r1c3
  and r1c1.
- Flags 0 and 1 and enables 0 and 1 already have inverters in the detector.
  The enables' own nets drive 8 loads, the kit's fanout limit, so the open
  window term of codes 0 and 1 is a spare NOR2 of the two inverted nets.
  Those flag nets get no new load.

Six mappings were routed before this one:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Mapping
     - Gates
     - Result
   * - first
     - 20
     - a mux per STATUS bit in r1c2, r2c2, r2c3 and r1c3: the router stopped
       at 14 markers, shorts at the blocked output pins
       (``Short ... net:eco_read_14 net:net16013 ... on Layer Metal2``)
   * - second
     - 21
     - AOI21 and NOR2 terms for bits 12 and 13: one marker left at the AOI21
       output of r2c2 (``Metal Spacing ... net:_17630_
       net:eco_read_12_n``), and one at an existing pin of
       ``window_open[1]`` once its wires were routed again
   * - third
     - 21
     - flag 1 taken from its inverted net, bit 12 from NOR2 terms and the ID
       bit moved to r2c3: routed clean, but sign-off's ``electrical`` failed
       on fanout:
       ``place12612/X 9 (at most 8), u_regs.control_q[1]$_DFF_PN0_/Q 9 (at
       most 8)``, and ``control_q[2]`` also at 9
   * - fourth
     - 18
     - routed clean in the scratch design, which then held the other nets'
       paths but not the router's patches (RECT in the DEF); sign-off's
       ``routing`` found 9 Metal2 spacing markers against those patches.
       With the patches held, the same mapping leaves one antenna violation
       on ``code_enable[3]``, whose branch to r1c1 runs about 500 um:
       cumulative ratio 241.24 against 200 on Metal3 at
       ``spare_r1c1_nand_a/B``, with jumpers tried after global routing
   * - fifth
     - 18
     - the bit 15 term moved beside the detector as a NOR2 of the inverted
       flag and the existing inverted enable ``_25737_``: one marker,
       ``Metal Spacing ... net:_25737_ net:net12969`` on Metal2 at the
       existing pin ``_66286_/B1``, since all of ``_25737_``'s wiring is
       routed again among held neighbours
   * - sixth
     - 18
     - the fourth mapping with the bit 15 NAND2 in r2c3, nearer the enable's
       register: one antenna violation on the NAND2's output, ratio 351.78
       on Metal3 at ``spare_r1c1_mux/A1``
   * - this
     - 19
     - the NAND2 beside the inverter pair in r3c2 and its output buffered by
       the group's buf_8: 0 markers and 0 antenna violations; sign-off below

Routing
-------

``flow/metal_patch.tcl`` connects the spares on release 1.1's database and
removes the wires of every net that gains or loses a pin: 15 existing signal
nets, 16 tie nets that lose spare inputs and 19 new nets. ``flow/metal_route.py``
reads the patched DEF in a scratch design, turns every other net's wires
into special wiring, together with the router's patches of those nets, adds antenna jumpers
after global routing where a ratio needs them, and routes the 50 nets on
Metal2 to Metal4.
``flow/metal_splice.py`` copies their wiring back into the patched database
and compares every other net's wire encoding with release 1.1's. The stage
then goes through the flow's report and GDS steps in the variant ``metal``.

::

    [INFO FLW-0961] Patch: 19 spare gates connected, 50 nets to route.
    METAL held 46634 nets as special wiring with 69267 patches, 50 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    METAL other nets: 46636 compared, 0 with other wiring
    [INFO FLW-0962] Routing check of the changed nets: 0 markers against them,
    0 markers of one net, over 291.175 290.54 755.96 741.495 um.

.. list-table:: Shapes of the 50 changed nets
   :header-rows: 1

   * - Layer
     - Release 1.1
     - Release 1.2
   * - Metal2
     - 171
     - 313
   * - Metal3
     - 101
     - 228
   * - Metal4
     - 5
     - 42
   * - Via1
     - 170
     - 190
   * - Via2
     - 144
     - 247
   * - Via3
     - 9
     - 58

No shape on Metal5 or above changed, and Metal1 changes only under the new
Via1 cuts. The router needed 3 optimisation iterations after the first
pass (192, 67, 63, 2, 2, then 0 markers), and the whole ``make metal``,
with the routing check, report and GDS steps, took 4 min 12 s. A second
route of the same DEF at 8 threads, on a loaded machine, gave the same
wire shapes on all 50 changed nets (and on all 49 for the fourth
mapping). ``make metal-check`` runs the
router's checker on the spliced database over the changed nets' area; on
the fourth mapping's database it reported the 9 markers that sign-off
found, and on this one none.

Timing of the patched paths
---------------------------

``make metal-timing`` extracts release 1.1's database and the ECO's and
times both with the sign-off corners' capacitance scaling. Worst slack in
ns, mode ``func``, in which every row's worst setup (slow corner) and
worst hold (fast corner) of all three corners and both modes lie. All
lines are in ``runs/metal_timing_H.txt``:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slow, 1.1
     - Setup slow, 1.2
     - Hold fast, 1.1
     - Hold fast, 1.2
   * - to ID bit 4
     - 0.306
     - 0.302
     - 0.213
     - 0.213
   * - to STATUS bit 12
     - 0.650
     - 0.318
     - 0.235
     - 0.235
   * - to STATUS bit 13
     - 0.398
     - 0.401
     - 0.259
     - 0.258
   * - to STATUS bit 14
     - 0.586
     - 0.580
     - 0.240
     - 0.240
   * - to STATUS bit 15
     - 0.647
     - 0.451
     - 0.261
     - 0.256
   * - from window flag 0
     - 5.104
     - 4.814
     - 0.186
     - 0.186
   * - from window flag 1
     - 5.060
     - 4.738
     - 0.192
     - 0.193
   * - from window flag 2
     - 4.869
     - 4.632
     - 0.195
     - 0.258
   * - from window flag 3
     - 4.848
     - 4.630
     - 0.116
     - 0.170

The read bits end at the four response entries' registers, whose worst path
starts at the west chain's valid register through the address decode. The
flag rows hold every path from the flags, the detector's opening, store and
clock-gate enables among them.

Sign-off of run H
-----------------

``signoff run signoff/usbl_eco.toml -j 7 --record`` on run H's build,
without ``--release``, so that DRC ran both of the kit's decks (2,351 s
for the check). The group lines are in ``runs/signoff_run_H.txt``::

    PASS  equiv        6 of 6 items passed, 107 s
    PASS  slack        42 of 42 items passed, 111 s
    PASS  frozen       12 of 12 items passed, 177 s
    PASS  lvs          11 of 11 items passed, 861 s
    PASS  gatesim      24 of 24 items passed, 1383 s
    PASS  rtl          6 of 6 items passed, 1499 s
    PASS  mutants      2 of 2 items passed, 1575 s
    PASS  drc          3 of 3 items passed, 2351 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS usbl_eco: 31 passed; not applicable: levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the 13
figures of ``usbl_eco`` to ``runs/signoff.csv``.

Frozen figures (``frozen`` and the goals), against release 1.1's signed-off
database:

.. list-table::
   :header-rows: 1

   * - Figure or item
     - Run H
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (goals: at most 0)
   * - nets rerouted
     - 50 (goal: at most 50, the changed nets)
   * - base layers, placement, clock tree, pins, pin order, outline, ports
     - 0 changes each
   * - Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes each

Changed masks: Metal1 (only under new Via1 cuts), Via1, Metal2, Via2,
Metal3, Via3 and Metal4. The base layers and Metal5 and above are release
1.1's.

Figures against release 1.1's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run H
   * - setup WNS, slow corner, func
     - +0.287442 ns
     - +0.287432 ns
   * - hold WNS, fast corner
     - +0.050233 ns
     - +0.05024 ns
   * - wire length
     - 2.687 m
     - 2.692 m
   * - power on the workload, typical corner
     - 60.45 mW
     - 60.45 mW
   * - IR drop, VDD
     - 0.113%
     - 0.113%
   * - synthesized cells (patched RTL)
     - 40,503
     - 40,699
   * - placed cells
     - 47,193
     - 47,193
   * - DRC markers, both decks
     - 0
     - 0

Equivalence: ``equiv`` proved the routed netlist equal to the synthesis of
the patched RTL copy with ``scan_en`` at 0: 227 of 227 outputs, 6,395 of
6,395 registers' next states, clocks and resets, and 1,064 of 1,064 macro
inputs. ``rtl`` passed 6 of 6 on the patched copy, and ``gatesim`` ran the
patched bench on the routed netlist, 24 of 24.

New tests
---------

The patch ``eco/release_1_2.patch`` adds ``test=status`` to the bench: a
detection with windows of 1 and 64 sweeps, a STATUS read in the cycle after
each disabling CONTROL write, a stop and restart with a 64-sweep window
open, every code, and the revision in ID. In run H the patched bench passed
15 of 15 items in ``bench`` (3,588 cycles between samples), coverage was
99.39% of lines and 98.91% of branches, and the mutants 29 of 30 (the one
survivor is release 1.1's, in the detector's lost-window logic, which no
port sequence reaches) and 20 of 20 control mutants. ``make
patched-mutants`` kills 16 of 16 mutants of the new lines (commit 82d567d).

Release run
-----------

Release 1.2 is commit 72af812. Its release run was one ``make signoff
RELEASE=1`` from a clean clone of that commit, with 8 threads, on
2026-12-22 from 14:16:19 to 15:51:31 UTC (5,712 s). The group lines are in
``runs/signoff_release_1_2.txt``::

    SIGNOFF PASS usbl: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usbl_eco: 32 passed; not applicable: levels, faults
    make signoff: release 1.1 ended in 'SIGNOFF PASS usbl: ...', release 1.2
    in 'SIGNOFF PASS usbl_eco: ...', and 9 of 9 own checks on release 1.2
    passed (0 failed, 0 open)

Both runs had ``--release``, with ``rebuilt`` 6 of 6 and ``record`` 15 of 15
passing in each; ``frozen`` passed 12 of 12 and the goals 9 of 9 (cells
added, removed, moved and resized 0, nets rerouted 50). The release run's
databases of release 1.1 (``eco/6_final.odb``) and release 1.2
(``metal/6_final.odb``) are byte-equal to run H's. Its GDS of release 1.2
has the same size as run H's and differs in 1,326 bytes, in six-byte groups
at the date fields of the library and structure headers; no XOR of the two
was run. Figures of release 1.2 in the release run: setup WNS +0.287432 ns,
hold WNS +0.05024 ns, wire length 2.692 m, power 60.45 mW, IR drop 0.113%.

With ``--release`` the DRC ran the kit's main deck only (590 rules, no
marker), since the block has over 10,000 cells. ``signoff run
signoff/usbl_eco.toml --only drc``, without ``--release`` and with its own
``--out``, then ran both decks (862 rules) on the release run's build and
GDS: ``PASS drc 3 of 3 items passed, 1412 s``, no marker, with 0 shapes of
the database missing from the GDS. Density was not checked. Both decks had
also passed in run H.

Own checks on release 1.2's database in the release run:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
   * - scan flush
     - 8 chains of 799 flops delivered; the 50 spare flops off the chains
   * - reset
     - no unknown at an output after reset
   * - clock tree
     - insertion 2.288 ns; skew 0.250, 0.171 and 0.136 ns (slow, typical,
       fast)
   * - abutment
     - 195 of 195 pins matched on Metal3
   * - pair
     - model against flat within 0.124 ns; flat setup 4.56 ns and hold
       0.59 ns with 0.2 ns neighbour skew
   * - seam
     - 0 markers with both decks
   * - west edge
     - 86.7 um on average and 109.7 um at worst; boundary slew 0.208 ns
   * - decap
     - 722.4 pF, 11,418 decap_8 and 7,265 decap_4, in all 51 tiles
   * - LEF comparison
     - outline and every pin equal to release 1.0's

Own checks in earlier work
--------------------------

They were not run on run H's database in the work tree. On the fourth
mapping's database, in an earlier work build, all nine passed:
abutment, LEF comparison, decap (722.4 pF), west edge (109.7 um and
0.208 ns at worst), clock tree, pair, seam, scan flush and reset.

Run time
--------

On run H's build: ``make final``, ``make eco`` and ``make views`` (release
1.1 from an empty build folder) 47 min 25 s; ``make metal`` 4 min 12 s;
``make views-1-2`` 2 min 38 s; the sign-off run about 40 min. The release run's whole ``make signoff``
with both sign-off runs and the own checks took 5,712 s.
