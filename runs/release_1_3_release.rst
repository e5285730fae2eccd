Release 1.3: release run
========================

Release 1.3 is commit 67bd8be. Its release run was one ``make signoff
RELEASE=1`` from a clean clone of that commit beside the work tree, with an
empty build folder and 8 threads, on 2026-12-23 from 22:01:26 to
2026-12-24 00:04:49 UTC (7,403 s). It built the layout from synthesis
through routing, the post-route ECO with the clock trim and the views, ran
the sign-off command with ``--release``, and then the nine own checks. The
group lines are in ``runs/signoff_release_1_3.txt``::

    SIGNOFF PASS usbl: 31 passed; not applicable: frozen, levels, faults
    make signoff: the command ended in 'SIGNOFF PASS usbl: 31 passed; not
    applicable: frozen, levels, faults', and 9 of 9 own checks passed (0
    failed, 0 open)

Between run P's sources (cf8e067 with the ECO of 4e51f85) and 67bd8be only
documents, records and views changed, so the release run is the first build
of run P's layout from an empty folder in one pass. The chain gate proof
(``make chain-gate-proof``, 1661fe4) and its CI steps came after the release
commit and change no design, bench, flow or view file.

Result
------

- ``lock`` passed (0 of 47 locked files missing or changed), which the
  clones of runs M and P could not compare.
- ``rebuilt`` passed 6 of 6: the LEF, pin and spare lists are equal to the
  committed ``views/``, and 0 entries differ in each of the three Liberty
  models.
- ``record`` passed 15 of 15 against ``runs/signoff.csv`` (run P's). Setup
  WNS +0.549984 ns, hold WNS +0.072664 ns, power in the window 58.9922 mW,
  wire length 2.6582 m and cell area 826,078 um2 are equal to run P's figures
  to every digit that the file keeps.
- The ECO's log repeats run P's: the first round removed ``clk_balance_3``
  (0.148 ns, 584 sinks) and ``clk_balance_5`` (0.117 ns, 244 sinks), and the
  second round read 1.955 to 2.248 ns and removed nothing.
- The goals passed 5 of 5, among them power at 58.992 mW against 59.49 mW.

Own checks on the release run's database:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
   * - scan flush
     - 8 chains of 819 to 820 flops delivered; the 50 spare flops off the
       chains
   * - reset
     - no unknown at an output after reset
   * - clock tree
     - insertion 2.295 ns; skew 0.296, 0.202 and 0.143 ns (slow, typical,
       fast)
   * - abutment
     - 195 of 195 pins matched on Metal3
   * - pair
     - model against flat within 0.121 ns (func) and 0.003 ns (shift); flat
       setup 4.52 ns and hold 0.59 ns in func with 0.2 ns neighbour skew;
       scan pins 0.152 ns of hold at the fast corner in shift, -0.048 ns
       with one instance's clock 0.2 ns late (reported, not judged)
   * - seam
     - 0 markers with both decks
   * - west edge
     - 86.7 um on average and 109.7 um at worst; boundary slew 0.205 ns
   * - decap
     - 724.4 pF, 11,881 decap_8 and 6,420 decap_4, in all 51 tiles
   * - LEF comparison
     - outline and every pin equal to release 1.0's

DRC
---

With ``--release`` the command's DRC ran the kit's main deck only (590
rules, no marker), since the block has over 10,000 cells, and noted that
density was not checked. ``signoff run signoff/usbl.toml --only drc -j 14``,
without ``--release`` and with its own ``--out``, then ran both decks on the
release run's build and GDS::

    PASS  drc          3 of 3 items passed, 1702 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck item read "ran 862 KLayout rules", with 0 shapes of the database
missing from the GDS and 0 cells different.

Density
-------

The kit's density deck (``run_drc.py --density_only``, 2 threads, 564 s)
was run on a copy of the release run's GDS. The block has no metal or
active fill, and every global minimum is missed, as is the local minimum
of Metal2 to Metal5 in the 800 um windows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's global range
   * - Activ
     - 33.30%
     - 35% to 55%
   * - GatPoly
     - 21.09%
     - 15% or more
   * - Metal1
     - 30.25%
     - 35% to 60%
   * - Metal2
     - 15.09%
     - 35% to 60%
   * - Metal3
     - 17.36%
     - 35% to 60%
   * - Metal4
     - 17.32%
     - 35% to 60%
   * - Metal5
     - 14.13%
     - 35% to 60%
   * - TopMetal1
     - 5.72%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 25% to 70%

The deck listed AFil.g, M1.j to M5.j, TM1.c and TM2.c once each, and
M2Fil.h to M5Fil.h (25% in any 800 um window) in 12 windows each. Fill is
left to the chip, as the integration notes say. No maximum is exceeded.

Not run
-------

- The whole-run power (``signoff/usbl_whole.toml``) was not run again on the
  release run's build; run P's 53.509 mW stands for it.
- No XOR of the release run's GDS against run P's was made. Run P's build
  is not on this machine, and the views and figures above are the
  comparison.
- The stricter antenna deck of the kit's notes was not run.
