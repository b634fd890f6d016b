Release 1.2: core-reset flag by a metal-only ECO
================================================

Release 1.2 adds ``STATUS[3]`` ``CORE_RESET`` and ``ID`` version 0x03 to the strip's register file (Interface,
"Settings after a relock"). It is built as a metal-only change of release 1.1's routed strip: every cell, its place,
the fill and the taps stay, spare cells are taken off their ties and wired into the new logic, and only the changed
nets are routed again. The tile is not changed. ``rtl/``, ``tb/`` and the flow stay as release 1.1 has them, so
``make`` rebuilds release 1.1's strip first, and the ECO runs on that database.

SRAM figures rest on the kit's typical view and PLL figures on the project's own PLL views, so they are estimates.

Release 1.2 is made at commit 8f56ec7. Run 22, a single ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8
SIGNOFF_CORES=4`` from a clean checkout at that commit (empty ``build/``, lock beside it), ran in 2 h 11 min with exit
status 0: SIGNOFF PASS for the tile (29 checks), for release 1.1's strip (33, the record compared with run 20's) and
for the ECO's strip (34, ``frozen`` passing), with every project check passing on the ECO's strip. ``signoff run
--release`` on the same build passes on the tile (29 checks) and on the ECO's strip (34), and ``make views`` from the
ECO's strip ends with exit status 0. Release 1.1 stays buildable from commit ce13eaf.

How it is built
---------------

