Integration
===========

The strip is delivered as one hard block, ``csm_strip``, with the four tiles, the eight SRAMs and the PLL inside it.
You place it under the pixel matrix with its north edge toward the front ends. The front ends send each pixel's height
and hit flag down to the north pins of their column and run on the ``fe_clk`` bit of their tile, the readout and test
pins leave from the south edge, and the slow-control neighbor meets the AXI4-Lite port on the west edge.

Release 1.0 of the strip and the tile is signed off, at commit 20270bb: SIGNOFF PASS and ``signoff run --release``
PASS at both levels in closure run 3. Release 1.1 is made at commit ce13eaf. It adds the pixel mask (registers 0x60
to 0x6C, ``ID`` version 0x02) and spare cells, and keeps the strip's ports and the pin order of both long edges. Both
levels pass sign-off and the release run there, and so does every project check (run 20, a clean checkout,
``runs/eco-1.1.rst``). Release 1.2 adds one sticky status bit, ``STATUS.CORE_RESET``, with ``ID`` version 0x03, as a
metal-only change of release 1.1's routed strip. The tile is release 1.1's, and the strip's ports and the pin tables of
both long edges stay those of release 1.0. The figures in this guide are release 1.1's, from the views that
``make views`` built at ce13eaf. Release 1.2's views, built at 8f56ec7 in run 22, give the same pin tables, and every
slack and clock figure of their summary lies within 0.006 ns of release 1.1's (``runs/handoff-summary-1.2.txt``). A figure that rests on the SRAMs' typical-only Liberty or on the project's own PLL
views is marked as an estimate.

Release 2.0, made at commit 4952855 (run 27, ``runs/respin-2.0.rst``), is a new build of both levels from RTL with
release 1.2's register map (``ID`` 0x03), ports and pin tables, and two mends of the strip's clock and reset logic: the
relock sequencer leaves every power-up state and starts the clocks (Interface, "Power-up and test mode"), and an AXI
reset at a capture edge leaves the set in use and a ``PLL_CFG`` write whole (Interface, "Resets"). Its views come from
``make views`` on run 27 (``runs/handoff-summary-2.0.txt``); the pin tables are equal to the committed ones. The
figures below are release 1.1's where no other release is named.

Release 1.2 is built from release 1.1's sources. ``make`` applies the patches in ``eco/`` in order to a copy under
``build/eco/src``, so ``rtl/``, ``tb/`` and the flow stay as release 1.1 has them and ``make signoff`` rebuilds release
1.1's routed strip unchanged. The ECO script ``flow/csm_strip/eco_core_reset.tcl`` then makes the change on that
routed strip in metal alone, with 14 of release 1.1's spare cells. A spare ``sdfrtp_1`` holds the flag on the
``axi_clk`` leaf nearest to it, and five ``nand2``, three ``nor2``, two ``inv`` and two ``mux2`` spares decode its
clear, put it on the read data and set the new bit of the ``ID`` version. A spare ``buf_4`` repeats one of the nets
that a ``mux2`` gates, beside its driver. The flop is stitched into the scan chain
just ahead of the nearest flop on its leaf. Every cell keeps its place, the fill and the taps stay, and only the nets
whose pins change are routed again. The changed strip has its own sign-off configuration,
``signoff/csm_strip_eco.toml``, whose ``[frozen]`` table compares it with release 1.1's routed strip.

Placement under the matrix
--------------------------

The die is 7,734.44 x 911.20 um and is placed unrotated (R0), north edge up. The tiles sit at y = 728.96 to
892.16 um, under the rows of the pixel input buffers along the north edge, each 1,899.80 um wide, with a 23 um
channel west of every tile and east of tile 3.

.. list-table::
   :header-rows: 1

   * - Tile
     - x (um)
     - Matrix columns
     - ``fe_clk`` pin x (um)
   * - ``u_tile0``
     - 33.12 to 1,932.92
     - 0 to 3
     - 21.39
   * - ``u_tile1``
     - 1,955.92 to 3,855.72
     - 4 to 7
     - 1,944.19
   * - ``u_tile2``
     - 3,878.72 to 5,778.52
     - 8 to 11
     - 3,866.99
   * - ``u_tile3``
     - 5,801.52 to 7,701.32
     - 12 to 15
     - 5,789.79

