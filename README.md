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

<img src="runs/usbl_placed.png" width="240" alt="placed layout">

The block is **not signed off**. It is placed, not yet routed. The table gives
the specification's targets against what has been measured so far.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | 120 MHz (8.333 ns) at the slow corner | MEASURED_CLOCK | RUN_CLOCK |
| Setup and hold, func and shift, slow and fast | met | not yet measured with a clock tree | |
| Cells | about 31,000 (ceiling 62,000) | 40,169 at `LANES` = 15 | runs/synthesis_count.rst (0919ad3) |
| Sweep between samples | 3,584 to 3,750 cycles | 3,588 | bench `test=workload` (BENCH_COMMIT) |
| Clock insertion | at most 2.7 ns | not yet measured | |
| Clock skew | at most 0.6 ns | not yet measured | |
| Static IR drop | at most 3% per rail | not yet measured | |
| Abutment | every east pin on its west pin | not yet measured on the LEF | |
| Two-instance model check | within 0.25 ns | not yet measured | |

Open items are listed in `signoff/pending`, each with its figure.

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
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and scan check
(`scripts/check_floorplan.py`). It ends with a line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | runs the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make scan-flush`, `make reset-xcheck` | scan shift through every chain, four-state reset simulation |

`build/` is a work folder and is never committed.

Documents
---------

- `doc/specification.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, packets and arithmetic, enough to verify from
- `doc/integration.rst`: notes for the chip's integration team
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: records of the runs that decided something
