Design
======

The strip (``csm_strip``) sits under the 16 x 4 pixel matrix of a photon-counting CT readout chip. In every ``core_clk``
cycle (80 MHz) each pixel's front end delivers an 8-bit pulse height and a hit flag. The strip finds the pixel that
collected the most charge in each cluster, sums the charge around it, sorts the event into energy bins and counts it in
SRAM frames, which a readout engine streams south. An AXI4-Lite register file on the west edge sets the coincidence
window, the energy thresholds, the pixel mask and the PLL, and reports the strip's status. The analog team's PLL sits
inside the east end of the strip and makes ``core_clk`` from a 20 MHz reference.

The strip is built in sky130 with the sky130hd cells and the ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. What you see
at the ports and registers is specified in the Interface chapter, and this chapter does not repeat it.

Levels
------

The design has two levels. Their names are used for the RTL modules, the sign-off configurations and the build folders.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Planned cells
   * - Partition
     - ``csm_tile``
     - 16 pixels (4 columns by 4 rows), hardened once and placed four times as ``u_tile0`` (west) to ``u_tile3`` (east)
     - 15,000
   * - Top
     - ``csm_strip``
     - Four tiles, eight SRAMs, the PLL, the event queues, counter pipelines, frame control, readout engine, AXI4-Lite
       register file, clock and reset generation
     - 11,000 of its own

The specification estimates about 71,000 cells. The number of energy thresholds, ``NUM_THRESHOLDS`` (``T``), moves the
size most, because it sets the comparators and masks in every pixel's decision logic, the lane widths and the adders of
the counter pipelines. It does not change the throughput. 2 to 4 are accepted. It is the default ``CSM_NUM_THRESHOLDS``
in ``rtl/csm_params.vh`` and not a module parameter, because a hardened tile is instantiated without parameter
overrides. The rule is to keep the value that brings the total nearest 71,000, and that value is 2, the lowest.

The measured size replaces the estimate. At ``T`` = 2 synthesis gives 87,169 cells: 18,761 in each tile (75,044 in
four) and 12,125 of the strip's own (runs/synthesis.rst). Every accepted value lies above the estimate, because the
delay-driven mapping that meets 80 MHz at the slow corner maps the tile to about three times the cells that an
area-driven mapping gives. Later RTL changes add a few percent, and each run record gives its own count.

Data flow
---------

Pixels and tiles are numbered as in Interface, "Strip ports". Events move from each tile through its own event queue
and counter pipeline into its SRAM bank, and frames leave through the readout engine.

Tile
~~~~

Each pixel registers its inputs and holds its peak height while its coincidence window is open. A hit opens the window
for ``W`` cycles (2 to 8, from the register file), and a hit anywhere in the eight-neighborhood reloads it, with effect
in the next cycle. When a window closes, the pixel competes with the neighbors whose peaks count for it. The largest
peak wins, and an equal peak loses to the lower pixel index. A pixel whose window has closed is held. Its peak keeps
counting for the neighbors whose windows overlapped its own, so a cluster whose windows close in different cycles gives
one event, at its largest pixel, with the full sum. A pixel that opens later ignores it. When a held pixel is hit again,
every open neighbor in its hold set whose peak the held peak beats retires. It takes no decision and gives no event,
and becomes held with the neighbors that were open with it, or opens with its new height alone if it is hit too, so the
second photon gives its own event. A tie-off beyond the matrix edge
is never hit, open or held, so it never wins a tie. The rules are given cycle by cycle in Interface, "Event formation".

A pixel mask takes noisy pixels out of event formation. Each tile takes the 16 mask bits in use on ``cfg_mask`` and
gates each pixel's hit ahead of the hit register, which also drives the edge outputs, so the neighbor tile sees a
masked edge pixel as never hit and needs no mask bits. A masked pixel that is open when its bit comes into use becomes
idle without a decision. A held one stays held until its hold set is empty, so a neighbor that it beat cannot win later
and no charge is counted twice.

The winner's energy is the largest of its four 2x2 corner sums, neighbor columns included. It is compared with every
threshold, and the event carries the pixel and a mask of the thresholds passed, because the thresholds need not be in
order. An event whose window closes in cycle n is on the tile's lane ports in cycle n+4. The front ends' dead time allows
five cycles.

The reload path (a registered hit, a nine-input OR, the reload mux and the window counter) is one cycle long and crosses
the tile edge in both directions, so it cannot be pipelined. Tiles exchange the registered hits, held peaks and window
state (open, and the hold set) of their edge columns, and every edge output is a register output. The same netlist sees
a neighbor at one end and the strip's tie-off at the other in tiles 0 and 3.

Any two pixels of one 2x2 quadrant are neighbors, so at most one pixel of a quadrant can win in a cycle. The tile has
four event lanes, one per quadrant, never serializes events and needs no queue of its own.

Event queue
~~~~~~~~~~~

