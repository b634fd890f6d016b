Release 1.1 re-spin
===================

Release 1.1 adds a pixel mask, which takes noisy pixels out of event formation, and puts spare cells into both levels
for later metal-only changes. The mask changes the tile's ports, so both levels are built again through the released
flow on the frozen outlines. The strip's ports and the pin tables of both long edges stay those of release 1.0.

Release 1.1 is not made. The tile with the mask and its spare cells passes sign-off and its release run (run 12, and
again in run 13). The strip now routes with the mask's wiring (run 13: no global-route overflow, no detailed-route
violation, ``rebuilt`` passing, so its pin tables equal release 1.0's), but its sign-off fails on setup into tile 3
and on slew inside the register file's box, and the project's clock-tree check fails on insertion delay (7.218 ns
against 6.0). Release 1.0 stays the released block. It is built from commit 20270bb, and its figures stay in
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
75 with 4,965 (4,100 on met5, 3.57 m routed). The entries of the latter lie at x = 1,000 to 1,500 um and y = 400 to
900 um, over bank 0's east SRAM, in the north channel above it, where bank 0's queue and counter sit, and over tile 0.

Why the strip did not route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nets whose pins span the cut at x = 1,250 um between the SRAM rows' bottom and tile 0 were counted on the placed
and clock-tree databases, each traced back through buffers to the cell that drives it. Release 1.0's strip (the
clean-checkout repeat of closure run 3) had 291 such nets and the box-under-tile trial 517. The mask in use accounts
for 75 of the new ones; most of the rest came from three faults of the flow, not of the mask:

- The region's move came after the scan stitch. The register file's flops kept the chain links of their placed spread
  (2.3 mm of the west column), so 75 scan links ran over 500 um, 106 mm of 155 mm of scan wiring; the AXI read-data
  flops' outputs, whose next flops lay at the centre, made 45 of the crossing nets.
- The timing-driven global placer had buffered the members' nets where the members stood, and 997 of its buffers
  stayed there when the members moved (945 more than 400 um east of the box). ``s_axi_rdata[13]`` ran from its flop
  at x = 40 um to a buffer at x = 1,487 um and back to its port buffer at x = 10 um.
- Clock nets were kept to met4 and met5. Every horizontal clock run took met5, which is the only horizontal layer over
  the SRAMs and the tiles; the clock tree added 4,100 tracks of met5 overflow to a placement whose own global route
  had closed.

Trials from run 12's databases, each judged at the global route after the clock tree and the four hold stages:

.. list-table::
   :header-rows: 1

   * - Trial
     - Extra iterations
     - Overflow left
     - Demand
     - Routed length
   * - box under tile 0 (commit bafdc4f)
     - 75, stopped
     - 4,965 (met5 4,100)
     - 436,003
     - 3.57 m
   * - as above, clock nets on met3 to met5
     - 70, stopped
     - 1,754
     - 435,902
     - 3.56 m
   * - as above, clock nets on met1 to met5
     - 64, stopped
     - 1,563
     - 437,657
     - 3.57 m
   * - region moved ahead of the scan stitch
     - 77, stopped
     - 3,844 (met5 3,763)
     - 409,889
     - 3.30 m
   * - as above, clock nets on met3 to met5
     - 78, stopped
     - 246 (met3 188)
     - 411,041
     - 3.31 m
   * - as above, the placer's buffers taken off the members' nets
     - 6
     - 0
     - 361,261
     - 2.92 m
   * - as above, setup repair in the repair stage
     - 10
     - 0
     - 361,372
     - 2.92 m
   * - as above, the apply pulse kept out of the placer (commit 59bf8e0)
     - 3
     - 0
     - 363,432
     - 2.94 m