Each column is a quarter of its tile (474.95 um) and holds the 36 pins of its four pixels. A pixel's pins are a group
of nine on a 3.68 um pitch (height bits 0 to 7, then the hit flag), and the groups of rows 0 to 3 follow each other
west to east, 118.68 um apart. Column 0's pins run from x = 77.97 to 463.45 um and column 15's from 7,270.99 to
7,656.47 um. You align the matrix so that each column's front ends lie over their own column's pins, and bring the
wires straight down on met2. Every ``fe_clk[t]`` pin sits in the channel west of tile t.

The signal pins on the north and south edges are on met2, 0.14 um wide and 0.49 um deep, and those on the west edge on
met3, 0.30 um wide and 0.80 um deep. The abstract blocks li1 and met1 to met5 over the whole outline, so nothing of
the chip may route over the strip. The exact order and position of every pin on the two long edges is in the pin
tables ``doc/pins_north.csv`` and ``doc/pins_south.csv``. They are generated from the routed database by
``scripts/views/pins.tcl``, which also checks that every pixel input lies over its own column, and the strip's
sign-off compares them with the tables that ``make views`` writes. The west edge carries the 100 AXI4-Lite pins
between y = 185.83 and 522.73 um, with ``s_axi_aclk`` at the top.

The south edge carries, west to east, the scan pins of chains 0 and 4 (x = 967 to 999 um) and of chains 1 and 5
(2,890 to 2,922 um), the stream and strobe with ``scan_en`` (3,802.59 to 3,931.39 um), the scan pins of chains 2 and
6 (4,813 to 4,845 um) and of chains 3 and 7 (6,736 to 6,768 um), then ``rst_n``, ``test_mode`` and ``scan_clk``
(7,472 to 7,479 um), ``ref_clk`` (7,584.25 um) and the PLL supplies under the PLL.

Clocks
------

The PLL inside the east end makes ``core_clk`` (80 MHz) from ``ref_clk`` (20 MHz). ``core_clk`` itself reaches no
port. The strip forwards it to you on two kinds of output.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Waveform
     - Used by
   * - ``ref_clk`` (in)
     - PLL reference
     - 50 ns
     - the PLL and its relock sequencer
   * - ``fe_clk[3:0]`` (out)
     - ``core_clk``
     - 12.5 ns, 50% duty
     - the front ends above tile t
   * - ``s_axi_aclk`` (out)
     - ``core_clk`` gated open on every second cycle
     - 25 ns, high for 6.25 ns
     - the slow-control neighbor
   * - ``scan_clk`` (in)
     - shift clock, test mode only
     - 40 ns
     - the tester

``fe_clk[t]`` is the clock of tile t's front ends. They launch the pixel data on its rising edge, and the strip
captures it at its registers with ``core_clk`` one period later. The forwarded clocks and the strip's registers come
from the same tree, so a rising edge of ``fe_clk`` at its pin and at the capture registers are close. In release 1.1
the ``fe_clk`` ports are reached 5.544 to 5.809 ns after the PLL output at ss, and the strip's and tiles' registers
5.420 to 5.932 ns after it (flat clock-tree check). The pixel data must arrive at the pins within the budget in `Port
budgets`_, counted from ``fe_clk`` at the pin, and any delay of your own clock distribution from the ``fe_clk`` pin to
the front ends counts against it.

``s_axi_aclk`` rises with every second rising edge of ``core_clk`` and stays high for one ``core_clk`` half period.
The neighbor runs its AXI4-Lite master on it, launching on its rising edge and capturing the strip's outputs on the
next one. It must treat it as a clock that can stop, because it carries no guaranteed edges before the first restart
after power-up and it stops while the PLL relocks (see `Resets and PLL configuration`_). A stop lasts at least 128
``ref_clk`` periods (6.4 us) and at most about 24 us, an estimate that rests on the PLL locking within 20 us. The clock
stops low after a full pulse and restarts with a full pulse, never with a short one. Its own clock distribution from
the ``s_axi_aclk`` pin counts against the AXI budgets.