Each tile's four lanes enter its event queue at the top, which holds 8 events, takes up to four a cycle (lane 0 first)
and issues one. The queue cannot stall the front ends, so an event that finds it full is dropped and counted. The drop
rules are in Interface, "Counting".

Counter pipeline
~~~~~~~~~~~~~~~~

Each bank has a read-modify-write pipeline that issues one operation a cycle, on one address of both macros (a word pair
of four 16-bit counters). The sources, in priority order, are:

#. a clear operation, only during the post-reset clear, which writes zero to addresses 0 to 255 in turn,
#. a drain operation granted by the readout engine, which reads a word pair for the stream and writes zero back,
#. the head of the event queue, which carries the pixel, the threshold mask and the frame slot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Action
   * - I
     - i
     - Drives the address on read port 1 of both macros
   * - R
     - i+1
     - The macros register the address at edge i+1 and read at the falling edge. ``dout1`` is valid before edge i+2.
   * - C
     - i+2
     - The capture registers hold the pair, and forwarding may replace it. An event adds one to each counter whose mask
       bit is set, stopping at 0xFFFF. A drain hands the pair to the readout engine. Drain and clear give zero.
   * - W
     - i+3
     - The write register drives port 0. The macros register it at edge i+4 and write the array at the falling edge in
       cycle i+4.
   * - H1
     - i+4
     - Copy of the write (address and data), kept for forwarding
   * - H2
     - i+5
     - Copy of the write, kept for forwarding

A read issued in cycle j reads the array at the falling edge in cycle j+1, so it sees the write of an operation issued
in cycle i only when j is at least i+4. At j = i+3 the read and the write meet at one falling edge, where the macro's
result is undefined. An operation issued 1, 2 or 3 cycles after another to the same address therefore takes that
operation's data from W, H1 or H2 in its own C stage, and the youngest match wins. Back-to-back events to one pixel are
all counted, at any spacing.

Each pipeline retires one event a cycle outside drain operations, so the four tiles retire at most 4 x 80 M = 320 M
counts/s.

Frames
~~~~~~

The frame strobe ``ro_frame`` closes the current frame in all four banks in the same cycle, so frame timing follows the
strobe. The frames are counted in a ring of 16 slots, each holding one frame of all 64 pixels. When the slot that the
next frame needs has not been drained, that frame is overrun. Its events are dropped and counted, a sticky status bit is
set, and the stream reports the run of overrun frames in one header, so two exposures are never added in one slot. The
rules are in Interface, "Frame control".

A strobe in cycle s divides the work so that every event is counted in the frame whose thresholds it was compared
with. Windows that close in cycle s or earlier count in the old frame with the old thresholds, and windows that close
in s+1 or later count in the new frame with the new ones. The new thresholds reach the tiles' compare stage in cycle
s+4, and the queues switch their frame tag for events that are on the lane ports in cycle s+5 or later. Both delays
are the tile's fixed latency, the same for all four tiles. The new window length and the new mask apply to hits from
cycle s+1 on.

Readout
~~~~~~~

A bank drains the slot of a closed frame only when its queue holds no event tagged with that slot. Events of that slot
that are still in stages R to H2 reach the drain through forwarding. The readout engine holds one word pair per bank
(eight stream words). A bank requests its next drain operation in the cycle after the second word of its previous pair
has entered the output stage, which is the output register or, while ``ro_ready`` stalls it, a skid register behind
it. The skid register keeps ``ro_ready`` off the engine's own logic. Frame control forms both next values of every
register that the stream's last word changes, and ``ro_ready`` only selects one of them at the flop, so it passes at
most a few cells before it reaches a flop. A low ``ro_ready`` never stalls a pipeline, and no count is zeroed before
it has been read. Drain
operations are the only cycles in which a tile retires no event. The word order and the header are in Interface,
"Readout stream".

Memories
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Macro
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um, 256 words of 32 bits), eight in all, behind ``csm_sram``
   * - Bank t
     - Two macros under tile t, addressed together
   * - Low macro
     - Counters 0 and 1 of a pixel
   * - High macro
     - Counters 2 and 3 of a pixel
   * - Address
     - ``{slot[3:0], q[3:0]}``, 16 frames of 16 pixels
   * - Port 1 (read only)
     - Counter reads and drain reads
   * - Port 0 (read-write)
     - Writes only

The macros put read data out after the falling edge of ``clk1``, so the capture registers have half a cycle. They must
sit at the ``dout1`` pins with no logic in front of them, on the same clock leaf as ``clk1`` and never later than it.
The macro's model drives ``dout1`` unknown just after the rising edge, which timing analysis cannot see. The Liberty
views of the macros are typical only, so every SRAM figure in this chapter is an estimate and carries a 10% derate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Mode
   * - ``ref_clk``
     - Port ``ref_clk``
     - 50 ns
     - func
   * - ``core_clk``
     - PLL output pin
     - 12.5 ns
     - func
   * - ``axi_clk``
     - ``core_clk`` through a clock gate enabled every second cycle (25% duty)
     - 25 ns
     - func
   * - ``s_axi_aclk``
     - The same clock forwarded on port ``s_axi_aclk``
     - 25 ns
     - func
   * - ``fe_clk0`` to ``fe_clk3``
     - ``core_clk`` forwarded on ports ``fe_clk[3:0]``
     - 12.5 ns
     - func
   * - ``scan_clk``
     - Port ``scan_clk``
     - 40 ns
     - shift

