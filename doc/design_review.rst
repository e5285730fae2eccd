Ashore-USBL design review
=========================

The plan was reviewed twice, and its release 1.1 part once more. Reviewers who had no part in
it worked concrete cases through the plan and reported only faults they could
show. Each fault below is given with its failing case, its severity, the fix
now in "Ashore-USBL specification" and "Ashore-USBL interface" (or the reason
for none), and the test or run that covers it. Faults that came up while the
design was built are listed in the same form. Run D was built stage by
stage with a post-route ECO; run E is the first ``make signoff`` from a clean
checkout.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - Codes are enabled a few samples after reset, while the window still
       holds the cleared zeros. The floor arms at about 0.37 of the true
       noise, a false crossing opens a 64-sample window that freezes the
       floor, and noise is reported every 64 samples from then on.
     - high
     - The floor is seeded once the window is full and the code enabled, and
       armed after 256 further updates. Every result updates the floor,
       clipped to the threshold.
     - ``test=case,case=floor_from_zero``, ``test=case,case=detect_basic``
   * - DR-2
     - A full-scale reply at 20 degrees gives a shifted Re of 39,200, which
       saturates to 32,767. The CORDIC returns 23.5 degrees, and at ratio 8
       the error uses up most of the unwrap margin.
     - high
     - The peak store keeps the 18-bit shifted values for the CORDIC.
       Saturation applies only to the detection sum.
     - ``test=case,case=full_scale``
   * - DR-3
     - The replica path had one register more than the history path, so each
       lane summed x[p] with r[p-1] and position 0 took word 511 with the
       previous pass's select. All reports are wrong.
     - high
     - A stage table fixes both paths at the same depth, with one register
       after the select, in the slice.
     - every ``test=case`` run and ``test=workload`` (exact sums)
   * - DR-4
     - The retimed reset cleared the edge registers. One instance held in
       reset drops samples for its east neighbours, and a packet cut by the
       reset leaves a tail that can decode as a header.
     - high
     - The sample edge registers and the chain forwarding path are outside
       the reset. A header carries its length, and a cut packet is dropped
       and counted.
     - ``test=reset``, ``test=chain``
   * - DR-5
     - A registered ``bist_en`` edge lands next to a sweep read almost always,
       a ``bist_read`` sampled with it lands on the change itself, and the
       scanned ``bist_en`` flop toggles during shift. The SRAM forbids access
       in the cycle before and after A_BIST_EN changes.
     - high
     - Test select changes only with the sequencer idle, with enables low one
       cycle on each side, commands ignored until the change is done, and
       A_BIST_EN low during shift and one cycle after.
     - ``test=bist``, and the assertion in ``usbl_sram_512x32`` and
       ``usbl_sram_512x64`` in every run
   * - DR-6
     - ``run`` is cleared in pass 3 and a load follows. The sweep still reads
       the single-port replica SRAM for about 2,000 cycles, and with no
       back-pressure a load word or a read is lost.
     - high
     - Clearing ``run`` stops the sequencer at the end of the sweep, and
       STATUS shows it. Loads are accepted only while stopped, and others
       are discarded and counted.
     - ``test=regs``
   * - DR-7
     - A slice at H = 4 was 75% dense before buffers (92% at H = 5), and three
       slices stacked under the replica left 97 to 175 um of the west edge for
       195 pins and the south logic.
     - high
     - Two history SRAMs per column, H4 on the south edge facing north, and
       slices sized near 60% that widen into the corridor.
     - placement run ("First placement"), ``scripts/check_floorplan.py``
   * - DR-8
     - The replica SRAM is 784 um wide over a 337 um corridor. 196 of its
       pins, 38 read-data bits among them, faced only the 40 um channel above
       H0 or H3, with no row within 50 um.
     - high
     - A row band of at least 60 um under the whole replica SRAM, with the
       columns below it.
     - placement run ("First placement"), ``scripts/check_floorplan.py``
   * - DR-9
     - A planned SRAM clock lead of 0.2 to 0.35 ns against a 0.45 ns skew
       target left the flops 0.1 ns of spread, and a 2.75 ns latest path
       with the late derate reached 2.89 ns against 2.7 ns.
     - medium
     - No planned lead. The latest sink is budgeted at 2.2 ns and skew at
       0.35 ns, and insertion is measured with the late derate.
     - ``make clock-tree`` on run D: latest sink 2.62 ns and skew 0.58 ns
       at the slow corner, both over the plan's budget (within the 2.7 ns
       and 0.6 ns limits). On run E: 2.26 ns, still 0.06 ns over the
       2.2 ns budget, and skew 0.31 ns, within the 0.35 ns target
       ("Clean run E")
   * - DR-10
     - At realistic clock slews the SRAMs need 0.97 ns of hold on address
       and 1.06 ns on data and mask, not 0.85 ns. A nearby flop misses by
       about 0.5 ns, and the delay cells were not counted.
     - medium
     - The kit's figures are quoted, and about one delay cell per driven SRAM
       pin is budgeted.
     - hold repair at the clock-tree and global-route stages and the
       post-route ECO (7 delay cells at SRAM inputs in run E). Sign-off hold
       slack +0.044 ns in run D and +0.057 ns in run E at the fast corner
   * - DR-11
     - Drops of the block and the chip add, but the plan gave the block all
       of the 3% with ideal feeds at the chip straps.
     - medium
     - The block grid is designed for 2%. The limit stays 3%, analyzed with
       feeds at a stated chip strap pitch.
     - sign-off IR check with feeds every 100 um: run D read VSS 0.70% and
       VDD 0.15%, which came from 24 missing VSS stacks under H0 to H3; run E
       with the fixed grid read VSS 0.094% and VDD 0.085% ("Clean run E")
   * - DR-12
     - ``scan_en`` was held by case analysis in both modes, so its 4.2 ns
       budget and its fan-out to the scan muxes were never timed.
     - medium
     - The ``shift`` mode leaves ``scan_en`` free, so shift and capture paths
       are timed at 25 MHz.
     - shift mode in the SDC, ``signoff run --early``
   * - DR-13
     - The kit's SRAM fast view is characterized at 1.32 V and -55 C, while
       the fast corner is at -40 C.
     - low
     - That view serves the fast corner, and the integration notes state it.
     - "Ashore-USBL integration notes", Corners
   * - not accepted
     - A zero minimum input delay was said to force about 2.5 ns of hold
       padding on every input, and east clock to output to eat the
       neighbour's budget.
     - none
     - Port delays count from the mean clock arrival at the registers, so
       neither the insertion delay nor the pin edge enters those paths. The
       ``pair`` check would show a real fault of this kind.
     - ``pair`` check: models within 0.116 ns of flat timing in run D and
       0.109 ns in run E, and positive flat slack across the abutment

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - SR-1
     - A noise floor that reaches zero stays there. Its threshold is 0, so
       every update is clipped to 0 and the floor can never rise again.
     - high
     - Updates are clipped to max(threshold, FLOOR_MIN), with FLOOR_MIN
       resetting to 0x0100, and 8 fraction bits let the floor rise from
       small values.
     - ``test=case,case=floor_from_zero``
   * - SR-2
     - An instance reset in mid-packet cuts the chain switch, so neighbours
       receive headless tails or an inserted report without its end.
     - high
     - Reset does not cut the switch in mid-packet. Removals and insertions
       in progress complete, and the switch is cleared only after 32 reset
       cycles with an idle chain. A row that shares ``rst_n`` then needs
       36 cycles of reset per instance (144 for four).
     - ``test=reset``, four-state reset check of the placed netlist
       (chain outputs known from cycle 36)
   * - SR-3
     - Hold between abutted instances had no allowance for skew between
       their clock pins.
     - medium
     - The west inputs and east outputs get -0.2 ns minimum delays for a
       stated 0.2 ns neighbour skew. The pair check times two instances with
       that skew applied.
     - constraints, ``pair`` check with 0.2 ns of neighbour skew either
       way: flat slack at least 2.54 ns setup and 0.68 ns hold in run D, and
       1.37 ns and 0.69 ns in run E
   * - SR-4
     - The first configuration packet after reset is ignored without notice,
       because the decoder starts only at a header that follows a ``last``,
       and on an idle chain none has come since the reset.
     - high
     - Packet words must be consecutive, so a cycle with valid low is a
       packet boundary. The decoder acts on a header that follows a ``last``
       or an idle cycle.
     - ``test=chain``
   * - SR-5
     - The reset retiming flops are scanned, so shift loads them with chain
       data and capture then clears the design.
     - medium
     - The two retiming flops are kept out of the scan chains and follow
       ``rst_n``. The BIST unit's delayed scan enable (``u_bist.scan_en_q``)
       is kept out as well, so the SRAMs stay disabled in the first cycle
       after shift.
     - ``scripts/check_floorplan.py`` (chains), scan flush check
       (``scripts/scan_flush.py``) on the placed netlist, which found the
       delayed scan enable in chain 2 before the fix and passes since
   * - SR-6
     - Register reads can arrive faster than the instance can insert their
       responses.
     - medium
     - Four response entries per instance. A read that finds four waiting is
       discarded and counted in ERRORS bits 31 to 24.
     - ``test=insert``

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (decap in the rows, spare cells and short west
input paths, on the frozen RTL, outline and pins) was read against the
requirements and the release 1.0 records and scripts.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - RR-1
     - The kit's decap cells are CORE SPACER in its LEF, so the tools treat
       them as fill. The post-route ECO started with ``remove_fillers`` and
       refilled with plain fill after its own routing, and its database is
       the one that sign-off and the views read: 0 pF in the signed layout,
       or decap placed after routing, where M1.b breaks.
     - high
     - The ECO removes only plain fill, takes decap off only the sites that
       its new, moved or resized cells need, and refills with plain fill.
       The decap figure is read from the signed-off database.
     - ``make decap`` on the ECO's database (own check of ``make signoff``);
       run G: 722.4 pF after the ECO, which removed no decap
   * - RR-2
     - After routing, antenna repair added 47 diodes and then 2 (run B), and
       each ECO adds slew buffers, SRAM-pin delay cells and repair cells.
       With every free site taken by decap these cells fail placement or
       land far from their nets.
     - high
     - Decap is placed up to a capacitance target (720 pF, checked at
       650 pF), the same share in every free stretch of a row, with free
       sites at both ends and between the cells.
     - ``make decap`` (capacitance and a decap cell in every 200 um tile),
       the ECO's log (decap removed under new cells), sign-off placement;
       run G: antenna repair and the ECO placed their cells, 51 of 51 tiles
       hold decap
   * - RR-3
     - About 43 spare flops with a tied clock pin are unclocked registers at
       sign-off, and a metal-only change could not clock them either, since
       clock leaves already carry 8 sinks.
     - high
     - Spare flops are created after global placement as ordinary sinks of
       the clock tree, with D tied low and reset inactive, and are not
       dont_touch. Spare gates have tied inputs and are dont_touch.
     - sign-off timing (no unclocked register), ``make clock-tree``,
       ``make scan-flush`` (spare flops counted off the chains); run G:
       6,451 clock pins, 50 spare flops off the chains
   * - RR-4
     - The long wires gave about 0.9 ns of the west inputs' hold at the fast
       corner. An earlier clock on the 195 west registers to give back even
       0.3 ns there costs about 0.5 ns at the slow corner, past the skew
       target and the rule that port registers stay near the mean arrival.
     - medium
     - No clock change: two delay cells beside each west pin from placement
       on, and a third next to the register where the built tree leaves
       less than the hold margin.
     - ``make west-edge`` (path under 150 um, boundary slew under 0.3 ns),
       ``make pair``, sign-off timing; run G: 109.7 um, 0.208 ns, skew
       0.25 ns
   * - RR-5
     - About 470 spare cells serve no function, and the requirements ask
       that every cell serve the function.
     - low
     - The specification states the spares as a layout feature for
       metal-only changes, with their count and purpose, and gives the cell
       figures with and without them. They are not in the RTL.
     - "Ashore-USBL specification", Layout features;
       ``views/usbl_spares.csv``

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (two read-only fields added by a metal-only change
on release 1.1's signed-off database) was read against the requirements, the
interface, the read multiplexer and detector RTL, the release 1.1 flow,
spares list and records, and the sign-off command's notes on ECOs.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - MR-1
     - The detailed router rips up and reroutes neighbouring nets and the
       clock trunk whatever their wire type, and an earlier post-route ECO
       of this block left a trunk net open. Rerouted neighbours get new
       wires with no repair allowed, against a hold WNS of +0.050 ns, and
       Metal5 changes.
     - high
     - Only the changed nets are routed, in a scratch design read from the
       patched DEF in which every other net is held as special wiring, and
       their wiring is spliced back (``make metal``).
     - ``flow/metal_splice.py`` (every other net's wire encoding against
       release 1.1's), sign-off ``frozen`` with Metal5 and the top layers
       held and the goal on ``nets_rerouted``; run H: 46,636 nets
       unchanged, 50 routed
   * - MR-2
     - A CONTROL write takes effect at the end of its value word and the
       detector clears the window flag one cycle later, so a STATUS read
       header in the next cycle would still read the window open.
     - medium
     - The read term is the window flag ANDed with the code's enable, and
       the interface gives the cycle at both edges of a window.
     - ``test=status`` (a read in the cycle after each disabling write),
       ``make patched-mutants`` (the enable dropped)
   * - MR-3
     - While the sequencer runs, a host's STATUS read and its later disable
       cross the chain at different times, so the bit cannot show a lost
       reply, which was the plan's first reason for it.
     - medium
     - The reason is stated for the stopped sequencer: a window open at a
       stop goes on after the next start, against replicas that may have
       been reloaded. The interface gives from which cycle after STATUS
       reads stopped the bits are final.
     - "Ashore-USBL interface", Window flags and revision; ``test=status``
       (a stop and restart with a 64-sweep window open)
   * - MR-4
     - Each spare group holds one MUX2 and one AOI21, and rebuilding the ID
       and STATUS decodes takes about 11 more gates, so two or three groups
       cannot hold the change.
     - high
     - The read multiplexer already holds nets equal to both decodes, found
       by evaluating its address cone over all 256 addresses (``make
       metal-decodes``), so no decode is rebuilt. Release 1.1's Metal2
       wiring covers the output pins of three nearby groups' MUX2 (``make
       metal-access``), so STATUS bits 14 and 15 use a MUX2 selected by the
       decode and bits 12 and 13 an AOI21 or NOR2 term with a NAND2 as the
       output inverter. 19 gates from six groups.
     - sign-off ``equiv`` against the synthesis of the patched RTL, and the
       gate simulation of ``test=status`` on the patched netlist; run H
   * - MR-5
     - Each window flag drives the detector's opening and store logic and
       the enables of its peak-store clock gates. A branch of about 600 um
       to the read path adds about 0.12 pF at the slow corner, and no driver
       may be resized or added.
     - medium
     - Flags 2 and 3 are tapped through a spare sg13g2_buf_8 and a spare
       inverter pair. Flags 0 and 1 already have inverters in the detector,
       and a spare NOR2 of each flag's inverted net and the inverted enable
       gives the open-window term, so those flag nets get no load.
     - ``make metal-timing`` (every path from the four flags at three
       corners in both modes, against release 1.1's); run H

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - IM-1
     - A replica load accepted just before ``bist_en`` rises keeps writing
       up to 256 words, and a write can land next to the test select edge.
     - high
     - Test access waits for a load in progress, and loads are refused while
       test access is requested.
     - ``test=regs`` (loads during test access), the assertion in the SRAM
       wrappers
   * - IM-2
     - The chain decode started at the ``inst_id`` pins with their 4.2 ns
       budget and failed setup by 0.70 ns at placement.
     - high
     - ``inst_id`` is registered next to its pins.
     - placement run ("First placement")
   * - IM-3
     - Flat synthesis merged the five slices' input registers and the
       per-SRAM control copies, so one register drove loads across the die,
       at -7.08 ns.
     - high
     - The synthesis hook puts a keep attribute on those registers, found by
       query.
     - placement run ("First placement")
   * - IM-4
     - A sample that reaches the pins one cycle before the held sample is
       written must take the freed place without an overrun.
     - medium
     - The hand-over is stated in "Ashore-USBL interface", Sequencer.
     - ``test=workload``, where a mutant that ignored the hand-over survived
       before the case was added

Review of the release 1.3 plan
------------------------------

The plan for release 1.3 (a base-layer respin of release 1.2 that takes at
least 10% off the power in operation) was read against the requirements, the
interface, the sequencer, lane, slice, detector and BIST RTL, the bench's
workload run, the release records and the kit's SRAM and cell Liberty.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - PR-1
     - The sign-off power averages the whole workload run, much of it
       outside sweeps, so a saving outside sweeps would count about three
       times over. The plan's split was estimated where a measured one
       existed.
     - high
     - Power is judged in a window over the workload's steady samples
       (254,839 cycles). Release 1.2 was measured again in it, 66.109 mW,
       and the target is 90% of that, a goal of at most 59.49 mW on
       ``power_mw``. The specification takes the measured split.
     - ``signoff/usbl.window.toml`` (``make power-window``), "Release 1.2
       power in the steady samples" (``make power-1-2``), sign-off
       ``power`` and ``goals``; 58.637 mW in run D
   * - PR-2
     - BIST reads return through the SRAM capture registers while the
       sequencer is idle, so a capture gate enabled by the sweep state
       returns stale data.
     - high
     - The capture registers load on 95.6% of the window's cycles and are
       left ungated, which the duty rule gives anyway. The one new gate on
       the BIST path, on the BIST read data register, opens on the
       register's own load condition.
     - ``test=bist`` and ``test=regs``; own mutants ``rdata_gate_stopped``,
       ``rdata_gate_late`` and ``rdata_gate_held_on``, each caught
   * - PR-3
     - A 200 um tile filled with decap holds about 151 pF, so 650 pF in
       every tile cannot fit, and sharing by current alone would spend the
       densest tiles' free sites.
     - medium
     - 650 pF is the total. 720 pF are shared over the tiles by each
       tile's estimated power, at least a fifth of an even share in each
       and at most half of a tile's free sites.
     - ``make decap`` (total and every tile), 722.7 pF in 51 of 51 tiles in run D
   * - PR-4
     - The insertion budget was compared across the derate, and new clock
       gates add delay on the latest sinks.
     - medium
     - The budget stays 2.2 ns before the derate, 2.31 ns as measured. The
       new gates' delay is balanced inside it, with balance buffers placed
       below the gates.
     - ``make clock-tree``: 2.295 ns in run P (2.321 ns in run D)
   * - PR-5
     - A mutant that only holds a power-saving enable on changes no output,
       and operand isolation of the lanes gains nothing, since the slices
       already zero the operands outside sweeps.
     - medium
     - Operand isolation is dropped, and the lanes share each channel's
       I + Q and I - Q. The detector, CORDIC and sequencer banks keep their
       load condition in the body, so a gate held open changes no value
       and the command's proof replaces such a mutant. The BIST read data
       and the chain's decode and insertion banks take the gate's enable
       as their only load condition, as the register file does. Held open,
       the first fails the bench, and the chain's two load on extra cycles
       that reach no output. Those two survive the bench, and ``make
       chain-gate-proof`` proves each equal to the RTL at every output in
       every cycle, from any equal state (yices, k-induction at depth 2
       steps, one cycle). The own mutants stop each gate, open it a cycle
       late or drop a term, and corrupt the shared sums.
     - sign-off ``mutants`` (30 of 30, one proved equivalent), ``make
       own-mutants`` (39 of 39), ``make chain-gate-proof`` (2 of 2
       proved), ``tests/slice_tb.sv``