In the strip's timing model every arc counts from the rising edge of ``ref_clk``, with the PLL output taken as aligned
with it. Timed with the integration SDC's 20 fF of load, ``fe_clk`` rises 5.40 to 5.65 ns after ``ref_clk`` at ss and
``s_axi_aclk`` 5.61 ns after it, without on-chip variation (2.92 to 3.17 ns and 3.16 ns at tt, 1.92 to 2.12 ns and
2.11 ns at ff; release 1.1's views). These figures rest on the PLL's own views and are estimates until the analog team gives
the PLL's phase offset.

Power
-----

The logic supply (``VPWR``, ``VGND``) is fed by the chip grid along both long edges, at the strip's met5 straps. The
strip's met5 straps are 1.6 um wide and run the whole length, ``VPWR`` and ``VGND`` alternating every 13.6 um, and they
are the supply pins of the abstract (32 ``VPWR`` and 33 ``VGND``). The IR analysis feeds each net on its outermost
strap at each long edge, every 480 um from x = 30 to 7,710 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Feed points, north edge
     - Feed points, south edge
   * - ``VPWR``
     - met5
     - 18 on the strap at y = 881.28 um
     - 18 on the strap at y = 38.08 um
   * - ``VGND``
     - met5
     - 18 on the strap at y = 867.68 um
     - 18 on the strap at y = 24.48 um
   * - ``VDDA``
     - met4
     -
     - its own pin, x = 7,654.32 to 7,664.32 um
   * - ``VSSA``
     - met4
     -
     - its own pin, x = 7,684.32 to 7,694.32 um

You must feed the strip at least at these points, since its IR figures assume them. ``VDDA`` and ``VSSA`` are the
PLL's separate 1.8 V supply. Each pin is 10 um wide and 2 um deep on the south edge, and they carry 2 mA. They are not
joined to ``VPWR`` or ``VGND`` inside the strip, and you must feed them only through these pins, from a supply of
their own.

The static drops of the two levels add, so the 3% limit on ``VPWR`` and ``VGND`` is shared as 1% in the tile and 2% in
the strip. The strip's figures are estimates, with each SRAM taken at 5 mW and the PLL at 3.6 mW from its own views.

.. list-table::
   :header-rows: 1

   * - Net
     - Share
     - Worst drop
     - Run
   * - ``VPWR``, tile
     - 1%
     - 0.0122% (0.219 mV)
     - release 1.1
   * - ``VGND``, tile
     - 1%
     - 0.0114% (0.205 mV)
     - release 1.1
   * - ``VPWR``, strip
     - 2%
     - 0.62% (11.1 mV)
     - release 1.1
   * - ``VGND``, strip
     - 2%
     - 0.47% (8.51 mV)
     - release 1.1
   * - ``VDDA``, ``VSSA``
     - 2%
     - 0.0065% (0.117 mV)
     - release 1.1

Resets and PLL configuration
----------------------------

The strip has two resets, and a relock of the PLL acts like a third. Each reset asserts asynchronously and is released
synchronously to the clock of its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - Core reset
     - ``rst_n`` low, or a relock from its stop edge until the restart
     - tiles, event queues, pipelines, frame control, readout, drop counters, settings in use. It sets
       ``STATUS.CORE_RESET``.
     - ``rst_n`` low for 50 ns
   * - AXI reset
     - ``s_axi_aresetn`` low
     - register file except ``PLL_CFG`` and ``STATUS.CORE_RESET``, including the pending set
     - 50 ns (two ``s_axi_aclk`` periods)
   * - Relock
     - a ``PLL_CFG`` write, ``rst_n`` while the PLL runs a value other than 0x34, or a loss of lock
     - stops ``axi_clk``, ``s_axi_aclk`` and ``fe_clk`` and restarts them after a fresh lock
     - a stop of 128 ``ref_clk`` periods

A reset of one domain leaves the other running, and a reset alone never stops a clock. ``rst_n`` low returns
``PLL_CFG`` to 0x34 at once, without a clock. While the PLL runs 0x34, ``rst_n`` is therefore a core reset only, and
``fe_clk`` and ``s_axi_aclk`` keep running. If a ``PLL_CFG`` write has put another value in use, ``rst_n`` also starts
a relock to 0x34, which stops both clocks 175 ns to 300 ns after ``rst_n`` falls. ``rst_n`` must come from the chip's
own reset logic and not from the neighbor, because it is the only way out of a PLL setting that never locks.
``ref_clk`` must run whenever ``rst_n`` is high, because the relock sequencer runs on it.

At power-up, proceed as follows:

#. Power up with ``rst_n`` low and ``ref_clk`` running, and keep ``rst_n`` low for at least 8 ``ref_clk`` periods.
   ``PLL_CFG`` is 0x34 (multiply by four).
#. When the PLL has locked, the sequencer starts ``axi_clk``, ``s_axi_aclk`` and ``fe_clk`` together, whether ``rst_n``
   is still low or not. Before that they carry no guaranteed edges.
#. Release ``rst_n``. With the clocks running, the core leaves reset at the second ``core_clk`` rising edge. The
   pipelines then clear their banks for 256 cycles, during which ``STATUS.CLEARING`` is set, events are dropped and
   counted and ``ro_valid`` stays low.
#. Hold ``s_axi_aresetn`` low while ``s_axi_aclk`` runs for at least two periods, then release it. The AXI reset ends at
   the second ``s_axi_aclk`` rising edge after the release, and a request that is already waiting is accepted at the
   fourth.
#. Clear ``STATUS.CORE_RESET``, which the core reset of power-up has set, then write the settings and commit them.

``PLL_CFG`` (0x30) drives the PLL's eight static configuration bits. Bits [3:0] are the feedback multiplier, and a write
with any other value than 4 there is refused (OKAY, no change). Bits [7:4] set the loop bandwidth, where 0 is not
allowed. A write with ``s_axi_wstrb[0]`` low, a write of the value already held, a write while ``rst_n`` is low and a
write up to the second ``s_axi_aclk`` edge after ``rst_n`` rises are answered at once with no relock. Any other write
relocks the PLL, and you see this at the ports:

.. list-table::
   :header-rows: 1

   * - Edge
     - At the ports
   * - W (``s_axi_aclk``)
     - The write's address and data are accepted. Every AXI ready output goes low and ``s_axi_bvalid`` stays low.
   * - S, 15 to 24 ``core_clk`` edges after W
     - Last rising edge of ``fe_clk``, and of ``s_axi_aclk`` (or S-1). Both stop low after a full pulse. Just after S
       ``ro_valid`` falls and the core is in reset.
   * - S to R+1
     - No edge on ``fe_clk`` or ``s_axi_aclk`` for at least 128 ``ref_clk`` periods (about 6.6 us with the PLL model,
       about 24 us at most)
   * - R+1
     - ``fe_clk`` and ``s_axi_aclk`` restart together with a full pulse
   * - R+3
     - First edge at which the core takes inputs, followed by the 256-cycle clear
   * - 7th to 12th ``s_axi_aclk`` edge from R+1
     - ``s_axi_bvalid`` rises with OKAY, which tells the master that the relock is complete
   * - 7th to 12th edge after that, or the response taken, whichever is later
     - The ready outputs can rise again

The write response therefore waits for the relock, and the neighbor must allow for a response that arrives up to about
24 us of stopped clock after W, plus the restart. While it waits it can start no other transfer. After a relock the
counts, frames and drop counters start again from zero, and the settings in use are back at their reset values until a
committed set is applied at the next strobe. Hits that the front ends hold during the stop are dropped and counted. An
AXI reset while a write waits for its relock loses the response but not the value, and the ready outputs stay low
until the relock is complete. A value that the PLL does not support never locks, the response is not given and only
``rst_n`` leaves it. In test mode the PLL receives 0x34 whatever the register holds, and the sequencer runs on
``scan_clk``. The cycle-level rules are in Interface, "PLL configuration".

A relock can also come without a write, after a loss of lock, and it returns the window, the thresholds and the mask
in use to their reset values like every core reset. Every core reset sets ``STATUS.CORE_RESET``, and the AXI reset
leaves it alone. When your software reads the bit set, it clears it and then commits its settings again, in the order
and with the cycles given in Interface, "Settings after a relock".

The relock counts rest on requirements of the PLL that its data sheet does not give. They are estimates from the PLL's
own views, and the PLL must meet them:

.. list-table::
   :header-rows: 1

   * - Property
     - Requirement
   * - Output after a change of the bits
     - Within 3.05 us either lock is low, or the output is back within 80 MHz and 100 ps of period jitter
   * - Lock high
     - After 3.15 us of unbroken lock, the output stays within 80 MHz and 100 ps of period jitter until lock falls
   * - Lock low
     - Every loss of lock gives a low pulse at least 1 ns wide
   * - Lock time
     - A supported value locks within 20 us

Port budgets
------------

The budgets below are those of the strip's constraints, and the integration SDC (``csm_strip_func.sdc`` and
``csm_strip_shift.sdc`` in the views) states them on the strip's ports alone. A budget "at the pin" counts from the
forwarded clock at the strip's pin. A budget "at the registers" counts from the strip's mean register arrival, which
the SDC adds as the source latency of ``core_clk`` (func) or folds into the delays (shift). The inputs are driven by
``sky130_fd_sc_hd__buf_4`` and the outputs carry 20 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Mode
     - Reference
     - Input delay (min, max)
     - Output delay (min, max)
   * - North
     - ``fe_height``, ``fe_hit`` of tile t
     - func
     - ``fe_clk[t]`` at the pin
     - 0, 5.6 ns
     -
   * - South
     - ``ro_ready``, ``ro_frame``, ``ro_data``, ``ro_valid``
     - func
     - ``core_clk`` at the registers
     - 0, 5.0 ns
     - 0, 5.0 ns
   * - South
     - ``scan_in``, ``scan_out``
     - func
     - ``core_clk`` at the registers
     - 0, 5.0 ns
     - 0, 5.0 ns
   * - West
     - ``s_axi_*``
     - func
     - ``s_axi_aclk`` at the pin
     - 0, 12.5 ns
     - 0, 12.5 ns
   * - All
     - every data port and ``rst_n``
     - shift
     - ``scan_clk`` at the registers
     - 0, 12.0 ns
     - 0, 12.0 ns

