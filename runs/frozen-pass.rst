Frozen-outline pass
===================

Runs: ``make -k signoff NUM_CORES=4 ROUTE_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``,
at the frozen outlines (tile 1,899.80 x 163.20 um, strip 7,734.44 x 911.20 um), commit bbc1899. Both levels were
rebuilt from synthesis, signed off with ``signoff run`` and checked with the project's own scripts. SRAM figures rest
on the kit's typical view only and PLL figures on the project's own PLL views, so they are estimates.

Changes since the first pass
----------------------------

.. list-table::
   :header-rows: 1

   * - Area
     - Change
     - Reason
   * - Tile setup
     - setup repair keeps 0.15 ns of margin; hold repair leaves out ``dlygate4sd2_1``, ``dlygate4sd3_1``,
       ``dlymetal6s4s_1`` and ``dlymetal6s6s_1``
     - a ``dlygate4sd3_1`` put on an edge output for a hold fix at ff cost 1.5 ns at ss, and seven edge outputs
       missed setup by up to 0.123 ns in the first build at 56 rows
   * - Tile clock
     - leaves on ``clkbuf_16`` only, no dummy loads
     - a ``bufinv_16`` dummy load on one leaf took three registers to 155 ps of clock slew at tt (limit 150)
   * - Strip clock trunk
     - a straight spine from the mux at the east end, one ``clkbuf_16`` over each tile, tap buffers, own feeds for
       the clock gates and SRAM pins, and every branch balanced to the latest (Plan, "Clock tree")
     - the tree balanced from the centre put 5.8 ns on the taps, and the SRAM pins on leaf nets overloaded them
   * - Strip hold
     - four hold stages, ss and ff, func and shift, each in a session of its own
     - hold had been repaired at ff in func only
   * - Strip ECO
     - ``12_eco_slow`` at ss balances the clock again on the extracted wires and repairs slew and hold, ``12_eco``
       repairs hold at ff; each routes its changes and repairs antennas
     - nothing repaired the routed strip before
   * - Strip power grid
     - the met4 straps stop 5 um short of the SRAMs' south edges (macro grid halo and instance halo)
     - 25 ``m4.2`` markers beside the write-port pins
   * - Strip repair
     - wires repeated every 1,500 um
     - the PLL's ``cfg`` nets ran 7 mm unbuffered (slew 1.83 ns, two antenna nets)

Tile
----

The tile's run is SIGNOFF PASS: 27 checks pass, and frozen, macros, rebuilt, levels, goals, faults and record have
nothing to judge. Its three earlier builds in this pass were not signed off as a whole: the first missed output setup
at ss on seven edge outputs (-0.123 ns, a ``dlygate4sd3_1`` hold cell in each path), the second passed setup
(+0.031 ns) but had three clock pins at 155 ps at tt, and the third kept those 155 ps with ``clkbuf_16`` leaves,
because the pins sat on a leaf that carried a ``bufinv_16`` dummy load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,899.80 x 163.20 um (56 rows), core 1,890.60 x 152.32 um
   * - Placed cells, fill excluded
     - 22,340 (cell area 137,785 um2, utilization 49.56% with taps)
   * - Worst setup slack
     - +0.232 ns at ss (``west_hit_out[0]``), +1.52 ns at tt, +2.06 ns at ff
   * - Worst hold slack
     - +0.078 ns at ff (``ev_mask[1]``), +0.22 ns at tt, +0.59 ns at ss
   * - Clock
     - latency 1.88 ns at ss in sign-off's figure (1.958 ns mean register arrival in the flow's own extraction),
       skew 0.22 ns, port skew 0.125 ns, clock-pin slew 135.5 ps at tt
   * - Wire
     - 737,043 um (met1 315,283, met2 191,938, met3 221,431, met4 8,390), 145,567 vias, router markers 0
   * - IR drop
     - VPWR 0.0116% (0.208 mV), VGND 0.0079% (0.142 mV), limit 1%
   * - Power (bench workload, tt)
     - 12.7 mW, of which 3.7 mW clock

