Closure
=======

Four clean-checkout runs of ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record`` are recorded here, latest first: closure run 3 at commit 8522bed, closure run 2 at cdcff0a,
the run at f78b81d, and closure run 1 (a023153). SRAM figures rest on the kit's typical view only and PLL figures on
the project's own PLL views, so they are estimates.

Closure run 3
-------------

Run in a fresh clone at commit 8522bed with an empty ``build/``, where sign-off could compare the locked limits
(its ``lock`` check passed at both levels). The clone was brought to commit fcabf9f while the strip's global route
ran, before any strip stage that reads the changed file (``flow/scripts/eco.tcl``, the ECO's retry after a router
stop). The tile's ECO, which had run with the earlier file, ran again at the end of the invocation and gave a
database of the same content, so nothing after it ran again. The first sign-off of the strip failed on one row of ``signoff/pending`` that no longer
failed and opened on one pin of slew:

- ``pending/hold/shift/* fail nothing fails under the pending row csm_strip:slack:hold/shift/*: remove the row``
- ``slew/func/ss_100C_1v60 fail 1 pins over; worst u_bank3/u_low/u_macro/addr1[3] 0.5037 ns (at most 0.5)``

Every own check passed on that build. Commit 20270bb adds a stage after the ECO (``12_eco_fix``) that resizes the
``buf_12`` driving that pin to ``buf_16`` (``flow/csm_strip/eco_fix.tcl``; the ECO's own slew pass, at nine tenths of
the limit on OpenROAD's extraction, had not listed it), and takes the four rows of ``signoff/pending`` out. A second
``make -k -j2 signoff`` with the same arguments in the same build then ran that stage, the strip's netlist, GDS and
sign-off, the tile's sign-off and the own checks. The figures below are those of the second invocation.

.. list-table:: Closure run 3
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (worst, ss)
     - Hold (worst)
     - Clock
     - Other
   * - ``csm_tile``
     - SIGNOFF PASS, 28 checks pass, ``lock`` among them; ``signoff run --release`` on the same build: PASS, 29
       checks pass
     - +0.100 ns (func)
     - +0.038 ns (ff)
     - latency 1.368 ns at ss, skew 0.340 ns, clock-pin slew 92.6 ps
     - 22,958 placed cells, 50.56% utilization, IR drop 0.012% (0.216 mV), DRC and LVS clean; the same figures as
       closure runs 1 and 2 (the tile's database did not change)
   * - ``csm_strip``
     - SIGNOFF PASS, 31 checks pass (``frozen``, ``faults`` and ``record`` not applicable); ``signoff run
       --release`` on the same build: PASS, 32 checks pass
     - +0.332 ns (func), +5.374 ns (shift)
     - func +0.033 ns (ff), +0.115 ns at tt, +0.233 ns at ss; shift +0.033 ns (ff), +0.233 ns at ss
     - clock latency 6.09 ns and skew 0.441 ns at ss (sign-off's figures, both of ``scan_clk`` in shift), clock-pin
       slew 109.8 ps at tt, port skew 0.207 ns
     - 22,157 placed cells, 45.43% utilization, DRC 0, LVS clean, router markers 0; gate-level 24 of 24; IR drop
       0.62% (11.15 mV) and power 136.2 mW, both estimates (SRAM and PLL power from their views)

.. list-table:: What closure run 2 left, and what changed
   :header-rows: 1

   * - Item
     - The tool's own line (closure run 2)
     - Cause
     - Fix
     - Closure run 3
   * - Hold in shift
     - ``hold/shift/ss_100C_1v60: -0.46803 ns (at least 0), u_frame_control/close_delay[0]$_DFF_PN0_/Q to
       u_clock_gen/u_sequencer/applied[5]$_DFFE_PN1P_/SCD; 2 of 6854 endpoints miss``
     - four delay stages on the relock sequencer's ``scan_clk`` leg, repaired for shift hold before routing only
     - the stages taken out (172a2ad)
     - passes: +0.233 ns at ss, +0.115 ns at tt, +0.033 ns at ff
   * - Slew at ss
     - ``slew/func/ss_100C_1v60: 4 pins over; worst u_registers/shadow_window[0]$_DFFE_PN0P_/D 0.5554 ns (at most
       0.5)``
     - the register file sat at full density in a band 60 um tall (y 460 to 520 um), where a ``nand2_1`` drove a
       long net, and the ECO's slew pass after its clock balancing did not list it
     - the ``axi_clk`` registers spread by rank in x and y over the top 200 um of the AXI pins' span (01ae7a1), and
       the ECO upsizes before its clock balancing as well (e76f9f2). The first sign-off of this run then listed one
       SRAM address pin at 0.5037 ns, which the stage ``12_eco_fix`` resizes (20270bb)
     - passes: no pin over at any corner (19 of 19 electrical items)
   * - Clock tree at ss (own check)
     - ``insertion delay 6.164 ns at u_bank2/read_pair[16]$_DFF_P_/CLK (limit 6.0)``, ``skew 0.921 ns``
     - the slow-corner ECO judged each column by its latest leaf with the leaf's own delay stages in: leaves that the
       pass before routing had delayed by 0.56 to 0.71 ns came out late once routed, and every branch was balanced
       up to them. Its leaf items also held splits of the ``scan_clk`` and ``test_mode`` nets, five with no arrival
       and 16 stages each (seen in a run at 172a2ad from closure run 2's placement, whose ECO balanced to 5.875 ns in
       OpenROAD's extraction)
     - leaf items taken only below the four taps, a branch judged by its latest leaf less that leaf's own stages,
       an item with no arrival stops the stage (01ae7a1), and the target a tolerance (0.15 ns) under the latest
       branch (8522bed)
     - passes: insertion 5.804 ns at ss at ``u_counter0/h1_data[0]`` (limit 6.0), skew 0.665 ns at ss (limit 0.7),
       0.458 ns at tt, 0.317 ns at ff; strip registers 5.359 to 5.804 ns, tiles 5.138 to 5.575 ns, ``fe_clk`` ports
       5.375 to 5.516 ns
   * - Global-route check (own check)
     - ``global-route overflow 0 tracks over capacity in 0 gcells, 13 entries in .../congestion.rpt``
     - the same band of the register file at full density by the west AXI pins
     - the spread above (01ae7a1); spread over the pins' whole 337 um span instead, the flow's global route
       overflowed by 3,588 tracks (3,379 on met5) over bank 0's SRAMs, so the band is 200 um tall
     - passes: 0 tracks over capacity, 0 entries, 21,609 nets routed

Found on the way, not fixed: in a trial of the slow-corner ECO on this run's placement at 01ae7a1, the router stopped
on ``DRT-1231`` (``Pin u_counter1/clear_address\[4\]$_DFFE_PN0P_/RESET_B does not have access point``) halfway
through its first pass. The next attempt began with 310 shorts and spacing markers, on clock splits and their
neighbors and on met5 beside the power straps, and kept them through every later pass and antenna round. Routing the
attempt's own nets again as well (fcabf9f) did not clear them on the same database (253 markers, kept to the end). In
closure run 3 the router did not stop, and its ECO routes ended with no marker. The ECO's retry after a stop in the
middle of a pass is therefore not known to recover.

Own checks on closure run 3 (``make own-checks`` inside ``make signoff``, second invocation):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, PLL unlocked
     - passes: tile 1 chain of 1,187 flops; strip 8 chains (1,187 x 4, 679 x 4)
   * - Four-state reset simulation
     - passes: 45 signals known in all 2,000 samples over 1,000 cycles
   * - Flat timing, func, ss, tt, ff
     - passes: setup +0.332 ns (ss), hold +0.033 ns (ff); SRAM paths are estimates
   * - Flat timing, shift, ss, tt, ff
     - passes: setup +5.374 ns (ss), hold +0.033 ns (ff)
   * - Clock tree (insertion at ss, skew at every corner)
     - passes: insertion 5.804 ns at ss (limit 6.0), skew 0.665 ns at ss, 0.458 ns at tt, 0.317 ns at ff (limit 0.7)
   * - PLL keep-out
     - passes: closest cell 25.40 um, no met1 to met4 shape
   * - Utilization
     - passes: tile 50.56%, strip 45.43%
   * - Global-route overflow
     - passes at both levels: 0 tracks over capacity and 0 entries (22,707 tile nets, 21,609 strip nets routed)
   * - Flow check
     - passes
   * - Each check on its bad input
     - every one fails, as it must

Hand-off views and release: ``make views`` on the build wrote 64 files to ``build/handoff`` (GDS, LEF,
Liberty at three corners, netlists, SPEF, the integration SDC of both modes, the PLL views, the pin tables and the
reports); its summary is in ``handoff-summary.txt``, and the strip's sign-off compared the committed pin tables with
the rebuilt ones (``rebuilt`` passes). ``signoff run --release`` ran on both levels on this build, each with its own
output folder, beside the second invocation: SIGNOFF PASS at both (tile 29 checks, strip 32, ``record`` among them).
This build is release 1.0.

Latency figures of sign-off and of the clock-tree check
-------------------------------------------------------

Sign-off's clock latency of the strip (``clock_latency_ns``, 6.092 ns in closure run 3) and the insertion delay of
the own clock-tree check (5.804 ns) measure different things on the same layout. Both read sign-off's parasitics at
ss, the check taking them from the sign-off run's folder (``parasitics/ss_100C_1v60.spef``, with the tile's own).

.. list-table::
   :header-rows: 1

   * -
     - Sign-off, ``clock_latency_ns``
     - Clock-tree check, insertion delay
   * - Clock and mode
     - the largest of sign-off's per-clock figures, which is ``scan_clk`` in shift; ``core_clk`` in func gives
       5.334 ns
     - ``core_clk`` in func
   * - Measured from
     - the clock's source: the ``scan_clk`` port (for ``core_clk``, the PLL's ``clk_out``)
     - the PLL's ``clk_out``
   * - Sinks
     - the strip's own register clock pins: 2,716 on ``scan_clk`` in shift (2,603 on ``core_clk`` and 70 on
       ``axi_clk`` in func). Macro pins are not counted, so the SRAM clock pins are left out, and the tiles'
       registers are not seen, because each tile is timed by its Liberty view.
     - 7,441: the strip's 2,673 registers, 4 x 1,187 tile registers through the tiles' netlists and parasitics,
       16 SRAM clock pins and the 4 ``fe_clk`` ports
   * - Each sink's figure
     - midway between its early and its late arrival, so the 5% derates cancel
     - the late arrival, with the 5% derate
   * - Figure
     - the mean over the sinks
     - the latest sink

The check's latest sink is a strip register, ``u_counter0/h1_data[0]$_DFF_P_/CLK``. Its late ``core_clk`` path in
func, reported with ``report_checks -from`` that pin and ``-format full_clock_expanded`` (the flat session and a
session set up as sign-off's give the same times):

::

   Fanout     Cap    Slew   Delay    Time   Description
        1  0.0093  0.0000  0.0000  0.0000 ^ u_clock_gen/u_pll/clk_out (csm_pll)
        1  0.0423  0.2255  0.4189  0.4189 ^ u_clock_gen/u_clock_mux/u_cell/X (sky130_fd_sc_hd__mux2_4)
        1  0.1942  0.2235  0.2762  0.6951 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
        2  0.3230  0.3208  0.3655  1.0605 ^ clock_spine3_1/Y (sky130_fd_sc_hd__clkinv_16)
        2  0.3645  0.3992  0.5120  1.5725 v clock_spine2_1/Y (sky130_fd_sc_hd__clkinv_16)
        3  0.3415  0.3571  0.4527  2.0252 ^ clock_spine1_1/Y (sky130_fd_sc_hd__clkinv_16)
        2  0.0930  0.1681  0.5530  2.5782 ^ clock_tap0/X (sky130_fd_sc_hd__clkbuf_16)
        8  0.2603  0.4047  0.5434  3.1216 ^ clock_split42_1/X (sky130_fd_sc_hd__clkbuf_16)
        1  0.0092  0.0578  0.4199  3.5415 ^ clock_leaf0/X (sky130_fd_sc_hd__clkbuf_16)
        2  0.1783  0.2899  0.4055  3.9470 ^ clkbuf_0_clock_leaf0_net/X (sky130_fd_sc_hd__clkbuf_16)
        2  0.0689  0.1337  0.4155  4.3625 ^ clkbuf_1_0_0_clock_leaf0_net/X (sky130_fd_sc_hd__clkbuf_16)
        2  0.0618  0.1230  0.3203  4.6827 ^ clkbuf_2_1__f_clock_leaf0_net/X (sky130_fd_sc_hd__clkbuf_16)
       16  0.3010  0.4627  0.5618  5.2446 ^ clock_split6_1/X (sky130_fd_sc_hd__clkbuf_16)
       20  0.0698  0.1378  0.5533  5.7979 ^ clkbuf_leaf_35_clock_leaf0_net/X (sky130_fd_sc_hd__clkbuf_16)
                   0.1381  0.0057  5.8036 ^ u_counter0/h1_data[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)

Its early arrival is 5.248 ns, so sign-off counts this register at 5.526 ns, the latest of its ``core_clk`` sinks. In
shift the same register is clocked from the ``scan_clk`` port, whose buffer and split reach the clock mux 0.79 ns
after the PLL's output does in func; from the mux on, the path is the one above:

::

   Fanout     Cap    Slew   Delay    Time   Description
        1  0.0056  0.0522  0.0284  0.0284 ^ scan_clk (in)
        2  0.1162  0.3204  0.4102  0.4386 ^ port_buffer_scan_clk/X (sky130_fd_sc_hd__clkbuf_8)
        1  0.0037  0.0484  0.3358  0.7744 ^ clock_split0_1/X (sky130_fd_sc_hd__clkbuf_16)
        1  0.0423  0.2255  0.4378  1.2123 ^ u_clock_gen/u_clock_mux/u_cell/X (sky130_fd_sc_hd__mux2_4)
       ...
                   0.1381  0.0057  6.5970 ^ u_counter0/h1_data[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)

Every strip register thus reads about 0.76 ns more in shift than in func (6.282 ns against 5.526 ns here), and the
mean over the 2,716 shift sinks is 6.092 ns where the mean over the ``core_clk`` sinks is 5.334 ns. The 6.0 ns
insertion limit applies to the check's figure, the latest ``core_clk`` sink with its derate and with the tiles'
registers. Sign-off's figure has no limit of its own (its ``clocks`` check judges clock-pin slew and the spread of
the registers on port paths about their mean), and it cannot stand in for the check's figure: it leaves the tiles
out, averages the sinks and cancels the derate.

Note that the ECO balances the clock on the flow's own extraction (the platform's ``rcx_patterns.rules``, without
via resistance), which reads the strip's ``core_clk`` sinks of closure run 3 0.14 to 0.38 ns earlier than sign-off's
(0.28 ns at the median), the most at the west end of the spine.


Closure run 2
-------------

Run in a fresh clone at commit cdcff0a with an empty ``build/``, every stage in one invocation. Before the strip's
sign-off started, ``signoff/pending`` was brought to the misses that the run was expected to leave (commit 62dd8aa,
which changes that file alone; no stage reads it).

The run at f78b81d came before it: cloned at 4fd9814 and brought to f78b81d before the tile's ECO, with the strip's
fast ECO, netlist, GDS, both sign-off runs and the own checks run at d8c1bcf, whose flow files are those of f78b81d.
It took the relock sequencer's power-up fix and the ECO without ``repair_design`` through the flow, and its misses are
the "before" of the table below.

.. list-table:: Closure run 2
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (worst, ss)
     - Hold (worst)
     - Clock
     - Other
   * - ``csm_tile``
     - SIGNOFF PASS, 27 checks pass (``lock`` not applicable: no ``../shared`` beside the clone); ``signoff run
       --release`` on the same build: PASS
     - +0.100 ns (func)
     - +0.038 ns (ff)
     - latency 1.368 ns at ss, skew 0.340 ns, clock-pin slew 92.6 ps
     - 22,958 placed cells, 50.56% utilization, IR drop 0.012% (0.216 mV), DRC and LVS clean; the same figures as
       closure run 1 (the tile's inputs did not change)
   * - ``csm_strip``
     - SIGNOFF FAIL, 28 checks pass; ``slack`` fails (hold in shift), ``electrical`` open (slew, 4 pins)
     - +0.252 ns (func), +5.257 ns (shift)
     - func +0.057 ns (ff), +0.191 ns at ss; shift -0.468 ns at ss, -0.325 ns at tt, -0.248 ns at ff
     - core_clk latency 6.21 ns at ss (sign-off's figure), clock-pin slew 109.8 ps at tt, port skew 1.027 ns
     - 22,080 placed cells, 45.41% utilization, DRC 0, LVS clean, router markers 0; gate-level 24 of 24; IR drop
       0.62% (11.1 mV) and power 135.8 mW, both estimates (SRAM and PLL power from their views)

.. list-table:: What the f78b81d run left, and what cdcff0a changed
   :header-rows: 1

   * - Item
     - The tool's own line (f78b81d run)
     - Cause
     - Fix (cdcff0a)
     - Closure run 2
   * - Gate-level runs, power, IR, capacitance, port skew in shift
     - ``fail pending/*: nothing fails under the pending row csm_strip:gatesim:*: remove the row`` (likewise power,
       IR, capacitance and port skew)
     - fixed by the relock sequencer's RTL fix and the ECO without ``repair_design``
     - rows taken out of ``signoff/pending``
     - gate-level 24 of 24, power and IR pass, no capacitance miss, port skew passes
   * - Slew at ss, scan enables
     - ``slew/func/ss_100C_1v60: 35 pins over; worst u_bank1/read_pair[43]$_DFF_P_/SCE 0.5534 ns (at most 0.5)``
     - ``scan_en``'s groups were cut by x alone, so a group held read registers north of an SRAM and cells south of
       it, with its buffer in the SRAM's gap
     - groups by bisection along the longer extent, north from south wherever the loads spread over 150 um in y, at
       most 32 loads (``flow/scripts/repair.tcl``)
     - no scan-enable pin over
   * - Slew at ss, clock splits
     - ``clock_delay3/A 0.518035`` (a tile pin's delay stage), ``port_buffer_ref_clk/X 0.514526``
     - a split buffer was placed at the centre of its loads' cells; with a tile among them it fell inside the tile,
       was legalized to the north edge and drove its load under the tile round the tile's end. The ``ref_clk``
       port's ``clkbuf_8`` drove 950 um to its one split buffer (one stage per 1,000 um)
     - loads at their pins, buffers kept out of macros, a stage per 600 um (``flow/csm_strip/clock_trunk.tcl``)
     - neither over
   * - Slew at ss, long data wire
     - ``u_readout/place11341/A 0.512454``: a ``buf_16`` driving one load 842 um along the south channel
     - long wires were repeated from 1,000 um
     - from 700 um
     - not over
   * - Clock-pin slew at tt
     - ``slew/func/tt_025C_1v80: 226.86 ps (at most 150), u_bank0/read_pair[60]$_DFF_P_/CLK; 1 of 2716 pins over``
     - the register hung on a split buffer that fed leaf buffers north and south of an SRAM, 530 um apart
     - split halves cut north from south across the SRAM row, each net split once, and registers on a split net
       moved to a leaf below it
     - passes (clocks 13 of 13)
   * - Clock tree at ss (own check)
     - ``insertion delay 6.020 ns at u_counter2/clear_address[6]$_DFFE_PN0P_/CLK (limit 6.0)``, ``skew 1.000 ns``
     - column 2's latest leaves came 0.2 ns past the balancing target behind a tree net that spans an SRAM, with no
       stage to take back; the tiles stayed early
     - none in cdcff0a beyond the split changes above; branches judged by their latest leaf since e76f9f2 (not run)
     - fails at ss: insertion 6.164 ns at ``u_bank2/read_pair[16]`` (column 2), skew 0.921 ns; tt 0.538 ns and ff pass
   * - Global-route overflow (own check)
     - ``global-route overflow 0 tracks over capacity in 0 gcells, 6 entries in .../congestion.rpt``
     - the check's own route of all nets left six 2D congestion entries at ``u_queue3`` in the north channel, where
       the flow's global route had none; the 3D total was 0
     - none
     - fails: 0 tracks over, 13 entries in the router's report; the flow's own global route had no overflow and
       detailed routing left no marker

New in closure run 2:

- Hold in shift: ``hold/shift/ss_100C_1v60: -0.46803 ns (at least 0), u_frame_control/close_delay[0]$_DFF_PN0_/Q to
  u_clock_gen/u_sequencer/applied[5]$_DFFE_PN1P_/SCD; 2 of 6854 endpoints miss`` (also -0.325 ns at tt and -0.248 ns
  at ff). cdcff0a put four delay stages on the relock sequencer's ``scan_clk`` leg to bring it to the core registers
  in shift (closure run 1 had missed port skew in shift by 13 ps there); shift hold is repaired before routing only,
  and after routing the stages left the scan path into the sequencer short. The stages are out again since commit
  172a2ad (the f78b81d run, without them, passed port skew in shift); not yet through the flow.
- Slew at ss: ``slew/func/ss_100C_1v60: 4 pins over; worst u_registers/shadow_window[0]$_DFFE_PN0P_/D 0.5554 ns (at
  most 0.5)``, from ``u_registers/_0712_`` (``nand2_1``), and ``u_counter0/_0848_/B`` with its diode at 0.512 ns. The
  ECO's slew pass after its clock balancing did not list the ``nand2_1``, whose net the timer gives 0.51 ns on the same
  extraction in a session without the balancing's edits. The ECO upsizes before the balancing too since commit
  e76f9f2; not yet through the flow.

Own checks on closure run 2 (``make own-checks`` inside ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, PLL unlocked
     - passes: tile 1 chain of 1,187 flops; strip 8 chains (1,187 x 4, 679 x 4)
   * - Four-state reset simulation
     - passes: 45 signals known in all 2,000 samples over 1,000 cycles. Its first bad input no longer failed (it
       had also passed in the f78b81d run): since the sequencer holds ``run`` low in STOP, HOLD and WAIT, dropping
       the default branch's assignment alone leaves nothing unknown. The case drops all four since (commit 8601413)
       and fails on ``fe_clk[0]``, as it must
   * - Flat timing, func, ss, tt, ff
     - passes: setup +0.252 ns (ss), hold +0.057 ns (ff); SRAM paths are estimates
   * - Flat timing, shift, ss, tt, ff
     - fails on hold: -0.468 ns at ss, -0.325 ns at tt, -0.248 ns at ff, into the relock sequencer's scan inputs (as
       sign-off); setup passes
   * - Clock tree (insertion at ss, skew at every corner)
     - fails at ss: insertion 6.164 ns (limit 6.0), skew 0.921 ns (limit 0.7), strip registers 5.430 to 6.164 ns,
       tiles 5.243 to 5.741 ns; tt 0.538 ns and ff 0.367 ns pass
   * - PLL keep-out
     - passes: closest cell 25.40 um, no met1 to met4 shape
   * - Utilization
     - passes: tile 50.56%, strip 45.41%
   * - Global-route overflow
     - tile passes (0, 22,707 nets routed); strip fails: 0 tracks over capacity, but 13 entries in the router's
       congestion report (21,464 nets routed)
   * - Flow check
     - passes
   * - Each check on its bad input
     - every one fails as it must, except the reset simulation's first case (above)

Hand-off views of closure run 2: ``make views`` on its build wrote 64 files to ``build/handoff`` (GDS, LEF,
Liberty at three corners, netlists, SPEF, the integration SDC of both modes, the PLL views, the pin tables and the
reports); its summary is in ``handoff-summary.txt``. ``doc/integration.rst`` still gives the ECO run's figures.
``signoff run --release`` was run on the tile on this build: SIGNOFF PASS, 28 checks pass. The strip cannot pass a
release with the rows above open, so release 1.0 is not made.

Closure run 1
-------------

Run: ``make -k -j2 signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty ``build/`` and an empty ``HOME`` ("closure run" in this section). It was started at commit 266269b and restarted in the
same build folder after the clone was brought to later commits: the tile's stages up to detailed routing ran at
266269b, the tile's ECO and everything after it at d6ce9cc, the strip from synthesis to detailed routing at 2476ca9,
and the strip's ECO stages, netlist, GDS, both sign-off runs and the own checks at a023153. The flow rebuilds a stage
when the digest of its inputs changes, not its date, and every stage that was kept has the same input content at
a023153, so the build is the one that a023153 makes at these thread counts. The clock-tree check was run again on
the same build at the next commit, which counts the relock sequencer's registers on ``ref_clk`` apart (below). SRAM figures rest on the kit's typical view only and PLL figures on
the project's own PLL views, so they are estimates.

The earlier runs that these classes refer to: the clean-checkout run of the frozen outline (commit bbc1899, "clean
run"), its ECO stages run again (commit d62fc15, "ECO run"; both in ``frozen-pass.rst``), and an unfinished
clean-checkout run at commit b737f12 ("b737f12 run"), whose strip stopped in its ECO stage.

Strip misses, by class
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - The tool's own line (before)
     - Cause
     - Fix
     - Before
     - After (closure run)
   * - 1. Insertion delay
     - own check: ``insertion delay 6.307 ns at ss against 6.0 (u_counter1/w_data[2])`` (ECO run)
     - the tile's own tree took 1.87 ns against 1.5 planned, the spine 0.70 to 0.77 ns a segment, and the branches
       were balanced past the far tile
     - the tile's tree built by hand, shallower (1.876 to 1.308 ns at ss, ``tile-clock.rst``); an inverter spine of
       ``clkinv_16`` on met4 and met5 with repeaters; every branch balanced to the latest natural branch; slow
       clock nets split (``doc/plan.rst``, "Clock tree")
     - 6.307 ns flat at ss, skew 0.51 ns
     - 6.127 ns flat at ss (limit 6.0) at ``u_bank1/read_pair[8]``, skew 0.980 ns at ss (limit 0.7), 0.602 at tt, 0.412 at ff; sign-off: core_clk latency 5.49 ns at ss. Open, in ``signoff/pending``
   * - 2. ``axi_clk`` clock-pin slew
     - ``clocks slew/func/tt_025C_1v80 fail | 369.18 ps (at most 150), u_reset_gen/u_axi_reset_sync/sync_stage[0]$_DFF_PN0_/CLK; 74 of 2642 pins over`` (ECO run)
     - the ``axi_clk`` registers and their reset synchronizers were spread over 2.2 mm of the west column, and the
       tree's leaves reached them on long wires
     - every ``axi_clk`` register moved into a box beside the west AXI pins after global placement
       (``flow/csm_strip/axi_region.tcl``); in the b737f12 run the box was 120 um wide and the register file piled
       up in it, which left a router marker after routing and 961 after the ECO's route; the members are now spread
       by rank over 200 um
     - 369 ps at tt on 74 pins
     - no ``axi_clk`` pin over; 170.3 ps at tt on 2 of 2,720 clock pins, read registers of ``u_bank0``. Open, in ``signoff/pending``
   * - 3. Slew at ss
     - ``electrical slew/func/ss_100C_1v60 fail | 209 pins over; worst s_axi_aclk 1.055 ns (at most 0.5), u_clock_gen/u_aclk_gate/u_cell/GCLK 1.033 ns (at most 0.5)`` (ECO run)
     - ``s_axi_aclk`` from a gate far from its port, long clock leaf and delay-stage nets, an unbuffered
       ``scan_en`` net and antenna diodes on long nets
     - a ``clkbuf_8`` at each clock port after its gate, a two-level ``scan_en`` tree, clock nets split at
       0.35 ns, wires repeated every 1,000 um; in the ECO, drivers over nine tenths of the limit on the extracted
       wires get the next drive strength (the resizer there judges nets by their pins only, EST-0027)
     - 209 pins at ss, 5 at tt
     - 70 pins at ss, 9 at tt, 9 at ff; worst 1.507 ns on a ``clkbuf_2`` repeater that the ECO's ``repair_design`` put on a 640 um readout wire (taken out of the ECO since, f78b81d, not run); ``s_axi_aclk`` no longer among them. Open, in ``signoff/pending``
   * - 4. Port buffers
     - ``electrical port_buffers fail | 593 ports meet logic with no buffer or pad between: fe_clk[0], fe_clk[1], fe_clk[2], fe_clk[3], fe_height[0] and 588 more`` (ECO run)
     - the pixel inputs went straight to the tiles' pins across a margin where no cell could sit; the forwarded
       clocks came straight from their gates
     - a ``buf_2`` under each pixel pin in three rows between the die's north edge and the tiles (tiles moved
       south), ``buf_4`` at the other ports, ``clkbuf_8`` at the clock ports (``flow/csm_strip/port_buffers.tcl``)
     - 593 ports
     - passes: every switching port has its buffer
   * - 5. Setup at ss on ``ro_ready``
     - ``slack setup/func/ss_100C_1v60 fail | -0.67693 ns (at least 0), ro_ready to u_frame_control/closed_count[4]$_DFF_PN0_/D; 9 of 6758 endpoints miss, by 1.806 ns in all`` (clean run)
     - ``ro_ready`` passed through seven cells of the readout and frame control before a flop
     - a skid register behind the readout's output register and frame control's next values computed ahead
       (``runs.rst``, "RTL changes after the freeze"); ``ro_ready`` reaches flops through at most four cells
     - -0.677 ns
     - +0.351 ns at ss (``u_frame_control/drain_slot[1]`` to ``u_readout/ro_data[22]``), flat +0.351 ns
   * - 6. ``m3.6`` markers
     - ``drc rule/m3.6 fail | 322 of 'm3.6 : min. m3 area : 0.240um²' at (7077.92, 572.90) in csm_strip ...`` (clean run)
     - the ECO saved its database after an extraction that drops the router's patches
     - the routed database is extracted in a session of its own, and the ECO saves before extracting (d62fc15)
     - 322 markers
     - DRC clean (0 markers), router markers 0
   * - 7. Flow check on the PLL lock bound
     - ``[WARNING STA-1554] ... 'u_clock_gen/u_pll/lock' is not a valid start point.``
     - the bound is written from a macro's output pin, which the timer does not take as a start point for
       ``set_max_delay -from``, though it applies the bound through the pin
     - the flow check reports the path from the lock pin and shows the bound applied (``check_flow.tcl``, "bounds
       from macro outputs"); it fails on an SDC without the bound (``make strip-check-flow-fails``)
     - flow check failed
     - passes (after a fix: the sequencer's bounds between clocks had stopped the check with STA-0332); its bad-input case fails on the bound

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Where
     - Seen
     - Cause
     - Fix
   * - Tile gate-level simulation (b737f12 run)
     - ``ERROR cycle 0 (977000): s_axi_aclk rose without a core_clk edge`` in 7 gate-level runs that start every
       state at random
     - the clock gates' enables have no reset in function (on purpose, so that no gate closes at any phase), so
       before the first core edge ``s_axi_aclk`` can pulse alone; the bench check fired at power-up
     - the check starts at the first ``fe_clk[0]`` edge (14 of 14 gate-level runs pass)
   * - Tile antenna (b737f12 run)
     - ``1 nets break an antenna rule: net2219 on met3 ... (ratio 503.11, at most 400.00)``
     - three rounds of diode repair after routing left 26, 3, 2 and 1 nets
     - up to five rounds, and a slew, hold and antenna ECO stage on the routed tile (``12_eco``)
   * - Tile slew (b737f12 run)
     - ``slew/func/ss_100C_1v60: 2 pins over; worst g_column[1].g_row[3].u_decision/_0932_/A 0.8148 ns (at most 0.75)``
     - ``repair_design`` in the ECO had no estimate of the routed wires (EST-0027) and saw no violation
     - the ECO upsizes the drivers that the timer, on the extracted wires, finds over nine tenths of the limit:
       one ``nand3b_1`` on the tile
   * - Strip ECO route (b737f12 run)
     - ``[ERROR DRT-1231] Pin u_readout/skid_data\[6\]$_DFFE_PN0N_/RESET_B does not have access point``
     - a pin beside a new or moved cell; the router stops
     - that net loses its wires and is routed again; nets that the router's markers name after an ECO route are
       routed again from new guides, twice at most
   * - Strip ECO clock balancing (a trial ECO on a routed strip of this flow)
     - the ``axi_clk`` branch got 16 delay stages, and hold at ss fell to -0.37 ns on ``u_registers`` from the
       AXI inputs
     - with extracted wires loaded, the timer's incremental update did not carry a stage added ahead of a clock
       gate through the gate (two stages moved the gate's CLK pin by 0.284 ns and its GCLK pin not at all)
     - every balancing pass in the ECO times the design from scratch (``sta::delays_invalid``); the branch then
       took one stage

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (worst, ss)
     - Hold (worst)
     - Clock
     - Other
   * - ``csm_tile``
     - SIGNOFF PASS, 28 checks pass
     - +0.100 ns (func)
     - +0.038 ns (ff)
     - latency 1.368 ns at ss, skew 0.340 ns, clock-pin slew 92.6 ps
     - 22,958 placed cells, 50.56% utilization, IR drop 0.012% (0.216 mV), DRC and LVS clean, 0 antenna nets
   * - ``csm_strip``
     - SIGNOFF FAIL, 26 checks pass; gatesim, power, ir, clocks and electrical fail
     - +0.351 ns (func), +6.11 ns (shift)
     - +0.040 ns (ff), +0.290 ns at ss
     - core_clk latency 5.49 ns at ss; port skew 1.213 ns in shift against 1.2
     - 22,042 placed cells, 45.30% utilization, DRC and LVS clean, 0 antenna nets, router markers 0; no IR figure
       (the IR check needs the activity run, which stopped)

The power-up fault that stopped the strip's gate-level runs, its activity run and so its power and IR checks: the
relock sequencer's state register was recoded one-hot by synthesis, and its flops have no reset in function, so a
power-up code with no state (000, from zeros, or random seed 3) is never left and the clocks never start. The RTL keeps
the register in binary since (commit 4fd9814), and the sequencer holds ``run`` low in STOP, HOLD and WAIT (commit
c066497, after an RTL run from random seed 23 left an AXI read unanswered). Neither has been through the flow.

Own checks on the closure run (``make own-checks`` inside ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, PLL unlocked
     - passes: tile 1 chain of 1,187 flops; strip 8 chains (1,187 x 4, 680 x 4)
   * - Four-state reset simulation
     - passes: 45 signals known in all 2,000 samples over 1,000 cycles
   * - Flat timing, func and shift, ss, tt, ff
     - passes: func setup +0.351 ns (ss), hold +0.040 ns (ff); shift setup +6.11 ns (ss), hold +0.040 ns (ff); SRAM
       paths are estimates
   * - Clock tree (insertion at ss, skew at every corner)
     - fails at ss: insertion 6.127 ns (limit 6.0), skew 0.980 ns (limit 0.7); tt 0.602 ns and ff 0.412 ns pass. In the
       run, the check also failed "sinks reached from the PLL" on the relock sequencer's 47 registers, which run on
       ``ref_clk`` by design; the check counts them apart since, and was run again on the same build
   * - PLL keep-out
     - passes: closest cell 25.40 um, no met1 to met4 shape
   * - Utilization
     - passes: tile 50.56%, strip 45.30%
   * - Global-route overflow
     - passes: 0 at both levels, every net routed (22,707 tile, 21,074 strip). Before a fix in this run the check
       routed no net on a routed database and passed vacuously, its routing-wall case too
   * - Flow check
     - passes
   * - Each check on its bad input
     - every one fails, as it must

Hand-off views: ``make views`` on the closure run stops at the copy of the strip's IR reports, which the failed IR check
did not write; the views of the earlier ECO run stand. ``signoff run --release`` was run on the tile only
on the closure run's build: SIGNOFF PASS, 29 checks pass, the recorded figures match. The strip cannot pass a release with the rows above open, so release 1.0 is not made.

