Tile placement
==============

Run: ``make tile-place tile-abstract NUM_CORES=4``, commit 15a00ec, constraints ``constraints/csm_tile.sdc`` in
``func`` at ss_100C_1v60 with 5% derates and 375 ps of uncertainty, scan flops and stitched chain in, ideal clocks,
placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,899.80 x 168.64 um
   * - Placed cells, taps included
     - 22,218 (4,080 taps)
   * - Cell area with taps
     - 136,573 um2, 45.8% of the core
   * - Worst setup slack, ss
     - +1.07 ns, TNS 0
   * - Worst hold slack, ss, before hold repair
     - -0.55 ns
   * - Global-route overflow (placement estimate)
     - 0 (met1 67%, met3 45% of capacity)
   * - Scan
     - one chain of 1,215 flops from ``scan_in`` to ``scan_out``
   * - Clock tree insertion, estimated for the abstract
     - 1.95 to 2.26 ns at ss

Worst setup paths (ss)::

    east_peak_out[2] (output)               3.00    1.93    1.07 (MET)
    east_peak_out[6] (output)               3.00    1.91    1.09 (MET)
    west_peak_out[25] (output)              3.00    1.90    1.10 (MET)

The tightest paths are the peak registers of the edge columns to their output pins, against the 3.0 ns launch share
of the tile-to-tile budget. No register-to-register path is closer.

What this run decided
---------------------

- The flow check (``flow/scripts/check_flow.sh``) failed on the first placed database: 6,240 supply pins of the
  buffers that placement's timing repair had added had no net. Every stage now runs ``global_connect`` before it saves,
  and the check passes.
- The first tile abstract, written from the placed database with its clock net unbuffered, gave the strip a macro clock
  tree delay of 12.52 ns and a worst slack of -7.60 ns on every pixel input. The abstract's timing views are now written
  after a clock tree built in that session alone; its 1.95 to 2.26 ns of insertion is an estimate until the tile has its
  own tree, and it is above the plan's 1.5 ns share.
- Hold is not repaired at this stage; the -0.55 ns is left to the clock-tree stage.
- The tile is 58 rows high, not the 47 that 50% utilization gives. At 47 rows global routing put met1 and met3 at 102%
  and 104% of their capacity (derated by 0.6, 0.45, 0.2 and 0.15 on met1 to met4), because each lane gathers 288 operand
  bits from pixels up to 300 um away. The utilization target of the specification is therefore not met at the tile;
  forming the corner sums in the decision cells (40 bits a pixel instead of 72) or a threshold copy per lane would cut
  that wiring, and the outline is fixed only at RTL freeze.