Every clock has a setup uncertainty of 375 ps (PLL jitter included) and a hold uncertainty of 50 ps. ``ref_clk``
clocks the PLL relock sequencer, and in test mode ``scan_clk`` replaces it through the sequencer's own clock mux. The
PLL Liberty has no arc from ``ref_clk`` to the PLL output, so the sequencer and the ``core_clk`` side exchange levels
through two-flop synchronizers. The sequencer stops and restarts ``axi_clk``, ``s_axi_aclk`` and ``fe_clk`` at one
``core_clk`` edge, because a single register stage after the run level's synchronizer holds every gate enable.
``core_clk`` itself is never stopped.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``csm_clock_gate``, with ``scan_en`` on the test enable.
``axi_clk`` is made by such a gate at the same depth as the others, with its enable toggled every cycle, so it has the
insertion delay of ``core_clk`` and needs no bypass mux in test mode. A divider register in the clock path would put the
AXI registers at least 1 ns behind the core registers, outside the skew limit. Every ``axi_clk`` edge is also a
``core_clk`` edge, so paths between the two clocks are timed in one ``core_clk`` period without exceptions. The clock
mux, the synchronizers and the reset synchronizers are behind ``csm_clock_mux``, ``csm_sync`` and ``csm_reset_sync``.

Resets and modes
----------------

There are two resets, and a relock acts like a third. The core reset comes from ``rst_n`` and from a relock, and
clears the tiles, queues, pipelines, frame control, readout and the settings in use. After it the pipelines clear
their 256 words before they accept events. The AXI reset comes from ``s_axi_aresetn`` and returns the register file to
its defaults, except ``PLL_CFG`` and ``STATUS.CORE_RESET``. Neither reset stops a clock, so a core reset alone leaves
the clock shared with the slow-control neighbor running.

Registers that the AXI reset does not clear never load from a register that it clears at once. The pending set takes
the AXI reset through a two-flop copy on ``core_clk`` (``pending_rst_n``), so it changes only at ``core_clk`` edges,
and the whole set in use, the mask in use included, loads through one clock gate whose enable carries
``COMMIT[0]``. ``PLL_CFG`` and its relock request load through one clock gate of their own, with the write data as
their input. An AXI reset at a capture edge then acts through one gate latch, which takes the whole set or write, or
none of it. The sign-off crossing check does not judge reset-domain crossings, so a simulation tests these loads with
a clock-tree delay on every register (``make axi-reset-sim``).

A relock can come without a request of software, after a loss of lock, and it returns the window, the thresholds and
the mask in use to their reset values. The sticky bit ``STATUS.CORE_RESET`` tells software that it must commit its
settings again. Every core reset sets it from its assertion and holds it set while it lasts, the AXI reset leaves it
alone, and only a write of software clears it. The bit is one flop on ``axi_clk`` that the core reset clears
asynchronously, and it is stored inverted, because the spare scan flop that holds it has an active-low reset alone
(`Metal-only changes`_).

A relock follows a ``PLL_CFG`` write, a ``rst_n`` pulse while the PLL runs another value than 0x34, or a loss of lock.
The sequencer stops the forwarded clocks and ``axi_clk`` at one edge S and asserts the core reset just after it, applies
the new bits, waits ``HOLD_CYCLES`` (64) ``ref_clk`` periods and then 64 periods (``STABLE_CYCLES``) of unbroken lock,
and restarts the clocks. The core reset is released two edges after the restart. The stop therefore lasts at least 128
``ref_clk`` periods (6.4 us), about 6.6 us with the PLL model, and at most about 24 us if the PLL locks within 20 us.
These counts rest on requirements that the PLL must meet: its output either drops lock or is back within 80 MHz and
100 ps of period jitter within 3.05 us of a change of its bits, it stays so once lock has been high for 3.15 us, every
loss of lock is at least 1 ns wide, and a supported value locks within 20 us. The data sheet gives none of these, so
they are estimates from the PLL's own views. What each reset clears, its minimum length, the edges seen at the ports
and the sequencer's states are in Interface, "Resets" and "PLL configuration".

The strip has two modes, ``func`` and ``shift``. In test mode (``test_mode`` high) a clock mux passes ``scan_clk`` in
place of the PLL output, so every register, clock gate and SRAM runs on ``scan_clk``, and the sequencer's own mux passes
``scan_clk`` in place of ``ref_clk``. The PLL then receives 0x34, and ``rst_n`` holds the sequencer in IDLE with the
clocks running. Every reset synchronizer passes ``rst_n`` straight through, with lock and ``s_axi_aresetn`` masked, so
the tester controls every reset and no shifted pattern reaches a clear. ``rst_n`` is therefore timed against
``scan_clk`` in ``shift``.