With the placer's buffers gone, the frame strobe's path to the mask in use failed setup: the repair stage's
electrical buffering strung the apply pulse's 103 loads into chains (a ``buf_4``, then a ``buf_8`` and a ``buf_6`` with
14 loads each), and the path from ``ro_frame`` at the south edge's centre through the settings to the mask in use in
the box at the west end was the worst path: setup slack -0.71 ns after the clock tree and -0.70 ns at the global route
in the stages' reports (-0.52 ns on that path in a timing run of the routed estimate). Setup repair in the repair stage
alone left -0.47 ns after the tree and -0.54 ns at the global route. Kept out of the placer, as ``scan_en`` is, the apply
pulse keeps its synthesized buffers, which move with the register file: slack was +0.51 ns at detailed placement,
+0.14 ns after the tree and +0.14 ns at the global route (release 1.0's strip: +1.10, +0.50 and +0.20 ns). The last
trial left six pins over the slew limit at the global route (the apply pulse's driver at 0.71 ns), which the ECO's
slew pass is there to take. Release 1.0's strip at the same point had 314,928 tracks of demand at detailed placement
against 341,779 in the last trial, whose scan wiring is 58 mm with 8 links over 500 um.

Run 13
~~~~~~

Run 13 is ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 59bf8e0 with an empty ``build/`` and the locked limits beside it; it ended after 2 h 7 min with exit status 2.
The tile again gave SIGNOFF PASS (28 checks). The strip's stages repeated the last trial: 990 placer buffers taken off,
global route with no overflow (363,432 demand), setup +0.14 ns at the global route, and a detailed route with no
violations. The strip's sign-off is SIGNOFF FAIL, 29 checks passed and three failed:

.. list-table:: ``csm_strip`` sign-off of run 13, failed items
   :header-rows: 1

   * - Check
     - Item
     - Cause
   * - slack
     - setup in func at ss -0.141 ns, 8 endpoints, from the mask in use (bit 51) to ``u_tile3/cfg_mask[3]``
     - 6.3 mm of wire from the register box to tile 3 in 20 repeaters, launched at 7.04 ns
   * - slack
     - hold in shift -0.028 ns (ss), -0.050 ns (tt), -0.046 ns (ff), ``s_axi_wdata`` to the mask's shadow registers
     - shift hold was repaired before routing only
   * - clocks
     - port skew in shift at ss 1.292 ns (limit 1.2)
     - the PLL sequencer's 43 registers, on a branch of their own, at 6.06 ns against the strip's mean of 7.355 ns
   * - electrical
     - slew at ss on 77 pins, worst 2.063 ns (``u_registers/_2264_/A``); capacitance on 3 pins
     - ``u_registers/_0929_`` joins two ``nand2_1`` 77 um apart in the register box and was routed about 750 um
       round it (127 fF)

It passed the rest, among them ``rebuilt`` (the pin tables of both long edges equal to release 1.0's), ``bench``
(16 of 16), ``gatesim`` (24 of 24: every bench run, the mask and maskreset runs among them, on the synthesized and the
final netlists), ``coverage`` (94.9% of lines, 92.4% of branches), ``mutants`` (93.3%, 95.0% in control logic),
``faults`` (8 of 8), ``drc`` (no violations), ``lvs``, ``antenna`` and ``ir`` (0.62%, 11.24 mV, an estimate). Its
figures: utilization 46.17%, 28,633 placed cells, routed length 2.56 m, 139.0 mW (an estimate). Sign-off's period
figure is 50.0 ns, the ``ref_clk`` period, so finding 5 did not give it ``core_clk``'s 12.5 ns.

Of the project's own checks, the scan shift (8 chains), the reset simulation, the PLL keep-out, utilization and the
spare cells passed, each with its check on bad input failing as it must. Three failed:

- Clock tree at ss: insertion delay 7.218 ns (limit 6.0), at a register-file flop, and skew 0.731 ns (limit 0.7).
  Every group of sinks arrives at 6.49 to 7.22 ns, against 5.80 ns at most in release 1.0. The trunk balances every
  branch to the latest one less its delay stages, and that branch is ``u_queue0/g_entry[0].u_entry_gate``: 6.343 ns
  at the clock stage against 5.613 ns for its neighbours 8 um away, which set the target at 6.193 ns (5.361 ns in
  release 1.0). Its clock comes from ``clock_gates0_0`` at x = 1,001 um through ``clock_split20_1`` at x = 685 um and
  back east through two more split stages (``clock_split45_1`` and ``_2``) to the gate at x = 1,318 um: the trunk
  script's split of the slow clock nets (``split_clock_net``) put the gate in a half whose other loads lie west of
  it. Every other branch got delay stages to match, 2.9 ns of them on tile 3's clock pin.
- Flat timing: setup -0.578 ns in func at ss, from the mask in use (bit 51) to a pixel's hit register in tile 3, and
  hold in shift -0.113 ns (ss), -0.099 ns (tt), -0.078 ns (ff) on the same AXI write-data paths as sign-off's.
- Congestion: the check's sum over the gcell grid read no overflow, but the router's congestion report lists 72
  entries, and the check takes any entry as a miss. In the second invocation's report all 22 entries lie in the
  register box (x = 34 to 145 um, y = 531 to 628 um), each one or two tracks over (``capacity:2 usage:3
  overflow:1``), nearly all on the register file's nets. So the entries are the box's congestion, which the gcell grid's
  capacities that the check sums do not show; the check's overflow figure is the weaker of its two measures.

Run 13, second invocation
~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 1391a32 adds three ECO rounds after the strip's hold round: at ss the slew pass, setup repair with a 0.2 ns
margin and one ``clkdlybuf4s25_2`` between the reference mux and the sequencer branch's root buffer
(``flow/csm_strip/eco_fix.tcl``); then func hold at ff; then shift hold at ff. ``make`` with the same arguments in the
same build ran again the stages whose scripts changed (the tile's ECO, whose database and views came out unchanged,
and the strip's two ECO rounds) and then the new rounds. The tile gave SIGNOFF PASS (28) with run 12's figures. The
strip's sign-off failed again, on two checks:

- ``slack``: setup in func at ss -0.075 ns, 4 endpoints, mask in use (bit 55) to ``u_tile3/cfg_mask[7]``; the
  round's setup repair resized 13 cells and left 2 endpoints under its 0.2 ns margin; after its route the round's
  own timing read +0.11 ns worst, 0.19 ns more than sign-off. Shift hold and every other slack item pass.
- ``electrical``: slew at ss on 149 pins (141 of them in the register file), worst 2.154 ns, capacitance on 7. The
  first round's route took 416 nets again, and more of the register box's short nets came out with long detours.

``clocks`` now passes (13 of 13), so the sequencer's delay stage cleared the shift port skew. Figures: hold +0.046 ns
(ff), utilization 46.18%, 28,690 placed cells, routed length 2.58 m, no DRC violation. The project's own checks
after it: flat hold now passes in both modes at ss, tt and ff (worst +0.046 ns at ff); the clock-tree check still
fails (insertion delay 7.203 ns, skew 0.717 ns), flat setup misses by 0.515 ns into tile 3's pixels, and the
congestion check counts 22 entries (in the register box, see above). The make ended with exit status 2.

In run 13's clock-tree database the register box (200 x 200 um) held 1,742 cells, 20,134 um2 of cell area (50% of
it) with 5,644 signal pins; the nets with the worst slew join cells a few tens of microns apart inside it.

After run 13
~~~~~~~~~~~~

Commit 4f82a16 changes three things of the strip's flow, each tried on run 13's databases at 4 threads.

The clock split. ``split_clock_net`` in ``flow/csm_strip/clock_trunk.tcl`` cut a slow clock net's loads at the
median along their longer extent, and north from south wherever they spanned more than 150 um in y. It now tries
every cut along both axes and takes the one whose larger half has the smallest box (half perimeter), and of equal
ones the least wire. Trials of the measure from run 13's detailed placement, judged at the clock stage by the latest
branch before balancing and the balancing target:

.. list-table::
   :header-rows: 1

   * - Measure of a cut
     - Nets split in passes 0, 1, 2
     - Latest branch before balancing
     - Target
   * - median load along the longer extent (run 13)
     - 22, 1, 0
     - ``u_queue0`` entry 0, 6.343 ns
     - 6.193 ns
   * - farthest load from its half's centre
     - 22, 1, 0
     - ``u_queue0`` entry 2, 5.848 ns
     - 5.698 ns
   * - ways from the driver through each half's centre, summed
     - 22, 1, 0
     - column 1 leaves, 5.566 ns
     - 5.416 ns
   * - longest such way
     - 22, 2, 0
     - ``u_queue0`` entry 2, 5.769 ns
     - 5.619 ns
   * - least wire (feeds and boxes)
     - 22, 1, 1
     - column 0 leaves, 5.959 ns
     - 5.809 ns
   * - larger half's box (commit 4f82a16)
     - 22, 0
     - column 0 leaves, 5.424 ns
     - 5.274 ns

The first four kept a zigzag somewhere (a half's buffer between loads far apart, split again a stage deeper) or
took off one far load at a time; with the larger half's box every slow net was split once.

The register box. The box grows from 200 x 200 um to 260 x 240 um (x = 12 to 272 um, its top 50 um under tile 0,
as before), and its members go into bands of equal count by their placed y and along each band by their placed x,
each taking its width's share. With x and y ranked apart, the ranks kept the placer's diagonal: on run 13's
detailed placement, 50 um squares inside the box held 19 to 79% cells and up to 0.23 signal pins per um2, while the
rest of the strip west of bank 0 below y = 450 um held under 10%.

The mask in use. Commit 4f82a16 also left its 64 registers and the load logic that feeds only them (183 cells)
where the global placer put them, at x = 1,570 to 1,770 um, between the box and the tiles; the next commit takes
that back, since those cells' wires across bank 0 overflowed the global route. Trials from run 13's global placement
with the new split and box, timed in ``func`` at ss on the hold stage's database with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst ``core_clk`` setup after the clock tree
     - Target
   * - mask in use in the box
     - -0.457 ns, ``u_tile3/cfg_mask[15]`` (6.3 ns of wire; the tile's own setup at that pin is 2.85 ns)
     - 5.367 ns
   * - the 64 registers left in place
     - -0.882 ns, ``ro_frame`` to ``active_mask[13]`` through its load multiplexer, which stayed in the box
     - 5.459 ns
   * - with the cell that drives each D
     - -0.798 ns, the same path through the load logic's first stage in the box
     - 5.340 ns
   * - with the load logic that feeds only them (commit 4f82a16)
     - +0.728 ns, ``u_tile3/cfg_window[0]``; the global route then stopped with 1,561 tracks of overflow (444,258
       demand, 3.64 m), over bank 0 and in the north channel above it
     - 5.342 ns
   * - tile 3's 16 registers with the load logic that feeds only them
     - -0.537 ns, ``ro_frame`` to ``active_mask[56]``, through the load buffers in the box that serve all 64 bits
     - 5.438 ns

The mask in use stays in the box. The trial with the mask in the box went on through the global route (no
overflow, 378,748 demand, 3.07 m) and the
detailed route (no violation). OpenROAD's extraction of its routed database at ss shows no pin over 0.4 ns of slew,
where run 13's routed database (before its ECO rounds) shows five, the worst 0.55 ns on ``u_registers/_1558_``.

Tile 0's tap. The spine ends at tile 1, so tile 0's tap hung on the last spine inverter's net beside tile 1's tap,
1.9 mm away: its input had 0.636 ns of slew at ss in run 13's sign-off (limit 0.5), and 0.96 ns in OpenROAD's
extraction of the routed trial with the new box. Commit 4268e5c gives tile 0's leg its own spine inverter halfway
(``clock_spine0_1``). On that trial's detailed placement, the latest branch before balancing (column 0's leaves)
came from 5.517 to 5.237 ns and the target from 5.367 to 5.087 ns; its global route had no overflow (378,924 demand)
and its detailed route no violation. Timed in ``func`` at ss on OpenROAD's extraction of that routed trial (before
any ECO round), tile 3's mask bits miss setup by 0.516 ns (``u_tile3/cfg_mask[15]``) and 24 pins are over 0.5 ns of
slew, most on two clock nets of column 0 whose routes go round bank 0's west SRAM: ``clock_tap0_net`` (2.57 mm of
wire for loads whose box is 1.30 mm in half perimeter) and ``clknet_2_2__leaf_clock_leaf0_net`` (2.62 mm, a tree
builder's leaf net from a driver south of the SRAM row to one load north of it), both running north and south at
x = 440 to 460 um instead of through the gap at x = 953 to 1,013 um.

A later trial from run 14's global placement (not committed) left tile 3's 16 mask registers where the placer had
put them together with the logic that feeds only them and the register file's 17 buffers on the apply pulse (62
cells): after the clock tree the worst ``core_clk`` setup was +0.48 ns and tile 3's mask +0.77 ns (target 5.179 ns),
the global route had no overflow (403,375 demand against 378,924) and the detailed route no violation. On OpenROAD's
extraction of its routed database, tile 3's mask bits met setup (+0.017 ns at worst) but tile 2's missed by 0.248 ns
(``u_tile2/cfg_mask[15]``, +0.611 ns in the trial with all bits in the box), and 33 pins were over 0.5 ns of slew,
again on column 0's clock nets. The mask in use for tiles 2 and 3 both, with the apply pulse's buffers, outside the
box is the next trial; the patch of this one is not in the repository.

Run 14
~~~~~~

Run 14 is ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 4268e5c with an empty ``build/`` and the locked limits beside it. It ran 2 h 30 min and ended with exit status
2. The tile gave SIGNOFF PASS (28 checks) with run 12's figures, and ``signoff run --release`` on the same build
PASS (29). The strip's stages gave: the register box moved (1,558
cells into 260 x 240 um), every slow clock net split once, balancing target 5.087 ns; global route with no overflow;
detailed route with no violation. The strip's sign-off is SIGNOFF FAIL, 30 checks passed and two failed:

.. list-table:: ``csm_strip`` sign-off of run 14, failed items
   :header-rows: 1

   * - Check
     - Item
     - Cause
   * - electrical
     - slew at ss on 22 pins, worst ``u_queue0/_1097_/A2`` 3.641 ns (limit 0.5); capacitance at ss on 2 pins,
       worst ``u_queue0/_1147_/Y`` 93.7 fF (limit 50.4)
     - the ECO fix round's route stopped on ``DRT-1231`` (``u_counter0/clear_address[7]``'s ``RESET_B``), and its
       retries left markers on 187 nets; the later rounds cleared the markers, but nets of ``u_queue0`` kept the
       retries' detours: ``u_queue0/_0439_`` has 15 um of wire after the ECO round before and 296 um after this one,
       ``u_queue0/_0488_`` 12 um and 411 um
   * - clocks
     - port skew in ``func`` at ss, ``core_clk``: 0.552 ns (limit 0.5), one of 140 port registers
       (``u_counter0/w_address[3]`` at 5.166 ns against the mean of 5.719 ns)
     - not traced in this run

