# Battenkill-CSM

Battenkill-CSM is the charge-summing and anticoincidence strip under the 16 x 4 pixel matrix of a photon-counting CT
readout chip. It takes an 8-bit pulse height and a hit flag from each of the 64 pixels at 80 MHz, finds the pixel with
the largest charge in each cluster, sums the charge around it, sorts the event into energy bins and counts it in SRAM
frames that a readout engine streams south. It is built in sky130 (sky130hd cells) at two levels: the tile partition
`csm_tile`, hardened once and placed four times, and the top `csm_strip` with eight SRAMs and the PLL as a black box.

![Routed strip](runs/csm_strip_routed_small.png)

The tile is signed off: its run from a clean checkout is SIGNOFF PASS, and so is its `signoff run --release`. The
strip is not: its latest clean-checkout run (closure run 2, commit cdcff0a, `runs/closure.rst`) is SIGNOFF FAIL.
Gate-level runs, power, IR drop, clocks, routing, DRC, LVS, antennas, setup at every corner and hold in func pass;
open are hold in shift into the relock sequencer's scan inputs (-0.468 ns at ss), slew on two nets at ss (4 pins,
worst 0.555 ns), and in the project's own checks the insertion delay and skew at ss (6.164 ns and 0.921 ns) and
13 congestion entries in the strip's global-route check. Fixes for the first three are committed since (e76f9f2,
172a2ad) and have not been through the flow. Each open item has its row in `signoff/pending`.

## Targets and results

Figures come from closure run 2: `make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`
in a fresh clone at commit cdcff0a with an empty `build/`. SRAM figures rest on the kit's typical view and PLL figures
on the project's own PLL views, so they are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| 80 MHz at ss, setup, tile | +0.100 ns | closure run 2 |
| 80 MHz at ss, setup, strip | +0.252 ns (flat +0.252 ns) | closure run 2 |
| Hold at every corner | tile +0.038 ns (ff); strip func +0.057 ns (ff); strip shift -0.468 ns at ss, -0.248 ns at ff (open) | closure run 2 |
| Flat timing across both levels | func setup +0.252 ns (ss), hold +0.057 ns (ff); shift setup +5.26 ns, hold -0.468 ns (ss, open) | closure run 2 |
| Insertion delay from the PLL at most 6.0 ns at ss | 6.164 ns (flat, worst sink `u_bank2/read_pair[16]`); open | closure run 2 |
| Skew at most 0.7 ns | 0.921 ns at ss (open), 0.538 ns at tt, 0.367 ns at ff (flat) | closure run 2 |
| Clock-pin slew at most 150 ps at tt | tile 92.6 ps; strip 109.8 ps | closure run 2 |
| Slew at most 0.5 ns on the strip | 4 pins over at ss, worst 0.555 ns (open); none at tt and ff | closure run 2 |
| A buffer at every switching strip port | passes | closure run 2 |
| 320 M counts/s sustained | 320.0 (bench run workload) | closure run 2 |
| Static IR drop: tile 1%, strip 2% (VPWR/VGND 3%, VDDA 2%) | tile 0.012% (0.216 mV); strip 0.62% (11.1 mV), an estimate (SRAM and PLL power from their views) | closure run 2 |
| Tile utilization 50% | 50.56% routed, taps included | closure run 2 |
| Strip utilization 45% | 45.41% routed, macros and taps included | closure run 2 |
| Outline about 8:1, long edges as wide as the matrix | tile 1,899.80 x 163.20 um, strip 7,734.44 x 911.20 um (8.5:1) | closure run 2 |
| About 71,000 cells | 87,169 synthesized at `NUM_THRESHOLDS` 2 | `runs/synthesis.rst` |
| PLL keep-out 25 um, no met1 to met4 signal over it | clear (closest cell 25.40 um, no shape) | closure run 2 |
| Global-route overflow (R8) | tile 0; strip 0 tracks over capacity, but 13 entries in the router's congestion report (open) | closure run 2 |
| DRC, LVS, antennas | clean at both levels | closure run 2 |
| Scan shift through every chain, PLL unlocked (R2) | 8 chains shift in the routed strip, 1 in the tile | closure run 2 |
| No control output unknown after `rst_n` (R3) | 45 signals known over 1,000 cycles (RTL) | closure run 2 |
| Gate-level runs | tile 14 of 14; strip 24 of 24 | closure run 2 |
| Mutants (26 of 30, 14 of 20 in control) | tile 100% of both; strip 90% of both | closure run 2 |
| Coverage 90% of lines and branches | strip 94.8% lines, 92.0% branches; tile 100% of both | closure run 2 |

## What is closed and what is open

Closed: the specification and review table (review cases S1 to S6), the Murphi models, the RTL at full size with its
changes after the freeze (`runs/runs.rst`), the bench with mutants and coverage, the constraints of both modes, the
flow from synthesis to GDS for both levels with a database per stage and ECO stages after routing, the tile's
sign-off and release run, the strip's gate-level, power and IR checks (the relock sequencer's power-up fix through the
flow), and the project's own checks, each also run once on a bad input.

Open (rows in `signoff/pending`, figures from closure run 2):

- Strip hold in shift, -0.468 ns at ss into the relock sequencer's scan inputs: four delay stages that cdcff0a put on
  the sequencer's `scan_clk` leg, repaired for shift hold before routing only. Taken out since (172a2ad), not run.
- Strip slew, 4 pins over 0.5 ns at ss (worst 0.555 ns on a `nand2_1` in the register file) that the ECO's slew pass
  did not list after its clock balancing; the ECO upsizes before the balancing too since (e76f9f2), not run.
- Insertion delay 6.164 ns at ss against 6.0 and skew 0.921 ns at ss against 0.7 (own check): column 2's latest
  leaves, behind a tree net that spans an SRAM, and early tiles. Balancing by each branch's latest leaf since
  (e76f9f2), not run; in a trial ECO on this run's routed database it put the strip's registers between 5.42 and
  5.78 ns in OpenROAD's extraction, which read 0.2 ns under sign-off's on this run, so insertion would stay close to
  the limit.
- Global-route check on the strip: 13 congestion entries in the router's report where the flow's own global route and
  detailed route had none.
- Release 1.0: not made, since the strip is not signed off. The tile's `signoff run --release` on closure run 2's
  build passes. `make views` on that build writes the hand-off views (summary in `runs/handoff-summary.txt`);
  `doc/integration.rst` still gives the figures of the earlier ECO run.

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
