Bench, mutants and models
=========================

Runs: ``signoff run signoff/csm_strip.toml --only lock,design,bench,mutants`` and the same for ``csm_tile`` (bench
instance ``dut.u_tile0``), commit 6e3514a; ``make model`` (rumur, 4 threads), commit aedd0d1.

Bench
-----

Ten runs, written from the specification, pass at the strip (14 of 14 bench items) and at the tile. Their Verilator run
times add up to about 3.8 s; the bench step with its build takes 21 s.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - four tiles at full rate; ``FIGURE mcounts_per_s 320.000``, measured as the count difference of two frames of
       different length so that drain reads cancel
   * - formation
     - staggered clusters inside tiles and across each edge (R1), the held-peak case, neighbor pairs in all eight
       directions, equal peaks on the four matrix edges (R9), windows 2 and 8, dense random clusters
   * - settings
     - unsorted thresholds committed in mid-traffic, a strobe between two writes with no commit, windows closing in
       cycles s and s+1 of a strobe (R5)
   * - overrun
     - ``ro_ready`` low over 21 strobes, a run of 270 frames, frame numbers past 65,535 (R6)
   * - readystall
     - ``ro_ready`` toggling under load, every frame exact (R7)
   * - queue
     - exact queue drops in lane order, back-to-back events at every spacing from 1 to 6, ``DROP_ZERO`` past 256
   * - axi
     - every register, byte strobes, write orders, a read and a write at once, an AXI reset with a waiting read
   * - corereset
     - ``rst_n`` in mid-traffic and while a frame streams, with hits through the release, and an access in the first
       accepted cycle
   * - pll
     - a ``PLL_CFG`` write in mid-traffic (R3), a setting that never locks and its exit by ``rst_n``
   * - minreset
     - resets at their minimum length, alone and together, in each cycle from a ``COMMIT`` write through its strobe

Coverage over all runs: 98.7% of lines and 95.5% of branches (strip).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``csm_strip``, before the added tests
     - 25 of 30 (fail)
     - not reached
   * - ``csm_strip``
     - 29 of 30
     - 19 of 20
   * - ``csm_tile``
     - 30 of 30
     - 20 of 20

The one survivor at the strip, ``c_drain`` of ``csm_counter`` without reset, is overwritten from a reset register at
the same edge at which its qualifier can first rise, so no input sequence shows it. The tool's proof stopped at its
cycle limit, so it stays a survivor and is listed here.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``model/counter_pipeline.m``
     - 6,907,498
     - 150 s
     - no error
   * - ``model/frame_ring.m``
     - 6,789,877
     - 91 s
     - no error, liveness proved

The models found one fault of the plan: a closed slot handed to the readout at the strobe could be drained while an
event tagged with it was still between the tile and the queue. The close now reaches the readout with the queue's tag
switch, five cycles after the strobe. The pipeline model leaves out the threshold mask (one counter per word), more than
one event a cycle and a liveness property, to stay under five minutes. ``tests/cases/model_findings.txt`` lists every
counterexample as a bench scenario, and each line has a directed section in the corereset, settings, queue or overrun
run, checked against the specification on top of the model's word-by-word comparison. Line 5 follows the
specification, which counts a slot whose last word moves in the strobe cycle as free, where the model took it as busy.
With these sections the bench still passes (14 of 14 items, 29 s) and the strip's mutants stay at 29 of 30 and 19 of 20;
the second survivor, ``tag3_overrun`` of ``csm_frame_control`` without reset, is flushed by a reset register at the
first clock edge of any reset of specified length.
