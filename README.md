# Battenkill-CSM

Battenkill-CSM is the charge-summing and anticoincidence strip under the 16 x 4 pixel matrix of a photon-counting CT
readout chip. It takes an 8-bit pulse height and a hit flag from each of the 64 pixels at 80 MHz, finds the pixel with
the largest charge in each cluster, sums the charge around it, sorts the event into energy bins and counts it in SRAM
frames that a readout engine streams south. It is built in sky130 (sky130hd cells) at two levels: the tile partition
`csm_tile`, hardened once and placed four times, and the top `csm_strip` with eight SRAMs and the PLL as a black box.

![Placed strip](runs/csm_strip_placed_small.png)

The design is not signed off. Both levels are placed; clock trees, routing and the full sign-off run are still to
come.

## Targets and results

Figures come from commit ed4438a (placement) and 6e3514a (bench, mutants, coverage), as the run records in `runs/` give them.

| Target (specification) | Measured | Run |
|---|---|---|
| 80 MHz at ss, setup, tile | +1.07 ns worst slack after placement, ideal clocks | `runs/tile-place.rst` |
| 80 MHz at ss, setup, strip | +1.88 ns worst slack after placement, ideal clocks | `runs/strip-place.rst` |
| 320 M counts/s sustained | 320.0 (bench run workload) | `runs/function.rst` |
| Tile utilization 50% | 45.8% placed, taps included | `runs/tile-place.rst` |
| Strip utilization 45% | 45.9% placed, macros and taps included | `runs/strip-place.rst` |
| Outline about 8:1, long edges as wide as the matrix | 7,734.44 x 900.32 um (8.6:1) | `runs/strip-place.rst` |
| About 71,000 cells | 94,686 synthesized (`NUM_THRESHOLDS` 4) | `runs/synthesis.rst` |
| Insertion delay 6.0 ns, skew 0.7 ns | not measured: no clock tree yet; tile tree estimated at 1.95 to 2.26 ns | `runs/tile-place.rst` |
| Static IR drop 3% (1% tile, 2% top), VDDA 2% | not run | |
| Global-route overflow (R8) | 0 at both levels, placement estimate | `runs/runs.rst` |
| Hold at ff, DRC, LVS, antennas | not run | |
| Mutants (85% of 30, 70% of 20 in control) | strip 29/30 and 19/20, tile 30/30 and 20/20 | `runs/function.rst` |
| Coverage 90% of lines and branches | 98.7% lines, 95.5% branches (strip) | `runs/function.rst` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table, the Murphi models of the counter
pipeline and the frame ring, the RTL of both levels at full size, the reference model and the ten-run testbench, the
constraints of both modes at both levels, and the flow through detailed placement of both levels.

Open:

- `NUM_THRESHOLDS` stays at 4, while the rule of coming nearest to 71,000 cells points to 2 (`runs/synthesis.rst`).
- Clock trees, routing, GDS, the tile's routed abstract, the full `signoff run` and the project's own scripts for flat
  timing, insertion delay and skew, scan shift, four-state reset and IR drop.
- The tile's placed hold slack is -0.55 ns at ss before hold repair.
- Each bank's counter pipeline places in the south channel, not beside the read ports as the plan draws it, and the
  flow check's constraint rule fails at the strip on the PLL's `lock` pin (`runs/strip-place.rst`).
- One strip mutant of the draw survives (`c_drain` or `tag3_overrun` without reset, depending on the run); each is
  argued equivalent in `runs/function.rst`, not proved.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks and mutants of both levels, the tile's flow through placement with its flow and floorplan checks (each also run once on a bad input), and the early sign-off of both levels |
| `make place` | both levels through detailed placement, with pictures in `build/LEVEL/images` |
| `make model` | the Murphi models, outside CI (about four minutes) |

Stages rebuild when the content of their inputs changes, and `build/` may be a link to a cache folder. Set `NUM_CORES`
to pin the thread count (default 4); runs repeat exactly only at a fixed count.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also uses
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys, Verilator, KLayout, the sky130A kit ($PDK_ROOT, sky130_fd_sc_hd
and sky130_sram_macros), and rumur (Debian package) for the models. `.ci/run` installs the Debian packages that the
checks call and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `rtl/` | Verilog of both levels and the wrappers |
| `tb/` | the reference model and the testbench |
| `model/` | Murphi models |
| `constraints/` | SDC of both levels, modes by `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and the OpenROAD stages |
| `views/csm_pll/` | the PLL's LEF, Liberty at three corners and behavioral model |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
| `tests/` | inputs of the project's own checks |
