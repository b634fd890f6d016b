# Battenkill-CSM

Battenkill-CSM is the charge-summing and anticoincidence strip under the 16 x 4 pixel matrix of a photon-counting CT
readout chip. It takes an 8-bit pulse height and a hit flag from each of the 64 pixels at 80 MHz, finds the pixel with
the largest charge in each cluster, sums the charge around it, sorts the event into energy bins and counts it in SRAM
frames that a readout engine streams south. It is built in sky130 (sky130hd cells) at two levels: the tile partition
`csm_tile`, hardened once and placed four times, and the top `csm_strip` with eight SRAMs and the PLL as a black box.

![Routed strip](runs/csm_strip_routed_small.png)

Release 1.0 is signed off at both levels. Closure run 3 (`runs/closure.rst`), a build from a clean checkout at commit 8522bed
that a second `make signoff` in the same folder finished at commit 20270bb (a fix stage after the strip's ECO),
gives SIGNOFF PASS for the tile and the strip, and `signoff run --release` passes at both levels on the same build.
Every project check passes on it too. This is release 1.0, at commit 20270bb. A single
`make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4` from a clean checkout at c1caadf (empty `build/`, lock
compared) ran in 2 h 56 min and ended with exit status 0: `csm_tile` SIGNOFF PASS (29 checks), `csm_strip` SIGNOFF
PASS (32), every project check passing, with the figures of closure run 3. Release 1.0 stays buildable from commit
20270bb.

Release 1.1 adds a pixel mask (`MASK0`, `MASK1`, `ACTIVE_MASK0` and `ACTIVE_MASK1`, `ID` version 0x02;
`doc/interface.rst`, "Masked pixels") and spare cells in both levels for later metal-only changes. It is made at
commit ce13eaf. Run 20 (`runs/eco-1.1.rst`), a single `make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4`
from a clean checkout at that commit (empty `build/`, lock compared), ran in 2 h 12 min and ended with exit status 0:
the tile SIGNOFF PASS (28 checks), the strip SIGNOFF PASS (32 checks; setup +0.230 ns at ss, hold +0.038 ns at ff in
func and in shift, the pin tables equal to release 1.0's), and every project check passing: flat timing in both modes
at every corner (func +0.230 ns at ss, +0.038 ns at ff), the clock tree at 5.944 ns of insertion and 0.524 ns of skew
at ss, and the congestion check with no overflow and no entry in the router's report. `signoff run --release` on the
same build passes at both levels (tile 29 checks, strip 33, the record compared), and `make views` on it ended with
exit status 0 (`runs/handoff-summary-1.1.txt`). The insertion delay keeps 0.056 ns to its 6.0 ns limit, less than the
0.3 ns that the review of release 1.0 aimed at (finding 3, open below). Run 16 at 0dd2f0a, the build that this record
gave before, passed sign-off with the congestion check failing; the table below gives run 20's figures beside release
1.0's.

Release 1.2 adds `STATUS[3]` `CORE_RESET`, a sticky flag that every core reset sets, and `ID` version 0x03
(`doc/interface.rst`, "Settings after a relock"), as a metal-only change of release 1.1's routed strip, made from
14 of the strip's 2,196 spare logic cells in groups 130, 93 and 131 west of bank 0, with 32 nets routed again
(`runs/eco-1.2.rst`). At commit 8f56ec7 the RTL and bench change were patches that `make` applied to a copy, and
`signoff/csm_strip_eco.toml` compared the result with release 1.1's routed strip (`[frozen]`: base layers, pins, pin
order and outline kept; no cell added, removed or moved). The head carries release 1.2's function in `rtl/`, `tb/` and
`design.json` (the patches applied, the ECO script and its configuration removed), so the flow builds release 1.2's
RTL from synthesis. Release 1.2 is made at commit 8f56ec7. Run 22 (`runs/eco-1.2.rst`), a single
`make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4` from a clean checkout at that commit (empty `build/`,
lock compared), ran in 2 h 11 min and ended with exit status 0: the tile SIGNOFF PASS (29 checks), release 1.1's strip
SIGNOFF PASS (33, its figures equal to run 20's), and the ECO's strip SIGNOFF PASS (34; `frozen`: base layers, pins,
pin order and outline unchanged, 0 cells added, removed, resized or moved, 39 nets rerouted; setup +0.229 ns at ss,
hold +0.038 ns at ff in func and in shift), with every project check passing on the ECO's strip: flat timing (func
+0.229 ns at ss, +0.038 ns at ff), the clock tree at 5.945 ns of insertion and 0.524 ns of skew at ss (run 20: 5.944
and 0.524), scan shift with the flag's flop in chain 4 (731 flops), and the spare check on the 14 listed cells and
every other spare. `signoff run --release` on the same build passes on the tile (29 checks) and on the ECO's strip
(34), and `make views` from the ECO's strip ended with exit status 0 (`runs/handoff-summary-1.2.txt`; the pin tables
equal to release 1.0's, the model's port slacks within 0.006 ns of release 1.1's). Release 1.1 stays buildable from commit ce13eaf.
The metal-only change's patches and scripts (`eco/`, `flow/csm_strip/eco_core_reset.tcl`,
`flow/csm_strip/eco_config.mk`, `scripts/eco_design.py`, `signoff/csm_strip_eco.toml`) stay in the tree, outside the
build and CI, and run at commit 8f56ec7.

