Release 2.0: all-layer re-spin for clock margin
===============================================

Release 2.0 is a new build of both levels from RTL, on release 1.2's outlines, pins and function, whose clock tree is
built and balanced once before routing and then left alone. Release 1.2 stays buildable from commit 8f56ec7.

SRAM figures rest on the kit's typical view and PLL figures on the project's own PLL views, so they are estimates.
Figures marked "estimate" come from OpenROAD's placement estimate at ss with every clock wire taken as met4
(``flow/scripts/report_clock_estimate.tcl``), not from sign-off's parasitics.

Release 1.2 in the sources
--------------------------

``eco/core_reset_flag.patch`` and ``eco/core_reset_flag_bench.patch`` are applied to ``rtl/``, ``tb/`` and
``design.json``. The bench then equals the locked copy, and ``signoff run --only lock`` passes. The ECO script, its
synthesis and sign-off configuration and its make stages are gone from the head; the flag's three one-bit fault
cases now belong to ``signoff/csm_strip.toml`` (``make ci``: faults 11 of 11). ``ID`` stays 0x03.

Clock tree
----------

Budget
~~~~~~

The stage-by-stage budget of the latest branch (column 1's registers south of the SRAM row) in runs 16 and 22, and
what comes off it, is in the plan (``doc/plan.rst``, "Clock insertion delay"). Four stages come off: the
``clkbuf_16`` repeater that the clock round put on the met3 spine (0.626 ns in run 22), the split of the tap's net
(0.424 ns), and the split and one of the two levels that the tree builder put below the south root (0.362 and about
0.45 ns). The placed trial below (trial 5) shows that branch at 4.069 ns before delay stages, against 5.907 ns in run
22.

Changes to the tree's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The strip clusters its own leaves below each root and clock gate (16 sinks within 150 um a leaf, 12 leaves a
  branch, 4 loads below a gate), as the tile does. The tree builder is not run.
- Each clock gate stands at the centre of its registers before the feeds are built.
- The ``fe_clk`` feed starts at a buffer beside the tap.
- The tile balances its branches by the size of the branch buffer or a small buffer ahead of it.
- The balancer takes each tile's latest register from ``clock_insertion.txt``, which now gives the mean, earliest and
  latest arrival from the clock port's first load.
- After the coarse passes, each branch's farthest delay stage gets the delay cell, from ten of 0.19 to 0.87 ns, that
  brings it nearest the middle of a 0.1 ns window below the latest branch, in three rounds on new estimates. A branch
  without a stage gets one, and a late branch's stage is taken out.
- The tree is legalized before the balancing, and the balancing's cells after it with the rest held FIRM. Every clock
  cell is then FIRM, every clock net and every buffer or inverter on one ``dont_touch``, and the list of clock cells
  is written to ``reports/clock_cells.txt``.
- Antenna repair releases the clock nets for its diodes and holds them again (``repair_antennas_around_tree``), with
  jumpers tried first at global route.
- The clock round (``eco_clock.tcl``), the balancing on extracted wires in the slow round, the leaf splits and the
  spine inverter move of the fix round are gone. The shift round's scan hold cell is ``dlygate4sd1_1``.
- Trunk nets get a double-spacing rule on met4 and met5 after global route, and their guides away from the pins go
  to met5 and met4. Other clock nets' met1 guides away from pins go to met3.

The project's clock-tree check counts clock cells added, removed, resized or moved after the balancing
(``flow/scripts/check_clock_cells.tcl``, in ``make check-clock-tree``), and fails on any. Its test
(``tests/check_clock_cells_fails.sh``) gives it a list with one cell of each kind changed.

Estimate and sign-off on release 1.2's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same routed tree (run 22's ``final.odb`` of the ECO's strip, with the tile's registers 1.171 to 1.403 ns after its
pin as sign-off's parasitics give them) read in three measures at ss:

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off's parasitics (clock-tree check)
     - Placement estimate
     - Global-route estimate
   * - SRAM clock pins
     - 5.537 to 5.945
     - 5.225 to 5.551
     - 5.872 to 6.135
   * - ``fe_clk`` ports
     - 5.544 to 5.810
     - 5.264 to 5.481
     - 5.898 to 6.021
   * - Strip registers
     - 5.476 to 5.932
     - 5.085 to 5.805
     - 5.795 to 6.329
   * - Tile 0 registers
     - 5.551 to 5.782
     - 5.147 to 5.379
     - 5.680 to 5.912
   * - Insertion
     - 5.945
     - 5.805
     - 6.329
   * - Skew
     - 0.524
     - 0.719
     - 0.649

