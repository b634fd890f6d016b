Design review
=============

The plan was reviewed before any design work, against the specification alone. Concrete cases were worked through it
step by step, in ordinary traffic, at limits, in errors and mode changes, and against the area, pin, timing, clock and
power budgets. Only faults that a case could show were reported. Findings R1 to R11 come from the first review, S1 to
S3 from a second review of the corrected plan, S4 to S6 from a later review of the PLL relock, event formation and
the readout, worked through the reference model and the bench, and C1 from the Murphi model of the counter pipeline.
M1 to M5 come from the review of the pixel mask of release 1.1, worked through the interface specification before the
change was made. Every fix below is now part of the specification, and
the last column names the bench run, script or simulation that shows it. Case S6 was run as a directed bench section
against the RTL and showed no fault, so its row gives the result in place of a fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - R1
     - high
     - One cluster along a row (p5, p9 and p13 at 100, 60 and 30, window 2) closes in three successive cycles. p5 wins
       first and drops its peak, so p9 wins a cycle later with a sum of 90. The photon is counted twice, the second
       time in a lower bin.
     - A pixel whose window has closed is held. Its peak still counts in its neighbors' decisions and sums, and it
       never competes again. The edge ports carry each edge pixel's window state, so the rule also holds across tiles.
     - bench run formation
   * - R2
     - high
     - In shift mode the core reset followed PLL lock and the reset synchronizers were in the chains. The tiles were
       held or cleared during shift, and every chain shifted constants.
     - In test mode every reset synchronizer passes ``rst_n`` straight through, with lock and ``s_axi_aresetn``
       masked. ``rst_n`` is timed against ``scan_clk`` in ``shift``.
     - scan shift simulation
   * - R3
     - high
     - ``PLL_CFG`` was clocked by ``axi_clk``, which only runs after lock, and was cleared by the AXI reset. A bad
       value at power-up or from scan never locks, so the AXI clock never starts and the value cannot be corrected. An
       AXI reset alone changed the PLL's static bits while it was running.
     - ``rst_n`` resets ``PLL_CFG`` to the 80 MHz setting, and test mode holds that value. Only a write changes it,
       and a write makes the PLL relock, which asserts the core reset and stops both AXI clocks until lock returns.
       The PLL model does not lock on an unknown or unsupported setting.
     - four-state reset simulation, bench run pll
   * - R4
     - high
     - An AXI clock from a divider register at the west end arrives at least 1.45 ns after the core registers
       (0.7 to 0.8 ns clock to output, 0.36 ns for the bypass mux, then its own leaves). That is outside the 0.7 ns
       skew limit, and starting it earlier breaks the 6.0 ns insertion limit.
     - ``axi_clk`` is ``core_clk`` through a clock gate at the same depth as every other gate, enabled every second
       cycle (25% duty). There is no divider or bypass mux in the clock path.
     - insertion-delay and skew script
   * - R5
     - medium
     - The thresholds take 40 bits, so a change needs two AXI writes. Between them the set can be out of order, and an
       event that carries the number of thresholds passed increments the wrong counters.
     - An event carries a mask of the thresholds passed. The window and the thresholds are written to shadow
       registers and go into use together at a frame strobe (see S2).
     - bench run settings
   * - R6
     - medium
     - With ``ro_ready`` held low, or frames shorter than 128 cycles, the 16th strobe reopened a slot that had not
       been drained. Two exposures were added and streamed as one frame.
     - A strobe always closes the current frame. If the next slot has not been drained, the next frame is overrun.
       Its events are dropped and counted, a sticky bit is set, and a header reports it.
     - bench run overrun
   * - R7
     - medium
     - One drain step gives eight stream words. If the bank's slot waits for the stream, a low ``ro_ready`` stops
       counting. If it does not wait, zero is written back before the counts have been sent.
     - The readout engine holds one word pair per bank and grants a bank its next drain slot only after the previous
       pair has left. The zero is written at the pipeline's fixed latency.
     - bench run readystall, bench run workload
   * - R8
     - medium
     - A bank's queue and counter pipeline (about 22,000 um\ :sup:`2` of cells) placed in the 60 um gap between its
       two SRAMs fills the gap above 90%, where global routing overflows.
     - The pipeline sits in the channel above its bank. The gaps carry wires only, under soft blockages.
     - global-route overflow and congestion map
   * - R9
     - low
     - Tie-offs west of tile 0 and south of row 0 have lower indices than any real pixel. They win ties against a
       real pixel with peak 0, so its hit is lost on those two matrix edges only.
     - A tie-off carries no hit and no held peak and never competes.
     - bench run formation
   * - R10
     - low
     - The clock insertion budget took 0.4 ns for the mux and root, where the slow-corner Liberty gives 0.65 ns, and
       left out the 5% derate. The margin against 6.0 ns is about 0.5 ns, not 1.0 ns.
     - The budget is 5.25 ns, about 5.5 ns derated, with spine stages of 1.5 to 2 mm. The spine must not grow.
     - insertion-delay and skew script
   * - R11
     - low
     - Utilization counted the PLL with its keep-out. ``initialize_floorplan`` and the placed design count the
       200 x 200 um macro and the taps, so the outline and the checked figure disagreed.
     - Utilization is standard cells (taps included) and macros over the core area, with the PLL at its own size.
     - floorplan check script
   * - S1
     - high
     - Window 4, one row, columns 0 to 3. Column 1 is hit at 200 and column 2 at 20 in cycle 0, column 3 at 60 in
       cycle 3, and column 0 at 150 in cycle 6. Column 1 wins and stays held while column 2 is open, although its
       window closed before column 0 was hit. Column 0 loses to the old 200, and its photon is not counted. A larger
       column 0 wins with the old 200 in its sum (420 at a height of 220).
     - A held peak counts only for the neighbors that were open when its window closed (the hold set), and a neighbor
       leaves the set when its own window closes. A pixel that opens later ignores it. Interface, "Event formation".
     - bench run formation
   * - S2
     - medium
     - A frame strobe between the two AXI writes of a threshold change put a mixed set of old and new thresholds into
       use for a whole frame.
     - Writes go to shadow registers only. A write of 1 to ``COMMIT`` copies the window and every threshold into a
       pending set, which the next strobe puts into use as a whole. Interface, "Settings".
     - bench run settings, bench run axi
   * - S3
     - medium
     - The queue changed its frame tag at the strobe, while events of windows that closed before the strobe were still
       in the tile's pipeline. Those events were compared with the old thresholds and counted in the new frame.
     - Windows that close in the strobe's cycle s or earlier count in the old frame with the old thresholds, and
       those that close in s+1 or later in the new frame with the new ones. The threshold change to the tiles and the
       queues' tag switch are delayed by the tile's fixed latency, equally for all four tiles.
     - bench run settings
   * - S4
     - high
     - ``PLL_CFG`` changed under a running PLL. A write, or ``rst_n`` with 0x54 in use, changed the PLL's static bits
       while ``axi_clk``, ``s_axi_aclk`` and ``fe_clk`` ran from its output. Until lock fell they followed the moving
       output with periods that no timing run covers, and lock then fell at any phase, cleared the ``axi_clk``
       enable asynchronously and could clip a pulse. A lock that was still high just after the change restarted the
       clocks on a stale lock.
     - A relock sequencer on ``ref_clk`` makes every change. It stops the gated clocks through one synchronizer on
       ``core_clk`` so that all gates close at one edge, asserts the core reset at that edge, applies the bits,
       ignores lock for 64 ``ref_clk`` cycles, then needs 64 successive cycles of lock high and restarts. A write
       waits for its response until the relock is done, a multiplier other than 4 is refused, ``rst_n`` reaches the
       sequencer only through a synchronizer and is a core reset alone when 0x34 is in use, and no gate enable is
       reset asynchronously in function. The two counts rest on the PLL's own views and are stated as requirements
       on the PLL. Interface, "PLL configuration" and "Resets". The two bench runs relock give the PLL model a faster,
       uneven output with lock still high for 20 or 58 ``ref_clk`` periods after each change of its bits, and both
       pass. The longer one lets lock fall just before the hold ends, so that the wait starts again. They see no
       edge of ``fe_clk`` or ``s_axi_aclk`` from S until 128 ``ref_clk`` periods later and no pulse shorter than
       nominal less 100 ps, and a pulse injected into their watched copy of those clocks makes them fail.
     - bench run pll, bench run relock, four-state reset simulation
   * - S5
     - high
     - Window 4, tile 1. Pixel 21 at 200 and pixel 25 at 50 are hit in cycle 0, and a hit of height 0 at pixel 29 in
       cycle 3 keeps pixel 25 open. Pixel 21 wins in cycle 4 with 250 and is held. It is hit again at 30 in cycle 6,
       which opens it with a fresh peak and empties its hold set, so pixel 25 later wins with 80. The charge of pixel 25
       is counted twice, and the second photon lands in a higher bin. The model and the RTL both gave that event, also across
       tile edges and with equal peaks.
     - A hit on a held pixel retires every open neighbor in its hold set whose peak the held peak beats. A retiring
       pixel takes no decision and becomes held with the neighbors that were open with it, or opens with its new height
       alone if it is hit too. The second photon then gives its own event (30 at pixel 21). The condition uses the hit,
       peak and state ports that the tiles already exchange. A neighbor that beat the held pixel stays open and no
       longer sees the old peak. Interface, "Event formation".
     - bench run rehit, bench run formation
   * - S6
     - none
     - A stalled readout. ``ro_ready`` is held low while 16 frames with known counts fill the ring and further
       strobes arrive one per cycle, so the run of overrun frames reaches and passes the header's count limit. Runs
       of 285, 256, 255 and 254 frames are made, each with 12 events in its overrun frames, and ``ro_ready`` is then
       released.
     - No fault. The run header follows the data of the 16th stored frame and reports the first overrun frame with a
       count of 255 for runs of 285, 256 and 255 frames, and 254 for the run of 254. The stored frames stream in frame
       order with exactly their planned counts, and the 12 events are in ``DROP_OVERRUN``. Each of the next 16 frames
       is strobed in once the oldest frame still holding a slot has sent its last data word (the 16th reuses the slot
       of the first), takes that slot and streams only its own counts. Slot numbers are not visible at the ports, so
       ring order is seen only through these results. Interface, "Readout stream" and "Frame control".
     - bench run stall
   * - C1
     - high
     - Found by the model of the counter pipeline. A frame that closed at the strobe was handed to the readout at
       once, so its slot could be drained while an event of a window that closed in the strobe cycle was still on its
       way from the tile to the queue. That count was lost from its frame and added to the next exposure in the slot.
     - The close reaches the readout engine in the cycle in which the queues take the next frame's tag, five cycles
       after the strobe, and each close is delayed on its own.
     - ``model/counter_pipeline.m``, ``model/frame_ring.m``, bench run settings
   * - M1
     - high
     - An open pixel is masked at a strobe in cycle s (window 4, pixel 21 open with peak 250, neighbor 25 hit in cycles
       s+2 and s+5). If masking only dropped its later hits, 21 would still close, beat 25 and give an event at a
       masked pixel in the new frame.
     - An open pixel whose bit the strobe puts in use is idle from cycle s+1, with no decision and no event, and counts
       for no neighbor from then on. Interface, "Masked pixels".
     - bench run settings,mask (pixel 21 in tile 1, the same case shifted into tile 0 and mirrored onto tile 3's west edge); fault case ``mask_open_ungated``
   * - M2
     - high
     - A held pixel is masked at a strobe (21 held with peak 250, its open neighbor 25 at 100 already in 21's event).
       If the mask dropped the held peak, 25 could win and its charge would be counted twice.
     - A held pixel stays held, and its peak counts as before, until its hold set is empty. Only its hits are dropped.
     - bench run settings,mask; fault case ``mask_hit_ungated``
   * - M3
     - medium
     - The mask registers on one reset. On the AXI reset alone the mask in use would unmask a pixel in mid-frame. On
       the core reset alone the pending mask would be lost while the window and thresholds stay pending.
     - The shadow and pending mask are cleared by the AXI reset, the mask in use by the core reset, as the window and
       thresholds are.
     - bench run corereset,maskreset (each reset alone, quiet and in mid-traffic); fault cases ``mask_active_keeps_core_reset`` and ``mask_shadow_keeps_axi_reset``
   * - M4
     - high
     - A hit gated after the register that drives the edge outputs leaves a masked edge pixel hit for the neighbor
       tile, whose pixels then never close.
     - The mask gates the hit ahead of that register, so the neighbor tile sees the masked pixel as never hit and
       needs no mask bits.
     - bench run settings,mask (hot pixels 15 and 29 on east edges and 16 on a west edge, counts equal to a run without them); fault case ``mask_hit_ungated``
   * - M5
     - low
     - At the strip, spare cells within 150 um of every placement row point cannot reach the port-buffer rows above the
       tiles (the nearest strip row below the tiles is 163 to 171 um away) or the plain channels between tiles.
     - Those rows are outside the rule and hold no spare group.
     - stage ``4_spares`` and the project check ``make check-spares``

Two points were recorded that are not faults. The SRAM model drives ``dout1`` unknown just after the rising edge, which
timing analysis cannot see, so the capture registers must never be clocked later than ``clk1``. The budgets for the
pixel inputs, the one-cycle window extension across a tile edge, the half-cycle SRAM capture, the far configuration
paths, the AXI and south ports, the static IR drop and the pin pitch were recomputed and close with at least 4 ns or
ample margin.

Metal-only change of release 1.2
--------------------------------

E1 to E5 come from the review of release 1.2, which adds ``STATUS.CORE_RESET`` (Interface, "Settings after a relock")
as a metal-only change of release 1.1's routed strip. They concern how the change is built and checked rather than
what software sees. Every fix is part of the build of release 1.2 (Plan, "Metal-only changes"), and the last column
names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - E1
     - high
     - The register file is edited in place in ``rtl/``. ``make signoff`` then synthesizes, places and routes the
       strip again, so the change starts from a new layout and not from release 1.1's.
     - The change's RTL and bench are patches in ``eco/`` that ``make`` applies to a copy under ``build/eco/src``.
       ``rtl/``, ``tb/`` and the flow stay as release 1.1 has them, so the base strip is rebuilt unchanged.
     - sign-off's record comparison of the base strip (``signoff/csm_strip.toml``) with release 1.1's figures;
       ``frozen`` of ``signoff/csm_strip_eco.toml``
   * - E2
     - high
     - The spine net that runs on met3 (``clock_spine2_1_net``) is routed again on met5. The branches of columns 0 and
       1 behind it come earlier, but the delay cells that hold columns 2 and 3 back to them cannot be taken out in
       metal. Skew at ss would rise toward 0.94 ns against the 0.7 ns limit, that is release 1.1's 0.524 ns plus the
       0.417 ns by which tile 1's spine inverter switched earlier with that net on met5 (1.937 ns in run 16 against
       2.354 ns at ce13eaf).
     - Release 1.1's clock tree stays, the spine's routes included. Insertion delay and skew at ss stay within 0.02 ns
       of release 1.1's, apart from the leaf of the flag's flop.
     - the project's clock-tree check (``make check-clock-tree``) on the changed strip
   * - E3
     - medium
     - Once a spare is used, the project's own checks fail on a good layout. The clock-tree check stops on a spare
       flop that has a clock, and the spare check finds the used spares' pins off their ties.
     - The spare check judges the spares that the change's list leaves unused, and the clock-tree check takes a used
       spare flop as a strip register. Each check still fails on its bad input.
     - ``make check-spares`` and ``make check-clock-tree`` on the changed strip; ``make check-spares-fails`` and
       ``make check-clock-tree-fails``
   * - E4
     - medium
     - The antenna repair of the change's route adds diodes. They are new cells, so ``frozen`` fails
       ``base_layers``.
     - The antenna repair changes layers only, and the change stops on a violation that is left.
     - sign-off's antenna check; ``frozen`` (``base_layers``) of ``signoff/csm_strip_eco.toml``
   * - E5
     - medium
     - A used spare flop left off the chains is never shifted, so a fault in the flag's flop escapes the scan test.
     - The flop is stitched into one of the strip's chains in metal, and the project's scan shift check runs on the
       changed netlist with the longer chain.
     - ``make scan-shift-strip`` on the changed netlist
