# Battenkill-CSM

Battenkill-CSM is the charge-summing and anticoincidence strip under the 16 x 4 pixel matrix of a photon-counting CT
readout chip. It takes an 8-bit pulse height and a hit flag from each of the 64 pixels at 80 MHz, finds the pixel with
the largest charge in each cluster, sums the charge around it, sorts the event into energy bins and counts it in SRAM
frames that a readout engine streams south. It is built in sky130 (sky130hd cells) at two levels: the tile partition
`csm_tile`, hardened once and placed four times, and the top `csm_strip` with eight SRAMs and the PLL as a black box.

![Routed strip](runs/csm_strip_routed_small.png)

The tile is signed off: its run from a clean checkout is SIGNOFF PASS. The strip is not: its run is SIGNOFF FAIL
(`runs/closure.rst`). Its routing, DRC, LVS, antennas, setup and hold at every corner pass; open are slew on some long
nets and clock nets, clock-pin slew on two read registers of a bank, the scan clock's port skew in shift by 13 ps, the
insertion delay and skew at ss in the project's own check, and the gate-level runs and the power and IR checks, which
stopped on a power-up fault of the relock sequencer. That fault and the ECO's slew repair are fixed in the RTL and
flow since (commits c066497, 4fd9814, f78b81d) and have not been through the flow: the layout and figures are those of
the closure run, and the hand-off views still those of the earlier ECO run. Each open item has its row in
`signoff/pending`.

## Targets and results

Figures come from the closure run: `make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_FLAGS=--record` in a fresh
clone with an empty `build/` (`runs/closure.rst` says which commits its stages were built at; the last is a023153).
SRAM figures rest on the kit's typical view and PLL figures on the project's own PLL views, so they are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| 80 MHz at ss, setup, tile | +0.100 ns | closure run |
| 80 MHz at ss, setup, strip | +0.351 ns (flat +0.351 ns) | closure run |
| Hold at every corner | tile +0.038 ns (ff); strip +0.040 ns (ff); flat +0.040 ns (ff) | closure run |
| Flat timing across both levels | func setup +0.351 ns (ss), hold +0.040 ns (ff); shift setup +6.11 ns, hold +0.040 ns | closure run |
| Insertion delay from the PLL at most 6.0 ns at ss | 6.127 ns (flat, worst sink `u_bank1/read_pair[8]`); open | closure run |
| Skew at most 0.7 ns | 0.980 ns at ss (open), 0.602 ns at tt, 0.412 ns at ff (flat) | closure run |
| Clock-pin slew at most 150 ps at tt | tile 92.6 ps; strip 170.3 ps on 2 of 2,720 pins (open) | closure run |
| Slew at most 0.5 ns on the strip | 70 pins over at ss, 9 at tt and ff (open) | closure run |
| A buffer at every switching strip port | passes | closure run |
| 320 M counts/s sustained | 320.0 (bench run workload) | closure run |
| Static IR drop: tile 1%, strip 2% (VPWR/VGND 3%, VDDA 2%) | tile 0.012% (0.216 mV); strip not measured in the closure run (its IR check needs the activity run, which stopped); 0.29% in the earlier ECO run (estimate) | closure run, ECO run |
| Tile utilization 50% | 50.56% routed, taps included | closure run |
| Strip utilization 45% | 45.30% routed, macros and taps included | closure run |
| Outline about 8:1, long edges as wide as the matrix | tile 1,899.80 x 163.20 um, strip 7,734.44 x 911.20 um (8.5:1) | closure run |
| About 71,000 cells | 87,169 synthesized at `NUM_THRESHOLDS` 2 | `runs/synthesis.rst` |
| PLL keep-out 25 um, no met1 to met4 signal over it | clear (closest cell 25.40 um, no shape) | closure run |
| Global-route overflow (R8) | 0 at both levels, every net routed | closure run |
| DRC, LVS, antennas | clean at both levels | closure run |
| Scan shift through every chain, PLL unlocked (R2) | 8 chains shift in the routed strip, 1 in the tile | closure run |
| No control output unknown after `rst_n` (R3) | 45 signals known over 1,000 cycles (RTL) | closure run |
| Gate-level runs | tile 14 of 14; strip 0 of 24 (power-up fault of the relock sequencer, fixed in the RTL since, not run) | closure run |
| Mutants (26 of 30, 14 of 20 in control) | pass at both levels | closure run |
| Coverage 90% of lines and branches | strip 98.7% lines, 96.0% branches; tile 100% | sign-off runs |

## What is closed and what is open

Closed: the specification and review table (review cases S1 to S6), the Murphi models, the RTL at full size with its
changes after the freeze (`runs/runs.rst`), the bench with mutants and coverage, the constraints of both modes, the
flow from synthesis to GDS for both levels with a database per stage and ECO stages after routing, the tile's
sign-off, and the project's own checks, each also run once on a bad input.

Open (rows in `signoff/pending`):

- Strip gate-level runs, power and IR: a power-up fault of the relock sequencer (its state recoded one-hot by
  synthesis, with no reset in function) stops the clocks from some power-up states. Fixed in the RTL (commits c066497,
  4fd9814); the fix has not been through the flow.
- Strip slew: 70 pins over 0.5 ns at ss, the worst on a repeater that the ECO's `repair_design` sized without the
  routed wires (taken out of the ECO in commit f78b81d, not run), the rest scan-enable pins in the `axi_clk` region,
  clock delay stages and leaf nets at 0.52 to 0.61 ns.
- Strip clock-pin slew, 170.3 ps at tt on two read registers of `u_bank0`, and the scan clock's port skew in shift,
  1.213 ns against 1.2 (the relock sequencer's branch).
- Insertion delay 6.127 ns at ss against 6.0 and skew 0.980 ns at ss against 0.7 (own check), at the same slow leaf of
  `u_bank1`.
- Release 1.0: not made, since the strip is not signed off. The tile's `signoff run --release` passes. `make views` on
  the closure run stops at the strip's missing IR reports; `doc/integration.rst` still gives the views and figures of
  the earlier ECO run.
- A run at the head's commit (RTL and ECO fixes above) has not finished.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the tile's flow through placement with its flow and floorplan checks (each also run once on a bad input), and the early sign-off of both levels |
| `make signoff` | both levels from synthesis to GDS, `signoff run` on the tile and then the strip, and the project's own checks; `make -j2` runs the tile's sign-off beside the strip's flow (about three hours; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make place`, `make tile-final`, `make strip-final` | the flow up to placement, or to the routed and filled database, netlist, SPEF and GDS of a level (the strip's hold stages at ss and ff in func and shift, and the ECO stages after routing of both levels, included) |
| `make scan-shift-strip`, `make reset-sim`, `make checks-timing` | the project's own checks; each has a `-fails` target that runs it on a bad input |
| `make views` | the hand-off views in `build/handoff` after `make signoff`: GDS, LEF, Liberty at three corners, netlists, SPEF, the integration SDC of both modes, the PLL views, the pin tables and the reports (`doc/integration.rst`); `make views-fails` runs each of its checks on a bad input |
| `make pictures` | pictures of the routed levels in `build/LEVEL/images` |
| `make model` | the Murphi models, outside CI (about four minutes) |

Stages rebuild when the content of their inputs changes, and `build/` may be a link to a cache folder. Set `NUM_CORES`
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
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the project's own simulations and the bad inputs of its checks |
| `mk/` | make rules of the project's own checks |