Floorplan
---------

The strip is about 8:1, with its long edges as wide as the matrix. Its outline is fixed at RTL freeze from 50%
utilization in the tile and 45% at the top. Utilization is the area of standard cells (taps included) and macros over
the core area, as ``initialize_floorplan`` and the placed design count it. At the top the macros are the tiles, the
SRAMs and the PLL at its own 200 x 200 um, and the PLL keep-out is not counted. The sizes below are derived in
`Sizes and margins`_.

::

   north edge: fe_* pins in column order, fe_clk[t] in the gap west of tile t
   +--------------------------------------------------------------------------+
   |g| tile0          |g| tile1          |g| tile2          |g| tile3         |
   |  channel: clock spine, event lanes, queues and pipelines (L)             |
   |      L0   L0         L1   L1         L2   L2         L3   L3             |
   | AXI +----+ +----+   +----+ +----+ RO +----+ +----+   +----+ +----+ +---+ |
   |     | S  | | S  |   | S  | | S  |    | S  | | S  |   | S  | | S  | |PLL| |
   |     +----+ +----+   +----+ +----+    +----+ +----+   +----+ +----+ +---+ |
   |  channel: write ports, readout, south pins                               |
   +--------------------------------------------------------------------------+
   south edge: ro_*, scan pins, rst_n, ref_clk, VDDA and VSSA under the PLL

.. list-table::
   :header-rows: 1

   * - Object
     - Placement
   * - Port buffers of the pixel inputs
     - Three rows (8.16 um) between the north core edge and the tiles, one ``buf_2`` under each pixel pin
   * - Tiles
     - Under the port buffers' rows, tile t at x = 1,900t + 25 um. A 25 um channel lies west of every tile, tile 0's
       at the west end, and carries that tile's ``fe_clk`` pin.
   * - SRAMs
     - Bank t centred under tile t, its two macros 60 um apart, orientation R0 so that the read ports face north and the
       write ports south. Top edges 0.8 um above a multiple of 6.9 um.
   * - Gaps between SRAMs
     - Wires only, kept free of cells by soft blockages. The write ports are reached through them.
   * - Event queue and counter pipeline of bank t
     - In the channel above the bank, beside the capture registers at the ``dout1`` pins
   * - Register file and the ``axi_clk`` reset synchronizers
     - West end, in a box 260 um wide and 240 um tall whose top lies 50 um under tile 0, beside the north channel
   * - Drop counters
     - Placed freely near the centre. Their read-back select stands with them: the register file sends the read
       address east and takes one 16-bit word back for ``DROP_OVERRUN`` to ``DROP_QUEUE3``, so that the six counters'
       96 bits do not run along the channel above bank 0.
   * - Readout engine, frame control, pending set and settings in use (the mask included)
     - Between banks 1 and 2, beside the ``ro_*`` pins. The settings' read-back select stands with them, so that one
       32-bit word runs west for ``ACTIVE_WINDOW``, ``ACTIVE_THRESHOLD``\ k and ``ACTIVE_MASK0/1``.
   * - PLL
     - South-east corner, 25 um in from the south and east core edges, with a 25 um placement blockage around it. Its LEF
       obstructs met1 to met4. ``ref_clk``, ``VDDA`` and ``VSSA`` are straight below it.
   * - Clock mux and root buffer
     - Beside the PLL's ``clk_out`` pin, on its west face
   * - Spare cells
     - Fixed groups in a grid, placed before global placement, so that every placement row point is within 150 um
       (Manhattan) of a group. The port buffers' rows, the channels between tiles, the macro halos, the PLL keep-out
       and the clock spine's channel hold no group, and the first two are outside the 150 um rule.

``ro_frame`` acts in its own cycle on the frame control and the settings, and the settings in use feed all four tiles.
Placing both at the centre keeps these paths short. Tiles use met1 to met4, and the top uses met1 to met5.

Every strip port that switches has a buffer of its own beside its pin: ``buf_4`` on the other inputs and outputs and
``clkbuf_8`` on ``ref_clk``, ``scan_clk``, ``s_axi_aclk`` and each ``fe_clk`` after its gate. ``ref_clk``'s buffer
stands just outside the PLL keep-out. The met5 supply straps come in VPWR and VGND pairs 4 um apart, every 27.2 um,
so that the last pair lies over the port buffers' rows. The global placer spreads the register file over the west
column, so the flow moves it, with its reset synchronizers, into the box beside the AXI pins after global placement
and keeps their relative order.

Clock tree
----------

The PLL output goes through the test mux to a root inverter beside it, rises to a spine in the north channel 44 um
under the tiles and runs straight west. The PLL sits at the east end, so a tree balanced from the strip's centre
would not shorten the 7 mm from the mux to tile 0 and would double the wire that tile 3 sees. The spine has one
``clkinv_16`` above each tile's ``clk`` pin, 1,923 um apart, and a tap under each pin, a ``clkbuf_16`` or a
``clkinv_16`` as the spine net's polarity needs. At ss a ``clkinv_16`` drives a spine segment in about 0.4 ns, where
a ``clkbuf_16`` takes 0.63. The trunk is hand-placed by ``flow/csm_strip/clock_trunk.tcl``.

