Release 1.1 re-spin
===================

Release 1.1 adds a pixel mask, which takes noisy pixels out of event formation, and puts spare cells into both levels
for later metal-only changes. The mask changes the tile's ports, so both levels are built again through the released
flow on the frozen outlines. The strip's ports and the pin tables of both long edges stay those of release 1.0.

Release 1.1 is not made. The tile with the mask and its spare cells passes sign-off and its release run, but the
strip's global route does not close with the mask's wiring, so the strip has no routed database and no sign-off of
its own. Release 1.0 stays the released block. It is built from commit 20270bb, and its figures stay in
``closure.rst``, ``runs.rst`` and ``signoff-1.0.csv``.

SRAM figures rest on the kit's typical view and PLL figures on the project's own PLL views, so they are estimates.

The change
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``csm_registers``
     - shadow registers ``MASK0`` and ``MASK1`` (0x60, 0x64) on the AXI reset, read-only ``ACTIVE_MASK0`` and
       ``ACTIVE_MASK1`` (0x68, 0x6C), ``ID`` version 0x02. The pending mask (AXI reset) and the mask in use (core
       reset) are held here too, on ``core_clk``, loaded by ``COMMIT`` and by the settings' apply pulse at the frame
       strobe, as the window and thresholds are in ``csm_settings``.
   * - ``csm_settings``
     - the apply pulse goes out to the register file
   * - ``csm_strip``
     - 16 bits of the mask in use to each tile's new ``cfg_mask`` input
   * - ``csm_tile``, ``csm_tile_pixel``
     - each pixel's hit gated ahead of its hit register, which also drives the edge outputs, and a masked open pixel
       made idle

The behaviour is specified in Interface, "Masked pixels", and the cases of the change's review are rows M1 to M5 of
the design review. The bench gained the runs mask and maskreset (``function.rst``), and eight fault cases on the mask
logic (``tests/cases/mask_*.patch``) each fail the bench in CI.

