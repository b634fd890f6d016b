Clock nets on met1 in the routed strip
======================================

The strip's global route asks for clock nets on met3 to met5 (``clock_routing_layers`` in the strip settings,
passed as ``set_routing_layers -clock`` in ``global_route.tcl``). The range is stored in the block, and every
database from ``10_global_route.odb`` to ``final.odb`` of run 20 (release 1.1, commit ce13eaf) reads met3 and met5
as its clock layers, so the ECO sessions route with it too although their ``open_stage`` sets only the signal range.
Even so, the 1,041 clock nets of run 20's ``final.odb`` carry 34.5 mm of met1 wire, and 130 of them carry more than
100 um each. The figures below come from ``flow/scripts/report_clock_layers.tcl`` on copies of run 20's databases, with
the layout left as it was. It measures
every guide and every non-via wire shape between its end centres, so a guide one gcell square counts zero. With
another way of measuring, the totals move (an earlier count gave about 33 mm and 125 nets on ``final.odb``).

Cause
-----

Most of the met1 sits on leaf nets, and the router puts it there by design. OpenROAD's global router gives the
clock range only to a net whose signal type is CLOCK and which has no register clock pin (``isNonLeafClock`` in the
public global router source). A net that reaches a flip-flop, latch or SRAM clock pin takes the signal range, met1
to met5. The router's documentation (Global Routing, section Set Routing Layers) does not mention this. In
``final.odb``, the 300 leaf nets carry 28.0 mm of the 34.5 mm, and 115 of the 130 nets over 100 um are leaf nets.
The worst leaf nets span several hundred microns (``clknet_leaf_12_clock_south0_net`` had 676 um of met1 guide until
the fix round split it).

The trunk nets, those without a register clock pin, take met3 to met5 except in four cases:

- **The full global route.** It leaves 2.77 mm of met1 guide on 15 trunk nets, mostly two-pin split and spine nets
  between ``clkbuf_16`` cells (``clock_split10_7_net`` 496.8 um). This met1 appears only when the route ends without
  overflow. Stopped after three extra iterations, the same route has 134 overflow and no met1 on any trunk net. After
  four iterations it has no overflow, and the trunk nets carry 3.1 mm. In the public FastRoute source, the 3D maze
  rip-up after layer assignment runs only when the 2D overflow is zero. That is consistent with the trials, but the
  source of the installed build is not available, so which step writes the met1 was not established.
- **The antenna repair's reroute.** It adds 0.80 mm on four nets that received diodes (``clock_sram1_net``
  338.1 um, ``clock_split7_1_net`` 317.4 um, ``clock_tap3_south_net`` 131.1 um, ``clock_tap0_net`` +55.2 um).
- **``port_net_scan_clk``.** It is a signal net during global routing, because that session reads the func
  constraints, in which ``scan_clk`` is no clock. It gets 531.3 um of met1 and becomes CLOCK only in the shift round.
  This accounts for the 538.7 um jump at ``12_eco_shift``, although no wire changes there.
- **The detailed router and the ECO rounds.** The detailed router adds short met1 (1.90 mm over 443 trunk nets,
  45.5 um at most on one net) but no long run outside the guides. The ECO rounds' incremental routes apply the clock
  range about as well as the full route does. Of the 197 trunk nets that ``12_eco_slow`` routes again, 165 have
  met3 to met5 runs and 9 have met1 or met2 runs (331.2 um of met1 guide). One trunk net in that round,
  ``clknet_0_u_counter2/drain_clk``, has 172.8 um of met1 wire but no met1 guide.

Figures per stage
-----------------

Met1 on clock nets in run 20's databases (um). Guide lengths at ``10_global_route`` are the global router's. From
``11_detail_route`` on, guides are those of the latest route and wires are the detailed router's.

==================== ====== ========== =========== ========= ========== ========== ===============
Database             Clock  Leaf guide Trunk guide Leaf wire Trunk wire Total wire Nets > 100 um
                     nets