Each tap drives these branches:

- the tile's ``clk`` pin. The tile builds its own tree by hand (``flow/scripts/tile_trunk.tcl``): an inverter root
  and one inverter per half-tile at the pin, then branch and leaf buffers. Each early branch is slowed by the size
  of its branch buffer, or by a small buffer ahead of it, to the latest branch of the tile;
- a leaf root for the column's ungated registers north of the SRAM row, and through a second buffer beside the tap,
  one south of the row under the SRAM gap nearest the tap, together with the feeds for the south clock gates and
  SRAM pins;
- a feed for the column's clock gates. A gate with more than 30 registers takes the feed itself, and smaller gates
  sit in groups of four on a buffer at the group's centre. Each gate stands at the centre of its registers. The
  ``axi_clk`` gate takes the tap itself;
- a feed for the column's four SRAM clock pins, each with a ``clkbuf_8`` beside the pin;
- a buffer beside the tap that drives the branch along the channel to the ``fe_clk`` gate in the tile's west gap;
- in the west column, the relock sequencer's clock, which has its own mux and tree and is not balanced with the rest.

Below each root and clock gate, the strip clusters its own leaves as the tile does: registers and SRAM pins go into
leaves of at most 16 within 150 um (half the perimeter of their box), each on a ``clkbuf_16`` at its centre, and the
leaves into branches of at most 12, or four below a clock gate. The tree builder is not run at either level. Every
clock net below the taps whose loads see more than 0.35 ns of slew at ss is then split in two, each half behind a
``clkbuf_16``.

The tree is legalized and then balanced once at ss on the placement's estimate, with every clock wire taken as
met4. A branch is a tile (the pin's arrival plus the latest register of the routed tile, from
``build/csm_tile/reports/clock_insertion.txt``), a column's ungated registers, the registers behind one clock gate,
one SRAM clock pin or one ``fe_clk`` port, and each leaf. Delay stages are added until every branch is within 0.15 ns
of the latest branch less 0.15 ns, counted without its own delay stages: a ``clkdlybuf4s25_2`` (about 0.5 ns) where
more than 0.65 ns is missing, and a ``clkbuf_2`` (about 0.25 ns) otherwise. The farthest stage of each branch is then
given the delay cell that brings the branch nearest the middle of a 0.1 ns window below the latest branch, from ten
cells of 0.19 to 0.87 ns, in three rounds; a branch without a stage gets one, and a late branch's stage is taken out.
The ``s_axi_aclk`` gate is delayed to the AXI registers' latest arrival.

The clock cells are then fixed: every cell that drives a clock net, found from the clock sources through the
network, is placed FIRM, and every clock net and every buffer or inverter on one is ``dont_touch``. The list of
clock cells with their cell, place and orientation is written to ``reports/clock_cells.txt`` of the level, and the
project's clock-tree check compares the final database with it. No later stage adds, removes, resizes or moves a
clock cell: hold repair works around the tree, the ECO rounds after routing change no clock cell, and the shift
round's scan hold cells are ``dlygate4sd1_1``.