It passed the rest: ``slack`` (48 of 48; setup +0.184 ns at ss, hold +0.036 ns at ff, shift +5.506 and +0.036 ns),
``drc`` (no violation), ``lvs``, ``antenna``, ``rebuilt`` (the pin tables of both long edges equal to release 1.0's),
``bench`` (16 of 16), ``gatesim`` (24 of 24), ``coverage`` (94.9% of lines, 92.4% of branches), ``mutants`` (93.3%,
95.0% in control logic), ``faults`` (8 of 8), ``ir`` (0.62%, 11.20 mV) and ``power`` (137.7 mW), the last two estimates.
Figures: utilization 46.18%, 27,945 placed cells, routed length 2.64 m, clock-pin slew 138.4 ps at tt, ``core_clk``
arrival 5.719 ns. Sign-off's period figure is again 50.0 ns.

The project's own checks: scan shift (8 chains of 1,187 x 4, 730 x 3 and 728 flops, spare flops left out), reset
simulation, PLL keep-out (25.40 um), utilization (46.18%), spare cells, and flat timing in both modes at ss, tt and ff
pass (func setup +0.076 ns at ss, hold +0.036 ns at ff); each check's bad input fails as it must. Two fail:

- Clock tree at ss: insertion delay 6.730 ns (limit 6.0) and skew 1.317 ns (limit 0.7), both set by
  ``u_frame_control/g_slot[12]``'s registers (5.413 ns at the earliest sink). At tt (skew 0.657 ns) and ff (0.426 ns) it
  passes. That slot's branch runs through a chain of ``clkbuf_2`` delay stages from balancing; why it arrives 1.3 ns
  late at ss alone is not traced in this run.
- Congestion: no overflow in the gcell sum, 7 router entries, all at x = 1,366 to 1,387 um and y = 662 to 676 um, among
  the nets of ``u_queue0`` that the ECO fix round rerouted. The register box, where run 13 had its 22 entries, has none.

Against run 13, the register box gives no slew miss and no congestion entry, and setup passes in sign-off and in flat
timing; the remaining misses come from the ECO fix round's route and from the clock tree at ss. The routed strip of
run 14 is in ``csm_strip_routed_1.1.png``.

Results
-------

.. list-table:: ``csm_tile``, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure run 3)
     - Release 1.1 (runs 12 and 14)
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
strip's rows there stay release 1.0's). The strip has no signed-off figures of release 1.1; run 14's are under "Run 14". Its function checks at commit df4e710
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
   0.480 ns. Release 1.0's listed resize and its stage are removed (``flow/csm_strip/eco_fix.tcl`` now holds the
   edits of the strip's last ECO round instead). On run 13's routed strip the pass found 72 drivers over 0.425 ns
   and upsized 61 of them; its third pass left 15 drivers over (``0 upsized``): four clock cells, which keep their
   size, and drivers with no larger size left. Sign-off's worst pins are on register-box nets with routing detours.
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
   stage to remove, so 5.7 ns needs a faster tree before routing. The tolerance stays at 0.15 ns. The split and
   spine changes after run 13 took the balancing target from 5.361 ns (release 1.0) to 5.087 ns, but run 14's
   clock-tree check at ss read 6.730 ns and 1.317 ns at one gated slot's registers (above). This finding is open.
