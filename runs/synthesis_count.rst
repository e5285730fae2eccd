First synthesis and the choice of LANES
=======================================

The plan sizes the block at about 31,000 cells and lets ``LANES`` be 15, 20 or
25. We synthesized the full RTL with the project flow (Yosys with the slang
front end, ABC in area mode, flat) at the planned ``LANES`` = 20 and again at
15, with the same RTL otherwise (commit 00b77c1, before the package change),
and took the value whose count lies nearest 31,000.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Buffers
     - Flip-flops
     - Clock gates
     - Area with SRAMs (um2)
   * - 20
     - 46,120
     - 9,503
     - 6,852
     - 59
     - 1,253,073
   * - 15
     - 40,169
     - 8,034
     - 6,359
     - 59
     - 1,181,029

``LANES`` = 15 is nearest, so the package was set to 15 (commit 0919ad3). That
gives 3 hypotheses per channel and pass and 5 Doppler bins. Each step of
``LANES`` by 5 moves about 6,000 cells, one lane per slice.

Without buffers the count at 15 is 32,135, close to the estimate. The flip-flop
count is 6,359 against the planned 5,400. The difference sits in the chain
(16-word passing queue, four report slots and four response entries, about
1,750 flops) and in the detector's peak store (about 1,000 flops), which the
plan did not count in detail. The locked ceiling is 62,000 cells.

Lines from the synthesis report at ``LANES`` = 15::

    40169 1.18E+06 cells
        5 3.99E+05   RM_IHPSG13_1P_512x32_c2_bm_bist
        1  1.5E+05   RM_IHPSG13_1P_512x64_c2_bm_bist
     6359 3.12E+05   sg13g2_dfrbpq_1
       59 1.82E+03   sg13g2_slgcp_1
   Chip area for module '\usbl': 1181029.174200