==================== ====== ========== =========== ========= ========== ========== ===============
10_global_route.odb  880    26,882.4   3,560.4     none      none       none       124 (guides)
11_detail_route.odb  880    27,641.4   4,015.8     28,046.5  5,262.7    33,309.2   125
12_eco_clock.odb     881    27,627.6   3,974.4     28,049.9  5,239.7    33,289.6   125
12_eco_slow.odb      1,035  27,627.6   4,077.9     28,022.6  6,032.0    34,054.6   127
12_eco.odb           1,035  27,627.6   4,077.9     28,022.6  6,032.4    34,055.0   127
12_eco_fix.odb       1,039  27,655.2   4,077.9     28,001.8  6,004.4    34,006.2   129
12_eco_hold.odb      1,039  27,655.2   4,077.9     28,001.8  6,004.4    34,006.2   129
12_eco_shift.odb     1,041  27,655.2   4,616.1     28,001.8  6,543.1    34,544.9   130
final.odb            1,041  27,655.2   4,616.1     28,001.8  6,543.1    34,544.9   130
==================== ====== ========== =========== ========= ========== ========== ===============

The global route stage was replayed step by step on a copy of run 20's ``9_hold.odb``, with a database saved after
each step. The replay gives exactly the figures of ``10_global_route.odb``. The full route leaves 26,896.2 um of
leaf and 2,773.8 um of trunk met1 guide. The antenna repair brings these to 26,882.4 and 3,574.2 um. The timing
repair splits ``clock_split8_7_net`` (its 483.0 um of met1 moves to the new ``net19340``), which gives
3,560.4 um. The incremental route changes nothing.

Trials of the full route on the same copy are listed below. They ran in a separate script whose baseline (3,111.9 um
of trunk guide) differs from the replay's for a reason that was not established. No trial was carried through
detailed routing.

=============================================== ========== =========== ======================
Global route trial                              Leaf guide Trunk guide Overflow at the end
=============================================== ========== =========== ======================
As the flow (100 iterations, 4 used)            26,910.0   3,111.9     0
Stopped after 3 extra iterations                24,909.0   0.0         134
No extra iterations                             24,915.9   0.0         19,739
met1 adjustment 0.5 (flow: 0.3)                 24,653.7   2,090.7     0
met1 adjustment 0.7                             16,994.7   2,173.5     0
Signal range met2 to met5                       not saved  not saved   2,901 (GRT-0116)
``scan_clk`` nets set to CLOCK before routing   26,910.0   3,111.9     0
=============================================== ========== =========== ======================

In the last trial, ``port_net_scan_clk`` runs its 531.3 um on met3, and every other figure stays as in the first
row.

Tool lines
----------

No router line names the clock range. ``10_global_route.log`` shows only the signal range
(``[INFO GRT-0020] Min routing layer: met1`` and ``[INFO GRT-0021] Max routing layer: met5``), then
``[INFO GRT-0019] Found 846 clock nets.`` and ``[INFO GRT-0101] Running extra iterations to remove overflow.``.
Iterations follow up to ``[INFO GRT-0102] Start extra iteration 4/100`` and a final congestion report with no
overflow, which is the condition under which the trunk met1 appears. The antenna repair's reroute shows as
``[INFO GRT-0015] Inserted 1593 diodes.`` and ``[INFO GRT-0009] rerouting 843 nets.``. The ECO rounds' incremental
routes print no router lines. ``12_eco_slow.log`` shows only ``eco: 205 nets to route again``.

Fix at the next all-layer re-spin
---------------------------------

In ``global_route.tcl``, set the signal type of the clock ports' nets to CLOCK before ``global_route``, through their
port buffers (``scan_clk`` and ``port_net_scan_clk``, and likewise for any clock port whose clock the func
constraints do not define). The router picks the clock range by signal type, and the stage reads only the func
constraints. The trial moves the 531.3 um run onto met3 and leaves the rest of the route unchanged.

In the strip settings, correct the comment above ``clock_routing_layers``. The range holds only for nets without a
register clock pin, and no router setting extends it to leaf nets. Raising the signal range to met2 congests the
strip (2,901 overflow). A met1 adjustment of 0.7 lowers the leaf met1 guide to 17.0 mm with no overflow, but it acts
on every net, and its effect on detailed routing and timing is unknown. It should be adopted only after a full
trial.

No fix was found for the met1 that the zero-overflow route and the antenna repair put on trunk nets. Two attempts
to route the clock nets again in an incremental route with the signal range raised to met3 left every guide as it
was. One reconnected a pin of each clock net after the full route. The other took the wires off every clock net of
``11_detail_route.odb``. Why the router kept the old guides was not established. Until a fix is found, run
``report_clock_layers.tcl`` on ``10_global_route.odb`` and on ``final.odb``, and record the trunk nets that it lists.
