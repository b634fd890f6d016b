Interface
=========

This chapter specifies what is seen at the ports and registers of the strip (``csm_strip``) and of its tile partition
(``csm_tile``). It is written to verify from: every outcome that a testbench checks is given here once, and where two
requests can meet on one address or resource the outcome is stated, or the order is stated to be free.

Cycles are counted in ``core_clk`` periods. An input is *in cycle n* when it is sampled at rising edge n, and an output is
*in cycle n* when it changes just after edge n. ``NUM_THRESHOLDS`` (``T`` below) is the number of energy thresholds, a
default in ``rtl/csm_params.vh``.

Strip ports
-----------

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fe_height``
     - in
     - 512
     - Pulse height of pixel p on bits ``[8p+7:8p]``, unsigned
   * - ``fe_hit``
     - in
     - 64
     - Hit flag of pixel p on bit ``[p]``
   * - ``fe_clk``
     - out
     - 4
     - Forwarded ``core_clk``, bit t for the front ends above tile t

Pixel p is ``4*column + row``, with column 0 at the west end and row 0 at the south. Tile t serves columns 4t to 4t+3,
so its pixels are 16t to 16t+15. A pixel's height is read only in a cycle in which its hit flag is high. The inputs are
timed against the ``fe_clk`` bit of their tile at the pin, with 5.6 ns of input delay.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ro_data``
     - out
     - 32
     - Readout stream word
   * - ``ro_valid``
     - out
     - 1
     - ``ro_data`` holds a word
   * - ``ro_ready``
     - in
     - 1
     - The receiver takes the word
   * - ``ro_frame``
     - in
     - 1
     - Frame strobe, one strobe for every cycle in which it is high
   * - ``ref_clk``
     - in
     - 1
     - 20 MHz PLL reference
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - 1
     - 25 MHz shift clock, used in test mode
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` and the reset bypass
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs: bit t for tile t, bits 4 to 7 for the strip's own registers
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, numbered as ``scan_in``

The PLL supplies ``VDDA`` and ``VSSA`` have their own pins on the south edge, under the PLL. They are not ports of the RTL.

The stream follows the usual valid/ready rule: a word moves in a cycle in which ``ro_valid`` and ``ro_ready`` are both
high, and once ``ro_valid`` is high it stays high, with ``ro_data`` unchanged, until the word has moved. ``ro_valid`` is
low while the core is in reset and during the post-reset clear.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axi_aclk``
     - out
     - 1
     - Forwarded ``axi_clk`` (40 MHz), shared with the slow-control neighbor
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI reset, active low, asynchronous assertion
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     -
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     -
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - Read data channel

The AXI4-Lite ports are timed against ``s_axi_aclk`` at the pin, with 12.5 ns of input and output delay. The protection
signals are not implemented. ``s_axi_aclk`` is ``core_clk`` gated on every second cycle, so its rising edges coincide
with every second rising edge of ``core_clk`` and its high phase lasts one ``core_clk`` half period.

AXI4-Lite register file
-----------------------

The register file serves one transfer at a time. A write takes its address and data in either order and answers with one
response. Every response is OKAY. A read of an address that holds no register returns zero, and a write to it or to a
read-only register changes nothing. Bytes whose ``s_axi_wstrb`` bit is low keep their value. When a write (address and
data both present) and a read are both waiting at an edge at which every ready output is low, the write is served first
and the read returns the value after the write. A write address without its data does not hold back a waiting read. The
ready outputs are registered, so each channel accepts at most one transfer every second ``s_axi_aclk`` cycle. A transfer
that waits is accepted at the second ``s_axi_aclk`` edge after the edge at which the previous response is taken, which
is the edge after its ready output rises, so a read after a write accepted at W is accepted at W+3 at the earliest. The
two low address bits are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xC5A103\ ``T``
     - [31:16] 0xC5A1, [15:8] version 0x03, [7:0] ``T``
   * - 0x04
     - ``WINDOW``
     - RW
     - 4
     - [3:0] window length in cycles. Bits [31:4] of the write data are ignored. A value of [3:0] below 2 is stored
       as 2, above 8 as 8
   * - 0x08
     - ``COMMIT``
     - RW
     - 0
     - Write 1 to bit 0: copy ``WINDOW``, every ``THRESHOLD``, ``MASK0`` and ``MASK1`` into the pending set. Read: [0]
       a committed set waits for its strobe
   * - 0x0C
     - ``STATUS``
     - RW1C
     - 0x8
     - [0] ``OVERRUN``, sticky, a frame was overrun. [1] ``QUEUE_DROP``, sticky, an event queue dropped an event.
       A clear of [0] or [1] accepted at ``s_axi_aclk`` edge W acts at the next ``s_axi_aclk`` edge. An event at that
       edge leaves the bit set. An event during an AXI reset is not kept. [2] ``CLEARING``, read only, reads 1 from
       the assertion of the core reset until the clear ends. [3] ``CORE_RESET``, sticky, a core reset has asserted
       since the bit was last cleared
   * - 0x10
     - ``FRAME``
     - RO
     - 0
     - [15:0] number of the current frame. [20:16] closed frames whose last data word has not yet moved (0 to 16)
   * - 0x14
     - ``ACTIVE_WINDOW``
     - RO
     - 4
     - [3:0] window length in use
   * - 0x18
     - ``DROP_OVERRUN``
     - RO
     - 0
     - [15:0] events dropped because their frame was overrun, saturating
   * - 0x1C
     - ``DROP_ZERO``
     - RO
     - 0
     - [15:0] events dropped because they passed no threshold, saturating
   * - 0x20 + 4t
     - ``DROP_QUEUE0`` to ``DROP_QUEUE3``
     - RO
     - 0
     - [15:0] events of tile t dropped at its event queue, saturating
   * - 0x30
     - ``PLL_CFG``
     - RW
     - 0x34
     - [7:0] PLL configuration, see below. Reset by ``rst_n`` only
   * - 0x40 + 4k
     - ``THRESHOLD0`` to ``THRESHOLD3``
     - RW
     - 32, 64, 128, 256
     - [9:0] energy threshold k, for k below ``T``
   * - 0x50 + 4k
     - ``ACTIVE_THRESHOLD0`` to ``ACTIVE_THRESHOLD3``
     - RO
     - 32, 64, 128, 256
     - [9:0] threshold k in use, for k below ``T``
   * - 0x60
     - ``MASK0``
     - RW
     - 0
     - [31:0] mask bits of pixels 0 to 31, bit p for pixel p
   * - 0x64
     - ``MASK1``
     - RW
     - 0
     - [31:0] mask bits of pixels 32 to 63, bit p-32 for pixel p
   * - 0x68
     - ``ACTIVE_MASK0``
     - RO
     - 0
     - [31:0] mask in use, pixels 0 to 31
   * - 0x6C
     - ``ACTIVE_MASK1``
     - RO
     - 0
     - [31:0] mask in use, pixels 32 to 63

The addresses below 0x60 hold the same registers for every accepted ``T``. The addresses that hold no register, and
so read as zero, are 0x34 to 0x3C, 0x70 to 0xFC and, when T is below 4, 0x40 + 4T to 0x4C and 0x50 + 4T to 0x5C. Pixel p in the mask registers
is pixel 16t + q of tile t, that is column p/4 and row p%4 of the matrix. ``FRAME``, the drop counters and the settings
in use (``ACTIVE_WINDOW``, ``ACTIVE_THRESHOLDk``, ``ACTIVE_MASK0`` and ``ACTIVE_MASK1``) are cleared to their reset
values by the core reset. ``STATUS.CORE_RESET`` is set by the core reset and left as it is by the AXI reset, so
``STATUS`` reads 0x8 after power-up. The register file's other registers, apart from ``PLL_CFG``, are cleared by the
AXI reset.

A read returns every register as it was just before the edge that accepts it. A change that the core makes is seen by
every read accepted at the ``core_clk`` edge below or later. Cycles m and s are those of Counting and Settings, and L is
the edge at which the core leaves reset (Resets).

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - First read that sees it
   * - ``FRAME[15:0]``
     - strobe in cycle s
     - s+2
   * - ``FRAME[20:16]``
     - a frame that holds a slot closes at the strobe in cycle s
     - s+2
   * - ``FRAME[20:16]``
     - the frame's last data word moves at edge X
     - X+1
   * - ``DROP_QUEUE``\ t
     - an event on tile t's lane ports in cycle m is dropped
     - m+3
   * - ``DROP_ZERO``, ``DROP_OVERRUN``
     - an event on a tile's lane ports in cycle m is dropped
     - m+4
   * - ``STATUS.OVERRUN``
     - the strobe in cycle s overruns the frame that it opens
     - s+3
   * - ``STATUS.QUEUE_DROP``
     - an event on a tile's lane ports in cycle m is dropped at its queue
     - m+4
   * - ``STATUS.CLEARING``
     - the post-reset clear ends
     - L+257 (reads 0)
   * - ``COMMIT[0]``
     - ``COMMIT`` write accepted at ``core_clk`` edge W
     - W+3, so every read after the write
   * - ``COMMIT[0]``, ``ACTIVE_WINDOW``, ``ACTIVE_THRESHOLD``\ k, ``ACTIVE_MASK0``, ``ACTIVE_MASK1``
     - the strobe in cycle s applies the pending set
     - s+1

Settings
~~~~~~~~

The window length, the thresholds and the pixel mask are used as one set. ``WINDOW``, ``THRESHOLDk``, ``MASK0`` and
``MASK1`` are shadow registers: writing them changes nothing in use. A write of 1 to ``COMMIT`` copies all of them
together into the pending set and sets
``COMMIT[0]``. At the next frame strobe the pending set becomes the set in use, for the frame that the strobe opens, and
``COMMIT[0]`` clears. A ``COMMIT`` write that is accepted at ``core_clk`` edge W (the ``s_axi_aclk`` edge with both ready outputs high)
commits in cycle W+2. A commit that meets a strobe in the same cycle waits for the next strobe, and the strobe applies
the set committed before it, if any. So a strobe in cycle W+2 or earlier does not apply the write's set, and the first
strobe in cycle W+3 or later does. A strobe with no committed set keeps the set in use. Writes to the shadow registers after a commit
change the pending set only through another commit, which replaces it. The thresholds need not be in order.

The frame strobe in cycle s divides the work as follows. A window that closes in cycle s or earlier is compared with the
old thresholds and counted in the old frame. A window that closes in cycle s+1 or later is compared with the new ones and
counted in the new frame. A hit in cycle s+1 or later starts or extends a window with the new length, and a window that
is already open keeps counting down from its last load. A mask bit in use takes its pixel out of event formation from
cycle s+1, as Event formation gives.

PLL configuration
~~~~~~~~~~~~~~~~~

``PLL_CFG`` holds the value for the PLL's eight static configuration bits. Bits [3:0] are the feedback multiplier, and
only 4 gives 80 MHz from the 20 MHz reference. Bits [7:4] set the loop bandwidth. The value that the PLL receives is
called the value in use. The PLL's bits never change while clocks derived from its output run: a relock sequencer on
``ref_clk`` stops ``axi_clk``, ``s_axi_aclk`` and ``fe_clk`` at one ``core_clk`` edge and asserts the core reset at
that edge, then applies the new bits, waits for a fresh lock and restarts the clocks. ``core_clk`` itself is not
stopped. It runs or moves with the PLL output, and every register on it is held in the core reset or keeps its value
through the relock.

A write to ``PLL_CFG`` has one of these outcomes. Bits [31:8] of the write data are ignored.

.. list-table::
   :header-rows: 1

   * - Write
     - Outcome
   * - ``s_axi_wstrb[0]`` low
     - ``PLL_CFG`` unchanged, OKAY at once, no relock
   * - Bits [3:0] other than 4
     - Refused as for a read-only register: ``PLL_CFG`` unchanged, OKAY at once, no relock. Such a value would lock
       at a frequency that no timing run covers.
   * - The value that ``PLL_CFG`` holds
     - ``PLL_CFG`` unchanged, OKAY at once, no relock
   * - Any value while ``rst_n`` is low, or up to and including the second ``s_axi_aclk`` edge after it rises
     - ``PLL_CFG`` stays 0x34, OKAY at once, no relock
   * - Any other value
     - ``PLL_CFG`` takes the value at the edge that accepts the write, and a relock to it starts. The response is
       given after the relock.

Relock after a write
^^^^^^^^^^^^^^^^^^^^

Edges are named as follows: W is the ``s_axi_aclk`` rising edge at which the write's address and data are both
accepted, S is the stop edge, and R+1 is the first rising edge of ``fe_clk`` and ``s_axi_aclk`` after the relock.
Every count below is a closed range of rising edges, because ``ref_clk`` and the PLL output have no fixed phase.

1. From W until its response, the register file accepts no other transfer (every ready output low) and holds
   ``s_axi_bvalid`` low. A read of ``PLL_CFG`` is therefore possible only before W or after the response.
2. S is the 15th to 24th ``core_clk`` rising edge after W. S is the last rising edge of ``fe_clk``. The last rising
   edge of ``s_axi_aclk`` is S, or S-1 when S is not an ``s_axi_aclk`` edge. Both stop low after a full pulse.
3. S is the last edge at which the core takes its inputs. A stream word moved at S if ``ro_valid`` and ``ro_ready``
   were both high at S. Just after S the core reset asserts: ``ro_valid`` falls, a word not moved is withdrawn, and
   the rest of a frame that was streaming is lost. A strobe or hit at S is taken but its events are lost with the core
   state.
4. Between S and R+1 neither ``fe_clk`` nor ``s_axi_aclk`` has an edge. The stop lasts at least
   ``HOLD_CYCLES + STABLE_CYCLES`` (128) ``ref_clk`` periods, about 6.6 us with the PLL model, and longer if the PLL
   takes more than ``HOLD_CYCLES`` periods to lock.
5. At R+1 ``fe_clk`` and ``s_axi_aclk`` restart together with a full pulse, and ``s_axi_aclk`` then rises at every
   second ``core_clk`` edge as before.
6. The core leaves reset at R+2, and R+3 is the first edge at which it takes inputs. If ``rst_n`` is low at the
   restart, the core leaves reset at the second edge after ``rst_n`` rises instead. The post-reset clear follows as
   after any core reset (Resets), so ``FRAME`` counts from 0 and hits held by the front ends during the stop are
   dropped and counted in ``DROP_QUEUE``\ t, which sets ``STATUS.QUEUE_DROP``.
7. ``s_axi_bvalid`` rises just after the 7th to 12th ``s_axi_aclk`` edge after the restart, R+1 being the first. The
   response is OKAY and tells the master that the relock is complete.
8. After that, the ready outputs stay low until the 7th to 12th ``s_axi_aclk`` edge after the one at which
   ``s_axi_bvalid`` rose, or until the response has been taken, whichever is later. A waiting transfer is then taken
   as after any response.

The register file, the pending set, the settings in use (reset values, from the core reset) and ``STATUS`` follow the
core reset alone (Resets). ``STATUS.CORE_RESET`` is set just after S, so every read of ``STATUS`` after the response
returns it as 1 until software clears it (Settings after a relock). A read of ``PLL_CFG`` returns the value in use,
since a changed value is readable only after its relock. The one exception follows ``rst_n``, which sets ``PLL_CFG``
to 0x34 at once, while the PLL may run the old value until the stop that follows.

A value that the PLL does not support, bandwidth 0 among them, never locks. The sequencer then waits with the clocks
stopped and the response is not given. ``rst_n`` alone ends the wait: the sequencer applies 0x34 at once, and the
write's response rises just after R+1, the first ``s_axi_aclk`` edge of the restart.

Relock sequencer
^^^^^^^^^^^^^^^^

The sequencer is clocked by ``ref_clk``. It sees four inputs through two-flop synchronizers, each of which passes a
level at the second or third ``ref_clk`` edge after it changes: the write request from the register file, the
acknowledgement of the ``core_clk`` side (the clock gates' enable), ``rst_n`` and PLL lock. ``rst_n`` and lock each
first clear a two-stage chain asynchronously, so that a low pulse of any length is seen for at least two cycles. Its
outputs are the run level, the applied bits and the acknowledgement to the register file. It has no asynchronous reset
in function, and an unknown or unused state code decodes to STOP. Every state drives the run level of its row at each
edge, whatever the state and the run level before it.

The target is 0x34 in every cycle in which the synchronized ``rst_n`` is low. Otherwise it is loaded from ``PLL_CFG``
when the idle sequencer takes a request, with the request's synchronizer as the qualifier. A write that ``rst_n``
cancels is never acknowledged.

.. list-table::
   :header-rows: 1

   * - State
     - Run
     - At each ``ref_clk`` edge, first that applies
   * - IDLE
     - 1
     - Lock low: STOP. Target not the value in use: STOP. Request and ``rst_n`` high: load the target, TAKE.
   * - TAKE
     - 1
     - Lock low, or target not the value in use: STOP. Otherwise DONE.
   * - STOP
     - 0
     - Acknowledgement low (gates stopped), or lock low in two successive cycles: apply the target, HOLD.
   * - HOLD
     - 0
     - Target not the value in use: apply it again and restart the count. After ``HOLD_CYCLES`` cycles: WAIT. Lock is
       not looked at.
   * - WAIT
     - 0
     - Target not the value in use: apply it, HOLD. Lock low: restart the count. ``STABLE_CYCLES`` successive cycles
       of lock high: RESTART.
   * - RESTART
     - 1
     - Lock low in two successive cycles: STOP. Acknowledgement high (gates running): DONE, and raise the
       acknowledgement to the register file if a write is served.
   * - DONE
     - 1
     - Request low, or no write served: IDLE, acknowledgement low.

Applying sets the value in use to the target at that edge. The values are parameters of ``csm_pll_sequencer``:
``HOLD_CYCLES`` is 64 and ``STABLE_CYCLES`` is 64. There is no time-out, so a value that never locks keeps the clocks
stopped until ``rst_n``. RESTART does not wait for ``rst_n``. It is left for DONE when the gates run, so a target that
changes during RESTART is applied through a second stop after DONE, and for STOP when lock is lost, which applies the
target at once.

On the ``core_clk`` side the run level passes one two-flop synchronizer on the ungated ``core_clk``. One register
stage after it holds the enables of the ``fe_clk`` gates and the core reset, and the ``axi_clk`` enable toggles only
while the run level is high, so every gate stops and starts at the same edge. No gate enable has an asynchronous
reset in function.

The counts rest on these properties of the PLL. The data sheet gives none of them, so they are estimates taken from
the PLL's own views (its behavioral model drops lock at once and locks after 16 reference periods), and the PLL must
meet them:

.. list-table::
   :header-rows: 1

   * - Property
     - Requirement
   * - Output after a change of the bits
     - Within 3.05 us (``HOLD_CYCLES`` less 3 periods) either lock is low, or the output is back within 80 MHz and
       100 ps of period jitter
   * - Lock high
     - Once lock has been high without a break for 3.15 us (``STABLE_CYCLES`` less 1 periods), the output is within
       80 MHz and 100 ps of period jitter until lock falls
   * - Lock low
     - Every loss of lock gives a low pulse at least 1 ns wide
   * - Lock time
     - A supported value locks within 20 us, which sets the longest stop at about 24 us
   * - Multiplier
     - Only [3:0] = 4 is used, so no supported value locks at another frequency

``ref_clk`` must run whenever ``rst_n`` is high. Without it the sequencer cannot stop the clocks, and nothing in this
section is guaranteed. If ``ref_clk`` stops while ``rst_n`` is low, proceed after it returns as at power-up:
``fe_clk`` and ``s_axi_aclk`` carry no guaranteed edges until they run steadily again, and ``rst_n`` stays low for at
least 8 ``ref_clk`` periods.

Relock after rst_n and after a loss of lock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``rst_n`` low returns ``PLL_CFG`` to 0x34 at once, cancels a write that waits for its relock and makes 0x34 the
target. If the value in use is 0x34, ``rst_n`` is a core reset alone: ``fe_clk`` and ``s_axi_aclk`` keep running.
Otherwise the sequencer relocks to 0x34, and S is 175 ns to 300 ns after ``rst_n`` falls. From the fall of ``rst_n``
to S the core is in reset and the register file works on. If ``rst_n`` rises before S, the core can leave reset two
edges after the rise and run until S, where the relock resets it again. A transfer in flight at S is held with its clock and
completes after the restart with the outcome of a core reset alone. A write cancelled by ``rst_n`` gets its response
just after the first ``s_axi_aclk`` edge after ``rst_n`` falls, or just after R+1 if the clocks are stopped.

Where ``rst_n`` and a write meet, the later one sets ``PLL_CFG`` and the value in use:

- ``rst_n`` during HOLD or WAIT applies 0x34 at once and restarts the hold, with the clocks still stopped.
- ``rst_n`` during RESTART lets the restart finish, then stops the clocks again for 0x34.
- A write accepted after ``rst_n`` (see the table above) is served after any relock that ``rst_n`` started.

If lock falls while the clocks run and nothing has changed, the sequencer stops the clocks as above (S 125 ns to
250 ns after the fall of lock, one ``ref_clk`` period earlier than after ``rst_n``, which acts through the target
register first), applies the value in use again and restarts after ``STABLE_CYCLES`` cycles of stable
lock. The edges of ``fe_clk`` and ``s_axi_aclk`` between the fall of lock and S are not guaranteed, since the PLL
output may already have moved.

A ``rst_n`` pulse shorter than its minimum (Resets) may leave ``PLL_CFG`` and the value in use at any value, but
produces no short clock pulse. A full-length ``rst_n`` recovers.

Power-up and test mode
^^^^^^^^^^^^^^^^^^^^^^

At power-up, hold ``rst_n`` low for at least 8 ``ref_clk`` periods with ``ref_clk`` running. The sequencer leaves any
start state, applies 0x34 and restarts the clocks after its lock, whether ``rst_n`` is still low then or not. With the
PLL model's lock time the first restart comes within 320 ``ref_clk`` periods (16.0 us) of the first ``ref_clk`` edge,
an estimate, and a PLL that locks later than ``HOLD_CYCLES`` periods delays it by the difference. The latest start is
HOLD with 0x34 already applied and its count just past ``HOLD_CYCLES - 1``, which counts through 255 and wraps
before the hold ends. Until that first restart ``fe_clk`` and ``s_axi_aclk`` carry no guaranteed edges.

In test mode the PLL receives 0x34 whatever the register and the sequencer hold. The sequencer runs on ``scan_clk``
through its own clock mux, and ``rst_n`` resets it to IDLE with 0x34 applied and the run level high. ``test_mode``
may change only while ``rst_n`` is low, and ``rst_n`` must stay low for at least 8 ``ref_clk`` periods with
``ref_clk`` running after ``test_mode`` falls. ``scan_en`` must be low whenever ``test_mode`` is low, because the
clock gates' test enable overrides the stop.

Readout stream
--------------

Every frame that is streamed starts with a header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - 0xA
   * - [27:25]
     - zero
   * - [24]
     - overrun
   * - [23:16]
     - number of overrun frames reported by this header, saturating at 255; zero when the overrun bit is clear
   * - [15:0]
     - frame number

A frame that held a slot sends its header (overrun bit clear) and then 128 data words. For each tile pixel index q from
0 to 15, and for each tile t from 0 to 3, two words of pixel ``p = 16t + q`` follow: first counter 1 in [31:16] and
counter 0 in [15:0], then counter 3 and counter 2. Counters at and above ``T`` read as zero. Tile pixel index q is
``4*local_column + row``. Frames are streamed in frame order.

Each bank keeps counters 0 and 1 of a pixel in its low SRAM and counters 2 and 3 in its high SRAM, and every write goes
to both at one address. With ``T`` = 2, the value built, counters 2 and 3 do not exist, so every write (the post-reset
clear, each drain and each event) puts zeros into the high SRAM. It holds only zeros, and the stream's second word of
each pixel is zero.

Frame control
-------------

Frame numbers count strobes from zero at the end of the core reset. The frames are counted in a ring of 16 slots, where
each slot is one frame of all 64 pixels. A frame that is open or closed and not yet streamed holds its slot.

When a strobe arrives, the current frame closes, and the next frame takes the next slot of the ring if that slot is free
in the strobe cycle. A slot whose last data word moves in the strobe cycle counts as free. If it is not, the next frame is *overrun*: it gets no slot, every event that it would count is
dropped and counted in ``DROP_OVERRUN``, and ``STATUS.OVERRUN`` is set. Two frames are never counted in one slot.
Consecutive overrun frames form a run. A run always follows a frame P that held a slot, and it is reported once, by a
header word with the overrun bit set, the number of frames in the run and frame number P+1, with no data words of its
own. The run header is sent after P's data words, once the run has ended, that is at the strobe that gives a frame a
slot again; until then nothing follows P's data.

A closed frame is streamed once every event counted in it has been written. Drain reads take the counts out and write
zero back, and the slot is free again after its last data word has moved on the stream. A low ``ro_ready`` never stops
event counting; it delays the stream, and frames that close meanwhile fill the ring and then overrun.

Counting
--------

Each tile's events enter an event queue of 8 entries at the top. An event on the tile's port in cycle m enters the queue
at the end of cycle m and can be counted from cycle m+1. Events of one cycle enter in lane order, lane 0 first. An event
is dropped, and counted in one counter only, as follows:

.. list-table::
   :header-rows: 1

   * - Condition, first that applies
     - Counted in
   * - its threshold mask is zero
     - ``DROP_ZERO``
   * - its frame is overrun
     - ``DROP_OVERRUN``
   * - the post-reset clear is running, or the queue is full
     - ``DROP_QUEUE``\ t, and ``STATUS.QUEUE_DROP`` is set

An event that is dropped takes no queue entry. A queue that holds k events at the start of a cycle takes at most 8-k new
ones in that cycle. The queue's oldest event is counted in each cycle in which the queue holds one and its bank's
pipeline slot is not taken by a drain read; a tile therefore retires one event per cycle outside drain reads. The cycles
of a bank's 16 drain reads of a frame are free between the frame's close and the move of each pixel's first word.
Counting adds one to each counter k of the event's pixel whose mask bit k is set, and a counter stops at 0xFFFF.
Back-to-back events to one pixel are all counted, in any spacing.

Resets
------

There are two resets, and a relock acts like a third. Each reset asserts asynchronously and is released synchronously to
the clock of its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - Core reset
     - ``rst_n`` low, or a relock from its stop edge S until the restart
     - tiles, event queues, pipelines, frame control, readout, drop counters, settings in use (to the reset values,
       with no pixel masked). It sets ``STATUS.CORE_RESET``.
     - ``rst_n`` low for 50 ns (four ``core_clk`` periods)
   * - AXI reset
     - ``s_axi_aresetn`` low
     - register file except ``PLL_CFG``, ``STATUS.CORE_RESET`` and a write's relock request, including the shadow
       registers and the pending set
     - two ``s_axi_aclk`` periods (50 ns)
   * - Relock
     - a ``PLL_CFG`` write, ``rst_n`` with a value other than 0x34 in use, or a loss of lock
     - stops ``axi_clk``, ``s_axi_aclk`` and ``fe_clk`` at S and restarts them after a fresh lock
     - set by the sequencer

``rst_n`` low also returns ``PLL_CFG`` to 0x34 at once, without a clock, and makes the relock sequencer apply 0x34 if
the PLL runs another value (PLL configuration). The core reset from a relock asserts just after the ``core_clk`` edge
S, not asynchronously, so the core's last cycle before the stop is a whole one. Nothing in function resets a clock
gate's enable asynchronously, and a reset alone never stops a clock: only a relock does.

A reset of one domain leaves the other running. During a core reset alone the register file answers every transfer. It
reads zero in ``FRAME`` and in the drop counters, the reset values in the settings in use and 1 in
``STATUS.CORE_RESET``, and keeps the shadow registers and a committed pending set, which the first strobe after the
reset applies. A relock resets the core, so it also clears the mask in use: every pixel takes part in event formation
after a relock until software commits a mask again and a strobe applies it (Settings after a relock). During an AXI
reset alone every AXI ready output is low, the shadow registers and the pending set are lost, and the settings in use
(the mask in use included), ``STATUS.CORE_RESET``, the counts and the stream are not touched. An AXI reset that asserts
at the edge of a strobe that applies a committed set leaves either the old set in use or the committed one, whole. One
that asserts at the edge W that accepts a ``PLL_CFG`` write leaves the write either taken whole, with its relock, or not
taken.

No port accepts a transfer while the logic behind it is in reset. The core leaves reset at the second ``core_clk``
rising edge after the later of the rise of ``rst_n`` and the restart of a relock (R+2 in PLL configuration), and takes
inputs from the third. The pipelines then clear all 256 words of their banks. The clear runs in the 256 cycles L to
L+255, where L is the edge at which the core leaves reset, and an event that is on a tile's lane ports in one of them is
dropped. During the clear ``STATUS.CLEARING`` is set, events are dropped and counted, ``ro_valid`` stays low, and
strobes are taken (frames that close meanwhile hold no counts and are streamed after the clear). Strobes between S and
the end of the core reset are not seen. After ``s_axi_aresetn`` rises, the AXI reset is released at the second
``s_axi_aclk`` rising edge, and the registered ready outputs can rise after the third, so a request that is already
waiting is accepted at the fourth edge. During a relock the AXI reset can assert but counts its release only on
``s_axi_aclk`` edges after the restart.

An AXI reset cuts a write that waits for its relock: the response is lost, but the value is applied, and every ready
output stays low until the sequencer has acknowledged the write, as in step 8 of the relock after a write.

In test mode (``test_mode`` high) every reset follows ``rst_n`` directly, with PLL lock and ``s_axi_aresetn`` masked,
and every register, clock gate and SRAM is clocked by ``scan_clk``. With ``scan_en`` low, ``fe_clk`` and ``s_axi_aclk``
stay low while ``rst_n`` is low. Both SRAM chip selects are inactive while ``scan_en`` is high.

Settings after a relock
~~~~~~~~~~~~~~~~~~~~~~~

A relock can start without a request of software, after a loss of lock or with ``rst_n``, and like every core reset it
returns the window, the thresholds and the mask in use to their reset values. ``STATUS.CORE_RESET`` tells software
that this has happened. The bit is set from the assertion of every core reset (``rst_n`` low or a relock) and held set
for as long as the reset lasts. It then stays set until software writes 1 to bit 3 of ``STATUS`` with
``s_axi_wstrb[0]`` high, and bits 0 and 1 of that write act on their own bits alone. The AXI reset leaves it as it is,
and it reads 1 after power-up.

Software keeps its settings in use with the following sequence, after the response of every ``PLL_CFG`` write and
whenever it reads ``STATUS``:

#. Read ``STATUS``. If ``CORE_RESET`` is 0, no core reset has asserted since the bit was last cleared, and the
   sequence ends.
#. Write 1 to bit 3 of ``STATUS`` with ``s_axi_wstrb[0]`` high (0x8 clears ``CORE_RESET`` alone).
#. If an AXI reset may have come as well, write ``WINDOW``, ``THRESHOLD``\ k, ``MASK0`` and ``MASK1`` again. A core
   reset alone leaves the shadow registers as they are.
#. Write 1 to ``COMMIT``. The set goes into use at a strobe as Settings gives, and ``COMMIT[0]`` reads 1 until then.
#. Read ``STATUS`` again, and go back to step 2 if ``CORE_RESET`` is 1.

The clear must come before the commit. If a strobe applied a commit and a core reset followed before the clear, the set
in use would be back at the reset values with ``CORE_RESET`` cleared. With the clear first, a core reset at any point
before the read of step 5 leaves ``CORE_RESET`` at 1 there, and a commit accepted during the reset waits for the first
strobe after it. A clear written while the core reset is asserted leaves the bit set, so the sequence repeats until
the reset has ended.

The bit is held on ``axi_clk`` and set asynchronously by the core reset, so its outcomes are counted in rising edges
of ``s_axi_aclk``, which are those of ``axi_clk``. W is the edge at which a write's address and data are accepted, and
a read accepted at an edge returns the bit as it was just before that edge. S, R+1 and R+3 are named as in PLL
configuration.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of 1 to bit 3 with ``s_axi_wstrb[0]`` high, accepted at W while the core reset is not asserted
     - ``CORE_RESET`` is 0 from W. Every read accepted after W returns 0 until a core reset asserts. The earliest read
       after the write is accepted at W+3, and a read that waits in the same cycle as the write is served after it.
   * - Write with bit 3 low or ``s_axi_wstrb[0]`` low
     - ``CORE_RESET`` unchanged
   * - Write of 1 to bit 3 accepted at an edge at which the core reset is asserted
     - ``CORE_RESET`` stays 1, and the write is answered OKAY. The core reset is released just after the ``core_clk``
       edge at which the core leaves reset (Resets), so a write at that edge still finds it asserted. After a rise of
       ``rst_n`` with the clocks running, a write accepted at the first ``s_axi_aclk`` edge after the rise leaves the
       bit set, and one accepted at the second or a later edge clears it. After a relock with ``rst_n`` high at the
       restart, a write accepted at R+1 leaves it set, and one accepted at R+3 or later clears it.
   * - Read, or write of 1, accepted at the first ``s_axi_aclk`` edge after ``rst_n`` falls
     - ``rst_n`` is asynchronous to ``s_axi_aclk``, so the read returns 0 or 1. The write leaves ``CORE_RESET`` at 1.
       Every read accepted at a later edge returns 1 until a clear after the reset.
   * - Read, or write of 1, accepted at the last ``s_axi_aclk`` edge before a relock's stop (S, or S-1 when S is not an
       ``s_axi_aclk`` edge)
     - The relock's core reset asserts just after S. The read returns the bit as it was before that reset, and the
       write clears it until the reset sets it again. Every read accepted at R+1 or later returns 1 until a clear after
       the reset. A ``PLL_CFG`` write holds every other transfer, so this case arises only in a relock after ``rst_n``
       or a loss of lock.
   * - AXI reset
     - ``CORE_RESET`` keeps its value. A core reset during the AXI reset sets it as at any other time.

Tile ports
----------

``csm_tile`` serves 16 pixels, 4 columns by 4 rows. Its local pixel index is ``q = 4*local_column + row``, and its global
index is ``16t + q`` in tile t.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``core_clk`` in function, ``scan_clk`` in test mode
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous assertion, released synchronously by the strip
   * - ``fe_height``, ``fe_hit``
     - in
     - 128, 16
     - Pixel q on ``[8q+7:8q]`` and ``[q]``
   * - ``cfg_window``
     - in
     - 4
     - Window length in use, 2 to 8
   * - ``cfg_threshold``
     - in
     - 10T
     - Threshold k on ``[10k+9:10k]``
   * - ``cfg_mask``
     - in
     - 16
     - Mask in use, pixel q on ``[q]``
   * - ``ev_valid``
     - out
     - 4
     - One event lane per 2x2 quadrant
   * - ``ev_pixel``
     - out
     - 16
     - Lane l's local pixel on ``[4l+3:4l]``
   * - ``ev_mask``
     - out
     - 4T
     - Lane l's threshold mask on ``[Tl+T-1:Tl]``
   * - ``west_hit_in``, ``east_hit_in``
     - in
     - 4, 4
     - Registered hits of the neighbor tile's edge column, bit r for row r
   * - ``west_peak_in``, ``east_peak_in``
     - in
     - 32, 32
     - Peaks of the neighbor's edge column, row r on ``[8r+7:8r]``
   * - ``west_state_in``, ``east_state_in``
     - in
     - 16, 16
     - Window state of the neighbor's edge column, row r on ``[4r+3:4r]``
   * - ``west_hit_out``, ``east_hit_out``, ``west_peak_out``, ``east_peak_out``, ``west_state_out``, ``east_state_out``
     - out
     - as the inputs
     - The same for this tile's own edge columns (column 0 west, column 3 east)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1 each
     - Scan chain of the tile

Lane l serves local columns ``2*(l/2)`` and ``2*(l/2)+1`` and rows ``2*(l%2)`` and ``2*(l%2)+1``. The four state bits of
an edge pixel in row r are: [0] its window is open, [1] it is held for the neighbor across the edge in row r-1, [2] held
for the neighbor in row r, [3] held for the neighbor in row r+1. Every edge output is a register output. The hold-set bits
are zero unless the pixel is held. The strip ties
tile 0's west inputs and tile 3's east inputs to zero.

An event whose window closes in cycle n is on the lane ports in cycle n+4, for one cycle, and its mask is the comparison
with ``cfg_threshold`` as it is in cycle n+3. A hit in cycle n loads the ``cfg_window`` of cycle n. A pixel whose ``cfg_mask`` bit is set in cycle n is neither hit
nor open in cycle n (Event formation). The strip drives ``cfg_mask`` and ``cfg_window`` from the set in use, so both
change in the same cycle. The neighbor tile needs no mask bits, because the edge outputs carry the masked pixel's
registered hit and window state. Events with a zero mask are sent too; the strip drops and counts them. ``ev_pixel`` and ``ev_mask`` are zero while ``ev_valid`` is low.

Event formation
---------------

Each pixel is idle, open or held. An open pixel has a count (1 to 8) and a peak. A held pixel keeps its peak and a hold
set, the neighbors for which its peak still counts. The neighborhood of a pixel is its eight neighbors; places beyond the
matrix edge are tie-offs, which are never hit, open or held. For every cycle n, with W the window length in use:

1. A pixel is *closing* in cycle n when it is open with count 1 and neither it nor any of its neighbors is hit in cycle n.
2. A neighbor x *counts for* a closing pixel p when, at the start of cycle n, x is open, or x is held with p in its hold
   set.
3. A closing pixel p wins when its peak beats the peak of every neighbor that counts for it. A peak beats another when it
   is larger, or equal and of the lower global pixel index. Every pixel of the west neighbor tile has a lower index than
   every pixel of the tile, so a tile needs no tile number to break ties.
4. A winner's energy is the largest of its four 2x2 sums, one for each 2x2 block of places that contains p. A sum adds
   p's peak and the peak of each other member of the block that counts for p. Bit k of the mask is set when the energy
   is at least threshold k.
5. Each winner gives one event, on the lane of its quadrant, four cycles later. At most one pixel of a quadrant can win in
   a cycle, because any two of its pixels are neighbors.
6. An open pixel x *retires* in cycle n when a neighbor p that is held at the start of cycle n, with x in its hold set,
   is hit in cycle n and p's peak beats x's peak. Both peaks are those at the start of cycle n. A retiring pixel is not
   closing, because its neighbor p is hit, and it takes no decision and gives no event.

At the end of cycle n the state changes:

- A hit pixel that is open and not retiring takes count W and the larger of its peak and its height. A hit pixel that
  is idle, held or retiring becomes open with count W and its height as peak, and its hold set is emptied.
- An open pixel that is neither hit nor retiring but has a hit neighbor takes count W.
- An open pixel with no hit in its neighborhood and a count above 1 counts down by one.
- A closing pixel, and a retiring pixel that is not hit, becomes held with its peak and with the hold set of the
  neighbors that are open at the start of cycle n, those closing or retiring in the same cycle included. If that set is
  empty it becomes idle.
- A held pixel removes from its hold set every neighbor that is not open at the start of cycle n. When the set is empty
  it becomes idle.

A neighbor that closes or retires therefore leaves a hold set one cycle later. It is no longer open by then, so it takes
no decision or sum from the held peak in that cycle, and the events are those of a hold set that it leaves at once. The
extra bit is visible for that one cycle on the ``*_state_out`` ports. An idle pixel keeps its last peak (zero after
reset) on ``*_peak_out``; the peak of a pixel that is neither open nor held for a neighbor counts for nothing.

A window therefore lasts W cycles after its last hit in the neighborhood unless the pixel retires, and a cluster whose pixels close in different
cycles gives one event, at its largest pixel, with the full sum. A held peak is used only by neighbors whose windows
overlapped the held pixel's own window: a pixel that opens later ignores it in its decision and its sums, and does not
lengthen the hold.

A hit on a held pixel p starts a new window at p with a fresh peak, and p's old peak counts for nobody from then on. The
neighbors in its hold set whose peaks the old peak beats could not win while p was held, and their charge can already
be in p's event. They retire in the cycle of the hit, so none of them can win later against p's new peak or add its
peak to the sums of p's new window. A retired pixel's peak still counts, as a held peak, for the neighbors that were
open with it, and a retired pixel that is hit again opens with its new height alone. A neighbor whose peak beats p's
old peak stays open, and its decision no longer sees the old peak.

Across a tile edge, a pixel takes the retire condition from the neighbor's ``*_hit_in``, ``*_peak_in`` and hold-set bit
for it in ``*_state_in``, all as they are in cycle n, so the rule needs no further port.

Masked pixels
~~~~~~~~~~~~~

The mask takes a pixel whose front end is noisy out of event formation. A masked pixel is taken as never hit: it opens
no window, extends no neighbor's window and never wins, in its own tile and in the neighbor tile. Its heights are read
only with its hits, so they need no mask. The rules of this section hold for a strobe in cycle s that puts a mask bit
in use or takes it out, and the set in use changes at the end of cycle s (Settings).

A pixel whose bit the strobe puts in use behaves as follows:

.. list-table::
   :header-rows: 1

   * - State of the pixel in cycle s
     - Outcome
   * - Idle, and not hit
     - Stays idle. Its hits in cycle s+1 and later are dropped.
   * - Open and not hit, and neither closing nor retiring in cycle s
     - Idle in cycle s+1, with no decision and no event. It counts for no neighbor from cycle s+1, and it leaves the
       hold sets of held neighbors at the end of cycle s+1.
   * - Hit in cycle s, and open, idle or held
     - Idle in cycle s+1 instead of open. The hit in cycle s still extends its neighbors' windows and still makes the
       neighbors in a held pixel's hold set retire, as in cycle s the bit is not yet in use.
   * - Closing in cycle s
     - Decided as before with the old thresholds and counted in the old frame. It becomes held or idle as the rules
       give.
   * - Retiring in cycle s, or held and not hit in cycle s
     - Held in cycle s+1 as the rules give. It stays held, and its peak counts as before for the neighbors in its hold
       set, until the set is empty. It is never hit again, so it can make no neighbor retire and cannot start a new
       window.

A held pixel therefore keeps the neighbors that its peak beat from winning until they close, and no charge is counted
twice. A pixel whose bit the strobe takes out is hit again from cycle s+1. It is idle, or still held if its hold set is
not yet empty, and it opens on its next hit in cycle s+1 or later.

At the tile, these outcomes follow from one rule on ``cfg_mask``. A pixel whose bit is set in cycle n is neither hit nor
open in cycle n. Where the rules of cycle n-1 would leave it open, it is idle instead, and its hold set follows the
rules.
