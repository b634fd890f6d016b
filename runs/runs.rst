Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ss)
     - TNS
     - Hold (ss)
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-place
     - ``csm_tile``
     - detailed placement
     - +1.07 ns
     - 0
     - -0.55 ns
     - 0
     - not run
     - 136,573 um2 cells with taps, 45.8%
     - ``tile-place.rst``
   * - strip-place 1
     - ``csm_strip``
     - detailed placement
     - -7.60 ns
     - -4,899 ns
     - not read
     - not read
     - not run
     - 46.0%
     - ``strip-place.rst``
   * - strip-place 2
     - ``csm_strip``
     - detailed placement
     - +1.52 ns
     - 0
     - not read
     - 313
     - not run
     - 46.0%
     - ``strip-place.rst``
   * - strip-place 3
     - ``csm_strip``
     - detailed placement
     - +1.88 ns
     - 0
     - +0.35 ns
     - 0
     - not run
     - 263,622 um2 cells with taps, 45.9%
     - ``strip-place.rst``
   * - tile-route, global route 1
     - ``csm_tile``
     - global routing (stopped, GRT-0116)
     - not read
     - not read
     - not read
     - 419
     - not run
     - 58 rows
     - ``tile-route.rst``
   * - tile-route, sign-off 1
     - ``csm_tile``
     - GDS, full sign-off (FAIL)
     - +0.088 ns
     - 0
     - -0.004 ns (ff, output)
     - 0
     - 0
     - 48.1%
     - ``tile-route.rst``
   * - tile-route, sign-off 2
     - ``csm_tile``
     - GDS, full sign-off (OPEN)
     - -0.031 ns
     - -0.067 ns
     - +0.070 ns (ff)
     - 0
     - 0
     - 138,224 um2 cells, 48.1%
     - ``tile-route.rst``
   * - strip-route
     - ``csm_strip``
     - GDS, full sign-off (OPEN; FAIL before the AXI and tied bits were listed)
     - -0.075 ns
     - -0.075 ns
     - -0.30 ns func (ss), -0.74 ns shift (ss)
     - 0
     - 25 (``m4.2``)
     - 212,161 um2 cells, 46.1%
     - ``strip-route.rst``
   * - frozen pass, tile
     - ``csm_tile``
     - GDS, full sign-off from a clean checkout (PASS)
     - +0.232 ns
     - 0
     - +0.078 ns (ff, output)
     - 0
     - 0
     - 137,785 um2 cells, 49.56%
     - ``frozen-pass.rst``
   * - frozen pass, strip
     - ``csm_strip``
     - GDS, full sign-off from a clean checkout (FAIL)
     - -0.677 ns
     - -1.806 ns
     - +0.043 ns (ff)
     - 0
     - 322 (``m3.6``)
     - 211,373 um2 cells, 44.96%
     - ``frozen-pass.rst``
   * - frozen pass, strip ECO run
     - ``csm_strip``
     - ECO stages again, GDS, full sign-off (OPEN)
     - +0.348 ns
     - 0
     - +0.063 ns (ff)
     - 0
     - 0
     - 211,065 um2 cells, 44.95%
     - ``frozen-pass.rst``
   * - tile clock tree
     - ``csm_tile``
     - GDS, full sign-off (PASS)
     - +0.286 ns
     - 0
     - +0.067 ns
     - 0
     - 0
     - 137,510 um2 cells
     - ``tile-clock.rst``
   * - b737f12 run, tile
     - ``csm_tile``
     - GDS, full sign-off from a clean checkout (FAIL)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - ``closure.rst``
   * - b737f12 run, strip
     - ``csm_strip``
     - stopped in the ECO (DRT-1231)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``closure.rst``
   * - closure run 1, tile
     - ``csm_tile``
     - GDS with the ECO stage, full sign-off from a clean checkout (PASS), release run (PASS)
     - +0.100 ns
     - 0
     - +0.038 ns (ff)
     - 0
     - 0
     - 140,656 um2 cells, 50.56%
     - ``closure.rst``
   * - closure run 1, strip
     - ``csm_strip``
     - GDS with both ECO stages, full sign-off from a clean checkout (FAIL)
     - +0.351 ns
     - 0
     - +0.040 ns (ff)
     - 0
     - 0
     - 234,879 um2 cells, 45.30%
     - ``closure.rst``
   * - f78b81d run, strip
     - ``csm_strip``
     - GDS with both ECO stages, full sign-off from a clean checkout (FAIL)
     - +0.380 ns
     - 0
     - +0.052 ns (ff)
     - 0
     - 0
     - 236,150 um2 cells, 45.32%
     - ``closure.rst``
   * - closure run 2, tile
     - ``csm_tile``
     - GDS with the ECO stage, full sign-off from a clean checkout (PASS), release run (PASS)
     - +0.100 ns
     - 0
     - +0.038 ns (ff)
     - 0
     - 0
     - 140,656 um2 cells, 50.56%
     - ``closure.rst``
   * - closure run 2, strip
     - ``csm_strip``
     - GDS with both ECO stages, full sign-off from a clean checkout (FAIL)
     - +0.252 ns
     - 0
     - func +0.057 ns (ff); shift -0.468 ns (ss)
     - 0
     - 0
     - 241,968 um2 cells, 45.41%
     - ``closure.rst``
   * - closure run 3, tile
     - ``csm_tile``
     - GDS with the ECO stage, full sign-off from a clean checkout (PASS), release run (PASS)
     - +0.100 ns
     - 0
     - +0.038 ns (ff)
     - 0
     - 0
     - 140,656 um2 cells, 50.56%
     - ``closure.rst``
   * - closure run 3, strip
     - ``csm_strip``
     - GDS with both ECO stages and the fix stage, full sign-off from a clean checkout (PASS), release run (PASS)
     - +0.332 ns
     - 0
     - +0.033 ns (ff), func and shift
     - 0
     - 0
     - 243,821 um2 cells, 45.43%
     - ``closure.rst``
   * - run 12, tile (release 1.1 sources)
     - ``csm_tile``
     - GDS with the ECO stage, full sign-off from a clean checkout (PASS), release run (PASS)
     - +0.223 ns
     - 0
     - +0.064 ns (ff)
     - 0
     - 0
     - 142,986 um2 cells with 15 spare groups, 51.37%
     - ``eco-1.1.rst``
   * - run 12, strip (release 1.1 sources)
     - ``csm_strip``
     - global route, stopped on overflow (GRT-0116)
     - not read
     - not read
     - not read
     - 7,339 tracks
     - not run
     - not read
     - ``eco-1.1.rst``
   * - run 13, tile (59bf8e0)
     - ``csm_tile``
     - sign-off, SIGNOFF PASS (28)
     - +0.223 ns
     - 0
     - +0.064 ns (ff)
     - 0
     - 0
     - 142,986 um2 cells with 15 spare groups, 51.37%
     - ``eco-1.1.rst``
   * - run 13, strip (59bf8e0)
     - ``csm_strip``
     - sign-off, SIGNOFF FAIL (slack, clocks, electrical)
     - -0.141 ns
     - -0.472 ns
     - -0.028 ns (shift)
     - 0
     - 0
     - 294,371 um2 cells, 46.17%
     - ``eco-1.1.rst``
   * - run 13, strip, second invocation (1391a32)
     - ``csm_strip``
     - sign-off, SIGNOFF FAIL (slack, electrical)
     - -0.075 ns
     - -0.203 ns
     - met in every mode
     - 0
     - 0
     - 46.18%
     - ``eco-1.1.rst``
   * - run 14, tile (4268e5c)
     - ``csm_tile``
     - sign-off, SIGNOFF PASS (28)
     - +0.223 ns
     - 0
     - +0.064 ns (ff)
     - 0
     - 0
     - 142,986 um2 cells with 15 spare groups, 51.37%
     - ``eco-1.1.rst``
   * - run 14, strip (4268e5c)
     - ``csm_strip``
     - sign-off, SIGNOFF FAIL (clocks, electrical)
     - +0.184 ns
     - 0
     - +0.036 ns (ff), func and shift
     - 0
     - 0
     - 294,973 um2 cells, 46.18%
     - ``eco-1.1.rst``
   * - run 15, tile (28fa133)
     - ``csm_tile``
     - sign-off, SIGNOFF PASS (28)
     - +0.216 ns
     - 0
     - +0.064 ns (ff)
     - 0
     - 0
     - 142,996 um2 cells with 15 spare groups, 51.37%
     - ``eco-1.1.rst``
   * - run 15, strip (28fa133)
     - ``csm_strip``
     - sign-off, SIGNOFF FAIL (slack, electrical)
     - +0.190 ns
     - 0
     - +0.075 ns (ff) in func; -0.242 ns (ss) in shift
     - 0
     - 0
     - 287,552 um2 cells, 46.07%
     - ``eco-1.1.rst``
   * - run 15 at fa021f8, tile
     - ``csm_tile``
     - sign-off, SIGNOFF PASS (28); stages up to date
     - +0.216 ns
     - 0
     - +0.064 ns (ff)
     - 0
     - 0
     - 142,996 um2 cells with 15 spare groups, 51.37%
     - ``eco-1.1.rst``
   * - run 15 at fa021f8, strip
     - ``csm_strip``
     - sign-off, SIGNOFF PASS (32); flat timing fails at ss in func (-0.214 ns)
     - +0.200 ns
     - 0
     - +0.067 ns (ff) in func, +0.029 ns (ff) in shift
     - 0
     - 0
     - 288,354 um2 cells, 46.08%
     - ``eco-1.1.rst``
   * - run 16, tile (ffe3780)
     - ``csm_tile``
     - sign-off, SIGNOFF FAIL (sdc: the settings' port budget in the sign-off configuration)
     - +0.219 ns
     - 0
     - +0.060 ns (ff)
     - 0
     - 0
     - 141,926 um2 cells with 15 spare groups, 51.00%
     - ``eco-1.1.rst``
   * - run 16, strip (ffe3780)
     - ``csm_strip``
     - sign-off, SIGNOFF FAIL (clocks, electrical, levels); flat timing passes
     - +0.372 ns
     - 0
     - +0.048 ns (ff)
     - 0
     - 0
     - 289,239 um2 cells, 46.10%
     - ``eco-1.1.rst``
   * - run 16 at 46f5a05, strip
     - ``csm_strip``
     - sign-off, SIGNOFF FAIL (slack: -0.023 ns into ``u_tile0/rst_n``); tile SIGNOFF PASS (28)
     - -0.023 ns
     - -0.023 ns
     - +0.054 ns (ff)
     - 0
     - 0
     - 2.8925e+05 um2 cells (the log's figure)
     - ``eco-1.1.rst``
   * - run 16 at 0dd2f0a, tile
     - ``csm_tile``
     - sign-off, SIGNOFF PASS (28); stages up to date
     - +0.219 ns
     - 0
     - +0.060 ns (ff)
     - 0
     - 0
     - 141,926 um2 cells with 15 spare groups, 51.00%
     - ``eco-1.1.rst``
   * - run 16 at 0dd2f0a, strip
     - ``csm_strip``
     - sign-off, SIGNOFF PASS (32); congestion check fails (2 report entries, no overflow)
     - +0.370 ns
     - 0
     - +0.054 ns (ff) in func and in shift
     - 0
     - 0
     - 289,232 um2 cells, 46.09%
     - ``eco-1.1.rst``
   * - run 17, tile (0dd2f0a)
     - ``csm_tile``
     - sign-off, SIGNOFF PASS (28)
     - +0.219 ns
     - 0
     - +0.060 ns (ff)
     - 0
     - 0
     - 141,926 um2 cells with 15 spare groups, 51.00%
     - ``eco-1.1.rst``
   * - run 17, strip (0dd2f0a)
     - ``csm_strip``
     - sign-off, SIGNOFF PASS (32); congestion check fails (2 report entries, no overflow)
     - +0.370 ns
     - 0
     - +0.054 ns (ff) in func and in shift
     - 0
     - 0
     - 289,232 um2 cells, 46.09%
     - ``eco-1.1.rst``
   * - run 17 at b471064, strip
     - ``csm_strip``
     - sign-off stopped after 14 checks, ``electrical`` failing (``clock_spine1_1/A`` 0.7081 ns at ss); tile SIGNOFF PASS (28)
     - met
     - 0
     - met
     - 0
     - not read
     - not read
     - ``eco-1.1.rst``
   * - run 17 at 3292e66, strip
     - ``csm_strip``
     - sign-off stopped after 28 checks, ``clocks`` failing (153.27 ps at tt on one register's clock); tile SIGNOFF PASS (28)
     - met
     - 0
     - met
     - 0
     - not read
     - not read
     - ``eco-1.1.rst``
   * - run 17 at ce13eaf, strip
     - ``csm_strip``
     - sign-off, SIGNOFF PASS (32); every project check passes; ``make signoff`` exit status 0
     - +0.230 ns
     - 0
     - +0.038 ns (ff) in func and in shift
     - 0
     - 0
     - 281,275 um2 cells, 45.98%
     - ``eco-1.1.rst``
   * - run 20, tile (ce13eaf)
     - ``csm_tile``
     - sign-off, SIGNOFF PASS (28); release PASS (29)
     - +0.219 ns
     - 0
     - +0.060 ns (ff)
     - 0
     - 0
     - 141,926 um2 cells with 15 spare groups, 51.00%
     - ``eco-1.1.rst``
   * - run 20, strip (ce13eaf)
     - ``csm_strip``
     - sign-off, SIGNOFF PASS (32); release PASS (33); every project check passes
     - +0.230 ns
     - 0
     - +0.038 ns (ff) in func and in shift
     - 0
     - 0
     - 281,275 um2 cells, 45.98%
     - ``eco-1.1.rst``
   * - release 1.2 ECO, trials 1 to 5 (on run 20's strip)
     - ``csm_strip``
     - ECO route; sign-off of trials 2 to 5: electrical FAIL in trials 2 to 4 (0.532, 0.633, 0.512 ns of slew at ss),
       SIGNOFF PASS (33) in trial 5
     - +0.229 ns (trial 5)
     - 0
     - +0.038 ns (ff) in func and in shift (trial 5)
     - not run
     - 0 router markers, 0 in sign-off's DRC (trial 5)
     - 0 cells added, removed or moved; 14 spare cells used, 39 nets rerouted (trial 5)
     - ``eco-1.2.rst``
   * - run 21, strip (24f885e, then 8f56ec7)
     - ``csm_strip``, ECO's strip
     - sign-off at 24f885e: SIGNOFF PASS (32), figures equal to run 20's; at 8f56ec7: tile PASS (29), release 1.1's strip PASS (33), ECO's strip PASS (34), every project check passes
     - +0.229 ns (ECO), +0.230 ns (1.1)
     - 0
     - +0.038 ns (ff) in func and in shift
     - 0
     - 0
     - 281,275 um2 cells, 45.98%; 0 cells added, removed or moved, 39 nets rerouted
     - ``eco-1.2.rst``
   * - run 22, tile and both strips (8f56ec7)
     - ``csm_tile``, ``csm_strip``, ECO's strip
     - a single ``make signoff`` from a clean checkout, exit status 0: tile PASS (29), release 1.1's strip PASS (33),
       ECO's strip PASS (34), every project check passes; release PASS (tile 29, ECO's strip 34); ``make views`` exit status 0
     - +0.219 ns (tile), +0.229 ns (ECO), +0.230 ns (1.1)
     - 0
     - tile +0.060 ns (ff); strip +0.038 ns (ff) in func and in shift
     - 0
     - 0
     - 281,275 um2 cells, 45.98%; 0 cells added, removed or moved, 39 nets rerouted
     - ``eco-1.2.rst``
   * - release 2.0, trials 5 and 9 (run 22's netlist)
     - ``csm_strip``
     - the new clock tree, routed; clock-tree check with release 1.1's tile: trial 5 5.235 ns and 0.760 ns at ss, trial 9
       (every stage) 5.297 ns and 0.698 ns at ss
     - +0.588 ns (flat, trial 9)
     - 0
     - +0.096 ns (ff, flat, trial 9)
     - 8 to 15 entries in the congestion report
     - not run
     - clock met1 10.8 mm (trial 9)
     - ``respin-2.0.rst``
   * - run 23, development build (ecfe73e to c8dd425)
     - ``csm_tile``, ``csm_strip``
     - tile SIGNOFF PASS (29); strip SIGNOFF FAIL (26 passed; placement, DRC, LVS, slack, clocks, electrical, record)
     - tile +0.348 ns, strip +0.342 ns
     - 0
     - tile +0.062 ns (ff); strip +0.101 ns (ff, func), -0.007 ns (ff, shift)
     - 4 entries in the congestion report
     - 66 nwell.2a in the SRAM gaps
     - strip 45.91%
     - ``respin-2.0.rst``
   * - run 24, release 2.0 candidate (c396ee8)
     - ``csm_tile``, ``csm_strip``
     - tile SIGNOFF PASS (29), strip SIGNOFF PASS (32); ``--release`` PASS at both levels (29, 33); the strip's first
       routed build failed grid, LVS, routing, IR, DRC, clocks and electrical and was built again from its spares
     - tile +0.348 ns, strip +0.482 ns
     - 0
     - tile +0.062 ns (ff); strip +0.103 ns (ff, func and shift)
     - 0; 11 entries in the congestion report
     - clean
     - strip 45.89%; skew 0.955 ns at ss (limit 0.7, missed)
     - ``respin-2.0.rst``
   * - run 25, release 2.0 (237b4e6, strip from ``12_eco_fix`` at 4952855)
     - ``csm_tile``, ``csm_strip``
     - at 237b4e6: tile SIGNOFF PASS (28), strip SIGNOFF FAIL on electrical (one slew pin, 0.5086 ns); at 4952855:
       tile PASS (28), strip PASS (32), every project check passes; ``--release`` tile PASS (29), strip PASS (33)
     - tile +0.348 ns, strip +0.525 ns
     - 0
     - tile +0.062 ns (ff); strip +0.102 ns (ff, func and shift)
     - 0; no entry in the congestion report at either level
     - clean
     - strip 45.88%; skew 0.577 ns at ss, insertion 5.090 ns
     - ``respin-2.0.rst``
   * - run 26, clean checkout at 4952855
     - ``csm_tile``
     - stopped after the tile's detailed routing (time)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``respin-2.0.rst``
   * - run 27, release 2.0 (clean checkout at 3bee214, the design and flow of 4952855)
     - ``csm_tile``, ``csm_strip``
     - tile SIGNOFF PASS (28), strip SIGNOFF PASS (32), every project check passes; ``--release`` tile PASS (29),
       strip PASS (33); DEF and netlist equal to run 25's at both levels
     - tile +0.348 ns, strip +0.525 ns
     - 0
     - tile +0.062 ns (ff); strip +0.102 ns (ff, func and shift)
     - 0; no entry in the congestion report at either level
     - clean
     - strip 45.88%; skew 0.577 ns at ss, insertion 5.090 ns
     - ``respin-2.0.rst``
   * - run 28, antenna diodes at the tile's inputs (main checkout, design and flow of 11d8b8e)
     - ``csm_tile``, ``csm_strip``
     - tile SIGNOFF PASS (28), strip SIGNOFF PASS (32), every project check passes, the antenna check across the tile
       boundary among them (worst 0.91 of the limit); ``--release`` and views not run
     - tile +0.235 ns, strip +0.351 ns
     - 0
     - tile +0.080 ns (ff); strip +0.104 ns (ff, func and shift)
     - 0; no entry in the congestion report at either level
     - clean
     - strip 45.91%; skew 0.545 ns at ss, insertion 5.069 ns
     - ``tile-antenna.rst``

Release 1.0 is closure run 3: both levels SIGNOFF PASS and ``signoff run --release`` PASS on its build, with the design
and flow of commit 20270bb. It stays buildable from that commit. A single ``make -k -j2 signoff NUM_CORES=6
ROUTE_CORES=8 SIGNOFF_CORES=4`` from a clean checkout at c1caadf (the same design and flow, with the records of the run)
repeated it in 2 h 56 min with exit status 0, both levels SIGNOFF PASS and every project check passing, and gave closure
run 3's figures. Release 1.1 (the pixel mask and spare cells) is made at commit ce13eaf: run 20, a single ``make -k -j2
signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` from a clean checkout at that commit, gives
SIGNOFF PASS for the tile (28 checks) and the strip (32 checks) with every project check passing, ``signoff run
--release`` passes at both levels (tile 29 checks, strip 33) and ``make views`` ends with exit status 0
(``eco-1.1.rst``). Its clock insertion delay at ss, 5.944 ns, is inside the 6.0 ns limit but over the 5.7 ns that the
review of release 1.0 aimed at. Run 16 at 0dd2f0a had passed sign-off at both levels with the project's congestion
check failing on two entries of the router's report, and run 17, a single run from a clean checkout at 0dd2f0a,
repeated it; run 17's folder was then brought to b471064, 3292e66 and ce13eaf. Run 15 at fa021f8 had failed the flat
timing check at ss on the paths from the mask in use into tile 3 (-0.214 ns). Release 1.2 (the core-reset flag, a
metal-only ECO of release 1.1's routed strip) is made at commit 8f56ec7: run 22, a single ``make -k -j2 signoff
NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4`` from a clean checkout at that commit, ran in 2 h 11 min with exit status 0
and gives SIGNOFF PASS for the tile (29 checks), for release 1.1's strip (33, its figures equal to run 20's) and for the
ECO's strip (34, ``frozen`` passing), with every project check passing on the ECO's strip; ``signoff run --release`` passes on the tile (29 checks) and on
the ECO's strip (34), and ``make views`` from the ECO's strip ends with exit status 0, the pin tables equal to release
1.0's (``eco-1.2.rst``). Release 2.0 (the relock sequencer and AXI reset mends, a new build of
both levels from RTL) is made at commit 4952855: run 27, a single ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8
SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` from a clean checkout at 3bee214 (the same design and flow, with run 25's
records), ran in 2 h 36 min with exit status 0 and gives SIGNOFF PASS for the tile (28 checks) and the strip (32) with
every project check passing; ``signoff run --release`` passes at both levels (29, 33) and ``make views`` ends with exit
status 0 (``respin-2.0.rst``).

Slack figures of the placement runs are at placement, with ideal clocks and placement parasitics, and overflow is the
global route that the detailed-placement stage runs for its congestion report. Figures of the routed runs are
sign-off's, on extracted parasitics; slack is at ss unless a corner is named, and SRAM figures are estimates. The synthesis counts are in ``synthesis.rst`` and the function
checks in ``function.rst``.

RTL freeze
----------

The RTL is frozen at commit ab634ea, after the last changes that this pass called for: ``NUM_THRESHOLDS`` at 2, and
the reset synchronizers cleared from ``rst_n`` in test mode, which the scan shift simulation of the placed strip called
for. From here an RTL change needs a reason from a report, a review or a failing test. The outlines are fixed at the same point
(Plan, "Frozen outline").

RTL changes after the freeze
----------------------------

Five RTL changes follow the freeze, each with a review or a report as its reason.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Shown by
   * - A relock sequencer on ``ref_clk`` makes every change of the PLL's static bits: it stops the derived clocks at
       one ``core_clk`` edge, holds the core reset, applies the bits, waits for a fresh lock and restarts
       (``rtl/csm_pll_sequencer.v``)
     - Design review, case S4: a ``PLL_CFG`` write under a running PLL let untimed periods and clipped pulses reach
       ``axi_clk``, ``s_axi_aclk`` and ``fe_clk``
     - bench runs pll and relock (two runs, with the PLL model's output moved for 20 and 58 ``ref_clk`` periods)
   * - A held pixel that is hit again retires the open neighbors in its hold set whose peak it beats (Interface,
       "Event formation", rule 6)
     - Design review, case S5: the bench and the reference model both counted a neighbor's charge twice
     - bench runs formation and rehit
   * - A skid register behind the readout's output register, and frame control's next values computed ahead, so that
       ``ro_ready`` reaches flops through at most four cells
     - The clean-checkout run of the frozen outline, setup -0.677 ns at ss from ``ro_ready`` to
       ``u_frame_control/closed_count[4]``
     - every bench run unchanged at the ports (traces of all runs compared before and after), coverage and mutants
   * - None (a directed section only)
     - Design review, case S6, a stalled readout
     - bench run stall, no fault found
   * - The relock sequencer keeps its state register in binary (``fsm_encoding`` none) and holds ``run`` low in its
       STOP, HOLD and WAIT states, where every entry already leaves it low (commits c066497 and the next)
     - The strip's sign-off in closure run 1 (``closure.rst``): gate-level runs from zeros (the power check's
       activity run) and from random seed 3 never reached a core cycle in 2 ms. Synthesis had recoded the state
       one-hot, and with no reset in function the power-up code 000 is no state and is never left. At RTL, a
       power-up state of WAIT kept ``run`` high and the clock gates open while the PLL locked, and an AXI read went
       unanswered (random seed 23).
     - bench runs unchanged, coverage and mutants; 90 RTL runs from random states (axi, workload and pll, seeds 1
       to 30) pass; Yosys on the sequencer alone finds no FSM to recode. Through the flow in the f78b81d run and
       closure run 2: the strip's gate-level runs pass (24 of 24), and so do its power and IR checks.
   * - Every state of the relock sequencer drives the run level of its row, and RESTART goes to STOP when lock is
       lost for two cycles (commit e8702f5)
     - A power-up in RESTART with run 0 never started ``fe_clk`` or ``s_axi_aclk``, with a value in use that never
       locks (0xC3) or with 0x34 and the gates closed, and ``rst_n`` pulses did not recover it: RESTART was left
       only when the gates ran, and nothing in it drove ``run``
     - ``make reset-sim``: power-up from each of the 8 state codes with run 0 and 0xC3 or 0x34 applied, every start
       within 140 ``ref_clk`` periods (latest 133, from RESTART); the pre-mend sequencer fails both RESTART cases
       (``make reset-sim-fails``); the bench, coverage, mutants and faults unchanged (11 of 11)
   * - The pending set, the mask included, takes the AXI reset through a two-flop copy on ``core_clk``; the whole set
       in use, the mask included, loads through one clock gate in ``csm_settings``, with a read-back select beside
       it, and the threshold stages to the tiles run ungated; ``PLL_CFG`` and its relock request load through one
       clock gate from ``s_axi_wdata`` (commit e73acfe)
     - An AXI reset asserted at the strobe's edge could load a mixed set in use (window 8 and 4 giving 0 or 12), and
       one asserted at the edge that accepts a ``PLL_CFG`` write a mixed value (0x04, which never locks), since
       registers outside the AXI reset took data and gate enables from registers that it clears at once
     - ``make axi-reset-sim``: with a clock delay of 0 to 200 ps on every flop of the register file and the
       settings, the reset swept in 10 ps steps across both edges gives 150 whole outcomes of 150 in each case; the
       pre-mend RTL gives 20 and 13 mixtures (``make axi-reset-sim-fails``); the bench (16 of 16), coverage,
       mutants and faults (11 of 11) pass on the mended RTL

The bench keeps twelve runs by running formation with rehit and readystall with stall in one run each.