.. list-table:: Synthesized cells (``synth_cells`` of sign-off, spare cells not included)
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
   * - ``csm_tile``
     - 19,385
     - 19,433
   * - ``csm_strip``, own cells
     - 12,481
     - 13,356 (the strip's spare-cell report of run 12, third invocation)

Spare cells
-----------

Stage ``4_spares`` (``flow/scripts/spares.tcl``) places fixed groups before global placement. A group holds two
``inv_2``, two ``nand2_2``, two ``nor2_2``, a ``mux2_2``, a ``buf_4`` and an ``sdfrtp_1``, with their inputs on two
``conb_1`` tie cells (``RESET_B`` high and every other input low, so the flop's clock, scan enable and reset are
inactive) and their outputs open. The cells are named ``spare_N_ROLE`` and carry ``dont_touch``, so the scan
stitching, the clock balancing and every repair leave them alone. Before a metal-only change uses a spare, clear its
``dont_touch``, since OpenDB refuses a new connection to such a cell (ODB-0369).

The grid is found from the rows, macros and blockages by query, so that every placement row point lies within 150 um
(Manhattan) of a group's centre. At the strip, the port buffers' rows above the tiles and the channels between tiles
are outside that rule and hold no group, and no group sits in a macro's halo, the PLL keep-out or the clock spine's
channel. The gaps between a bank's two SRAMs hold groups, because their middle rows are about 200 um from any other
free row. ``make check-spares`` judges the contents, ties, placement and reach of every group, and
``make check-spares-fails`` sees it fail on a database with one group removed and on one with a flop's reset tied
active and a NAND input left open.

.. list-table:: Spare cells (``build/LEVEL/reports/spares.txt`` of run 12)
   :header-rows: 1

   * - Level
     - Groups
     - Cells, ties included
     - Area
     - Farthest row point from a group
   * - ``csm_tile``
     - 15
     - 165
     - 1,351.3 um2 (1.18% of the function's cell area)
     - 140.0 um
   * - ``csm_strip``
     - 244
     - 2,684
     - 21,981.1 um2 (16.33% of the strip's own cell area)
     - 144.7 um

The scan stitching left the 15 and 244 spare flops off the chains, and the scan shift check counts them apart. The
tile's placement with the mask and the spares reached 46.6% utilization at detailed placement (45.9% in release 1.0)
with +1.08 ns of setup slack, so the tile fits its frozen outline.

Runs
----

Run 11, a fresh clone at commit a431855 with an empty ``build/``, stopped in the strip's clock stage: the spare flops'
tied clock pins gave the tile's recorded mean clock arrival as ``-inf``, and the balancing found no arrival for the tile
registers. Commit bf0d011 leaves spare flops out of that mean and out of the clock-tree check. The same run showed that
``signoff run`` refuses ``--record`` together with ``--release``, so the release runs come after the sign-off.

Run 12 is ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit bf0d011 with an empty ``build/`` and the locked limits beside it. The tile went through: SIGNOFF PASS, 28 checks
pass, ``lock`` among them. The strip's global route stopped after 100 extra iterations with 7,339 tracks of overflow
(5,274 on met5, 991 on met2), every entry between x = 250 and 1,500 um, around bank 0:

::

   met1            895381        210292           23.49%             1 /  0 / 325
   met2            738962        108152           14.64%             0 /  2 / 991
   met3            655352         98342           15.01%             2 /  0 / 254
   met4            436214         23358            5.35%             2 /  2 / 495
   met5             72454         16991           23.45%             5 /  1 / 5274
   Total          2798363        457135           16.34%            10 /  5 / 7339
   [ERROR GRT-0116] Global routing finished with congestion.

The routed length was 3.77 m against 2.69 m in release 1.0. At detailed placement the half-perimeter length of the
top level's nets rose from 1.82 to 2.24 m, nearly all in the repeaters of long nets. The placer had pulled the
settings block to x = 1,237 to 1,529 um, above bank 0, between the register file at the west end and the tiles, and
128 mask wires ran between it and the register file. Two further invocations of ``make signoff`` in the same build
rebuilt the strip from its floorplan (the tile's stages were up to date and did not run again; its sign-off ran again
and passed each time):

- at commit 01a61d6, with the ``axi_clk`` register box 340 um wide in place of 200, detailed placement's global route
  still needed 40 extra iterations, and the run was stopped in its global route;
- at commit df4e710, with the pending mask and the mask in use moved into the register file (so that only the 64 bits
  in use leave the west end) and the box 400 um wide, detailed placement's global route ended with 4,661 tracks of
  overflow after 50 extra iterations, between x = 750 and 1,250 um and y = 150 and 550 um, over bank 0's SRAMs and the
  gap between them. Its global route after the clock tree was still iterating at the 71st extra iteration when
  the run was stopped.

Trials of the placement stages on the third invocation's scan-stitched database put the register file's box back to
its release 1.0 size, tried two larger ones, and moved it up beside the north channel. Detailed placement's global
route gave:

.. list-table::
   :header-rows: 1

   * - ``axi_clk`` register box
     - Extra iterations
     - Overflow left
     - Demand
   * - 200 x 200 um (release 1.0)
     - 50
     - 2
     - 442,510 (14.56%)
   * - 260 x 260 um
     - 50
     - 2,797
     - 453,950 (14.94%)
   * - 200 x 300 um
     - 50
     - 2,918
     - 454,503 (14.96%)
   * - 400 x 200 um (third invocation)
     - 50
     - 4,661
     - 464,993 (15.30%)
   * - 200 x 200 um, its top 50 um under tile 0
     - 22
     - 0
     - 397,722 (13.09%)
   * - release 1.0 design, 200 x 200 um
     - 7
     - 0
     - 314,928 (10.36%)

A wider box fills the channel west of bank 0, and a box at the top of the AXI pins' span sends the register file's
wires east over bank 0's SRAMs and through the gap between them. The box under tile 0 lets them leave straight east
through the north channel, and commit bafdc4f places it there. The trials went on through the clock tree, the hold
stages and the global route of ``flow/scripts/global_route.tcl``: with the 200 x 200 um box at the top of the pins'
span it stopped after 100 extra iterations with 6,808 tracks of overflow, and with the box under tile 0 it stopped after
75 with 4,965 (4,100 on met5). The entries of the latter lie at x = 1,000 to 1,500 um and y = 400 to 900 um, over
bank 0's east SRAM, in the north channel above it, where bank 0's queue and counter sit, and over tile 0. Their nets
are mostly top-level nets and the register file's, on their way from the west end to the tiles and the centre.

Results
-------

.. list-table:: ``csm_tile``, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure run 3)
     - Release 1.1 (run 12)
   * - Verdict
     - SIGNOFF PASS, 28 checks; release PASS, 29
     - SIGNOFF PASS, 28 checks; release PASS, 29
   * - Setup at ss
     - +0.100 ns
     - +0.223 ns
   * - Hold at ff
     - +0.038 ns
     - +0.064 ns
   * - Clock latency at ss, skew
     - 1.368 ns, 0.340 ns
     - 1.306 ns, 0.172 ns
   * - Clock-pin slew at tt
     - 92.6 ps
     - 99.7 ps
   * - Utilization, routed, taps and spares included
     - 50.56%
     - 51.37%
   * - Placed cells
     - 22,958
     - 23,252
   * - IR drop
     - 0.012% (0.216 mV)
     - 0.012% (0.218 mV)
   * - Power
     - 11.72 mW
     - 11.65 mW
   * - Mutants, coverage
     - 100% of both, 100% of lines and branches
     - 100% of both, 100% of lines and branches

The routed tile of run 12 is in ``csm_tile_routed_1.1.png``, and ``signoff.csv`` holds its recorded figures (the
strip's rows there stay release 1.0's). The strip has no figures of release 1.1. Its function checks at commit df4e710
(``signoff run
signoff/csm_strip.toml --only lock,design,bench,coverage,mutants,faults``) pass: 16 of 16 bench items, 94.9% of lines
and 92.4% of branches, mutants 28 of 30 and 19 of 20 in control logic (survivors ``tag3_overrun``,
``u_bank1.read_pair[53]`` and ``c_drain``, answered in ``function.rst``), and 8 of 8 fault cases.

Findings of the review of release 1.0
-------------------------------------

1. Slew target. ``flow/scripts/compare_slew.tcl`` measures, on a routed strip, the slew of the 200 pins with the most
   slew at ss in OpenROAD's extraction and in sign-off's. On release 1.0's strip sign-off read 1.045 times the flow's
   figure at the median, 1.129 at the 95th percentile and up to 1.181 (a clock pin, ``clock_split21_1/A``), and up
   to 1.134 times (+0.057 ns) on signal pins. The ECO's slew pass now works at 0.85 of the limit, so a pin that it
   leaves at 0.425 ns reads at most 0.482 ns in sign-off. The measurement also found why the pass had missed the SRAM
   address pin: it looked pins up only by their escaped names and so skipped every SRAM bus pin (6 of the 84
   violators at the start of release 1.0's ECO, among them ``u_bank3/u_low/u_macro/addr1[3]`` at 0.479 ns). It now
   finds them and stops on a name it cannot find. A slow-corner ECO with both changes on release 1.0's routed strip
   resized the driver of that pin itself and left it at 0.467 ns in sign-off's extraction, and the worst signal pin at
   0.480 ns. The listed resize (``flow/csm_strip/eco_fix.tcl``) and its stage are removed. Not yet shown on a routed
   release 1.1 strip.
2. Latency figures. Sign-off's 6.092 ns is the ``scan_clk`` latency in ``shift``, the mean over the strip's own
   registers of the midpoint of early and late arrival, from the ``scan_clk`` port. The clock-tree check's 5.804 ns is
   the latest late ``core_clk`` arrival in ``func`` from the PLL output over every sink of both levels. The section
   "Latency figures of sign-off and of the clock-tree check" in ``closure.rst`` gives the paths behind both.
3. Clock margins. No balancing setting reached 5.7 ns and 0.55 ns on release 1.0's routed strip. Slow-corner ECO
   trials on its routed database, judged by the flat clock-tree check on sign-off's extraction:

   .. list-table::
      :header-rows: 1

      * - Trial
        - Insertion at ss
        - Skew at ss
      * - tolerance 0.15 ns (release 1.0's setting) with the slew changes
        - 5.804 ns
        - 0.666 ns
      * - tolerance 0.10 ns
        - 6.030 ns
        - 0.717 ns
      * - balancing on sign-off's extraction, tolerance 0.10 ns
        - 5.996 ns
        - 0.545 ns
      * - as above, with a guard against stages added and taken back
        - 6.006 ns
        - 0.563 ns
      * - sign-off's extraction, tolerance 0.15 ns, target 0.10 ns lower
        - 5.821 ns
        - 0.683 ns

   The latest branch sets the insertion delay, and the ECO can only delay the others. The latest leaves (columns 0 and
   1, behind the extra split stages on the tap nets) arrive at about 5.79 ns in sign-off's extraction and have no
   stage to remove, so 5.7 ns needs a faster tree before routing. The tolerance stays at 0.15 ns. This finding is
   open.
4. Antenna values in the tile's abstract. ``flow/scripts/abstract.tcl`` writes ``ANTENNAGATEAREA`` on each tile input
   (288 pins in run 12, four inputs reach no gate) and ``ANTENNADIFFAREA`` on each output (133), summed from the cells
   on the pin's net in the routed tile. With this abstract under release 1.0's routed strip, ``check_antennas`` and
   sign-off's antenna check found 12 violating nets (``u_tile3/cfg_threshold`` bits, met3 side-area ratios of 3,975 to
   4,994 against 3,669 to 4,026), where they had found none. The flow's repair loop after detailed routing cleared
   them with 128 diodes in a trial. OpenROAD's checker reads no partial metal area, so the tile's own wire on those
   nets (up to 0.68 of the met3 side-area limit) is not counted at the strip.
5. ``core_clk`` first. The strip's SDC creates ``core_clk`` before ``ref_clk`` in ``func``, so sign-off takes the
   period and the record's slack tolerance from 12.5 ns. Not yet seen in a strip sign-off of release 1.1.
6. Mutant survivors. The phase run catches ``clk0`` inverted at the clock mux's input, and the retire run catches
   ``~retiring`` stuck at 1 in ``u_tile0``'s pixel (column 0, row 1). ``function.rst`` shows why no input sequence can
   show ``u_bank1.read_pair[53]`` stuck at 0 with two thresholds.

What is open
------------

- The strip's routing with the mask. The wires from the west end to the tiles and the centre must pass between bank
  0's east SRAM and tile 0, where met5 is the only horizontal layer over the macros and is shared with the clock nets
  (met4 and met5). The next fixes to try are a read multiplexer for the core-side registers beside them at the centre,
  which takes most of the register file's long read wires off that passage, and clock routing on met3 to met5, each
  judged at the global route after the clock tree before detailed routing starts.
- Finding 3, the clock margins at ss.
- The strip's sign-off, release run, hand-off views and pin-table comparison of release 1.1, and with them the
  measured effect of findings 1, 4 and 5 on a routed release 1.1 strip.
- The gate-level runs of the new bench runs at the strip (the tile's gate-level runs pass in run 12).
