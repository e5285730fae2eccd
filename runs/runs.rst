Runs
====

One row per flow run, on the RTL, constraints and placement flow of commit
4c8f6f8 (``LANES`` = 15), run on 2026-12-20. Setup is the slow corner and hold the fast corner,
both in mode ``func``. Up to global routing the figures are from our own
session on estimated wires, one corner a session. The routed row is from
sign-off, with extracted parasitics. Area counts every cell but fill, without
the SRAMs. The records give the causes: "First placement", "Clock tree",
"Routing", "First sign-off" and "Second pass". Run C is on the flow of
commits 60ce246 and 02ce328, run on 2026-12-20 and 21. Run D is on the flow of
commit 6828900 with the post-route ECO stage of the final row, run on
2026-12-21; its rows up to global routing are the flow's own figures with the
fitted wire parasitics ("Third pass"). Run E is the first ``make signoff``
from a clean checkout, commit 2f9390d, run on 2026-12-21 with 8 threads
("Clean run E"); its rows up to global routing are the flow's own figures.
Run F repeats it from commit b876db5, with the same layout up to the ECO
("Clean run F"). The release run of release 1.0 is a ``make signoff
RELEASE=1`` from a clean clone of commit 6b5fb0b, with run F's layout
("Release 1.0"). Release 1.1 adds decap, spare cells and the edge delay
cells on the flow of commit bd4036c: "trial G" is that flow in the work tree
to global routing (6 threads), with the flow's own figures; run G is a ``make
signoff`` from a clean clone of bd4036c with 8 threads, and the release run
of release 1.1 a ``make signoff RELEASE=1`` from a clean clone of commit
536d1f2, with run G's layout ("Release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 9 9 9 9 17 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Cells, area (um2)
     - Change
   * - place F
     - placement
     - -0.02
     - -0.04
     - -0.44 (ideal clock, slow)
     - 0 (outside the flow)
     -
     - 42,956, 729,822
     - "First placement", run F
   * - cts A
     - clock tree
     - -0.65
     - -12.2
     - -0.03
     -
     -
     - 47,888, 870,948
     - tree with a buffer every 100 um
   * - grt A
     - first global route, stopped
     -
     -
     -
     - 0
     -
     -
     - flat adjustment of 0.3
   * - cts B
     - clock tree
     - -0.49
     - -13.2
     - -0.05
     -
     -
     - 47,349, 851,598
     - buffer every 200 um
   * - grt B
     - global route
     - -0.36
     - -21.5
     - -0.01
     - 0
     -
     - 47,925, 858,231
     - per-layer adjustments, antenna repair
   * - route B
     - GDS, full sign-off
     - -0.68
     - -8.43
     - -0.004
     - 0
     - 1 (NW.b1), 4 LVS faults
     - 47,974, 858,498
     - detailed routing, fill, GDS
   * - place C
     - placement
     - -0.00
     - -0.01
     - -0.43 (ideal clock, slow)
     -
     -
     - 43,029 after repair
     - one row on SRAM pin sides, edge cells at their pins
   * - cts C
     - clock tree
     - -0.00
     - -0.00
     - +0.10
     -
     -
     -
     - trunk to the die center, clock nets split to 8 loads, 1,869 hold buffers
   * - grt C
     - global route
     - +0.053
     - 0.00
     - +0.091
     - 2, then 0
     -
     -
     - Metal3 0.45 and Metal5 0.1 after the first overflow
   * - route C
     - GDS, full sign-off
     - -0.77
     - -7.61
     - -0.007
     - 0
     - 0, LVS clean
     - 47,436
     - detailed routing with five antenna rounds, fill, GDS
   * - place D
     - placement
     - +0.012
     - 0.00
     -
     -
     -
     -
     - repair against fitted wire parasitics, signal nets split to 8 loads
   * - cts D
     - clock tree
     - +0.106
     - 0.00
     - +0.100
     -
     -
     -
     - 2,055 hold buffers
   * - grt D
     - global route
     - +0.057
     - 0.00
     - +0.100
     - 0
     -
     -
     - setup margin 0.1 ns
   * - route D
     - GDS, sign-off stopped before DRC
     - -0.005
     - -0.00
     - -0.011
     - 0
     - 0
     - 47,404 (netlist count)
     - detailed routing with two antenna rounds, fill, GDS
   * - eco D
     - post-route ECO, GDS, full sign-off
     - +0.094
     - 0.00
     - +0.044
     - 0
     - 0, LVS clean
     - 47,880
     - SIGNOFF PASS; delay cells at SRAM inputs, one SRAM clock pin moved up its chain, 18 hold buffers
   * - place E
     - placement
     - 0.00
     - 0.00
     -
     -
     -
     - 43,107
     - frozen outline, timing-driven global placement, repair on the fitted values, grid with the 24 VSS stacks
   * - cts E
     - clock tree
     - +0.44
     - 0.00
     - +0.10
     -
     -
     -
     - clock wire 0.85 ohm/um, tree balanced to 0.249 ns estimated
   * - grt E
     - global route
     - +0.118
     - 0.00
     - +0.100
     - 0
     -
     -
     - 355 hold buffers
   * - clean E
     - make signoff from a clean clone, post-route ECO, GDS, full sign-off
     - +0.273
     - 0.00
     - +0.057
     - 0
     - 0, LVS clean
     - 47,078
     - SIGNOFF FAIL (one SRAM input over the slew limit, record); own checks all pass, skew 0.31 ns
   * - clean F
     - make signoff from a clean clone, post-route ECO, GDS, full sign-off
     - +0.277
     - 0.00
     - +0.057
     - 0
     - 0, LVS clean
     - 47,079
     - SIGNOFF FAIL on record only, then SIGNOFF PASS with --record; one slew buffer in the ECO; own checks all pass
   * - release 1.0
     - make signoff RELEASE=1 from a clean clone of 6b5fb0b, full sign-off with --release
     - +0.277
     - 0.00
     - +0.057
     - 0
     - 0, LVS clean
     - 47,079
     - SIGNOFF PASS, record and rebuilt passing; layout and views equal to run F's; own checks all pass
   * - place trial G
     - placement
     -
     -
     -
     -
     -
     - 44,412, 748,705
     - 500 spares and 200 tie cells in 50 groups; 390 west and 195 east delay cells at the pins; west path 109.7 um at worst
   * - cts trial G
     - clock tree
     - +0.19
     - 0.00
     - +0.10
     -
     -
     - 46,773, 828,348
     - no edge path needed another delay cell; 635 general hold cells; latest sink 2.274 ns estimated
   * - grt trial G
     - global route
     - +0.03
     - 0.00
     - +0.10
     - 0
     -
     - 47,154, 832,906
     - antennas clean in four rounds; decap on this database 722.4 pF
   * - clean G
     - make signoff from a clean clone of bd4036c, post-route ECO, GDS, full sign-off
     - +0.287
     - 0.00
     - +0.050
     - 0
     - 0, LVS clean
     - 47,193
     - SIGNOFF FAIL on rebuilt only (views not yet renewed); decap 722.4 pF, 500 spares, west path 109.7 um at worst; own checks 9 of 9
   * - release 1.1
     - make signoff RELEASE=1 from a clean clone of 536d1f2, full sign-off with --release
     - +0.287
     - 0.00
     - +0.050
     - 0
     - 0, LVS clean
     - 47,193
     - SIGNOFF PASS, record and rebuilt passing; layout and views equal to run G's; own checks 9 of 9
   * - metal H
     - metal-only change of release 1.2 on release 1.1's database, make metal and signoff/usbl_eco.toml with --record, work tree, commit 72af812
     - +0.287
     - 0.00
     - +0.050
     - 0
     - 0, LVS clean
     - 47,193
     - SIGNOFF PASS usbl_eco; 19 spare gates, 50 changed nets, 0 cells added, removed, moved or resized; Metal5 and above unchanged (runs/release_1_2.rst)
   * - release 1.2
     - make signoff RELEASE=1 from a clean clone of 72af812: release 1.1 rebuilt and signed off, metal-only change, both configurations with --release
     - +0.287
     - 0.00
     - +0.050
     - 0
     - 0, LVS clean
     - 47,193
     - SIGNOFF PASS usbl and usbl_eco, record and rebuilt passing in both; databases equal to run H's; own checks 9 of 9; 5,712 s
   * - cts L1 (1.3)
     - clock tree only, on release 1.2's RTL rebuilt to the tree in a clean clone of 071db4a (8 threads); the flow's own figures
     - +0.10
     - 0.00
     - +0.10
     -
     -
     - 1,151 hold buffers (948 before)
     - leaf buffers sg13g2_buf_8, no dummy loads, delay chains ahead of gates moved behind them; latest sink 2.284 ns against 2.298 ns (runs/release_1_3.rst)
   * - C (1.3)
     - levers 1 to 3 to the post-route ECO, clone of bda21a2, 8 threads; sign-off with signoff/usbl.toml, work tree
     - +0.528
     - 0.00
     - +0.026
     - 0
     - 0, LVS clean
     - 45,335, 808,674
     - power 59.167 mW in the window; failed record (release 1.1's figures) and the 0.05 ns hold budget at an SRAM test address pin
   * - S (1.3)
     - run C's post-route ECO with repair_timing -recover_power, judged by sign-off's power check only
     - +0.249 (ECO's own figure)
     - 0.00
     - +0.052 (ECO's own figure)
     -
     -
     - 1,142 cells resized
     - power 59.052 mW in the window (-0.115 mW); not carried
   * - D (1.3)
     - run C's placement, the clock tree onwards with the last H-tree level at sg13g2_buf_8 and an SRAM-pin hold margin of 0.08 ns, clone with the flow of commit 2f58b9d; signoff/usbl.toml with --record, work tree, commit 233314c
     - +0.367
     - 0.00
     - +0.075
     - 0
     - 0, LVS clean
     - 45,220, 805,115
     - SIGNOFF PASS, power 58.637 mW in the window and 53.154 mW over the whole run; own checks in runs/release_1_3.rst
   * - C2 (1.3)
     - run C's routed layout through the post-route ECO with the SRAM-pin hold margin of 0.08 ns, clone of bda21a2 with 2f58b9d's ECO; sign-off power and slack only
     - +0.528
     - 0.00
     - +0.036
     -
     -
     -
     - power 59.170 mW in the window; clock insertion 2.285 ns; hold under the 0.05 ns budget at H4's A_BIST_ADDR[7]
   * - K (1.3)
     - the repaired RTL (7ab71ef) to global routing, clean clone, 8 threads
     -
     -
     -
     -
     -
     -
     - stopped on DPL-0033: 6 FIRM west-edge flops sized into FIRM port buffers; firm cells freed for one legalization (5080cfb)
   * - K (1.3)
     - the same to the post-route ECO and views; sign-off with signoff/usbl.toml, clone
     - +0.064 (ECO's own figure)
     - 0.00
     - +0.080 (ECO's own figure)
     - 0
     - 0
     -
     - SIGNOFF FAIL clocks: 18 clock pins over 150 ps at the typical corner (hold register and write data leaves far from their flops)
   * - K (1.3)
     - ECO with the clock leaf repair (b6ef327) on the base's final database; sign-off, clone
     -
     -
     - -0.031
     - 0
     - 0
     -
     - SIGNOFF FAIL slack: hold at write_data[2] to H0 A_DIN[2], 2 endpoints; the ECO judged the moved leaves on estimated wires
   * - K (1.3)
     - second ECO round (1553d1d) on the first round's result; signoff/usbl.toml -j 10 --record, clone, views of f2f2c42
     - +0.060
     - 0.00
     - +0.064
     - 0
     - 0, LVS clean
     -
     - SIGNOFF PASS, 29 passed; lock, frozen, levels, faults and record not applicable; power 58.822 mW in the window, 53.322 mW over the whole run; insertion 2.558 ns, skew 0.392 ns; own checks 9 of 9 (runs/release_1_3_run_K.rst)
   * - L (1.3)
     - run K's RTL with the read capture flops moved under their SRAM pins after global placement (62233bc), clone, 8 threads; stopped in detailed routing
     -
     -
     -
     -
     -
     -
     - H1's capture[25] under its pin (y 740.88 um) where run K had it above the macro (986.58 um); not carried to routing, flow change reverted at the head (903c729)
   * - M (1.3)
     - per-bank ingress clock gates, capture flops under their pins and the BIST command stage repair (cf8e067), clean clone, 8 threads, make final, make eco and make views; signoff/usbl.toml -j 10 --record, clone, views of 464a1fe
     - +0.464
     - 0.00
     - +0.073
     - 0
     - 0, LVS clean
     - 38,153 synthesized, 824,840
     - SIGNOFF PASS, 29 passed; lock, frozen, levels, faults and record not applicable; power 59.032 mW in the window, 53.547 mW over the whole run; insertion 2.370 ns, skew 0.372, 0.253, 0.177 ns; own checks 9 of 9 (runs/release_1_3_run_M.rst)
   * - N (1.3)
     - run M's routed database through make eco with a clock trim step (9cab44b), 8 threads
     - +0.456 (ECO's own figure, second round)
     - 0.00
     - +0.057 (ECO's own figure, second round)
     -
     -
     -
     - first round predicted 1.959 to 2.258 ns, second round's extraction read 1.954 to 2.318 ns (2.326 before); stopped on DPL-0036 in the second round; step taken out of the flow (0eafec1)
   * - P (1.3)
     - run M's routed database through make eco at 4e51f85 (clock trim by balance buffer removal) and make views, 8 threads; signoff/usbl.toml -j 14 --record, clone, views of 9eace84
     - +0.550
     - 0.00
     - +0.073
     - 0
     - 0, LVS clean
     - 38153 synthesized, 826,080
     - SIGNOFF PASS, 29 passed; lock, frozen, levels, faults and record not applicable; power 58.992 mW in the window, 53.509 mW over the whole run; insertion 2.295 ns, skew 0.296, 0.202, 0.143 ns; own checks 9 of 9 (runs/release_1_3_run_P.rst)
   * - release 1.3
     - make signoff RELEASE=1 from a clean clone of 67bd8be, empty build folder, 8 threads, 7,403 s
     - +0.550
     - 0.00
     - +0.073
     - 0
     - 0, LVS clean
     - 38,153 synthesized, 826,078
     - SIGNOFF PASS, 31 passed; frozen, levels and faults not applicable; lock, rebuilt (views equal to run P's) and record (15 of 15 against run P) passed; power 58.992 mW in the window; insertion 2.295 ns, skew 0.296, 0.202, 0.143 ns; own checks 9 of 9 (runs/release_1_3_release.rst)
