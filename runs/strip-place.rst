Strip placement
===============

Runs: ``make strip-place NUM_CORES=4`` on the tile's placed abstract, constraints ``constraints/csm_strip.sdc`` in
``func`` at ss_100C_1v60 with 5% derates, 10% on the SRAMs (typical view only, so every SRAM figure is an estimate),
375 ps of uncertainty, scan flops and stitched chains in, ideal clocks, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup (ss)
     - TNS
     - Global-route overflow
   * - 1, flow before commit 15a00ec
     - first run; tile abstract from the placed tile with an unbuffered clock net
     - -7.60 ns
     - -4,899 ns
     - not judged
   * - 2, commit 15a00ec
     - tile abstract with an estimated clock tree
     - +1.52 ns
     - 0
     - 313 (met2 230, met1 61, met3 22)
   * - 3, commit ed4438a
     - a 23 um channel east of tile 3
     - +1.88 ns
     - 0
     - 0

Run 1 failed on every pixel input: the tile's timing view carried a macro clock tree delay of 12.52 ns, the delay of its
one clock net of 1,215 sinks without a tree. Run 2 placed well, but all 313 overflowing edges lay at the east end of the
tile row (x 7,560 to 7,700 um), where tile 3's tied east inputs had only the 10 um die margin to reach their pins. Run
3 adds the east channel, which the architecture's floorplan drew only at the west end.

Run 3
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 7,734.44 x 900.32 um (8.6:1)
   * - Placed cells of the strip's own logic, taps included
     - 18,874 (52,216 taps)
   * - Utilization, cells, taps and macros over the core
     - 45.9%
   * - Worst setup slack, ss
     - +1.88 ns, TNS 0
   * - Worst hold slack, ss, before hold repair
     - +0.35 ns
   * - Scan
     - 8 chains from ``scan_in`` to ``scan_out``: four through the tiles, four of 711, 711, 711 and 709 flops

Worst setup paths (ss)::

    u_frame_control/closed_count[4]$_DFF_PN0_/D   11.44    9.56    1.88 (MET)
    u_readout/ro_data[17]$_DFFE_PN0P_/D           11.45    9.51    1.93 (MET)
    u_registers/s_axi_rdata[2]$_DFFE_PN0P_/D      23.95   20.89    3.05 (MET)   axi_clk

The floorplan check (``flow/scripts/check_floorplan.tcl``) passes every rule: tiles flush north with 23 um channels,
SRAM read ports north, top edges on the 6.9 um grid plus 0.8 um, SRAMs 60.26 um apart with soft blockages between
them, PLL in the south-east corner with its 25 um keep-out clear, ``ref_clk``, ``VDDA`` and ``VSSA`` under it, pixel
pins above their tile pins, ``fe_clk`` pins in the channels. Its chain rule first failed on every strip chain because
it compared a one-element Tcl list with a plain name; the comparison is fixed, and the tile's chain, whose port name
has no index, had passed all along.

Open points
-----------

- Each bank's counter pipeline sits mostly in the south channel (mean y 146 um for ``u_counter0``, SRAM rows at
  148 to 546 um) next to the write ports, not in the north channel beside the read ports as the plan draws it. Timing
  is met at placement, but the half-cycle read path from ``dout1`` is not yet timed with a clock tree.
- The flow check's constraint rule fails at the strip: OpenSTA reports the PLL's ``lock`` pin as no valid start point
  (STA-1554) for the asynchronous bound on it, although the bound is applied and the sign-off's early run passes
  ``exceptions``. The strip is not in CI, so this stays listed here.
