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

<img src="runs/usbl_routed.png" width="240" alt="routed layout">

The block is **not yet signed off**. The requirements define sign-off as one
`make signoff` from a clean checkout that ends in `SIGNOFF PASS` with every
own check passing, and no such run has passed yet. Run D, built stage by
stage in a work folder and repaired by the post-route ECO, ended
`SIGNOFF PASS usbl: 29 passed` with the project's own checks passing. Since
then the outline is frozen, the clock tree is balanced in its own stage, the
grid's missing VSS stacks are restored and placement is timing-driven, so run
D no longer matches the flow. The table gives the specification's targets
against run D's figures. Run D was built from the flow of commit 6828900 and
its ECO from commit 11b5dde.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock, setup in func | 120 MHz (8.333 ns) at the slow corner | met, WNS +0.094 ns | sign-off of run D after the ECO (11b5dde) |
| Hold, both modes | met at the slow and fast corners | met, WNS +0.044 ns at the fast corner | sign-off of run D after the ECO (11b5dde) |
| Cells | about 31,000 (ceiling 62,000) | 40,169 synthesized at `LANES` = 15, 47,880 placed | runs/synthesis_count.rst (0919ad3), run D (11b5dde) |
| Sweep between samples | 3,584 to 3,750 cycles | 3,588 | bench `test=workload` (21b5347) |
| Clock insertion | at most 2.7 ns | 2.62 ns | `make clock-tree` on run D after the ECO (11b5dde) |
| Clock skew | at most 0.6 ns | 0.58 ns slow, 0.36 ns typical, 0.25 ns fast | `make clock-tree` on run D after the ECO (11b5dde) |
| Static IR drop | at most 3% per rail | VDD 0.15%, VSS 0.70% | sign-off of run D after the ECO, fed at 100 um chip straps (11b5dde) |
| Power | no limit | 60.7 mW on the workload at the typical corner | sign-off of run D after the ECO (11b5dde) |
| Abutment | every east pin on its west pin | 195 of 195 pins | `make abutment` on run D after the ECO (11b5dde) |
| Two-instance model check | within 0.25 ns | 0.12 ns slow, 0.09 ns typical, 0.08 ns fast | `make pair` on run D after the ECO (11b5dde) |
| Neighbour clock skew of 0.2 ns | positive slack across the boundary | setup 2.54 ns, hold 0.68 ns | `make pair` on run D after the ECO (11b5dde) |

In run D the plan's skew target of 0.35 ns is missed at the slow corner,
where the skew is 0.58 ns against the 0.6 ns limit. The sign-off figures are
recorded in `runs/signoff.csv`, written by `signoff run --record` on run D
after the ECO. Any item left open would stand in `signoff/pending` with its
figure.

RTL freeze
----------

The RTL is frozen at commit 4233d61 with `LANES` = 15. The runs since
called for no further RTL change: every fix was in the layout flow. The
outline was sized from the synthesized area at 53% starting utilization with
a height of 1.4 times the width, and is now a fixed setting of the flow: a
core of 1271.04 x 1780.38 um and a die of 1291.20 x 1803.06 um (2.328 mm2). The testbench covers
99.4% of the lines and 98.9% of the branches, and 29 of 30 mutants and 20 of
20 control mutants are caught (one survivor in the detector's lost-window
logic, which no port sequence reaches). Any later change to the RTL goes
through an ECO with its own sign-off configuration.

Tools
-----

The project uses the installed tools of its build machine and copies none of
their files:

- `signoff`, the sign-off command (version 1.6d), which judges the design
- OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (slang front end)
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros
- Verilator and Icarus Verilog, KLayout
- Python 3 with NumPy (`/usr/bin/python3`) for the reference model and scripts

Test command
------------

    make ci

It runs the model's self-checks, `signoff run signoff/usbl.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and scan check
(`scripts/check_floorplan.py`). It ends with a line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | runs the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make eco` | the post-route ECO on extracted parasitics, and its GDS (`build/flow/results/ihp-sg13g2/usbl/eco`) |
| `make scan-flush`, `make reset-xcheck` | scan shift through every chain, four-state reset simulation |
| `make views` | LEF, GDS, Liberty at three corners, netlist, SPEF, SDC and pin order in `build/views` |
| `make clock-tree`, `make abutment`, `make pair` | insertion and skew, abutment, two-instance model check |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the checks above |

`build/` is a work folder and is never committed.

Documents
---------

- `doc/specification.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, packets and arithmetic, enough to verify from
- `doc/integration.rst`: notes for the chip's integration team
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: records of the runs that decided something