Release 2.0 is a new build of both levels from RTL, on release 1.2's outlines, pins and register map (`ID` 0x03), with
a clock tree that each level builds, balances once before routing and then holds fixed, and with two mends of the
strip's clock and reset logic (`runs/respin-2.0.rst`): the relock sequencer leaves every power-up state and starts the
clocks (Interface, "Power-up and test mode"), and an AXI reset that asserts at a capture edge leaves the set in use or
a `PLL_CFG` write whole (Interface, "Resets"). The strip clusters its own leaves, hangs each clock gate below another
gate's net on that net's top level, delays each column and feed at its tap, trims each branch by its delay cell and
corrects the placement estimate by clock group from a routed trial; gates and muxes whose leaves lie far off drive
them through buffers, and no clock cell may change after the balancing (`flow/scripts/check_clock_cells.tcl`). Clock
guides stay off met1, the trunk on met4 and met5, with double spacing on met4. The SRAM gaps are 80.04 um wide and
hold only the spare groups and fill. The tile's `rst_n` early side comes from the strip's reset path (1.17 ns in func,
1.49 ns in shift, in place of -0.7 ns), and the timing views take a real edge at each input. Release 2.0 is made at
commit 4952855. Run 27 (`runs/respin-2.0.rst`), a single `make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8
SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record` from a clean checkout at 3bee214 (the same design and flow, with the records of
run 25; empty `build/`, lock compared), ended with exit status 0 in 2 h 36 min: the tile SIGNOFF PASS (28 checks), the
strip SIGNOFF PASS (32 checks; setup +0.525 ns at ss, hold +0.102 ns at ff in func and in shift, worst slew 0.451 ns at
ss), and every project check passing: flat timing in both modes at every corner (func +0.525 ns at ss, +0.102 ns at ff;
shift +4.702 ns, +0.102 ns), the clock tree at 5.090 ns of insertion and 0.577 ns of skew at ss (0.343 ns at tt, 0.220
ns at ff), and the congestion check with no overflow and no entry in the router's report at both levels. `signoff run
--release` on the same build passes at both levels (tile 29 checks, strip 33), and `make views` on it ended with exit
status 0 (64 files, the pin tables equal to the committed ones; `runs/handoff-summary-2.0.txt`). Its DEF and netlist at
both levels are byte for byte those of run 25, the first build of release 2.0, and its GDS and SPEF differ from run
25's only in their date stamps. Release 2.0's tiles have no diode at their inputs, and six of its nets into tiles 1
to 3 (`eastbound_state[13]`, `[14]`, `[29]`, `[30]`, `[45]` and `[46]`) are over the met3 side-area ratio once the
tiles' own wire is counted (661 and 637 against 400, measured on its GDS outside this project's checks), which the
strip's antenna check, reading the tile's abstract, does not see.
Release 1.2 stays buildable from commit 8f56ec7.

The head puts an antenna diode beside each of the tile's 292 input pins, placed with the floorplan and joined to the
pin's net once the inputs are buffered (`flow/scripts/port_diodes.tcl`); the tile's abstract gives each input its
diode's diffusion area and the four inputs that reach no gate a gate area of 0.06 um2. `make check-tile-antenna`
(`scripts/check_tile_antenna.py`) adds, on every strip net into a tile, the tile's own wire, gates and diodes behind
each pin, layer by layer as the metal is made. Run 28, a single `make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8
SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record` in the main checkout (empty `build/`, lock compared) on the design and flow of
commit 11d8b8e, ended with exit status 0 in 2 h 8 min: the tile SIGNOFF PASS (28 checks; setup +0.235 ns at ss, hold
+0.080 ns at ff), the strip SIGNOFF PASS (32 checks; setup +0.351 ns at ss, hold +0.104 ns at ff in func and in shift),
and every project check passing, the boundary antenna check among them: 1,284 strip nets into the tiles, 4,611 parts
checked, worst 5,877 against 6,460 (0.91 of the limit, `u_tile2/cfg_mask[9]` on met3); the six nets above read 430.7
and 343.4 on met3 against 3,130 with the pin diodes. `make views NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4` on the same
build ended with exit status 0 (64 files, the pin tables equal to the committed ones; `runs/handoff-summary-run28.txt`),
and the strip's hand-off LEF in it has no antenna value. `signoff run --release` was not run on it, so the head is no
release (`runs/tile-antenna.rst`). Commit 77e91e2, after run 28, changes only the abstract's session on the placed
tile that `make ci` uses (the clock pin's diode leaves the clock net before the estimating tree is built); the routed
tile's abstract is written as in run 28.

## Targets and results

Release 1.0's figures come from closure run 3: `make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record` in a fresh clone with an empty `build/`, run at 8522bed (the ECO's retry at fcabf9f), then
again at 20270bb for the strip's fix stage, netlist, GDS, sign-off and the project checks. Release 1.1's come from run
20 at ce13eaf (above), release 1.2's from run 22 at 8f56ec7 (above), and release 2.0's from run 27 at 3bee214 (the design and flow of 4952855; above); the head's from run 28 (above). SRAM figures rest on the kit's typical view and PLL figures on the project's own PLL views, so
they are estimates.

| Target (specification) | Release 1.0 (closure run 3) | Release 1.1 (run 20) | Release 1.2 (run 22) |Release 2.0 (run 27) |Head (run 28) |
|---|---|---|---|---|---|
| 80 MHz at ss, setup, tile | +0.100 ns | +0.219 ns | +0.219 ns (the tile is release 1.1's) |+0.348 ns |+0.235 ns |
| 80 MHz at ss, setup, strip | +0.332 ns (flat +0.332 ns) | +0.230 ns (flat +0.230 ns) | +0.229 ns (flat +0.229 ns) |+0.525 ns (flat +0.525 ns) |+0.351 ns (flat +0.351 ns) |
| Hold at every corner | tile +0.038 ns (ff); strip +0.033 ns (ff) in func and in shift | tile +0.060 ns (ff); strip +0.038 ns (ff) in func and in shift | tile +0.060 ns (ff); strip +0.038 ns (ff) in func and in shift |tile +0.062 ns (ff); strip +0.102 ns (ff) in func and in shift |tile +0.080 ns (ff); strip +0.104 ns (ff) in func and in shift |
| Flat timing across both levels | func setup +0.332 ns (ss), hold +0.033 ns (ff); shift setup +5.374 ns (ss), hold +0.033 ns (ff) | func setup +0.230 ns (ss), hold +0.038 ns (ff); shift setup +4.663 ns (ss), hold +0.037 ns (ff) | func setup +0.229 ns (ss), hold +0.038 ns (ff); shift setup +4.663 ns (ss), hold +0.036 ns (ff) |func setup +0.525 ns (ss), hold +0.102 ns (ff); shift setup +4.702 ns (ss), hold +0.102 ns (ff) |func setup +0.351 ns (ss), hold +0.104 ns (ff); shift setup +4.741 ns (ss), hold +0.104 ns (ff) |
| Insertion delay from the PLL at most 6.0 ns at ss | 5.804 ns (flat) | 5.944 ns (flat, worst sink `u_bank0/u_high/u_macro/clk1`) | 5.945 ns (flat, the same sink) |5.090 ns (flat, worst sink the `fe_clk[1]` port; target 5.5 ns) |5.069 ns (flat, worst sink `u_frame_control/frame_number[11]`; target 5.5 ns) |
| Skew at most 0.7 ns | 0.665 ns at ss, 0.458 ns at tt, 0.317 ns at ff (flat) | 0.524 ns at ss, 0.430 ns at tt, 0.327 ns at ff (flat) | 0.524 ns at ss, 0.431 ns at tt, 0.327 ns at ff (flat) |0.577 ns at ss, 0.343 ns at tt, 0.220 ns at ff (flat; target 0.5 ns) |0.545 ns at ss, 0.323 ns at tt, 0.201 ns at ff (flat; target 0.5 ns) |
| Clock-pin slew at most 150 ps at tt | tile 92.6 ps; strip 109.8 ps | tile 103.9 ps; strip 130.0 ps | tile 103.9 ps; strip 130.1 ps |tile 104.6 ps; strip 90.9 ps |tile 108.1 ps; strip 94.1 ps |
| Slew at most 0.5 ns on the strip | no pin over at any corner | no pin over at any corner (worst 0.454 ns at ss) | no pin over at any corner (worst 0.454 ns at ss) |no pin over at any corner (worst 0.451 ns at ss) |no pin over at any corner (worst 0.452 ns at ss) |
| A buffer at every switching strip port | passes | passes | passes |passes |passes |
| 320 M counts/s sustained | 320.0 (bench run workload) | 320.0 (bench run workload) | 320.0 (bench run workload) |320.0 (bench run workload) |320.0 (bench run workload) |
| Static IR drop: tile 1%, strip 2% (VPWR/VGND 3%, VDDA 2%) | tile 0.012% (0.216 mV); strip 0.62% (11.15 mV), an estimate | tile 0.012% (0.219 mV); strip 0.62% (11.14 mV), an estimate (SRAM and PLL power from their views) | tile 0.012% (0.219 mV); strip 0.62% (11.14 mV), an estimate |tile 0.011% (0.197 mV); strip 0.61% (11.03 mV), an estimate |tile 0.009% (0.167 mV); strip 0.62% (11.10 mV), an estimate |
| Tile utilization 50% | 50.56% routed, taps included | 51.00% routed, taps and spare cells included | 51.00% (release 1.1's tile) |50.86% routed, taps and spare cells included |51.55% routed, taps, spare cells and input diodes included |
| Strip utilization 45% | 45.43% routed, macros and taps included | 45.98% routed, macros, taps and spare cells included | 45.98%, no cell added, removed or moved |45.88% routed, macros, taps and spare cells included |45.91% routed, macros, taps and spare cells included |
| Outline about 8:1, long edges as wide as the matrix | tile 1,899.80 x 163.20 um, strip 7,734.44 x 911.20 um (8.5:1) | the same outlines | the same outlines |the same outlines |the same outlines |
| About 71,000 cells | 87,169 synthesized at `NUM_THRESHOLDS` 2 (`runs/synthesis.rst`) | 88,218 logic cells over both levels in sign-off's count (`all_levels_cells`); spare cells: tile 15 groups of 165 cells, strip 244 groups of 2,684 | 88,254 logic cells over both levels in sign-off's count; 14 of the strip's 2,196 spare logic cells used |88,227 logic cells over both levels in sign-off's count; spare cells: tile 15 groups of 165 cells, strip 240 groups of 2,640 |sign-off's size check: tile 18,862 cells, strip 12,779 (buffers and ties aside); spare cells as in release 2.0 |
| PLL keep-out 25 um, no met1 to met4 signal over it | clear (closest cell 25.40 um, no shape) | clear (closest cell 25.40 um, no shape) | clear (closest cell 25.40 um, no shape) |clear (closest cell 25.40 um, no shape) |clear (closest cell 25.40 um, no shape) |
| Global-route overflow (R8) | 0 at both levels, no entry in the router's congestion report | 0 at both levels, no entry in the router's congestion report | 0 at both levels, no entry in the router's congestion report |0 at both levels, no entry in the router's congestion report |0 at both levels, no entry in the router's congestion report |
| DRC, LVS, antennas | clean in sign-off's checks at both levels; antennas across the tile boundary not measured | clean in sign-off's checks at both levels; antennas across the tile boundary not measured | clean in sign-off's checks at both levels; antennas across the tile boundary not measured |clean in sign-off's checks at both levels; 6 nets into tiles 1 to 3 over the met3 side-area ratio once the tiles' own wire is counted (661 and 637 against 400, measured on its GDS outside this project's checks) |clean at both levels; across the tile boundary worst 5,877 against 6,460 (0.91 of the limit, `make check-tile-antenna`) |
| Scan shift through every chain, PLL unlocked (R2) | 8 chains shift in the routed strip, 1 in the tile | 8 chains shift in the routed strip (1,187 x 4, 730 x 3, 728 flops), 1 in the tile | 8 chains shift in the routed strip (1,187 x 4, 731, 730 x 2, 728 flops; the flag's flop in chain 4), 1 in the tile |8 chains shift in the routed strip (1,187 x 4, 730 x 3, 728 flops), 1 in the tile |8 chains shift in the routed strip (1,187 x 4, 730 x 3, 728 flops), 1 in the tile |
| No control output unknown after `rst_n` (R3) | 45 signals known over 1,000 cycles (RTL) | 45 signals known over 1,000 cycles (RTL) | 45 signals known over 1,000 cycles (release 1.2's RTL) |45 signals known over 1,000 cycles (RTL); the clocks start within 140 `ref_clk` periods from each of the 16 power-up states that the simulation sets (state codes 0 to 7, each with run 0 and applied 0xC3 or 0x34; count, target and the other sequencer flops unknown) |45 signals known over 1,000 cycles (RTL); the clocks start within 140 `ref_clk` periods from each of the 16 power-up states (latest 133) |
| Gate-level runs | tile 14 of 14; strip 24 of 24 | tile 14 of 14; strip 24 of 24 | tile 14 of 14; strip 24 of 24 (release 1.2's bench) |tile 14 of 14; strip 24 of 24 |tile 14 of 14; strip 24 of 24 |
| Mutants (26 of 30, 14 of 20 in control) | tile 100% of both; strip 90% of both | tile 100% of both; strip 96.7%, 95.0% in control | strip 96.7%, 95.0% in control (release 1.2's sources); the flag's 3 fault cases caught |tile 100% of both; strip 96.7%, 95.0% in control |tile 100% of both; strip 96.7%, 95.0% in control |
| Coverage 90% of lines and branches | strip 94.8% lines, 92.0% branches; tile 100% of both | strip 95.0% lines, 92.4% branches; tile 100% of both | strip 95.0% lines, 92.5% branches |strip 94.3% lines, 91.6% branches; tile 100% of both |strip 94.3% lines, 91.6% branches; tile 100% of both |

## What is closed and what is open

Closed: the specification and review table (review cases S1 to S6), the Murphi models, the RTL at full size with its
changes after the freeze (`runs/runs.rst`), the bench with mutants and coverage, the constraints of both modes, the
flow from synthesis to GDS for both levels with a database per stage and ECO stages after routing, sign-off and the
release run of both levels, the hand-off views (`make views`, summary in `runs/handoff-summary.txt`, guide in
`doc/integration.rst`), and the project's own checks, each also run once on a bad input. `signoff/pending` holds no
row.

Open, and known weaknesses:

- Release 1.2's ECO routes 32 changed nets again, and the detailed router also moved the wires of seven neighbouring
  nets while it cleared its markers, one of them another `axi_clk` leaf (sign-off's `frozen` check: 39 nets rerouted;
  timing and the clock tree moved by at most 0.001 ns). Its antenna repair by layer changes has not run, because the
  rerouted nets had no antenna violation. The ECO's queries stop it where the register file's netlist differs from
  release 1.1's, and it has run on that netlist alone (`runs/eco-1.2.rst`).
- The bench (locked) reaches a loss of lock only by running the PLL model outside its stated behaviour. The PLL model
  now has a stated loss of lock while its output runs (`+pll_lockloss_at`), and `make lockloss-sim` checks S and the
  stop in nine cases: S comes 138.5 to 186.5 ns after lock falls and the stop lasts 129.25 periods or more. The RTL
  stops 125 to 250 ns after the fall (one `ref_clk` period ahead of `rst_n`'s path), where the Interface said 175 to
  300 ns, so the Interface was corrected. A write at R+1 after a relock and an access at the last edge before a stop
  cannot be reached from the ports.
- The strip's last slow-corner ECO round judges slew at 0.80 of the limit, from one net's figures in run 25 (5.8% of
  slew added by the round's route, sign-off reading 1.151 times the flow); how far a route moves other nets was not
  measured.
- The trunk's spacing rule doubles met4 only. Coupling on the trunk's met5 runs, at met5's own 1.6 um spacing, was not
  measured against the doubled spacing of earlier builds.
- Skew inside a tile is 0.176 ns at ss in release 2.0 and 0.238 ns in run 28 at the head (target 0.12 ns; the limit
  of 0.7 ns holds across the strip, 0.577 and 0.545 ns). The strip's skew target of 0.5 ns is not met at ss (0.577 ns
  in release 2.0, 0.545 ns in run 28); tt and ff meet it. Why the tile's inside skew grew in run 28 was not traced.
- The flow asks global route for met3 to met5 on clock nets, but clock nets still carry met1 (34.5 mm on the 1,041
  clock nets of release 1.1's final database, 130 of them with more than 100 um, in `flow/scripts/report_clock_layers.tcl`'s
  measure). The cause is traced on run 20's databases (`runs/clock-met1.rst`): the global router gives the clock range
  only to clock nets without a register clock pin, so leaf nets take the signal range (28.0 mm); trunk nets get met1
  where the full route ends without overflow (2.77 mm of guide), in the antenna repair's reroute (0.80 mm), and on
  `port_net_scan_clk`, a signal net at global route (531 um). Setting the clock ports' nets to CLOCK before global
  route is the fix for the next all-layer re-spin; no fix was found for the trunk nets' met1 of the full route, and
  the leaf nets' met1 follows from the router's rule. At the head, the clock ports' nets are clock nets, and after
  global route every clock guide away from a pin leaves met1 (trunk nets go to met4 and met5): trial 9's final
  database carries 10.8 mm of met1 wire on clock nets, none over 100 um.
- The project's congestion check sums overflow over the global router's gcell grid, and that sum reads zero where the
  router's own report lists entries (runs 13, 14 and 16). The check fails on the report's entries, so it does not pass
  them, but its overflow figure is the weaker of its two measures. The check routes clock nets on met1 to met5; on run
  16's strip a session with the flow's clock layers (met3 to met5) gave the same two entries.
- The SRAM gaps of banks 0, 1 and 2 read 100% of their vertical tracks in the congestion check of release 1.1, with no
  gcell over. At the head the gaps are 80.04 um wide and hold only the spare groups' rows, the rest filled
  (`flow/csm_strip/sram_gaps.tcl`), which leaves room for 240 spare groups where release 1.2 had 244. The gaps' use
  of their vertical tracks in release 2.0 was not read.
- The timing views of releases 1.0 to 1.2 carry sign-off's derates in their setup and hold arcs, measured for each input
  (`flow/scripts/model_derates.tcl`), but take each input with an ideal edge (the head takes a real edge). On run 15's strip the edge at a tile
  pin added about 0.09 ns inside the tile that the views do not show; in run 16 sign-off and flat timing read the
  strip's worst path into the tiles 0.030 ns apart.
- Releases 1.0 to 1.2 give the tile's `rst_n` an early side of -0.7 ns, so two delay cells (1.73 ns at ss) stand at
  each tile's reset input. The head restates it from run 22's flat timing at ff (1.17 ns in func, 1.49 ns in shift),
  and the head's tile has no delay cell there.
- Sign-off's period figure for the strip is 50.0 ns: it takes the period from the clocks that enter at ports
  (`ref_clk`, `scan_clk`), and `core_clk` comes from the PLL's output pin, so creating `core_clk` first does not change
  it (release 1.0's review, finding 5).
- Release 1.0's last slew miss (one SRAM address pin at 0.5037 ns at ss) was fixed by a listed resize at commit
  20270bb. The flow at the head has no such list: the ECO's slew pass works at 0.85 of the limit, from a measurement
  of sign-off's extraction against OpenROAD's (`flow/scripts/compare_slew.tcl`), and now finds SRAM pins, which it
  had skipped. Where the driver has no larger size, the strip's fix round puts a buffer after it.
- The ECO's route stopped on `DRT-1231` in runs 14 and 15, in no round of run 16, and in the clock round at b471064,
  3292e66 and ce13eaf. The router takes every wire out of the database when it starts, so the round goes on in a new
  session from a copy saved before the pass. Why the pins lose their access points is not known.
- The ECO rounds of releases 1.1 and 1.2 make edits to the clock tree after its balancing, by rule (`runs/eco-1.1.rst`).
  At the head no round changes a clock cell, and the clock-tree check counts any change after the balancing (release
  2.0: 0 at both levels). The slow ECO round turns a cell that stands against its row's orientation back to it; in
  release 2.0 it turned none.
- The AXI reset simulation models the clock tree by a fixed table of delays (0 to 200 ps a flop), not by the built
  tree; its gate latch has no set-up window and no metastability, and the reset reaches every clear pin at once. The
  power-up simulation sets the sequencer's state, run level, applied value, open synchronizer and gate enables, and
  leaves its other flops unknown, which Icarus takes one way each.
- The Interface's table of first reads (register file) comes from the RTL's register stages; a throwaway RTL run,
  not kept, watched FRAME, the drop counters, `STATUS.QUEUE_DROP`, `STATUS.CLEARING`, `COMMIT[0]` and
  `ACTIVE_WINDOW`, but not `STATUS.OVERRUN` or `FRAME[20:16]` at a frame's last word.
- The tile's abstract carries its pins' gate and diffusion areas, so the strip's antenna repair and check see the
  nets into the tiles, but OpenROAD's checker reads no partial metal area, so the tile's own wire on those nets is not
  counted there. Release 1.0 was built without these values. Releases 1.0 to 2.0 have no diode at the tile's inputs.
  At the head a diode stands beside each of the tile's 292 input pins (`flow/scripts/port_diodes.tcl`), and
  `make check-tile-antenna` adds the tile's wire, gates and diodes behind each pin to every strip net into a tile.
  That check counts no wire inside the SRAMs or the PLL (their LEFs give none), no via enclosure and no cut layer's
  area ratio, and takes each wire segment's perimeter as its side.
- The strip's hand-off LEF carries no antenna gate or diffusion area on its pins, and the strip's own inputs have no
  diode of their own, so a chip-level antenna check does not see the strip's wire and gates behind its pins. Not
  changed in this build.
- The strip bench repeats blocks of code: the `duplicates` tool lists 81 runs of six or more lines shared within
  `tb/csm_strip_tb.sv`. They are not folded into tasks in this release.
- The RTL simulations in `tests/reset_sim`, `tests/lockloss` and `tests/axi_reset` each repeat the strip's port
  declarations and their compile and run helpers (the `duplicates` tool pairs them, 80 lines of testbench and about
  16 lines of driver a pair); they are not folded into shared files.
- Spare cells sit in the gaps between a bank's two SRAMs, which the floorplan keeps for wires, because no other place
  reaches their middle rows within 150 um.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the strip's fault cases (one-bit bugs of the mask logic and of the core-reset flag, each must fail the bench), the RTL simulations of reset and power-up, loss of lock and the AXI reset at the capture edges (each also run on patched RTL), the tile's flow through placement with its flow and floorplan checks (each also run once on a bad input), and the early sign-off of both levels |
| `make signoff` | both levels from synthesis to GDS, `signoff run` on the tile and on the strip, and the project's own checks on both; `make -j2` runs the tile's sign-off beside the strip's flow (about three hours; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make place`, `make tile-final`, `make strip-final` | the flow up to placement, or to the routed and filled database, netlist, SPEF and GDS of a level (the strip's hold stages at ss and ff in func and shift, and the ECO stages after routing of both levels, included) |
| `make scan-shift-strip`, `make reset-sim`, `make lockloss-sim`, `make axi-reset-sim`, `make checks-timing` | the project's own checks (`checks-timing` includes the clock-tree check with its count of clock cells changed after the balancing, and `check-tile-antenna`, the antenna ratios across the tile boundary); each has a `-fails` target that runs it on a bad input |
| `make views` | the hand-off views in `build/handoff` after `make signoff`: GDS, LEF, Liberty at three corners, netlists, SPEF, the integration SDC of both modes, the PLL views, the pin tables and the reports (`doc/integration.rst`); `make views-fails` runs each of its checks on a bad input |
| `make pictures` | pictures of the routed levels in `build/LEVEL/images` |
| `make model` | the Murphi models, outside CI (about four minutes) |

Stages rebuild when the content of their inputs or their command changes, and `build/` may be a link to a cache
folder. Run `make views` with the `NUM_CORES` and `ROUTE_CORES` of the `make signoff` before it, since its pin tables
depend on the routed strip's stages and another thread count makes every stage run again. Set `NUM_CORES`
to pin the thread count (default 4; detailed routing uses `ROUTE_CORES`, default 8); runs repeat exactly only at a
fixed count.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also uses
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, the sky130A kit
($PDK_ROOT, sky130_fd_sc_hd and sky130_sram_macros), and rumur (Debian package) for the models. `.ci/run` installs the
Debian packages that the checks call and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the review table, the integration guide and the pin tables of the long edges |
| `rtl/` | Verilog of both levels and the wrappers |
| `tb/` | the reference model and the testbench |
| `model/` | Murphi models |
| `constraints/` | SDC of both levels, modes by `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and the OpenROAD stages |
| `views/csm_pll/` | the PLL's LEF, Liberty at three corners and behavioral model |
| `signoff/` | sign-off configurations of both levels, the strip's shared settings and the locked limits |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the project's own simulations and the bad inputs of its checks |
| `mk/` | make rules of the project's own checks |