4. Antenna values in the tile's abstract. ``flow/scripts/abstract.tcl`` writes ``ANTENNAGATEAREA`` on each tile input
   (288 pins in run 12, four inputs reach no gate) and ``ANTENNADIFFAREA`` on each output (133), summed from the cells
   on the pin's net in the routed tile. With this abstract under release 1.0's routed strip, ``check_antennas`` and
   sign-off's antenna check found 12 violating nets (``u_tile3/cfg_threshold`` bits, met3 side-area ratios of 3,975 to
   4,994 against 3,669 to 4,026), where they had found none. The flow's repair loop after detailed routing cleared
   them with 128 diodes in a trial. OpenROAD's checker reads no partial metal area, so the tile's own wire on those
   nets (up to 0.68 of the met3 side-area limit) is not counted at the strip. Run 13's strip, built with this
   abstract, passes sign-off's antenna check in both invocations.
5. ``core_clk`` first. The strip's SDC creates ``core_clk`` before ``ref_clk`` in ``func``, so sign-off takes the
   period and the record's slack tolerance from 12.5 ns. Not met: the strip sign-offs of runs 13 and 14 give
   ``period_ns`` as 50.0 ns, the ``ref_clk`` period, so the order of creation does not decide sign-off's first clock.
   Its per-clock period figures name only ``ref_clk`` and ``scan_clk``, the clocks that enter at ports; ``core_clk``'s
   source is the PLL's output pin.
