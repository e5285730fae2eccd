Ashore-USBL
===========

Ashore-USBL is the correlator and bearing engine of a subsea USBL positioning
transceiver, hardened as one macro (`usbl`) in IHP SG13G2 at 120 MHz. Each
instance keeps the last 512 samples of five hydrophone channels in SRAM,
correlates them after every sample against sign-quantized replicas of four
transponder codes, detects replies against a running noise floor, and reports
each channel's phase and the unwrapped baseline differences on an in-band
packet chain. The chip abuts four instances in a row, and the sample bus and
the chain pass through each of them from west to east.

<img src="runs/release_1_3_run_P_routed_small.png" width="420" alt="routed layout of release 1.3, run P: SRAMs, units, decap, spare groups, clock trunk and pin bands">

Release 1.3 is a base-layer respin of release 1.2 that takes about 11% off the
block's power in operation and drops in for it: same outline, pins, pin order,
LEF footprint and boundary budgets, and release 1.2's function cycle for cycle
except four repairs at the ports (below). Its release commit is **67bd8be**.
Its release run, one `make signoff RELEASE=1` from a clean clone of that
commit with an empty build folder, rebuilt run P's layout and views and ended
in `SIGNOFF PASS usbl: 31 passed; not applicable: frozen, levels, faults`,
with `rebuilt` and `record` passing, and all nine own checks passed. It meets
release 1.3's own budgets for power, setup, hold, clock insertion and skew.
Every release stays buildable from its release commit (below).

Release 1.3
-----------

Release 1.3 takes the power levers of "Ashore-USBL specification", Power in
operation, on release 1.2's function. The levers' record is
`runs/release_1_3.rst` (run D), with the baseline in `runs/power_1_2.rst`.
The repairs are in `runs/release_1_3_run_K.rst` (run K, their first
layout). Run M, the layout with the clock gates per bank, the capture
placement and the command stage repair, is in `runs/release_1_3_run_M.rst`;
run P is run M's routed layout through the post-route ECO with the clock
trim (`runs/release_1_3_run_P.rst`). The release run, which rebuilt run P from
an empty folder, is in `runs/release_1_3_release.rst`, with its group lines in
`runs/signoff_release_1_3.txt`.

What changed from release 1.2:

- Release 1.2's change is in the RTL, model, bench and cases, and the bench
  is release 1.2's, except the runs file, which adds a scene for each
  repair. `signoff/usbl.toml` is release 1.3's configuration; the metal-only
  change's machinery stays at 72af812.
- Power is judged in a window over the workload's steady samples, with a
  goal of at most 59.49 mW, 90% of release 1.2's 66.109 mW there.
- Clock tree: leaf buffers and the buffers above them sg13g2_buf_8, no
  dummy loads, and delay chains moved from ahead of the clock gates to
  behind them.
- Lanes share each channel's I + Q and I - Q, and 14 new clock gates cover
  about 320 idle flops of the detector, CORDIC, sequencer, BIST port and
  chain. The hold and write data registers have a clock gate per channel.
  The chain's decode and insertion gates held open survive the bench, and
  `make chain-gate-proof` proves both equal to the RTL at every output in
  every cycle (yices, k-induction at depth 2 steps, one cycle).
- Decap is shared over the tiles by current, and the post-route ECO repairs
  hold at the SRAM pins to 0.08 ns.
- Repairs at the ports ("Ashore-USBL interface"): a sample one cycle after
  a sample that found the sequencer free is written one cycle later while
  stopped and held while running (release 1.2 dropped it as an overrun);
  STATUS bit 4 stays 1 through the test access exit until loads are carried
  out again; the armed bits of a disabled code read 0 from the first STATUS
  read after the CONTROL write; no BIST command is carried out when
  `bist_en` falls during the test access entry and stays low (release 1.2
  carried out the one sent 5 cycles after its rise). A 160-bit write data
  register now drives the history SRAMs. The bench's runs file has a scene
  for each, which failed on the RTL before the repair.
- Placement: each SRAM's read capture flops move under their output pins
  after global placement.