The RTL change (``eco/core_reset_flag.patch``) keeps the flag inverted in one flop on ``axi_clk``, cleared
asynchronously by the core reset and set by a write of 1 to bit 3 of ``STATUS`` with ``s_axi_wstrb[0]`` high, as a
spare scan flop with an active-low reset stores it. The bench change (``eco/core_reset_flag_bench.patch``) models the
flag and adds the directed sections below. ``make eco-source`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/eco/src`` and applies both patches; ``make eco-synth`` synthesizes the copy for ``equiv``.

The bench's new sections, each in one of the twelve runs:

.. list-table::
   :header-rows: 1

   * - Section
     - Run
   * - ``STATUS`` reads 0x8 and ``ID`` {0xC5A1, 0x03, T} after power-up
     - every run (start-up)
   * - the clear (0x8 with strobes 0xF and 0x1), kept through traffic; a write of 1 during a core reset and in the
       cycle that ``rst_n`` falls (3 ns before and after the handshake); ``s_axi_wstrb[0]`` low; bits 0 and 1 alone
       with ``OVERRUN`` and ``QUEUE_DROP`` set; the AXI reset alone with the flag set and with it clear; writes at the
       first edges after each reset
     - axi (``corestatus``)
   * - ``rst_n`` alone in mid-traffic
     - corereset
   * - a relock by a ``PLL_CFG`` write
     - pll, relock (both runs), and with a write waiting through the stop
   * - a relock by a loss of lock, then the software's sequence
     - minreset (``lockloss``, ``+pll_moved=300``)
   * - minimum-length resets of each kind and offset, with the flag checked and cleared after each
     - minreset

``flow/csm_strip/eco_core_reset.tcl`` runs on ``build/csm_strip/final.odb`` and writes ``build/csm_strip_eco``:

#. It finds the existing nets by query: the register file's address-pair gates of ``s_axi_araddr`` (through the
   port buffers and their copies), the nand2 of ``s_axi_arvalid`` and ``s_axi_arready`` (a read, active low), the one
   input shared by the clears of ``STATUS`` bits 0 and 1 (the ``STATUS`` write with strobe 0, active low), the copy
   of ``s_axi_wdata[3]`` that the register file reads, and the nand2 that gives each of ``s_axi_rdata[3]`` and
   ``s_axi_rdata[8]`` its next value.
#. It adds each read term as an AND of its inverse into the nand2 input with more setup slack, through a spare mux
   whose other input is its group's low tie. Each mux is the free one nearest to the driver of the net it gates, the
   weaker driver first, and a mux farther than 75 um from that driver gets a spare ``buf_4`` beside the driver as a
   repeater.
#. The other cells are the free spares nearest to ``s_axi_rdata[3]``'s register. The flop goes on the ``axi_clk``
   leaf with the sink nearest to it, takes the core reset of the nearest mask register in use, and is stitched into
   the scan chain ahead of the nearest flop of that leaf (scan data and scan enable, in metal).
#. It checks that no cell changed or moved, takes the wires off every net whose pins changed, and routes those nets
   with the flow's layers (global route incremental, then detailed route). Antennas are repaired with jumpers only,
   and a violation or a router marker that is left stops the ECO.
#. It writes the list of spare cells used, the nets routed again, the database, DEF, netlist and parasitics, and
   ``make`` streams the GDS.

``signoff/csm_strip_eco.toml`` includes the strip's locked limits and the settings shared with release 1.1's strip
(``signoff/csm_strip_common.toml``), names the patched copy's ``design.json`` and synthesis, and has a ``[frozen]``
table with ``start`` at ``build/csm_strip/final.odb`` and ``keep`` base layers, pins, pin order and outline, goals of
no cell added, removed or moved, and three one-bit faults of the flag (``tests/cases/core_reset_*.patch``).

Trials on run 20's database
---------------------------

The ECO was developed on release 1.1's routed strip of run 20 (commit ce13eaf), which ``make`` rebuilds unchanged,
with 8 routing threads as in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Read terms
     - Result
     - Fix that followed
   * - 1
     - mux between each read data register's old next value and 1, at its D pin
     - detailed route clean; the ECO's own report gave ``s_axi_rdata[8]`` -0.28 ns and ``s_axi_rdata[3]`` -0.07 ns of
       setup, with the mux (0.66 to 0.86 ns) at the end of the drop counters' read path, and -2.1 ns of hold into the
       flag from a tap of ``s_axi_wdata[3]`` ahead of its hold buffer. That session held both corners, which mixes the
       generated clocks' latencies (release 1.1's strip reads -3.13 ns of hold in such a session), so these are not
       sign-off figures; a session at ss alone gives 3.233 ns at the mux's input before the change
     - the term goes into the register's nand2 input with more setup slack, away from the read path; the data tap is a
       copy of ``s_axi_wdata[3]`` that the register file reads; the ECO reports setup at ss alone and leaves hold to
       sign-off
   * - 2
     - muxes nearest to the ``s_axi_rdata[3]`` register
     - sign-off electrical FAIL: ``spare_93_mux/A1`` 0.532 ns of slew at ss on a nand2_1 141 um away (limit 0.5)
     - muxes nearest to the gated net's driver, the weaker driver first
   * - 3
     - ``spare_130_mux`` for bit 8 (59 um), ``spare_93_mux`` for bit 3 (183 um from its a21boi_2)
     - electrical FAIL: 0.633 ns at ss
     - as trial 2, counted from the driver
   * - 4
     - ``spare_131_mux`` for bit 3 (99 um)
     - electrical FAIL: 0.512 ns at ss
     - a spare ``buf_4`` beside a driver farther than 75 um from its mux
   * - 5
     - ``spare_130_buf`` as bit 3's repeater
     - SIGNOFF PASS (33 checks, record written); every own check passes
     - none

Trials 2 to 5 were judged by ``signoff run signoff/csm_strip_eco.toml`` (trials 2 and 3 stopped after their
electrical check). Trial 5's run, with ``--record``, wrote the figures of ``runs/signoff.csv`` for ``csm_strip-eco``
that a later run is compared with. Its own checks on the same build: clock tree 5.945 ns of insertion and 0.524 ns of
skew at ss (run 20: 5.944 and 0.524), 0.431 ns at tt and 0.327 ns at ff; flat timing func +0.229 ns at ss and
+0.038 ns at ff, shift +4.663 and +0.036 ns; scan shift of 8 chains with chain 4 at 731 flops; spares 14 listed, 0
unlisted in use; congestion, keep-out and utilization pass; the reset simulation on the patched RTL passes (45
signals).

Spare cells used
----------------

The ECO's list (``build/csm_strip_eco/reports/spares_used.txt``) and its log give the cells, their roles and their
places. Group 130 lies 52 um from the register of ``s_axi_rdata[3]``, west of bank 0, and gives all nine of its
logic cells; groups 93 (south of it) and 131 (east of it) give the rest.

.. list-table::
   :header-rows: 1

   * - Cell
     - Group
     - Place (um)
     - Role
   * - ``spare_130_flop`` (``sdfrtp_1``)
     - 130
     - 84.64, 527.68
     - the flag, kept inverted (``u_registers/core_reset_cleared``)
   * - ``spare_130_inv1``
     - 130
     - 63.94, 527.68
     - the flag, from the flop's output
   * - ``spare_130_inv0``
     - 130
     - 60.26, 527.68
     - the ``STATUS`` write with strobe 0, from its active-low net
   * - ``spare_93_nand1``
     - 93
     - 67.62, 380.80
     - the clear, active low: the ``STATUS`` write and ``s_axi_wdata[3]``
   * - ``spare_131_nand0``
     - 131
     - 200.56, 527.68
     - the flop's next value: the flag's inverse or the clear
   * - ``spare_130_nand0``
     - 130
     - 65.32, 527.68
     - address bits 7 to 4 not all zero
   * - ``spare_130_nor0``
     - 130
     - 69.92, 527.68
     - a read with address bits 3 and 2 high
   * - ``spare_130_nor1``
     - 130
     - 72.22, 527.68
     - address bits 7 to 4 zero and the flag set
   * - ``spare_130_nand1``
     - 130
     - 67.62, 527.68
     - the term of ``STATUS[3]``, active low
   * - ``spare_93_nor0``
     - 93
     - 69.92, 380.80
     - a read with address bits 7 to 4 zero
   * - ``spare_93_nand0``
     - 93
     - 65.32, 380.80
     - the term of ``ID`` bit 8 (word 0x00), active low
   * - ``spare_131_mux``
     - 131
     - 209.76, 527.68
     - the term of bit 3 into ``u_registers/_1588_`` input A (``_0394_``, from an ``a21boi_2``)
   * - ``spare_130_buf``
     - 130
     - 79.58, 527.68
     - repeater of ``_0394_`` beside its driver, which is 99 um from the mux
   * - ``spare_130_mux``
     - 130
     - 74.52, 527.68
     - the term of bit 8 into ``u_registers/_1470_`` input B (``_0299_``, from a ``nand2_1``)

The flop takes the clock leaf ``clknet_4_3__leaf_axi_clk``, the core reset net ``net17088`` (that of the nearest mask
register in use), the scan enable net ``scan_en_tree_66``, and sits in chain 4 between
``u_registers/shadow_mask[42]`` and ``u_registers/s_axi_rdata[0]``, which is one flop longer (731 flops).

The strip keeps 244 spare groups. Of their 2,196 logic cells (nine in each group), 14 are used and 2,182 stay free:
group 130 has none left, group 93 six and group 131 seven. The ties of every group stay in place.

Nets routed again
-----------------

The ECO routed 32 nets again (``build/csm_strip_eco/reports/nets_rerouted.txt``): the 14 new ones
(``eco_*`` and ``u_registers/core_reset_cleared``), 12 existing signal nets whose pins changed (``u_registers/_0299_``,
``_0394_``, ``_0795_``, ``_0821_``, ``_0822_``, ``_0826_``, ``_0839_``, ``_0859_``, ``port_net_s_axi_wdata_3_``,
``net17088``, ``scan_en_tree_66``, ``u_registers/shadow_mask[42]``), the clock leaf ``clknet_4_3__leaf_axi_clk``,
and five tie nets of the three groups that lost pins. Sign-off's ``frozen`` check counts 39 nets rerouted. A
comparison of the two DEF files names the other seven: while the detailed router cleared its markers (12 in its first
iteration, 0 at the end) it also moved wires of ``clknet_4_14__leaf_axi_clk``, ``net2510``, ``u_registers/_0508_``,
``_0629_``, ``_0834_``, ``_1070_`` and ``u_registers/net19376``, which lie beside the new wires. No other net
changed.

Results
-------

Run 21 began as a single ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in a
fresh clone at 24f885e (release 1.1's design and flow), stopped after the strip's sign-off (SIGNOFF PASS, 32 checks,
its 95 figures equal to run 20's but for the simulation time), and went on with ``make -k -j2 signoff`` in the same
folder at 8f56ec7, which rebuilt only the two GDS stages, ran the ECO, the patched copy's synthesis, the three
sign-off runs and the own checks on the ECO's strip in 39 min, exit status 0. Its ECO wrote a DEF equal, byte for
byte, to trial 5's. ``signoff run --release`` then passed on the tile (29 checks) and on the ECO's strip (34). Its
``make views`` was started without the run's thread counts, so every stage's command differed from the one that had
built it, and it began to build both levels again (the tile through global route, the strip to ``4_spares``) before
it was stopped; run 21 has no views.

Run 22 is the single run from a clean checkout at 8f56ec7. Every figure of its three sign-off reports (87 of the tile,
95 of release 1.1's strip, 100 of the ECO's strip) equals run 21's, its ECO wrote the same DEF, and its own checks give
the figures of the table. ``signoff run --release`` passed on the tile (29 checks) and on the ECO's strip (34).
``make views`` with the run's thread counts, from the ECO's strip, ended with exit status 0 in 6 min
(``handoff-summary-1.2.txt``): the pin tables equal the committed ones, whose rows are release 1.0's, and every figure
of the summary lies within 0.006 ns of release 1.1's (the largest change is on the AXI ports, west out at ss, model
8.686 ns against 8.692). A first ``make views`` ran beside a second one that was meant to replace it, and both were
stopped before the views were complete; neither had reached a flow stage. The table gives run 20 beside run 22.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20, ``csm_strip``)
     - Release 1.2 (run 22, ``csm_strip-eco``; run 21 the same)
   * - Sign-off
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 34 checks (the record compared); release 1.1's strip in the same run: SIGNOFF PASS, 33 checks,
       the record compared; release PASS (tile 29, ECO's strip 34)
   * - ``frozen``
     - not run
     - base layers, pins, pin order and outline: 0 changes; cells added, removed, resized and moved 0; nets rerouted 39
   * - Setup at ss (sign-off)
     - +0.230 ns, ``u_frame_control/drain_slot[0]`` to ``u_readout/ro_data[22]``
     - +0.229 ns, the same path
   * - Hold at ff, func and shift
     - +0.038 ns
     - +0.038 ns
   * - Shift setup at ss
     - +4.663 ns
     - +4.663 ns
   * - ``core_clk`` port skew; clock-pin slew at tt
     - 0.250 ns; 130.0 ps
     - 0.251 ns; 130.1 ps
   * - Worst slew at ss
     - 0.454 ns (an SRAM address pin)
     - 0.454 ns (the same pin); the ECO's nets under 0.27 ns in the flow's extraction
   * - Flat timing (own check)
     - func +0.230 ns at ss, +0.038 ns at ff; shift +4.663 ns, +0.037 ns
     - func +0.229 ns at ss, +0.038 ns at ff; shift +4.663 ns, +0.036 ns
   * - Clock tree at ss (own check)
     - insertion 5.944 ns, skew 0.524 ns; tt 0.430 ns, ff 0.327 ns
     - insertion 5.945 ns, skew 0.524 ns; tt 0.431 ns, ff 0.327 ns
   * - Scan chains (own check)
     - 1,187 x 4, 730 x 3, 728
     - 1,187 x 4, 731, 730 x 2, 728
   * - Spare cells (own check)
     - 244 groups, 2,684 cells, all unused
     - 14 listed as used and found as recorded, 0 unlisted in use, every other spare on its ties
   * - Congestion, keep-out, utilization (own checks)
     - no overflow, no entry; 25.40 um; 45.98%
     - no overflow, no entry; 25.40 um; 45.98%
   * - Reset simulation (own check)
     - 45 signals known (release 1.1's RTL)
     - 45 signals known (release 1.2's RTL)
   * - Equivalence, RTL, crossings
     - pass
     - pass (the ECO's netlist against the patched RTL's synthesis and against the patched RTL)
   * - Bench, gate-level runs, faults
     - 16/16, 24/24, 8/8
     - 16/16, 24/24 (release 1.2's bench), 3/3 (the flag's faults)
   * - Coverage; mutants
     - 94.975% lines, 92.409% branches; 29 of 30, 19 of 20
     - 95.017% lines, 92.484% branches; 29 of 30, 19 of 20
   * - Synthesized cells; logic cells over both levels
     - 13,286; 88,218
     - 13,321 (the patched RTL); 88,254
   * - Placed cells; wire length
     - 27,034; 2.3685 m
     - 27,034; 2.3710 m
   * - IR drop and power (estimates)
     - 0.62% (11.14 mV); 135.8 mW
     - 0.62% (11.14 mV); 135.8 mW
   * - DRC, LVS, antennas
     - clean
     - clean

Clock nets on met1
------------------

Release 1.1's clock nets carry met1 although global route is asked for met3 to met5 on them. The cause was traced on
run 20's databases without changing the layout (``clock-met1.rst``): the global router gives the clock range only to
clock nets without a register clock pin, so leaf nets take the signal range (28.0 of the 34.5 mm), and trunk nets get
met1 where the full route ends without overflow, in the antenna repair's reroute, and on ``port_net_scan_clk``, which
is a signal net at global route. The fix for the next all-layer re-spin is recorded there. The ECO routes its one
clock net (the flag's leaf) with the flow's layers.

What failed or went unchecked
-----------------------------

- Trials 1 to 4 failed as the table gives. The fixes are in the ECO script, whose comments give the figures.
- The detailed router moved the wires of seven nets that the ECO did not route again (above), one of them another
  ``axi_clk`` leaf. Sign-off's ``frozen`` check counts them among the 39 nets rerouted; timing and the clock tree show
  no change beyond 0.001 ns.
- The antenna repair by jumpers has not run: the rerouted nets had no antenna violation, so only the check that would
  stop the ECO was exercised.
- The ECO stops where the register file's netlist is not as its queries expect (a nand2 at each read data register,
  nor2 gates at the ``STATUS`` clears, the address-pair gates). It has run on this netlist alone.
- Sign-off's mutant draw put no mutant in the new logic. The three fault cases of the flag (``faults``) and the bench
  sections stand for it; four more faults that the bench catches were tried once and not kept.
- The bench gets a loss of lock only by running the PLL model outside its stated behaviour (``+pll_moved=300``): the
  model drops lock only when its moved output ends after a change. In that run the stop came about 875 ns after lock
  fell and lasted 5,825 ns (116.5 ``ref_clk`` periods), where the Interface gives 175 to 300 ns and at least 128
  periods for a write's relock; the bench does not check those two figures for a loss of lock. A write accepted at
  R+1 after a relock, and an access at the last edge before S, cannot be reached from the ports and are not tested.
- The Interface asks software to clear ``CORE_RESET`` before it commits the settings again, and gives the reason: a
  core reset between a commit and a later clear would be hidden.
- After a rise of ``rst_n``, the core leaves reset at the second ``core_clk`` edge in RTL; in gates the synchronizer
  can take one more edge, so the first write that clears can come one ``s_axi_aclk`` edge later than the Interface's
  table gives. The bench follows the RTL.
- ``duplicates`` lists six pairs of places that the change added to: the ECO script's record of each net's pins, as
  ``eco.tcl`` has it; the list reader that the spare and clock-tree checks each carry; two runs of pin connections in
  the ECO script and two runs within the clock-tree check's failing test; and the setting lines that own scripts begin
  with.
  They are not folded together in this release.
- The flow's own mean clock arrival of the strip (``final.tcl``) leaves spare flops out by name; the ECO does not run
  that stage, and the figure is a record only.