Sign-off reads the insertion 0.140 ns later than the placement estimate, which is the offset that the gate adds. Per
group the offset runs from 0.13 to 0.40 ns, and the run 22 tree was balanced on extracted wires, so the estimate's
skew on it is no guide to the routed skew of a tree balanced on the estimate. The global-route estimate reads 0.384 ns
later than sign-off and is no more even across groups.

Trials
~~~~~~

Each trial ran the strip's stages by hand from a copy of a placed database, with release 1.1's netlist (run 22's
``1_2_yosys.v``) and tile views, at 4 threads. Trials 1 to 5 started from run 22's ``8_detail_place.odb``
(SRAM gaps 60.26 um); trials 5a to 9 from a new placement with the gaps at 80.04 um and cleared. Estimates are
the balancer's own at ss (placement, clock wires as met4), with release 1.1's tile.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Latest branch before delay stages (estimate)
     - Result
   * - 1
     - own leaves (16 sinks within 150 um by a count-based split)
     - 5.095 ns (``u_counter0`` drain gate)
     - 131 leaves below column 0's root for 354 registers; stopped
   * - 2, 3
     - leaves split only where too big or too wide; branches of 12 leaves; the ``fe_clk`` feed's own buffer
     - 5.007 ns (``u_counter0`` drain gate), column 1's south registers 4.259 ns (5.035 before)
     - the trim, judged on stale parasitics after each swap, widened the window to 4.53 to 5.21 ns
   * - 4
     - gates at their registers' centre; trim by a delay table
     - 4.960 ns
     - estimate 5.205 ns insertion and 0.549 ns skew; a late leaf could not give its one stage back
   * - 5
     - at most four loads below a gate; the trim adds or removes a branch's stage
     - 4.883 ns
     - estimate 4.992 ns and 0.415 ns (0.316 ns over the strip's registers); routed below
   * - 5a
     - trial 5's tree on a placement with the gaps at 80.04 um and cleared
     - 4.965 ns
     - global route: gaps 100, 86, 86 and 83%, 9 entries in the congestion report (trial 5's placement: 96, 96, 96
       and 78%, 2 entries)
   * - 6
     - corrections by group from trial 5; each column delayed at its tap
     - 4.965 ns
     - global route: gaps 83, 86, 91 and 78% of their vertical tracks, 8 entries in the congestion report
   * - 8, 9
     - each feed below a tap delayed beside the tap, behind a ``clkbuf_16`` of its own (trial 7 put the delay cell on
       the feed's long wire, 1.06 ns for one stage)
     - 4.965 ns
     - trial 8's global route: gaps 91, 87, 83 and 78%, 15 entries; trial 9's branches 4.749 to 4.985 ns, leaves 4.794
       to 5.064 ns; trial 9 routed below
   * - 10, 11
     - trial 9's corrections in place (trial 10 without effect, as above); trial 11 with the file read at global level
     - 4.965 ns
     - trial 11 was routed after the end of this record's runs and is not reported

Trial 5 was routed (hold stages, global and detailed route, no ECO round) and its final database extracted by
``signoff run --only parasitics``. The project's clock-tree check, with run 22's tile:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Inside a tile
   * - ss
     - 5.235 ns (``u_counter0/c_address[5]``)
     - 0.760 ns
     - 0.232 ns (release 1.1's tile)
   * - tt
     - 2.928 ns
     - 0.488 ns
     - 0.150 ns
   * - ff
     - 1.986 ns
     - 0.362 ns
     - 0.105 ns

Against the balancer's estimate, sign-off read each clock group 0.07 ns earlier (tile 3) to 0.39 ns later (column 0's
south gates): the west columns and the branches fed down the SRAM gaps come out late, since their long wires see more
capacitance than the met4 estimate gives them. ``flow/csm_strip/clock_corrections.tcl`` holds these differences, written
by ``flow/scripts/report_clock_corrections.tcl`` from trial 5, for the balancer to add each group's to its branches.
Until commit c8dd425 the file was read inside the balancing procedure, where it set a local variable, so trials 6 to
10 and run 23 were balanced without corrections (trial 10, with trial 9's corrections in place, came out as trial 9,
5.298 and 0.699 ns at ss). On trial 5's routed strip, before any ECO round, flat hold at ff read -0.037 ns in func (``scan_in[7]`` to a
scan data pin) and -0.290 ns in shift (the relock sequencer's ``run`` into its synchronizer on ``core_clk``), which the
ECO rounds repair. Met1 guide on clock nets at its global route: 0 um (run 22's: 30.4 mm).

Trial 9 was carried through every stage of the strip's flow at the head's scripts, from its placement with the gaps at
80.04 um (hold stages, global route, detailed route, the five ECO rounds, the final stage), then extracted by
``signoff run --only parasitics`` and checked with run 22's tile. One antenna diode that the detailed route's repair
had put against a tie cell stopped the first ECO round's placement check (DPL-0011); it was moved by one legalization
in a separate session, and the detailed route stage now sets the tie cell's padding before its repair. In that
session the diode's net kept part of its route, so sign-off's extraction found one net without full parasitics
(``net19177``) and every flat check lists that failure; the figures below come from the same sessions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (release 1.2)
     - Trial 9
     - Target
   * - Insertion at ss
     - 5.945 ns
     - 5.297 ns (``u_bank0/read_pair[4]``)
     - 5.5 ns
   * - Skew at ss, tt, ff
     - 0.524, 0.431, 0.327 ns
     - 0.698, 0.454, 0.320 ns
     - 0.5 ns
   * - Skew inside a tile at ss
     - 0.232 ns
     - 0.232 ns (release 1.1's tile)
     - 0.12 ns
   * - Flat setup at ss, func
     - +0.229 ns
     - +0.588 ns
     -
   * - Flat hold at ff, func and shift
     - +0.038, +0.036 ns
     - +0.096, +0.096 ns
     -
   * - Met1 on clock nets, final database
     - 34.5 mm, 130 nets over 100 um
     - 10.8 mm of wire, no net over 100 um
     - 17 mm, none over 100 um
   * - Clock cells changed after balancing
     - (edited by the ECO rounds)
     - 2 moved by one site, by the global route's antenna repair
     - 0

Trial 9's skew at ss runs from tile 2's registers (4.599 ns) to ``u_bank0``'s read registers (5.297 ns). Measured on it,
the corrections by group differ from trial 5's by up to 0.16 ns (column 0's south gates 0.231 against 0.390 ns, tile 1
-0.088 against -0.016 ns), since the placement and the hold buffers differ. The antenna repair now holds the fixed cells
LOCKED and puts back any that moves.

Run 23
~~~~~~

Run 23 is a development build of both levels in one folder, ``make -k signoff NUM_CORES=4 ROUTE_CORES=4
SIGNOFF_CORES=4``, whose stages ran at the scripts of commits ecfe73e (to the strip's global route), 9b5e068 (detailed
route) and faab20d (the ECO rounds); it is no release run. The tile's stages ran twice over, each time at the same
content, so its stamps are those of ecfe73e.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (release 1.2)
     - Run 23
     - Target
   * - Sign-off
     - tile PASS (29), strip PASS (34)
     - tile PASS (29); strip FAIL, 26 passed
     -
   * - Setup at ss, tile and strip
     - +0.219, +0.229 ns
     - +0.348, +0.342 ns
     -
   * - Hold at ff, tile and strip (func, shift)
     - +0.060; +0.038, +0.036 ns
     - +0.062; +0.101, -0.007 ns
     -
   * - Insertion at ss (project's clock-tree check)
     - 5.945 ns
     - 5.377 ns (``u_counter0/drain_pair[39]``)
     - 5.5 ns
   * - Skew at ss, tt, ff
     - 0.524, 0.431, 0.327 ns
     - 0.662, 0.369, 0.278 ns
     - 0.5 ns
   * - Skew inside a tile at ss, tt, ff
     - 0.232 ns at ss
     - 0.176, 0.104, 0.066 ns
     - 0.12 ns
   * - Clock cells changed after balancing
     - edited by rule
     - 0 at both levels
     - 0
   * - Delay cells at the tile's ``rst_n``
     - 2
     - 0
     - 0
   * - SRAM gaps' vertical use at global route
     - 100, 100, 100, 83%
     - 87, 86, 95, 83% (4 entries in the router's report; 8 on the final database)
     - 90%
   * - Strip utilization
     - 45.98%
     - 45.91%
     - 45%
   * - IR drop, power (estimates)
     - 0.62%, 135.8 mW
     - 0.62%, 136.4 mW
     - 2%

The project's own checks on run 23 (``make own-checks`` within the run): scan shift passes through every chain (tile
1,187 flops; strip 1,187 x 4, 730 x 3 and 729); the reset simulation (45 signals) and the loss of lock simulation (nine
cases) pass; the clock-cell check passes at both levels; the clock-tree check passes its limits at every corner; flat
timing passes in func at every corner and in shift at ss and tt, and fails in shift at ff on the sign-off's hold miss;
the PLL keep-out (closest cell 25.40 um) and utilization (tile 50.86%, strip 45.91%) pass; the congestion check passes
on the tile and fails on the strip (no overflow, 8 entries in the router's report of the final database). The
``-fails`` tests of scan shift, the reset and loss of lock simulations, the clock-cell, clock-tree, flat timing and
keep-out checks failed their bad inputs; the congestion, spare, utilization and flow checks' tests had not ended when
this record was written.

The strip's sign-off failed on these, each with its fix at the head, not yet carried through a routed build:

- placement: 51 cells over 15 um from a tap (27.6 um at worst), the spare cells and repeaters beside the removed gap
  rows. Fixed in 99656de: the gaps keep every row and tap, and fill cells held FIRM take their free sites (the
  placement check passes on a placed trial).
- LVS: VPWR in 76 pieces at the spare cells' wells in the gaps, and DRC: 66 ``nwell.2a`` spacing errors there, from
  the same cause; not checked on a routed build with the fix.
- electrical: the relock sequencer's mux drove its six leaves itself (831 fF, 3.8 ns of slew at ss). Fixed in 397dc10.
- clocks: 100 register clock pins over 150 ps of slew at tt (176.9 ps), the queue entries that a clock gate drove
  itself. At the head a gate drives a leaf buffer.
- slack: hold -0.007 ns at ff in shift, ``u_clock_gen/u_sequencer/applied[5]`` to a scan data pin of
  ``u_frame_control``.
- record: the excepted endpoints changed (84 against 104), as the recorded figures are release 1.2's.

Mends of the clock and reset logic
----------------------------------

Two faults of the strip's clock and reset logic are mended in the RTL of this release, each with a test in the
project's own simulations that fails on the RTL before the mend (``make ci`` runs both and their failing runs).

- Relock sequencer (e8702f5). A power-up in RESTART with the run level low never started ``fe_clk`` or
  ``s_axi_aclk``, with a value in use that never locks (0xC3) or with 0x34 and the gates closed, and ``rst_n`` pulses
  did not recover it. Every state now drives the run level of its row, and RESTART goes to STOP when lock is low in two
  successive cycles. ``make reset-sim`` powers up from each of the eight state codes with the run level low, once with
  0xC3 and once with 0x34 applied: every start comes within 140 ``ref_clk`` periods (latest 133, from RESTART); the
  RTL before the mend fails both RESTART cases (``make reset-sim-fails``).
- AXI reset at a capture edge (e73acfe). Registers outside the AXI reset took data and clock-gate enables from
  registers that it clears at once, so an assertion at the strobe's edge could load a mixed set in use, and one at the
  edge that accepts a ``PLL_CFG`` write a value never written. The pending set, the mask included, now takes the reset
  through a two-flop copy on ``core_clk``, the whole set in use loads through one clock gate (the mask moved to
  ``csm_settings``, with a 32-bit read-back select beside it, and the threshold stages to the tiles ungated), and
  ``PLL_CFG`` with its relock request loads through one clock gate from ``s_axi_wdata``. ``make axi-reset-sim``
  flattens the register file and the settings with Yosys, gives each flop a clock delay of 0 to 200 ps from a
  generated table and 300 ps from clock and clear to output, and sweeps the assertion in 10 ps steps from 995 ps
  before to 495 ps after each edge: 150 of 150 points whole in each case (40 old and 110 new; 40 kept and 110 taken).
  The RTL before the mend gives 20 mixtures at the strobe (window 4 with mixed thresholds, window 12) and 13 at the
  write (0x74, 0x64). The model's gate latch has no setup window and no metastability, the reset reaches every clear
  pin at once, and the delays come from the table, not from the built tree.

The locked bench passes on the mended RTL (16 of 16, coverage 3 of 3, mutants 2 of 2, faults 11 of 11, with the
fault patches made again for the moved logic). The Interface states the mended behaviour, and the first read that
sees each of the core's changes; those figures were read off the RTL's register stages, and FRAME, the drop counters,
``STATUS.QUEUE_DROP``, ``STATUS.CLEARING``, ``COMMIT[0]`` and ``ACTIVE_WINDOW`` were also watched in a throwaway RTL
run (not kept) that forced an event onto a queue's lane inputs and a strobe.

Run 24
~~~~~~

Run 24 is the build of both levels in one folder at ``NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4``, from the mended RTL.
Its first routed strip (stages at commit da57879) was signed off as a development pass and failed on four causes,
each fixed at commits 2485349 and c396ee8, and the strip was built again from its spare cells on:

- a FIRM clock delay stage (``clock_delay286``) stood as MX in an R0 row, so VPWR and VGND each came in two pieces and
  shorted (grid, LVS, routing, IR, and 15 DRC markers, all at that cell); the slow ECO round now gives every cell its
  row's orientation (``flow/scripts/eco_ties.tcl``);
- the relock sequencer's mux drove its leaves 6.4 mm away (772 fF, 3.549 ns of slew at ss); a gate or mux whose leaves
  span more than 150 um now drives them through a ``clkbuf_16``, with repeaters every 1,000 um (seven on that net);
- ``PLL_CFG``'s clock gate drove its nine registers itself (153.4 ps of clock slew at tt, limit 150); it now has a
  leaf tree of its own;
- an antenna diode against a tie cell stopped the slow ECO round's placement check (DPL-0033); that round moves such
  diodes first.

Its placement, spare, gap and timing checks passed there: placement (taps), LVS apart from that cell, DRC apart from
that cell (no ``nwell.2a`` in the gaps), setup and hold in both modes at every corner (48 of 48), crossings (11 of 11).

The strip built again (stages from ``4_spares`` on at c396ee8, the tile's stages unchanged) gives these figures, with
sign-off run with ``--record`` and then ``--release`` at both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (release 1.2)
     - Run 24
     - Target
   * - Sign-off
     - tile PASS (29), strip PASS (34)
     - tile PASS (29), strip PASS (32); ``--release`` tile PASS (29), strip PASS (33)
     -
   * - Setup at ss, tile and strip
     - +0.219, +0.229 ns
     - +0.348, +0.482 ns
     -
   * - Hold at ff, tile and strip (func, shift)
     - +0.060; +0.038, +0.036 ns
     - +0.062; +0.103, +0.103 ns
     -
   * - Insertion at ss (project's clock-tree check)
     - 5.945 ns
     - 5.257 ns (``u_queue3/write_pointer[1]``)
     - 5.5 ns
   * - Skew at ss, tt, ff
     - 0.524, 0.431, 0.327 ns
     - 0.955 (limit 0.7, missed), 0.543, 0.332 ns
     - 0.5 ns
   * - Skew inside a tile at ss, tt, ff
     - 0.232 ns at ss
     - 0.176, not read, 0.066 ns
     - 0.12 ns
   * - Clock cells changed after balancing
     - edited by rule
     - 0 at both levels (tile 103, strip 876 clock cells)
     - 0
   * - Clock-pin slew at tt, tile and strip
     - 103.9, 130.1 ps
     - 104.6, 90.3 ps
     - 150 ps
   * - Congestion report entries on the final database (strip)
     - none
     - 11, no overflow
     - none
   * - Strip utilization
     - 45.98%
     - 45.89%
     - 45%
   * - IR drop, power (estimates)
     - 0.62%, 135.8 mW
     - 0.61%, 135.1 mW
     - 2%

Every check of the strip's development pass that failed passes here (grid, LVS, routing, IR, DRC, clocks,
electrical). The project's own checks on run 24 (``make`` of the own-check targets at the run's thread counts): scan
shift through every chain (tile 1,187 flops; strip 1,187 x 4, 730 x 3 and 728), the reset and power-up simulation (45
signals; 16 power-up cases, latest start 133 ``ref_clk`` periods), the loss of lock simulation (nine cases), the AXI
reset simulation (150 and 150 points whole), the clock-cell check at both levels, flat timing in both modes at every
corner (func setup +0.482 ns at ss, hold +0.103 ns at ff; shift setup +4.898 ns at ss, hold +0.103 ns at ff), the
PLL keep-out (25.40 um), utilization (50.86% and 45.89%), the spare checks and the tile's congestion check pass. Two
fail: the clock-tree check at ss on skew (0.955 ns; insertion 5.257 ns passes), and the strip's congestion check (11
entries in the router's report, no overflow). Each check's ``-fails`` test failed its bad input, but the utilization test's generator stopped
on the held clock nets (``ODB-0372``, OpenDB refuses to disconnect a dont_touch net); it now releases them, and its
run on run 24's strip fails as it must (34.77% against the 40 to 50% band).

The skew's earliest sinks are the AXI registers (``u_registers/shadow_mask[13]`` at 4.302 ns), its latest a queue
register of bank 3 (5.257 ns). ``flow/scripts/report_clock_corrections.tcl`` on run 24 (in ``sta``, at ss on
sign-off's parasitics) gives each group's latest arrival against the estimate that balanced it: every group lies within
-0.000 to +0.267 ns of its estimate, and the AXI gate's group within +0.154 ns (its latest at 5.036 ns). The miss
therefore lies inside that group, whose registers span 4.302 to 5.036 ns, while the balancer balances each group on
its latest register. ``PLL_CFG``'s gate hangs one gate and one leaf buffer below the AXI gate inside that group; which
registers are the group's latest was not read. No build with new corrections or with that group balanced apart was
made.

Causes of run 24's two misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew. Every register clock pin of run 24 was read at ss on sign-off's parasitics (``sta``, the flat session of
``flow/scripts/check_flat_timing.tcl``, a throwaway script not kept): 7,682 pins, 4 of them at 4.302 to 4.303 ns and
the next at 4.747 ns, the latest at 5.257 ns. The four are ``u_registers/shadow_mask[13]``, ``[30]``, ``[58]`` and
``commit_request``, all on ``clkbuf_axi_clk_leaf7``, whose input came at 3.988 ns while the other 16 leaves of
``axi_clk`` had theirs at 4.598 to 4.750 ns. The leaf tree of ``axi_clk`` had clustered ``PLL_CFG``'s gate
(``u_registers/u_config_gate``) into that leaf with the four registers, so the leaf drove a clock cell, and the leaf
pass, which takes a buffer that drives another clock cell for an inner one, never balanced it: the tree stage's log
lists the other 16 leaves with their stages and not leaf 7, and the routed clock path shows no stage ahead of it. The AXI
gate's item, judged on its latest leaf (the config gate's leaf below it), needed no stage.

The mend (commit 14d9013): ``build_leaf_tree`` leaves clock gates out of its leaves and connects them to the net's top
level, after its drive buffers, so that each gate is a branch of its own, balanced at its clock pin; and the tree
stage stops when any buffer of the tree drives registers beside another clock cell. On run 24's placed strip
(``8_detail_place.odb``, the tree stage alone, 4 threads), the mended build balanced all 17 ``axi_clk`` leaves (4.718
to 4.772 ns against 4.771 ns at placement, a stage each), and its target fell from 4.895 to 4.771 ns; the old leaf
tree with the new stop ended the stage with "1 buffers drive registers beside clock cells: clkbuf_axi_clk_leaf7".

Congestion. The check's 11 report entries on run 24's final strip were each one horizontal track over in a 6.9 um
gcell (capacity 14 to 18), with no layer over capacity. Each held a trunk net: the SRAM feeds ``clock_sram0_net``,
``clock_sram1_south_net`` and ``clock_sram2_south_net`` along the row's edges (8 entries), ``clock_fe1_net`` in the
north channel (2) and two delay nets at the east end of the spine (1). The trunk's non-default rule doubled the
spacing on met4 and met5; met5 has two tracks in a gcell (3.4 um pitch), so a double-spaced met5 wire took both. The
flow's own global route runs before the rule is assigned, and saw no overflow. The check on copies of run 24's
``final.odb`` (openroad, 2 and 4 threads): as built 11 entries; every rule removed, none; the rule on met4 alone, none.
met5's minimum spacing (1.6 um) is over five times met4's (0.3 um), so the rule now doubles met4 alone (commit
14d9013).

Run 25: release 2.0
~~~~~~~~~~~~~~~~~~~

Run 25 is ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` from a clean
checkout at 237b4e6 (empty ``build/`` linked to a new folder, lock compared), which holds both mends above. It ran in
2 h 42 min and ended with exit status 2: the tile SIGNOFF PASS (28 checks; ``signoff run --release`` on it: PASS, 29),
the strip SIGNOFF FAIL on electrical alone (31 passed): ``u_readout/place14650/X`` and its load at 0.5086 ns of slew
at ss (limit 0.5). Its tree stage gave the figures of the trial on run 24's placement (target 4.771 ns, all 17
``axi_clk`` leaves balanced), its global route 3 extra iterations and no overflow, and the project's checks on that
strip passed: the clock tree at 5.090 ns of insertion and 0.578 ns of skew at ss (0.346 at tt, 0.220 at ff), the
congestion check with no overflow and no entry at both levels.

The slew pin: OpenROAD read the net at ss at 0.418 ns on ``12_eco``'s extraction, which the fix round's two slew
passes judged against 0.425 ns (0.85 of the limit), and at 0.442 ns on ``12_eco_fix``'s and the final extraction; no
cell of the net changed, and the round's own route took its capacitance from 0.0859 to 0.0917 pF. The fix round is
the strip's last slow-corner round, so at 4952855 its slew pass and its buffer threshold take 0.80 of the limit
(``flow/csm_strip/eco_fix.tcl``). The same command in the same folder at 4952855 ran the strip again from
``12_eco_fix`` (the round buffered 19 nets and upsized 42 drivers against 0.400 ns), its sign-off and every project
check, in 1 h 37 min with exit status 0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (release 1.2)
     - Run 25 (release 2.0)
     - Target
   * - Sign-off
     - tile PASS (29), strip PASS (34)
     - tile PASS (28), strip PASS (32); ``--release`` tile PASS (29), strip PASS (33)
     -
   * - Setup at ss, tile and strip
     - +0.219, +0.229 ns
     - +0.348, +0.525 ns
     -
   * - Hold at ff, tile and strip (func, shift)
     - +0.060; +0.038, +0.036 ns
     - +0.062; +0.102, +0.102 ns
     -
   * - Worst slew at ss, strip
     - 0.454 ns
     - 0.451 ns (``u_bank2/u_low/u_macro/addr1[1]``)
     - 0.5 ns
   * - Insertion at ss (project's clock-tree check)
     - 5.945 ns
     - 5.090 ns (``fe_clk[1]``)
     - 5.5 ns
   * - Skew at ss, tt, ff
     - 0.524, 0.431, 0.327 ns
     - 0.577, 0.343, 0.220 ns (ss from ``u_counter0/drain_pair[44]`` at 4.513 ns)
     - 0.5 ns (limit 0.7)
   * - Skew inside a tile at ss, tt, ff
     - 0.232 ns at ss
     - 0.176, 0.104, not read
     - 0.12 ns
   * - Clock cells changed after balancing
     - edited by rule
     - 0 at both levels
     - 0
   * - Clock-pin slew at tt, tile and strip
     - 103.9, 130.1 ps
     - 104.6, 90.9 ps
     - 150 ps
   * - Congestion report entries on the final database
     - none
     - none at both levels, no overflow
     - none
   * - Strip utilization
     - 45.98%
     - 45.88%
     - 45%
   * - IR drop, power (estimates)
     - 0.62%, 135.8 mW
     - 0.61% (11.03 mV), 135.0 mW
     - 2%

The project's own checks on it, all passing: scan shift through every chain (tile 1,187 flops; strip 1,187 x 4, 730 x
3 and 728), the reset and power-up simulation (45 signals; 16 power-up cases, latest 133 ``ref_clk`` periods), the loss
of lock simulation (nine cases), the AXI reset simulation (150 and 150 points whole), the clock-cell check at both
levels, flat timing in both modes at every corner (func setup +0.525 ns at ss, hold +0.102 ns at ff; shift setup
+4.702 ns at ss, hold +0.102 ns at ff), the clock tree, the PLL keep-out (25.40 um), utilization (50.86% and
45.88%), the spare checks (tile 15 groups, strip 240) and the congestion check at both levels; each ``-fails`` test
failed its bad input. ``signoff run --release`` on the same build: tile PASS (29 checks, on the tile of the first
invocation, which the second left unchanged), strip PASS (33).
``make views`` on the same build ended with exit status 0: 64 files, the pin tables equal to the committed ones, the
summary in ``handoff-summary-2.0.txt``.

Run 26, the same command from a clean checkout at 4952855 in a folder of its own, was stopped after the tile's
detailed routing, since it could not end before this record.

Run 27: release 2.0 from one clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 27 is the same command from a clean checkout at 3bee214 (the design and flow of 4952855, with run 25's records),
with ``../shared`` beside it and an empty ``build/`` linked to a new folder. It ran in 2 h 36 min with exit status 0:
the tile SIGNOFF PASS (28 checks), the strip SIGNOFF PASS (32 checks), and every project check of ``make signoff``
passing, each ``-fails`` test failing its bad input. ``signoff run --release`` on the same build: tile PASS (29 checks,
started after the tile's sign-off while the strip's flow ran), strip PASS (33). ``make views NUM_CORES=6 ROUTE_CORES=8
SIGNOFF_CORES=4``, started after the project's checks ended, exited 0 with 64 files; the pin tables are equal to the
committed ones and the summary to ``handoff-summary-2.0.txt``.

Compared with run 25's folder: ``final.def`` and ``final.v`` of both levels are equal byte for byte; the GDS files
(the levels' and the hand-off's) hold the same records apart from the library and structure date stamps, and each
SPEF differs only in its ``*DATE`` line. The figures lines of both sign-off runs and of both ``--release`` runs are
equal at both levels, and the project's clock-tree and flat-timing logs are equal once the folder paths are set
aside (all nine logs of ``make signoff`` and the nine of the hand-off). Every figure of run 25 in the table above
is therefore also run 27's, and the routed picture (``csm_strip_routed.png``, drawn from run 25's database) is of the
same layout.

Gaps, reset, views and loss of lock
-----------------------------------

The SRAM gaps' nets were counted on release 1.2's global route (``flow/scripts/report_gap_nets.tcl`` on
``final.odb``, routed again as the congestion check does): 155, 163, 175 and 120 nets in banks 0 to 3, of them 121,
127, 135 and 88 crossing traffic, 17 to 22 write-port nets, 3 to 8 scan and 2 to 13 clock nets; 50 to 70 repair
buffers stood in each gap. Widening alone did not bring the gaps under 90% in trials on run 22's netlist (80.04 um:
100, 91, 100, 91%; 100.28 um: 100, 95, 96, 86%); gaps kept clear of placed cells did (80.04 um: 86, 86, 82, 82%). The
clear gaps take 240 spare groups where release 1.2 had 244, since the wider gaps leave less row area outside them.

The tile's ``rst_n`` early side is restated per mode from run 22's flat timing at ff (the earliest arrival at each
tile's pin less that tile's mean register clock: 2.161, 1.275, 1.520 and 2.060 ns in func, 2.483, 1.597, 1.842 and
2.383 ns in shift), less 0.1 ns: 1.17 ns in func and 1.49 ns in shift. Run 23's tile has no delay cell at its reset
input. The timing views take each input with a real transition; measured on run 22, the views' port slacks against
flat timing per tile instance run from -0.135 to +0.040 ns at ss (setup) and -0.027 to +0.060 ns at ff (hold), where
the ideal edge gave -0.077 to +0.124 ns and -0.032 to +0.042 ns.

The PLL model has a stated loss of lock while its output runs, and ``make lockloss-sim`` (nine cases of phase and
length) measures S 138.5 to 186.5 ns after the fall of lock and a stop of at least 129.25 ``ref_clk`` periods. The RTL
gives 125 to 250 ns, where the Interface said 175 to 300 ns; the Interface is corrected. The check fails on a patch
that halves the sequencer's hold (a stop of 97.25 periods).

What failed or went unchecked
-----------------------------

- Skew at ss is 0.577 ns in release 2.0: the limit of 0.7 ns is met, the target of 0.5 ns is not; skew inside the
  tile misses 0.12 ns at ss (0.176 ns). No corrections were made from run 25.
- The fix round's slew fraction of 0.80 rests on one net's figures; the growth of slew by the round's route was read
  on that net alone.
- The trunk's met5 runs keep met5's own spacing; their coupling was not measured.
- The gaps' use at global route was not read in run 25.
- The estimate-to-routed offsets came from one trial each; nothing shows how they move between builds beyond trials 5
  and 9 (up to 0.16 ns a group).
- Run 24 is no single run from a clean checkout. ``make views`` on it ended with exit status 0 (64 files, the pin
  tables equal to the committed ones; ``handoff-summary-2.0-candidate.txt``).