6. Mutant survivors. The phase run catches ``clk0`` inverted at the clock mux's input, and the retire run catches
   ``~retiring`` stuck at 1 in ``u_tile0``'s pixel (column 0, row 1). ``function.rst`` shows why no input sequence can
   show ``u_bank1.read_pair[53]`` stuck at 0 with two thresholds.

What is open
------------

- The ECO's route after a ``DRT-1231`` stop. In run 14 the fix round's retries left 187 nets with markers, and
  ``u_queue0``'s short nets came out with routes of 300 to 400 um: 22 slew pins and 2 capacitance pins at ss in
  sign-off, and the 7 congestion entries. A pass that finds nets whose routed length is many times their pins' box
  after each route, and routes them again, is the next change; so is leaving the fix round out where its setup repair
  has nothing to do (after run 14's first ECO round the round's own timing read +0.24 ns at ss).
- Port skew of ``core_clk`` at ss, 0.552 ns against 0.5 for one register of ``u_counter0`` (run 14), not traced.
- The clock tree at ss: insertion delay 6.730 ns and skew 1.317 ns at ``u_frame_control/g_slot[12]`` (run 14), not
  traced; tt and ff pass.
- Column 0's clock nets that cross bank 0's SRAM row run round the SRAM's west end instead of through the gap (2.6 mm
  routes, up to 0.96 ns of slew in OpenROAD's extraction before the ECO rounds, in the trials above). Run 14's
  sign-off found no slew miss on them after the ECO rounds, but the margin is small.
- The mask in use for tile 3 stays in the box. Run 14's sign-off met setup (+0.184 ns worst at ss), but OpenROAD's
  timing of the routed trial before the ECO rounds missed on tile 3's bits by 0.516 ns, so the ECO rounds carry it;
  the trials above show that tile 2's bits come next when tile 3's alone leave the box.
- Finding 3 (5.7 ns and 0.55 ns at ss) is not met; finding 5: sign-off takes its period figure from the clocks that
  enter at ports (it lists ``period_ref_clk_ns`` and ``period_scan_clk_ns``), so ``core_clk``, whose source is the PLL's
  output pin, does not give it, whatever the order of creation.
- The strip's sign-off, release run and hand-off views of release 1.1.