- The Liberty models carry the `shift` mode's setup and hold on `scan_en`,
  and `make pair` checks them against flat timing in both modes.
- The post-route ECO moves clock leaves with a pin over 150 ps to their
  pins, takes out balance buffers that leave the routed tree's latest sinks
  late, and runs a second round on the first one's result.
- Release 1.2's metal-only change machinery is kept in `eco/`, outside the
  build and CI; it runs at 72af812 (`eco/README.rst`).

| Target | Budget | Release 1.2 (release run) | Run D (levers) | Release 1.3 (release run, run P's layout) | From |
|---|---|---|---|---|---|
| Power, typical, steady samples | 59.49 mW or less (90% of 66.109) | 66.109 mW | 58.637 mW (-11.3%) | 58.992 mW (-10.8%) | sign-off `power`, `goals` |
| Power, typical, whole workload run | recorded | 60.455 mW | 53.154 mW (-12.1%) | 53.509 mW (-11.5%) | sign-off `power` without the window |
| Setup WNS, slow, func | +0.15 ns or more | +0.287 ns | +0.367 ns | +0.550 ns | sign-off |
| Hold WNS, fast | +0.05 ns or more | +0.050 ns | +0.075 ns | +0.073 ns | sign-off |
| Clock insertion, slow, with derate | 2.31 ns | 2.288 ns | 2.321 ns | 2.295 ns (limit 2.7) | `make clock-tree` |
| Skew, slow, typical, fast | 0.35 ns | 0.250, 0.171, 0.136 ns | 0.338, 0.201, 0.159 ns | 0.296, 0.202, 0.143 ns | `make clock-tree` |
| Static IR drop | 3% per rail | VDD 0.113% | VDD 0.107%, VSS 0.095% | VDD 0.100%, VSS 0.086% | sign-off |
| Decap | 650 pF, in every tile | 722.4 pF, 51 of 51 tiles | 722.7 pF, 51 of 51 tiles | 724.4 pF, 51 of 51 tiles | `make decap` |
| Outline, pins, pin order | release 1.0's | equal | equal | equal | `make lef-compare`, `views/usbl_pins.csv` |
| Function | release 1.2's, cycle for cycle, with the four repairs | | locked bench 15 of 15 | bench 15 of 15 with the repair scenes | sign-off `bench`, `gatesim` |
| Models against flat timing | within 0.25 ns | | func 0.13 ns | func 0.121 ns, shift 0.003 ns | `make pair` |
| DRC, LVS, antenna | clean | clean | clean, both decks (862 rules) | clean, both decks (862 rules) on the release run's GDS | sign-off |
| Own checks | nine | 9 of 9 | 9 of 9 | 9 of 9 | `make signoff` |

Power per instance in run P is 59.0 mW in the steady samples, 236.0 mW for
four instances (264.4 mW with release 1.2), and 53.5 mW over the whole
workload run, 214.0 mW for four (241.8 mW).

Open in release 1.3:

- The levers were judged on the clock-tree database by its timing and clock
  figures, and their power on the routed runs: a clock-tree power estimate
  with the window's activity was tried and not used (`runs/release_1_3.rst`).
- The block has no metal or active fill. The kit's density deck on the
  release run's GDS reads 14% to 30% on Metal1 to Metal5 and 33% on Activ,
  under the global minimums of 35%, and fill is left to the chip.

Release 1.2
-----------

Release 1.2 is a metal-only change on release 1.1, with its own sign-off
configuration, `signoff/usbl_eco.toml`. Its release commit is **72af812**.
Its release run was one `make signoff RELEASE=1` from a clean clone of that
commit (8 threads, 2026-12-22, 5,712 s). It rebuilt release 1.1 and signed
it off (`SIGNOFF PASS usbl: 31 passed; not applicable: frozen, levels,
faults`), applied the change and signed it off (`SIGNOFF PASS usbl_eco: 32
passed; not applicable: levels, faults`), both with `--release` and with
`record` and `rebuilt` passing, and ran the nine own checks on release
1.2's database, all passing. `signoff/pending` is empty. The group lines
are in `runs/signoff_release_1_2.txt` and the record in
`runs/release_1_2.rst`.

What changed from release 1.1:

- STATUS bits 15 to 12 read the open window of codes 3 to 0, each ANDed
  with its enable in CONTROL, and ID bits 7 to 4 read the metal revision, 1
  ("Ashore-USBL interface", Window flags and revision).
- The RTL, bench and model in the tree stay release 1.1's. The change is
  `eco/release_1_2.patch`, which `make patched` applies to a copy in
  `build/patched`; `make patched-synth` synthesises the copy for the
  equivalence proof.
- `make metal` connects 19 spare gates of six groups (`eco/spares.csv`,
  `eco/rewire.csv`) on release 1.1's signed-off database, routes only the
  50 changed nets in a scratch design with every other net held, splices
  their wiring back and checks it (`make metal-check`).
- Release 1.2's views are in `views/release_1_2/`; the spares list marks
  each used spare with its new function.

Masks: Metal1 (only under new Via1 cuts), Via1, Metal2, Via2, Metal3, Via3
and Metal4 changed. The base layers, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2 are release 1.1's (sign-off `frozen`, 0 changes each).

| Target | Specification | Release 1.2 (release run) | From |
|---|---|---|---|
| Clock, setup in func | 120 MHz (8.333 ns) at the slow corner | met, WNS +0.287 ns | sign-off |
| Hold, both modes | met at the slow and fast corners | met, WNS +0.050 ns at the fast corner | sign-off |
| Slew, capacitance, fanout | within the kit's limits | met | sign-off |
| Frozen layout | no cell added, removed, moved or resized; only the changed nets rerouted | 0, 0, 0, 0; 50 nets | sign-off goals |
| Equivalence | routed netlist equal to the patched RTL | 227 of 227 outputs, 6,395 of 6,395 registers | sign-off `equiv` |
| New paths | setup and hold at every corner in both modes | STATUS bits 12 to 15 and ID bit 4: setup +0.302 ns, hold +0.213 ns at worst | `make metal-timing`, run H |
| Sweep between samples | 3,584 to 3,750 cycles | 3,588 | bench |
| Power | no limit | 60.5 mW at the typical corner | sign-off |
| Static IR drop | at most 3% per rail | VDD 0.113% | sign-off |
| DRC, LVS | clean | clean; both decks on the release GDS | sign-off |
| Clock insertion, skew | at most 2.7 ns, at most 0.6 ns | 2.29 ns; 0.25, 0.17, 0.14 ns | `make clock-tree` |
| Decap | at least 650 pF in every region | 722.4 pF in all 51 tiles | `make decap` |
| West path, boundary slew | under 150 um, under 0.3 ns | 109.7 um, 0.208 ns at worst | `make west-edge` |
| Abutment, pair, seam | 195 pins; within 0.25 ns; no marker | 195 of 195; 0.12 ns; none | `make abutment`, `make pair`, `make seam` |
| Scan | 8 chains flushed | 8 chains of 799 | `make scan-flush` |

At its release commit, release 1.2's `make signoff` rebuilds release 1.1,
signs it off, applies the change and signs that off ("Rebuilding earlier
releases", below). `views/release_1_2/` and `signoff/usbl_eco.toml` are at
that commit, and `eco/` keeps the change's scripts and patch outside the
build; they run at that commit. Release 1.3 folds the change into its
sources.

Open in release 1.2:

- With `--release` the command's DRC runs the kit's main deck only (590
  rules). `signoff run signoff/usbl_eco.toml --only drc` then ran both
  decks (862 rules) on the release run's GDS and passed with no marker
  (1,412 s).
- The release run's GDS and run H's differ only in bytes of the date
  fields; no XOR of the two was run.
- Metal density is not checked, as in release 1.1.
- The mutation survivor in the detector's lost-window logic is release
  1.1's and stays listed.

Release 1.1
-----------

Release 1.1 is commit 536d1f2. Its views and `runs/signoff.csv` come from
run G, the clean `make signoff` of commit bd4036c, whose layout the release
run rebuilt. The record is `runs/release_1_1.rst`, with the group lines in
`runs/signoff_release_1_1.txt` and `runs/signoff_clean_G.txt`.

Release 1.1's release run (8 threads, 9,745 s) gave:

| Target | Specification | Release 1.1 | From |
|---|---|---|---|
| Clock, setup in func | 120 MHz (8.333 ns) at the slow corner | met, WNS +0.287 ns | sign-off |
| Hold, both modes | met at the slow and fast corners | met, WNS +0.050 ns at the fast corner | sign-off |
| Slew, capacitance, fanout | within the kit's limits | met | sign-off |
| Cells | about 31,000 (ceiling 62,000) | 40,503 synthesized; 47,193 placed with the spares, 46,493 without | sign-off |
| Sweep between samples | 3,584 to 3,750 cycles | 3,588 | bench `test=workload` |
| Outline and pins | die 1,291.20 x 1,803.06 um, frozen; pins as release 1.0 | 2,328,111 um2; outline and every pin equal to release 1.0's LEF | sign-off goal, `make lef-compare` |
| Clock insertion | at most 2.7 ns | 2.29 ns | `make clock-tree` |
| Clock skew | at most 0.6 ns | 0.25 ns slow, 0.17 ns typical, 0.14 ns fast | `make clock-tree` |
| Static IR drop | at most 3% per rail | VDD 0.113%, VSS 0.092% | sign-off, fed at 100 um chip straps |
| Power | no limit | 60.5 mW on the workload at the typical corner (leakage 24.8 uW) | sign-off |
| Decap | at least 3 x P / (V^2 f) of the standard cells (650 pF), in every region | 722.4 pF, in all 51 tiles of 200 um with rows | `make decap` |
| Spare cells | about 1% of the cells on a 200 um grid | 500 spares in 50 groups, with 200 tie cells | `views/usbl_spares.csv` |
| West input path | under 150 um pin to register | 86.7 um on average, 109.7 um at worst | `make west-edge` |
| Boundary slew | under 0.3 ns at the slow corner | 0.208 ns at worst | `make west-edge` |
| DRC, LVS | clean | clean | sign-off |
| Abutment | every east pin on its west pin | 195 of 195 pins | `make abutment` |
| Two-instance model check | within 0.25 ns | 0.12 ns slow, 0.10 ns typical, 0.08 ns fast | `make pair` |
| Neighbour clock skew of 0.2 ns | positive slack across the boundary | setup 4.56 ns, hold 0.59 ns | `make pair` |
| Seam between two instances | no DRC marker | none | `make seam` |
| Scan | every flop but three in 8 chains | 8 chains of 799, flushed; the 50 spare flops off the chains | `make scan-flush` |

What changed from release 1.0:

- Decap: the kit's decap cells to 722.4 pF before detailed routing, spread
  over every free stretch of the rows with free sites kept for post-route
  cells; the post-route ECO keeps them. The capacitance per cell is derived
  from the kit's device figures in the specification (Layout features).
- Spare cells: 50 groups of two inverters, two NAND2, two NOR2, a 2:1 mux,
  an AOI21, an sg13g2_buf_8 and a reset flop, with four tie cells each, on a
  200 um grid. The flops are clock-tree sinks and off the scan chains. How a
  metal-only change uses them is in the integration notes.
- Edge paths: each west input's port buffer, two delay cells and register,
  and each east output's register, delay cell and port buffer, sit as a
  group at the pin. The clock-tree stage's hold repair had placed release
  1.0's cells hundreds of microns away; the cause is traced in
  `runs/release_1_1.rst`.
- New own checks in `make signoff`: `make west-edge` with its limits,
  `make decap` and `make lef-compare` (nine in all).
- The hand-off set adds `views/usbl_spares.csv`; the LEF keeps release
  1.0's outline and pins, with new antenna figures behind them.

With `--release` the command's DRC runs the kit's main deck only, for a
block of over 10,000 cells. `signoff run signoff/usbl.toml --only drc`
then ran both decks (862 rules, M1.b among them) on the release run's own
build and passed, as run G's command had on the same layout.

Open, none of which fails a target:

- The latest clock sink at 2.29 ns is over the plan's 2.2 ns budget
  (within the 2.7 ns limit).
- Slice 4 of the lane array is placed between H1 and H3, not over H4, as
  the flow uses no region constraints.
- Decap is spread in proportion to the free sites, so the densest tiles
  hold the least (22 pF per mm2 of rows at the least, 715 at the most).
- Detailed routing took 1,943 s in run G against 1,307 s in release 1.0.
- Metal density is not checked and is left to the chip, as are the other
  items listed in the integration notes.
- One mutant survives in the detector's lost-window logic (29 of 30).

Release 1.0
-----------

Release 1.0 is commit 6b5fb0b. The release run rebuilt the layout of run F
(the clean run that first signed the block off, commit b876db5) with equal
database checksums, and its views equal the committed ones byte for byte.
The record is `runs/release_1_0.rst`, with the group lines in
`runs/signoff_release_1_0.txt`.

Release 1.0's hand-off set, in that commit (release 1.1's adds the list of
spare cells, at the same paths):

| View | Where |
|---|---|
| LEF with antenna data | `views/usbl.lef` |
| Liberty, slow, typical and fast | `views/usbl_slow_1p08V_125C.lib`, `views/usbl_typ_1p20V_25C.lib`, `views/usbl_fast_1p32V_m40C.lib` |
| pin order | `views/usbl_pins.csv` |
| GDS, netlists with and without supply pins, SPEF at three corners, SDC of both modes, scan chain order | built by `make views` into `build/views`, not committed |
| integration notes | `doc/integration.rst` |

Closed in this release: every target of the specification, the views and
their antenna data, the seam check, and the integration notes.

Open, none of which fails a target:

- The west inputs' delay cells and port buffers lie far from their pins
  (mended in release 1.1).
  `make west-edge` on the release build gives a pin-to-flop path of 460 um
  on average and 971 um at worst, against 57 um before the clock-tree
  stage's hold repair added the two delay cells. The worst path across the
  abutment keeps 1.37 ns of setup slack with the neighbour skew. Each input
  needs both delay cells for hold at the fast corner (24 inputs would miss
  without one).
- The latest clock sink at 2.26 ns is over the plan's 2.2 ns budget
  (within the 2.7 ns limit).
- Slice 4 of the lane array is placed between H1 and H3, not over H4, as
  the flow uses no region constraints.
- Metal density is not checked and is left to the chip, as are the other
  items listed in the integration notes.

With `--release` the command's DRC runs the kit's main deck only, for a
block of over 10,000 cells. `signoff run signoff/usbl.toml --only drc` then
ran both decks (862 rules) on the release run's build and passed.

Release 1.0's views are at its commit, with its flow, constraints and record
("Rebuilding releases").

Earlier runs: run F in `runs/clean_run_F.rst`, run E (which failed on one
SRAM input over its slew limit, now buffered by the post-route ECO) in
`runs/clean_run_E.rst`, run D in `runs/third_pass.rst`.

Rebuilding releases
-------------------

Each release commit holds its own sources, flow, constraints, views and
record, and its `make signoff` rebuilds its layout and views from an empty
build folder and compares them with its committed `views/` and
`runs/signoff.csv`:

    git clone <this repository> usbl-1.3 && cd usbl-1.3
    git checkout 67bd8be          # 1.3; 72af812 for 1.2, 536d1f2 for 1.1, 6b5fb0b for 1.0
    mkdir -p build                # or a link to an empty folder
    make signoff RELEASE=1

| Release | Commit | Hand-off set | Time at 8 threads |
|---|---|---|---|
| 1.0 | 6b5fb0b | `views/` at that commit | about 2 hours |
| 1.1 | 536d1f2 | `views/` at that commit, with `usbl_spares.csv` | 9,745 s |
| 1.2 | 72af812 | `views/release_1_2/` at that commit; release 1.1's set beside it | 5,712 s, with release 1.1 |
| 1.3 | 67bd8be | `views/` at that commit | 7,403 s |

To measure release 1.2 in the power window of release 1.3 (`make power-1-2`),
its rebuild from 72af812 (`make final eco views patched patched-synth metal`
there) is linked as `build/release_1_2`, or named by `-D
release_1_2=FOLDER`.

RTL freeze
----------

The RTL was frozen at commit 4233d61 with `LANES` = 15 for releases 1.0 and
1.1. Release 1.2's change came as a patch with a metal-only layout. Release
1.3 folds that change into the sources, changes the RTL for power (shared
lane sums and clock gates) and repairs four behaviours at the ports (see
Release 1.3). The outline is a fixed setting of the flow: a core of 1271.04 x
1780.38 um and a die of 1291.20 x 1803.06 um (2.328 mm2).

Tools
-----

The project uses the installed tools of its build machine and copies none of
their files:

- `signoff`, the sign-off command (version 1.6d), which judges the design
- OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (slang front end)
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros
- Verilator and Icarus Verilog, KLayout
- SymbiYosys (`sby`) with Yices, for `make chain-gate-proof`
- Python 3 with NumPy (`/usr/bin/python3`) for the reference model and scripts

Test command
------------

    make ci

It runs the model's self-checks, the LEF comparison on the committed LEF
against itself (it must pass) and with one pin moved (it must fail),
`signoff run signoff/usbl.toml --only lock,design,bench,coverage,mutants`,
the own mutants with the slice unit bench (`make own-mutants`), the chain
gate proof (it must pass) and the same proof on the decode gate a cycle
late (it must fail), the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and scan check
(`scripts/check_floorplan.py`).
It ends with a line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | runs the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make eco` | the post-route ECO on extracted parasitics, and its GDS (`build/flow/results/ihp-sg13g2/usbl/eco`) |
| `make scan-flush`, `make reset-xcheck` | scan shift through every chain, four-state reset simulation |
| `make seam` | two instances abutted, the kit's DRC decks on the seam |
| `make views` | LEF with antenna data, GDS, Liberty at three corners, netlists with and without supply pins, SPEF, resolved SDC, pin order, scan chain order and the list of spare cells in `build/views` |
| `make clock-tree`, `make abutment`, `make pair` | insertion and skew, abutment, two-instance model check |
| `make west-edge` | the path from each west pin to its register and each east register to its pin, boundary slews at the slow and fast corners, and hold without one delay cell; fails on a west path of 150 um or more or a boundary slew of 0.3 ns or more at the slow corner (`WEST_TIMING=0 WEST_ODB=...` reads only the placement of any stage) |
| `make decap` | decap count, capacitance and leakage on the signed-off database; fails under 650 pF or with a 200 um tile of rows without decap |
| `make lef-compare` | the built LEF's outline and every pin against release 1.0's LEF from its commit |
| `make own-mutants` | chosen mutants of the release 1.2 fields, the clock gates and the lanes' shared sums, each run through the bench and `tests/slice_tb.sv` |
| `make chain-gate-proof` | proves the chain with its decode or insertion gate held open equal to the RTL (SymbiYosys, `tests/formal`); `CHAIN_GATE_MUTANT=decode_gate_late` runs a mutant that must fail |
| `make power-window` | the power window over the workload's steady samples, and each register bank's enable duty, from the RTL (`signoff/usbl.window.toml`) |
| `make power-1-2` | release 1.2 in the power window, from its rebuild in `build/release_1_2` |
| `make power-breakdown POWER_RUN=build/signoff/NAME` | a power run split by cell role and unit, with the clock network's capacitance and buffers |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the checks above; `RELEASE=1` runs the command with `--release` |

`build/` is a work folder and is never committed.

Documents
---------

- `doc/specification.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, packets and arithmetic, enough to verify from
- `doc/integration.rst`: notes for the chip's integration team
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: records of the runs that decided something
