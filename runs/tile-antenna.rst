Antenna diodes at the tile's inputs (run 28)
============================================

What changed
------------

- ``flow/scripts/port_diodes.tcl``: the tile's floorplan stage places a ``sky130_fd_sc_hd__diode_2`` at the free core
  site nearest each of its 292 input pins (FIRM, farthest 7.25 um from its pin in x plus y), and the repair stage joins
  each diode to its pin's net after ``buffer_ports``, so the diode stays between the pin and the input buffer.
  ``flow/scripts/tile_trunk.tcl`` leaves the ``clk`` pin's diode on the pin's net.
- ``flow/scripts/abstract.tcl``: each input pin of the tile's abstract gets its own diode's ``ANTENNADIFFAREA``
  (0.4347 um2) beside the gate area; an input without a diode of its own stops the stage. The four inputs that reach
  no gate (``east_state_in[1]``, ``east_state_in[15]``, ``west_state_in[1]``, ``west_state_in[15]``) get
  ``ANTENNAGATEAREA 0.06``, as the SRAM copy's inputs do.
- ``flow/scripts/eco_ties.tcl`` (moved from the strip's folder) now runs in the tile's ECO round as well: run 28's
  routed tile had ``ANTENNA_560`` between two tie cells, which stopped the round's placement check (DPL-0033).
- ``scripts/check_tile_antenna.py`` (``make check-tile-antenna``, with ``check-tile-antenna-fails``).

The boundary check
------------------

For every strip net that reaches a tile pin, and for each metal layer, the check takes each part of the net that the
layer's wire and the wire below it join, adds the side area of the layer's wire in the strip and, through each tile
pin in the part, in the tile (from the tile's routed DEF), and divides it by the gate area that the part joins at
both levels. Diffusion (a cell output, a diode, or a tile pin whose tile-side part holds one) counts only where the
part joins it. The limit is the technology LEF's side-area ratio at the part's diffusion. It reads no wire inside the
SRAMs or the PLL, no via enclosure and no cut layer's area ratio, and takes each segment's perimeter as its side.

``make check-tile-antenna-fails`` runs it on a tile and a strip written for the test (``tests/cases/tile_antenna``):
a met3 stub of ratio 211 in the strip and 356 in the tile, each within 400 alone, give 567.5 together and the check
fails (status 1); with a diode beside the tile's pin the same wires pass (worst 690.3 against 2,952.1).

Run 28
------

``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in the main checkout with an
empty ``build/`` (lock compared), design and flow of commit 11d8b8e (the tile's stages up to ``11_detail_route`` ran
at 773ab19 with the same inputs): exit status 0, 2 h 8 min for the last invocation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Release 2.0 (run 27)
   * - Tile sign-off
     - SIGNOFF PASS (28); setup +0.235 ns (ss), hold +0.080 ns (ff); utilization 51.55%
     - SIGNOFF PASS (28); +0.348 ns, +0.062 ns; 50.86%
   * - Strip sign-off
     - SIGNOFF PASS (32); setup +0.351 ns (ss), hold +0.104 ns (ff) in func and shift; worst slew 0.452 ns (ss);
       utilization 45.91%; IR 0.62% (11.10 mV) and power 135.9 mW, estimates
     - SIGNOFF PASS (32); +0.525 ns, +0.102 ns; 0.451 ns; 45.88%; 0.61% (11.03 mV), 135.0 mW
   * - Clock tree (flat, ss)
     - insertion 5.069 ns, skew 0.545 ns (tt 0.323, ff 0.201); inside a tile 0.238 ns; 0 clock cells changed
     - 5.090 ns, 0.577 ns (0.343, 0.220); 0.176 ns; 0
   * - Flat timing
     - func +0.351 / +0.104 ns, shift +4.741 / +0.104 ns
     - func +0.525 / +0.102 ns, shift +4.702 / +0.102 ns
   * - Antenna across the tile boundary
     - 1,284 nets, 4,611 parts; worst 5,877.3 against 6,459.9 (0.91 of the limit, ``u_tile2/cfg_mask[9]``, met3);
       the tile's own wire behind a pin gives up to 777.4 (``cfg_mask[15]``, met3); ``eastbound_state[13]``,
       ``[29]``, ``[45]`` 430.7 and ``[14]``, ``[30]``, ``[46]`` 343.4 on met3 against 3,130.3
     - not measured here (its GDS: 661 and 637 against 400 on those six nets, measured outside this project's
       checks)

Every other project check passes on run 28: scan shift (tile 1 chain of 1,187; strip 8 chains, 1,187 x 4, 730 x 3,
728, PLL unlocked), reset simulation (45 signals) and power-up (16 cases, latest 133 periods), loss of lock (9 cases),
AXI reset (150 + 150 points whole), keep-out 25.40 um, congestion without overflow or report entry at both levels,
spares, and every ``-fails`` test failed its bad input. ``make views NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4`` on
the same build ended with exit status 0: 64 files, the pin tables equal to ``doc/pins_north.csv`` and
``doc/pins_south.csv``, summary in ``handoff-summary-run28.txt``; its tile LEF has 717 antenna lines and its strip LEF
none. ``signoff run --release`` was not run on this build.

``make ci`` at 1c8d961 stopped in the tile's abstract on the placed tile (``ODB-0370``: the estimating session's tree
builder took the clock pin's diode off the clock net, and odb refused a dont_touch cell). Commit 77e91e2 takes that
diode off the clock net in that session only; the routed tile's abstract, which the strip is built on, is written as
in run 28.
