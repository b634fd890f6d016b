First synthesis and the threshold count
=======================================

Run: ``make tile-synth strip-synth`` (ORFS synthesis, ``SYNTH_HIERARCHICAL=1``, ``ABC_AREA=1``, empty adder map,
``-noabc``), commit 15a00ec, and the same tile synthesis with ``CSM_NUM_THRESHOLDS`` set to 3 and to 2 in a scratch
copy of the RTL. Counts are cells in ``synth_stat.txt``, macros and blocks excluded.

.. list-table::
   :header-rows: 1

   * - ``NUM_THRESHOLDS``
     - ``csm_tile``
     - Four tiles
     - ``csm_strip`` own
     - Total
   * - 4
     - 20,160
     - 80,640
     - 14,046
     - 94,686
   * - 3
     - 19,463
     - 77,852
     - not synthesized
     - about 91,900 with the strip's own count at 4
   * - 2
     - 18,761
     - 75,044
     - not synthesized
     - about 89,100 with the strip's own count at 4

The strip's own count at 3 and 2 was not run, because its synthesis reads the tile's abstract, whose ports change
with the count. The estimates in the last column carry the count at 4.

Every setting lies above the 71,000 cells of the specification. The rule of coming nearest to 71,000 points to 2, which
saves 6% of the cells. ``NUM_THRESHOLDS`` stays at 4 in this run, for two reasons that the counts show: the threshold
count moves the total by 6%, while the mapping moves it by a factor of three (the tile maps to 6,357 cells with Yosys's
default area script and to 20,160 with the delay-driven script above), and at 2 the high SRAM of every bank would hold
only zeros. The choice is open until the mapping is settled on timing; see the README.

The size check allows 1.5 times the locked ``cells`` (30,000 for the tile, 22,000 for the strip's own logic), and both
levels are inside it.
