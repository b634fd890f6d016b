Integration notes
=================

The strip is delivered as one hard block, ``csm_strip``, with the four tiles, the eight SRAMs and the PLL inside it.
You place it under the pixel matrix with its north edge toward the front ends and its long edges as wide as the
matrix, so that each column's pins lie under that column. Outline, pin positions, timing, IR drop and scan chain
lengths come from the run records in ``runs/`` and the views themselves, and are not restated here.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the strip with its tiles and SRAMs. The PLL cell is empty, and you replace it with the analog team's
       layout.
   * - LEF
     - Abstract of the strip: outline, pins and obstructions on met1 to met5
   * - Liberty
     - Timing model of the strip at each sign-off corner (ss 100 C 1.60 V, ff -40 C 1.95 V)
   * - Netlist
     - Verilog of the strip and the tile, with the SRAMs and the PLL as instances of their cells
   * - SPEF
     - Extracted parasitics of both levels, per corner
   * - SDC
     - Constraints of the strip in its two modes, ``func`` and ``shift``
   * - PLL views
     - ``csm_pll`` LEF, Liberty at ss 100 C 1.60 V, tt 25 C 1.80 V and ff -40 C 1.95 V, and the behavioral model
   * - Reports
     - Flat timing across both levels and static IR drop, from the sign-off run

The PLL views are written by this team from the PLL's data sheet. The SRAM views are those of the PDK's
``sky130_sram_macros``, and every SRAM figure rests on their typical-only Liberty.

Pin order
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Order, west to east
   * - North
     - ``fe_hit`` and ``fe_height`` grouped by pixel, in pixel order, so that every column's 36 pins lie within that
       column and every tile's 144 pins over that tile. ``fe_clk[t]`` sits in the gap west of tile t, and
       ``fe_clk[0]`` at the west end.
   * - South
     - ``ro_data``, ``ro_valid``, ``ro_ready`` and ``ro_frame`` near the centre, then ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out``, then ``rst_n``. ``ref_clk``, ``VDDA`` and ``VSSA`` are under the
       PLL at the east end.
   * - West
     - ``s_axi_aclk``, ``s_axi_aresetn`` and the AXI4-Lite channels

``VPWR`` and ``VGND`` have no signal pins of their own. The strip takes them from the chip grid along both long edges.

Power
-----

The logic supply is fed along the north and south edges, and the strip's static IR figures assume those feed points.
``VDDA`` and ``VSSA`` are separate 1.8 V nets for the PLL and must be fed only through their own south-edge pins. They
carry 2 mA and are not joined to ``VPWR`` or ``VGND`` inside the strip.

Slow-control neighbor
---------------------

The AXI4-Lite interface runs on ``s_axi_aclk``, a 40 MHz clock that the strip drives out of its west edge. Its high
phase is one ``core_clk`` half period. The neighbor must run its AXI master from this clock and treat it as a clock
that can stop. It does not run before the PLL first locks, and it stops while the PLL relocks.

A ``PLL_CFG`` write goes as follows (Interface, "PLL configuration"):

#. The write completes on the bus, and its response is accepted.
#. In the next cycle the new value reaches the PLL. A changed value makes the PLL relock.
#. Lock falls. The core reset is asserted, and ``s_axi_aclk``, ``axi_clk`` and ``fe_clk`` stop.
#. When lock returns, the clocks restart and the core reset is released. The register file keeps its contents.

After the relock the counts, frames and drop counters start again from zero, and the settings in use are back at their
reset values unless a committed set is still pending. Write ``COMMIT`` again if you want your shadow settings in use
from the next strobe. A value that never locks stops ``s_axi_aclk`` for good and can only be left through ``rst_n``, so
``rst_n`` must be driven from the chip's own reset logic and not from the neighbor. The front ends also lose
``fe_clk`` for the relock time.

Reset sequencing
----------------

#. Power up with ``rst_n`` low and ``ref_clk`` running. ``rst_n`` low returns ``PLL_CFG`` to 0x34 without a clock.
#. When the PLL locks, ``axi_clk``, ``s_axi_aclk`` and ``fe_clk`` start.
#. Release ``rst_n``. The core leaves reset shortly after, clears its banks and then counts.
#. Hold ``s_axi_aresetn`` low until ``s_axi_aclk`` has run for the reset's minimum length, then release it. The
   register file accepts transfers shortly after.

Every reset can also be applied alone, and a reset of one domain leaves the other running. The minimum length of each
reset, and the cycle from which each port accepts transfers again, are in Interface, "Resets". Note that ``rst_n``
returns ``PLL_CFG`` to 0x34. If the register held another value, the PLL's setting changes and the PLL relocks, so
``s_axi_aclk`` stops for the relock time as after a ``PLL_CFG`` write.

Test mode
---------

With ``test_mode`` high, ``scan_clk`` (25 MHz) replaces the PLL output for every register, clock gate and SRAM, and
every reset follows ``rst_n`` alone. During shift ``fe_clk`` and ``s_axi_aclk`` carry ``scan_clk``, so the front ends
and the neighbor see the shift clock. The scan ports and ``rst_n`` are timed against ``scan_clk`` in the ``shift`` mode
of the SDC.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Contents
   * - 0 to 3
     - ``scan_in[t]``
     - ``scan_out[t]``
     - Tile t
   * - 4 to 7
     - ``scan_in[7:4]``
     - ``scan_out[7:4]``
     - The strip's own registers