Strip
-----

The strip's run is SIGNOFF FAIL: 23 checks pass. It failed on classes that the earlier pending rows did not cover,
and on those rows themselves where their misses are gone (antenna, met4 spacing, ``m4.2``, hold in both modes, port
skew and the tile's level), since sign-off asks for a row to be removed once nothing fails under it.

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - Setup
     - -0.677 ns at ss, ``ro_ready`` to ``u_frame_control/closed_count[4]``, 9 of 6,758 endpoints (1.806 ns in
       all); +2.81 ns at tt, +4.25 ns at ff
   * - Hold
     - +0.043 ns at ff, +0.12 ns at tt, +0.29 ns at ss, in func and in shift
   * - Clocks
     - latency 5.94 ns at ss in sign-off's figure, skew 0.62 ns, port skew 0.29 ns (core_clk, limit 0.5) and
       0.13 ns (``axi_clk``); clock-pin slew 371 ps at tt on 70 of 2,642 pins, all on the ``axi_clk`` tree
   * - Slew
     - 179 pins over 0.5 ns at ss (2 at tt): ``s_axi_aclk`` at 1.02 ns from its gate, 42 leaf inputs of the
       column trees, 33 antenna diodes, 41 scan-enable pins
   * - Ports
     - 593 ports without a buffer of their own
   * - Routing and DRC
     - 322 met3 minimum-area markers (``m3.6`` in the kit's deck), at wires that the ECO rerouted after the
       extraction had dropped the router's patches; no met4 spacing marker is left under the SRAMs
   * - Antenna
     - clean; the PLL's ``cfg`` nets are repeated every 1,500 um
   * - LVS
     - clean
   * - IR drop
     - VPWR 0.29% (5.24 mV), VGND 0.29% (5.27 mV), VDDA and VSSA 0.0066% (0.119 mV); estimates, with the SRAMs at
       5 mW and the PLL at 3.6 mW
   * - Levels
     - the tile's own run passes

Other figures: 12,125 cells of the strip's own synthesized; 19,537 placed cells, 211,373 um2 of cell area,
utilization 44.96% with macros and taps; 1,913,757 um of wire (25,638 um on met5); power 137.6 mW at tt in the
bench workload, of which sign-off counts 118.7 mW as macro power (estimate).

Own checks on the clean-checkout run (``make -k own-checks``, inside ``make signoff``): scan shift of the tile and of
the strip's 8 chains (1,187 x 4, 661 x 3 and 659 flops) with the PLL unlocked passes, the four-state reset
simulation passes (45 signals known over 1,000 cycles), the PLL keep-out is clear (closest cell 25.40 um, no met1 to
met4 shape over the PLL), utilization passes (tile 49.56%, strip 44.96%), and global routing has no overflow at
either level. Flat timing fails func setup at ss (-0.541 ns on ``ro_ready``, and -0.442 ns into the tiles' pixel
inputs); hold passes at every corner (+0.043 ns at ff) and shift passes. The clock-tree check fails: the strip's
sinks arrive at 5.84 to 6.50 ns at ss, but ``fe_clk[1]`` at 8.52 ns, so insertion is 8.52 ns and skew 2.68 ns. The
ECO had given ``fe_clk[0]``, ``[1]`` and ``[3]`` sixteen delay stages each, because with extracted wires loaded the
port's arrival did not follow the stages added ahead of the gate. Each check was also run on its bad input and
failed there, as it must.

ECO run
-------

Two faults of the ECO were fixed after the clean-checkout run:

- the forwarded clocks (``fe_clk``, ``s_axi_aclk``) are measured at their gates' outputs plus the wire to the port,
  and a late branch can swap a long delay stage for a short one (commit bf68fab). On the same routed strip, the
  balancing then gives 5.75 to 6.10 ns at ss in the flow's own extraction, against 5.63 to 6.27 ns;
- the routed database is extracted in a session of its own, and the ECO saves before it extracts again (commit
  d62fc15), so that the router's patches stay in the layout.

The two ECO stages, fill, netlist, extraction and GDS were then run again on the clean-checkout run's routed strip
(``11_detail_route``) at commit d62fc15, followed by ``signoff run --record`` (commit 6a1e8ba, with the pending rows
below) and ``make check-clock-tree check-flat-timing``. An earlier sign-off of the same layout stopped with errors in
size, equiv and gatesim, because the run's build folder held no synthesized netlist; with the clean-checkout run's
netlist copied in, they pass.

The run is SIGNOFF OPEN: 28 checks pass, and clocks and electrical are open, each miss with its row in
``signoff/pending``. It was recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - Setup
     - +0.348 ns at ss (``ro_ready`` to ``u_frame_control/closed_count[4]``), +3.51 ns at tt, +4.80 ns at ff; shift
       +6.73 ns at ss
   * - Hold
     - +0.063 ns at ff, +0.12 ns at tt, +0.18 ns at ss, in func and in shift
   * - Clocks
     - latency 5.87 ns at ss in sign-off's figure, skew 0.39 ns, port skew 0.15 ns (core_clk) and 0.13 ns
       (``axi_clk``); open: clock-pin slew 369 ps at tt on 74 of 2,642 pins, all on the ``axi_clk`` tree
   * - Slew
     - open: 209 pins over 0.5 ns at ss and 5 at tt, none at ff; ``s_axi_aclk`` at 1.06 ns from its gate, the rest
       inputs on long clock and scan-enable nets and antenna diodes
   * - Ports
     - open: 593 ports without a buffer of their own
   * - Routing, DRC, antenna, LVS
     - clean (router markers 0, no deck marker)
   * - IR drop
     - VPWR 0.29% (5.24 mV), VGND 0.29% (5.27 mV), VDDA and VSSA 0.0066% (0.119 mV); estimates
   * - Levels
     - the tile's own run passes

Other figures: 19,468 placed cells, 211,065 um2 of cell area, utilization 44.95%; 1,913,775 um of wire (26,008 um on
met5); power 137.5 mW at tt in the bench workload (estimate).

Own checks on the ECO run: flat timing passes in func and shift at every corner (func setup +0.362 ns at ss,
``u_frame_control/drain_slot`` to ``u_readout/ro_data``; hold +0.061 ns at ff on ``ro_ready``; shift setup
+6.73 ns at ss). The clock-tree check fails on insertion and passes on skew:

.. list-table::
   :header-rows: 1

   * - Sinks (ns from the PLL output, ss)
     - Earliest
     - Latest
   * - SRAM clock pins (16)
     - 5.897
     - 6.222
   * - ``fe_clk`` ports (4)
     - 5.970
     - 6.054
   * - Strip flops (2,642)
     - 5.897
     - 6.307
   * - Tile flops, ``u_tile0`` to ``u_tile3`` (1,187 each)
     - 5.797 (``u_tile3``)
     - 6.227 (``u_tile0``)

Insertion is 6.307 ns at ss against 6.0, and skew 0.510 ns at ss, 0.355 ns at tt and 0.252 ns at ff, against 0.7.
The spine to the far tile and the tile's own tree take about 5.9 ns before any branch is balanced, so the limit
needs a faster spine or a shallower tile tree, not more balancing.

Not run or not checked
----------------------

- The ECO run's layout has not been rebuilt from a clean checkout; its clock tree, hold stages and routing are the
  clean-checkout run's, made at commit bbc1899.
- Commit 4a3b5a0, which places the ``s_axi_aclk`` gate at its port, has been run through the clock-tree stage of a
  placed strip only.
- ``signoff run`` reads the tile's abstract, which has no antenna values, so the antenna rule at the tile's inputs
  is not checked at the strip.