Trunk nets (from the test mux to the tile ``clk`` pins, the SRAM pins' drivers and the ``fe_clk`` ports) carry a
non-default rule of double spacing on met4; met5's own spacing (1.6 um) is over five times met4's, and doubled it took
both met5 tracks of a gcell beside the supply straps. The global router takes the clock layer range only as a
preference, so after global routing every guide of a trunk net away from its pins is moved to met5 where it runs east
to west and to met4 where it runs north to south, and every other clock net's met1 guides away from its pins go to
met3 (``hold_clock_guides`` in ``flow/scripts/clock_cells.tcl``). The spine has no wider rule: on met5 its wire
resistance is about 35 ohm a segment, under a tenth of the inverter's drive.

Power
-----

The logic supply nets are ``VPWR`` and ``VGND``, and the PLL has its own ``VDDA`` and ``VSSA``. The tile has met1 rails
and met4 straps, with its supply pins on met4. The top adds met4 straps and met5 straps over the whole strip and joins
the tiles and SRAMs from met5. The chip grid feeds the strip along both long edges, and those feed points are the IR
analysis sources. ``VDDA`` and ``VSSA`` are fed only from their own south-edge pins, by short wide straps to the PLL's
pins, and never meet ``VPWR`` or ``VGND`` in the strip.

Test
----

Both levels use full scan. The chains are stitched by placement, and no chain ends on the first stage of a
synchronizer. Shift runs at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Contents
   * - 0 to 3
     - ``scan_in[t]``, ``scan_out[t]``
     - The chain of tile t
   * - 4 to 7
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - The top's own registers, in four chains of about equal length

The project's scan script shifts a pattern through every chain of the final netlists of both levels, with the PLL model
unlocked. In test mode the relock sequencer runs on ``scan_clk``, ``rst_n`` holds it with 0x34 applied and the clocks
running, and it sees PLL lock as high while ``rst_n`` is high, so a missing lock does not stop the clocks.
``test_mode`` may change only while ``rst_n`` is low, and ``scan_en`` must stay low outside test mode, because the
clock gates' test enable overrides a relock's stop (Interface, "PLL configuration").

Metal-only changes
------------------

Both levels carry spare cells, so that a later change can be made in metal on a routed strip. Stage ``4_spares`` places
fixed groups before global placement, in the grid that the floorplan gives. A group holds two ``inv_2``, two
``nand2_2``, two ``nor2_2``, a ``mux2_2``, a ``buf_4`` and an ``sdfrtp_1``, with every input on one of two ``conb_1``
tie cells and every output open. The flop's clock, scan enable and reset are tied inactive. The spares carry
``dont_touch``, so the scan stitching, the clock balancing and the repairs leave them alone, and no spare flop is on a
chain or a clock net. OpenDB refuses a new connection to a ``dont_touch`` cell (ODB-0369), so a change clears the
attribute on each spare that it uses.

A change keeps every cell of the layout that it starts from, in its place, with the fill and the taps, and changes
only metal and via shapes. It connects the pins of the spares that it uses to its nets in place of their ties and
routes the nets that it touches. It adds, removes, resizes and moves no cell, so its antenna repair changes layers
and adds no diode, and a violation that is left stops the change. The clock tree stays as the base layout has it. The
spine is not rerouted and no delay cell can be taken out, so insertion delay and skew at ss must stay within 0.02 ns
of the base layout's, apart from the leaf of a used spare flop. A used spare flop counts as a strip register. It is
stitched in metal into one of the strip's own chains, and the project's clock-tree and scan checks take it with the
strip's registers, while the spare check judges only the spares that the change's list leaves unused. The tile is
not changed, so every change is made at the strip with the strip's spares.

The change's RTL and bench are patches in ``eco/``, which ``make`` applies to a copy of the sources under
``build/eco/src``.
``rtl/``, ``tb/`` and the flow stay as the base release has them, so ``make signoff`` rebuilds the base strip
unchanged, and sign-off's record comparison holds its figures to the base release's. An ECO script makes the change
on that routed strip, and the result is signed off with its own configuration, ``signoff/csm_strip_eco.toml``. Its
``[frozen]`` table compares the result with the base strip, ``base_layers`` among its checks (the same cells in the
same places, fill included).

Release 1.2 is such a change of release 1.1. It adds bit 3 of ``STATUS`` (``CORE_RESET``) and sets the version in
``ID`` to 0x03, with a spare flop for the flag on an ``axi_clk`` leaf and spare gates for its clear, its read and the
new bit of the version. The cases behind these rules are rows E1 to E5 of the design review.

Sizes and margins
-----------------

The figures below are the plan's estimates, derived from the specification's numbers. The run records compare them
with the measured figures.

Areas
~~~~~

A cell is taken at about 12 um\ :sup:`2`. A tap (``sky130_fd_sc_hd__tapvpwrvgnd_1``, 0.46 x 2.72 um) is placed every
28 um along each row, so taps take about 1.6% of the row area. Rows are 2.72 um high.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each (um\ :sup:`2`)
     - Area (um\ :sup:`2`)
   * - Tile cells
     - 15,000
     - 12
     - 180,000
   * - Tile taps (66 in each of 73 rows)
     - 4,818
     - 1.25
     - 6,030
   * - Tile core at 50% (1,875 x 198.56 um)
     -
     -
     - 372,300
   * - Tiles
     - 4
     - 372,300
     - 1,489,200
   * - SRAMs
     - 8
     - 190,713
     - 1,525,700
   * - PLL, keep-out not counted
     - 1
     - 40,000
     - 40,000
   * - Top cells
     - 11,000
     - 12
     - 132,000
   * - Top taps, over the rows left free by the macros and the PLL blockage
     - about 54,600
     - 1.25
     - 68,300
   * - Cells and macros of the strip
     -
     -
     - 3,255,200
   * - Strip core at 45% (7,600 x 952 um)
     -
     -
     - 7,235,200

Outline
~~~~~~~

The matrix width is not given, so the 8:1 target and the utilization set it. A core area A at 8:1 has a width of
sqrt(8A) and a height of sqrt(A/8). The cells and macros in the table need A of about 7.23 mm\ :sup:`2` at 45%, which
gives 7,607 x 951 um. The strip core is set at 7,600 x 952 um (350 rows), which is 7.98:1 and 45.0%. The two levels are
sized together, because the tile width follows from the strip width.

The tile pitch is a quarter of the width, 1,900 um, so every tile lies under its own four columns (475 um a column). A
channel of 25 um, the most that the specification allows, west of each tile leaves 1,875 um for the tile. At 50% the
tile needs 186,030 / 0.5 = 372,060 um\ :sup:`2`, or 198.4 um of height, which rounds up to 73 rows (198.56 um).

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - y from (um)
     - y to (um)
     - Height (um)
   * - South channel (write ports, readout, south pins)
     - 0
     - 176.0
     - 176.0
   * - SRAM row
     - 176.0
     - 573.5
     - 397.5
   * - North channel (clock spine, event lanes, queues and pipelines)
     - 573.5
     - 753.44
     - 179.94
   * - Tiles
     - 753.44
     - 952.0
     - 198.56

The SRAM top edge at 573.5 um is 83 x 6.9 um + 0.8 um, the grid position nearest to two channels of equal height. Each
bank is 2 x 479.78 + 60 = 1,019.56 um wide and centred under its tile, so its macros span x = 1,900t + 452.72 to
1,900t + 932.50 um and 1,900t + 992.50 to 1,900t + 1,472.28 um. Banks are 880.44 um apart. The register file has
452.72 um at the west end. The PLL spans x = 7,375 to 7,575 um and y = 25 to 225 um, and its blockage starts 177.7 um
east of bank 3.

Each tile edge carries 52 input and 52 output pins (4 hits, 32 peak bits and 16 state bits each way). On met3 at every
second track (1.36 um) they take 141 um of the 198.56 um edge. The north edge carries 144 pixel pins over each tile,
one every 13 um.

Frozen outline
~~~~~~~~~~~~~~

At RTL freeze both outlines are set from the areas of the first routed pass (runs, "Tile to GDS" and "Strip to
GDS"), with taps included and macros at their own size. They replace the estimates above for every later run.

.. list-table::
   :header-rows: 1

   * - Level
     - Area used in the pass
     - Target
     - Die (um)
     - Die area
     - Utilization
   * - ``csm_tile``
     - 143,325 um\ :sup:`2` of cells and taps
     - 50%
     - 1,899.80 x 163.20 (core 1,890.60 x 152.32, 56 rows)
     - 0.310 mm\ :sup:`2`
     - 49.8%
   * - ``csm_strip``
     - 2,805,890 um\ :sup:`2` of tiles, SRAMs and PLL and 277,516 um\ :sup:`2` of its own cells and taps
     - 45%
     - 7,734.44 x 911.20 (core 7,714.20 x 889.44, 327 rows)
     - 7.048 mm\ :sup:`2`
     - 44.9%

The strip is 8.5:1. Its width stays four tile pitches of 1,922.80 um (a 1,899.80 um tile and its 23 um channel) and one
more channel, and every channel between tiles stays at 23 um. The tile is 5.44 um lower than in the first pass, which
routed at 58 rows with met1 at 72% of its capacity. The frozen-outline pass routed both levels at these outlines
without overflow, at 49.56% in the tile and 44.96% in the strip (runs, "Frozen-outline pass").

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Insertion is set by the latest branch, since the balancing only delays the others. In releases 1.1 and 1.2 that was
column 1's registers south of the SRAM row, seven stages below the tap. The table gives that branch stage by stage at
ss, derated, in run 16 (the flow's own extraction of its final database) and run 22 (sign-off's parasitics), and the
same branch in release 2.0's tree on run 22's placement (trial 5, placement estimate, clock wires as met4). Stages
not in a column are absent there.

.. list-table::
   :header-rows: 1

   * - Stage (column 1, south)
     - Run 16 (ns)
     - Run 22 (ns)
     - Release 2.0, trial 5 (ns)
   * - Test mux
     - 0.419
     - 0.420
     - 0.420
   * - Root inverter
     - 0.253
     - 0.277
     - 0.314
   * - Spine inverters of tiles 3 and 2
     - 0.879
     - 0.881
     - 0.926
   * - Repeater on the met3 spine (ECO round)
     -
     - 0.626
     -
   * - Spine inverter of tile 1
     - 0.383
     - 0.276
     - 0.416
   * - Tap
     - 0.434
     - 0.445
     - 0.376
   * - Split of the tap's net
     - 0.389
     - 0.424
     -
   * - South tap buffer, and its wire down the SRAM gap
     - 0.486
     - 0.559
     - 0.367
   * - South root
     - 0.327
     - 0.382
     - 0.468 (behind three delay stages, 0.668)
   * - Tree builder's two levels, or the branch buffer
     - 0.806
     - 0.901
     - 0.476
   * - Split of a tree builder's net
     - 0.412
     - 0.362
     -
   * - Leaf buffer and wire to the register
     - 0.401
     - 0.354
     - 0.306
   * - Register clock pin (natural arrival)
     - 5.189
     - 5.907
     - 4.069 without the delay stages

Four stages come off that branch: the repeater of the met3 spine (the trunk is held on met5), the split of the tap's
net (the ``fe_clk`` feed has its own buffer beside the tap), the split below the tree builder and one of its two
levels (the strip clusters its own leaves). Column 1's south registers then arrive at about 4.07 ns before delay
stages, and the latest branch is column 0's south registers, one spine stage farther (4.88 ns for the registers of
``u_counter0``'s drain gate in trial 5). Trial 5's estimate put the whole tree at 4.992 ns of insertion and 0.415 ns
of skew with release 1.1's tile; the routed figure is the project's clock-tree check on sign-off's parasitics.

Port budgets
~~~~~~~~~~~~

A register setup of about 0.3 ns and a clock-to-output delay of about 0.7 ns at the slow corner are assumed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Constraint
     - Budget
     - Path it must hold
   * - North, ``fe_height`` and ``fe_hit``
     - Input 5.6 ns against the tile's ``fe_clk`` at the pin
     - 12.5 - 5.6 - 0.375 - 0.3 = 6.2 ns, less up to 0.7 ns of skew between the ``fe_clk`` pin and the input register,
       leaves 5.5 ns
     - A few microns of wire to the tile pin below (0.3 ns kept by the top), then the tile's input register. The tile
       gets 5.2 ns.
   * - South, ``ro_*`` in
     - Input 5.0 ns against ``core_clk`` at the registers' mean arrival
     - 12.5 - 5.0 - 0.375 - 0.3 = 6.8 ns, less 0.35 ns for a register at the edge of the skew band, leaves 6.5 ns
     - ``ro_ready`` to the readout output registers, ``ro_frame`` to frame control and the settings, all beside the pins
   * - South, ``ro_*`` out
     - Output 5.0 ns, same reference
     - 12.5 - 5.0 - 0.375 - 0.7 - 0.35 = 6.1 ns
     - Readout output registers to the pins
   * - West, ``s_axi_*`` in
     - Input 12.5 ns against ``s_axi_aclk`` at the pin
     - 25 - 12.5 - 0.375 - 0.3 - 0.7 = 11.1 ns
     - Pins to the register file beside them
   * - West, ``s_axi_*`` out
     - Output 12.5 ns, same reference
     - 25 - 12.5 - 0.375 - 0.7 - 0.7 = 10.7 ns
     - Register file to the pins

Every port path is short, because each edge's logic sits beside its pins. The settings in use reach the farthest tile's
south pins from the centre through about 3 mm of buffered wire, which takes about 1.5 ns of the period. The tiles are closed against their budgets, and the strip is then timed flat across both
levels with extracted parasitics.

Tile-to-tile exchange
~~~~~~~~~~~~~~~~~~~~~

A registered hit in one tile's edge column must reload its neighbor's window counter across the edge in the same cycle.
The tile's port budgets split that period as follows, and the tile's configuration sets an output delay of
12.5 - 3.0 = 9.5 ns on the edge outputs and an input delay of 3.0 + 0.5 + 0.7 = 4.2 ns on the edge inputs.

.. list-table::
   :header-rows: 1

   * - Share
     - Time (ns)
   * - Output budget, tile ``clk`` pin to edge output port (internal insertion, register, buffer)
     - 3.0
   * - Channel at the top, across 25 um
     - 0.5
   * - Clock skew between the two tiles
     - 0.7
   * - Setup uncertainty
     - 0.375
   * - Input budget, edge input port through the nine-input OR and the reload mux to the counter, setup included
     - 7.925
   * - Period
     - 12.5

The receiving path is two gate levels of OR, the reload mux and the counter's next-state logic, with up to about 0.5 mm
of wire from the edge port to a pixel of the edge column. At about 2.5 ns it leaves about 5 ns of the input budget. The
held peaks and window state take the same budget into the winner's decision. For hold at the fast corner, the same
0.7 ns of skew is taken against the receiving tile, and any hold buffers go into the tile, where every instance gets
them.

SRAM read capture
~~~~~~~~~~~~~~~~~

The capture path has the half period of 6.25 ns. ``dout1`` follows the falling edge of ``clk1`` by 0.34 to 0.48 ns in
the typical Liberty, or 0.53 ns with the 10% derate. After 0.375 ns of uncertainty and 0.3 ns of setup, about 5.0 ns
remain for the wire from the pin to its capture register.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the specification's limit on ``VPWR`` and ``VGND`` is shared between them.

.. list-table::
   :header-rows: 1

   * - Net
     - Limit
     - Tile share
     - Top share
     - Loads taken for the analysis
   * - ``VPWR``, ``VGND``
     - 3% (48 mV at 1.60 V)
     - 1% (16 mV)
     - 2% (32 mV)
     - Each SRAM at 5 mW (3.1 mA, 25 mA for all eight), the logic at the sustained workload's activity
   * - ``VDDA``, ``VSSA``
     - 2% (36 mV at 1.8 V)
     -
     - 2%
     - The PLL at 3.6 mW (2 mA at 1.8 V)

With 2 mA, the ``VDDA`` feed may have up to 18 ohm. The strap from the south pin to the PLL's pin is about 30 um of met4
at the pin's 10 um width, well under 1 ohm, so its drop stays below 1 mV.