``rst_n`` and ``s_axi_aresetn`` are asynchronous in func, and ``s_axi_aresetn`` is masked in test mode. The mean
register arrivals were measured by ``make views`` on release 1.1's database.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` (func)
     - ``scan_clk`` (shift)
   * - ss_100C_1v60
     - 5.497 ns
     - 6.161 ns
   * - tt_025C_1v80
     - 3.090 ns
     - 3.454 ns
   * - ff_n40C_1v95
     - 2.064 ns
     - 2.305 ns

Release 1.1's sign-off meets these budgets. Its worst setup slack is +0.230 ns at ss, on a path inside the strip from
frame control to the readout's output register, and its worst hold slack +0.038 ns at ff. The flat timing of both
levels gives +0.230 ns and +0.038 ns in func, and +4.663 ns and +0.037 ns in shift. A read of the drop counters runs
from the ``s_axi_araddr`` pins on the west edge to the counters, most of them 1.4 to 2.2 mm east, and back, so the AXI
inputs keep 3.03 ns of setup slack at ss (6.00 ns in run 16, before the counters' read-back was selected beside them).
The worst slack of each port group at each corner is in ``reports/timing/model_against_signoff.txt``. Slacks on paths
into or out of the SRAMs are estimates.

Test mode and scan
------------------

With ``test_mode`` high, ``scan_clk`` replaces the PLL output for every register, clock gate and SRAM, every reset
follows ``rst_n`` alone (PLL lock and ``s_axi_aresetn`` are masked), and the PLL receives 0x34. ``scan_en`` high
shifts every chain and holds both chip selects of every SRAM inactive. During shift ``fe_clk`` and ``s_axi_aclk``
carry ``scan_clk``, so the front ends and the neighbor see the shift clock. Shift runs at 25 MHz, and the shift-mode
budgets above apply.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
     - Contents
   * - 0 to 3
     - ``scan_in[t]``
     - ``scan_out[t]``
     - 1,187 each
     - the chain of tile t
   * - 4 to 7
     - ``scan_in[4]`` to ``scan_in[7]``
     - ``scan_out[4]`` to ``scan_out[7]``
     - 730, 730, 730 and 728
     - the strip's own registers

The chains are stitched by placement, so each chain's ports sit on the south edge under the part of the strip that it
covers (chain t and chain t+4 under tile t). A pattern of 1,187 shift cycles loads every chain. The lengths are those of
release 1.1, where the project's scan shift simulation of the routed strip passed on all eight chains with the PLL
unlocked. The spare flops (15 in each tile, 244 in the strip) are on no chain. In release 1.2 the strip's spare flop
that holds ``STATUS.CORE_RESET`` is stitched in metal into one of chains 4 to 7, which is one flop longer than above,
and the other spare flops stay off the chains.

Hand-off views
--------------

``make views`` builds the views into ``build/handoff/`` after ``make signoff``, from the routed databases, sign-off's
extracted parasitics and the run's reports. It took about six minutes on release 1.1's build, starts from an empty
folder, and stops with the name of the first missing input. ``make views-fails`` then runs each of its checks once on
a bad input. The sizes below are those of the views built at ce13eaf.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Size
     - Content
   * - GDS
     - ``gds/csm_strip.gds``, ``gds/csm_tile.gds``
     - 118 MB, 26 MB
     - The strip with the four tiles and the eight SRAMs merged in (the SRAMs from the PDK's
       ``sky130_sram_macros`` layout, not by reference). The ``csm_pll`` cell is empty, and you replace it with the analog
       team's layout. The build checks that the tile and SRAM cells hold shapes and that the PLL cell is empty.
   * - LEF
     - ``lef/csm_strip.lef``, ``lef/csm_tile.lef``
     - 120 kB, 86 kB
     - The strip's outline, 736 signal pins (580 north and 56 south on met2, 100 west on met3), ``VPWR`` and ``VGND`` on
       their met5 straps, ``VDDA`` and ``VSSA`` at their south pins, and obstructions on li1 and met1 to met5 over the
       whole outline. The strip's LEF carries no antenna gate or diffusion area on its pins, and the strip's inputs
       have no diode of their own, so your antenna check does not see the strip's wire and gates behind its pins.
       The tile's abstract is the one the strip was built with; from run 28 on it gives each pin the gate and
       diffusion areas behind it, each input's own diode included, and no wire area.
   * - Liberty
     - ``lib/csm_strip_CORNER.lib``, ``lib/csm_tile_CORNER.lib``
     - 452 kB, 300 kB each
     - Timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a session with that corner alone,
       in func mode. The strip's model has 1,363 arcs, all from ``ref_clk``: setup and hold on the inputs,
       clock-to-output on the outputs, and the rising edges of ``fe_clk[3:0]`` and ``s_axi_aclk``. Its setup and hold
       arcs carry sign-off's 5% derates; its clock-to-output arcs are nominal, for your own derates. In releases 1.0 to
       1.2 each input is taken with an ideal edge. From release 2.0 on, each input of the strip's model is taken with
       the transition of the SDC's driving cell (``buf_4``) at that port's load, and each input of the tile's with the
       largest slew that the strip's drivers give at that pin over the four tiles
       (``flow/csm_tile/input_transitions.tcl``). No model of the shift mode is written. The tile's models are those
       of its own abstract build, written the same way.
   * - Netlists
     - ``netlist/LEVEL.v``, ``netlist/LEVEL_power.v``
     - strip 3.9 MB and 10.8 MB, tile 4.7 MB and 6.6 MB
     - Verilog of both levels, without and with supply pins. The first leaves out fill, taps and antenna diodes, so that
       it simulates with the kit's models. The second keeps taps and diodes, and ties the SRAMs' ``vccd1`` and
       ``vssd1`` to ``VPWR`` and ``VGND`` and the PLL to ``VDDA`` and ``VSSA``.
   * - SPEF
     - ``spef/LEVEL_CORNER.spef``
     - strip 39 to 40 MB, tile 24 to 25 MB
     - Sign-off's extraction of both levels at each corner
   * - SDC
     - ``sdc/csm_strip_func.sdc``, ``sdc/csm_strip_shift.sdc``
     - 14 kB, 13 kB
     - The strip's clocks, forwarded clocks and port budgets on its ports alone. Set ``csm_strip_corner`` before you read
       a file, since the mean register arrival differs by corner (ss_100C_1v60 otherwise).
   * - PLL views
     - ``pll/``
     - 17 kB
     - The PLL's LEF, its Liberty at the three corners and its behavioral model, as the strip used them, with a note
       of the data sheet figures that they rest on
   * - Pin tables
     - ``pins/pins_north.csv``, ``pins/pins_south.csv``
     - 30 kB, 3 kB
     - Order, direction, x, layer and width of every pin on the long edges, with each pixel's column and tile
   * - Reports
     - ``reports/``
     - 11 MB
     - Flat timing of both levels (func and shift at every corner), the flat clock-tree check, the strip's worst setup and
       hold paths from sign-off, the model's port slacks beside sign-off's, static IR drop of ``VPWR``, ``VGND``,
       ``VDDA`` and ``VSSA`` with the strip's voltage maps, the feed points (``reports/ir/feed_points.csv``) and a
       summary

The strip's timing model is written after the generated clocks are removed and ``ref_clk`` is made a second source of
``core_clk``, because a model can only refer to ports and the PLL's view has no arc from ``ref_clk``. The model
therefore takes the PLL output as aligned with ``ref_clk``, and every arc in it is an estimate until the PLL's phase
is known. Only the rising edges of the forwarded clocks are kept, and their waveforms are in the integration SDC. An
output pin's capacitance in the model is the strip's own load on that net (2 fF on ``s_axi_aclk``), which the model's
tables count as part of the total load.

``make views`` also times the model as a chip would, in a wrapper with the strip's ports under the func SDC, and
writes its worst slack by port group beside sign-off's (``reports/timing/model_against_signoff.txt``). On release 1.1
the model's setup slacks lie 0.07 ns below to 0.40 ns above sign-off's, the largest at the west outputs and the scan
and south inputs at ss, and its hold slacks 0.01 ns below to 0.32 ns above. The model's setup and hold arcs carry sign-off's 5% on-chip
variation, measured for each input with and without the derates. Its clock-to-output arcs are nominal, so you apply
your own derates to them.

The PLL's views rest on these figures of the PLL's data sheet: 200 x 200 um, a 20 MHz reference from the south edge,
80 MHz out (four times the reference) with 100 ps of period jitter, an asynchronous lock output, eight static
configuration bits, no signal over it on met1 to met4, and ``VDDA``/``VSSA`` as separate 1.8 V nets drawing 2 mA from
their own feed points. The jitter is part of the 375 ps setup uncertainty of the constraints, and the 2 mA (3.6 mW)
enter the IR analysis. The note in ``pll/README.rst`` says where each figure is carried.

Open items
----------

No item of sign-off is open in release 1.1, and ``signoff/pending`` holds no row. These limits of the views remain.

- The SRAM figures rest on the kit's typical view, and every PLL figure on the project's own PLL views. They are
  estimates until the memory's slow and fast views and the analog team's PLL views replace them.
- Up to release 1.2 the timing models take each input with an ideal edge. Where your driver gives a slow edge at a
  pin, the first cells behind it are slower than the model says (about 0.09 ns at a tile input with a 0.216 ns edge at
  ss). Release 2.0's models take a real edge at each input.
- The strip's clock insertion delay is 5.944 ns at ss, 0.056 ns inside its 6.0 ns limit (``runs/eco-1.1.rst``,
  finding 3). A change that slows the strip's clock spine would reach the limit first.
