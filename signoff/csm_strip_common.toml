# Strip settings shared by release 1.1's strip and the core-reset ECO's strip

# The chip grid feeds VPWR and VGND along both long edges, at the outermost met5 straps every 480 um.
# VDDA and VSSA are fed at their own south-edge pins.
[power]
sources.VPWR = [["met5", 30.0, 897.40], ["met5", 510.0, 897.40], ["met5", 990.0, 897.40], ["met5", 1470.0, 897.40], ["met5", 1950.0, 897.40], ["met5", 2430.0, 897.40], ["met5", 2910.0, 897.40], ["met5", 3390.0, 897.40], ["met5", 3870.0, 897.40], ["met5", 4350.0, 897.40], ["met5", 4830.0, 897.40], ["met5", 5310.0, 897.40], ["met5", 5790.0, 897.40], ["met5", 6270.0, 897.40], ["met5", 6750.0, 897.40], ["met5", 7230.0, 897.40], ["met5", 7710.0, 897.40], ["met5", 7700.0, 897.40],
                ["met5", 30.0, 27.00], ["met5", 510.0, 27.00], ["met5", 990.0, 27.00], ["met5", 1470.0, 27.00], ["met5", 1950.0, 27.00], ["met5", 2430.0, 27.00], ["met5", 2910.0, 27.00], ["met5", 3390.0, 27.00], ["met5", 3870.0, 27.00], ["met5", 4350.0, 27.00], ["met5", 4830.0, 27.00], ["met5", 5310.0, 27.00], ["met5", 5790.0, 27.00], ["met5", 6270.0, 27.00], ["met5", 6750.0, 27.00], ["met5", 7230.0, 27.00], ["met5", 7710.0, 27.00], ["met5", 7700.0, 27.00]]
sources.VGND = [["met5", 30.0, 893.40], ["met5", 510.0, 893.40], ["met5", 990.0, 893.40], ["met5", 1470.0, 893.40], ["met5", 1950.0, 893.40], ["met5", 2430.0, 893.40], ["met5", 2910.0, 893.40], ["met5", 3390.0, 893.40], ["met5", 3870.0, 893.40], ["met5", 4350.0, 893.40], ["met5", 4830.0, 893.40], ["met5", 5310.0, 893.40], ["met5", 5790.0, 893.40], ["met5", 6270.0, 893.40], ["met5", 6750.0, 893.40], ["met5", 7230.0, 893.40], ["met5", 7710.0, 893.40], ["met5", 7700.0, 893.40],
                ["met5", 30.0, 23.00], ["met5", 510.0, 23.00], ["met5", 990.0, 23.00], ["met5", 1470.0, 23.00], ["met5", 1950.0, 23.00], ["met5", 2430.0, 23.00], ["met5", 2910.0, 23.00], ["met5", 3390.0, 23.00], ["met5", 3870.0, 23.00], ["met5", 4350.0, 23.00], ["met5", 4830.0, 23.00], ["met5", 5310.0, 23.00], ["met5", 5790.0, 23.00], ["met5", 6270.0, 23.00], ["met5", 6750.0, 23.00], ["met5", 7230.0, 23.00], ["met5", 7710.0, 23.00], ["met5", 7700.0, 23.00]]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "csm_pll"
lef = "views/csm_pll/csm_pll.lef"
lib = { ss_100C_1v60 = "views/csm_pll/csm_pll_ss_100C_1v60.lib", tt_025C_1v80 = "views/csm_pll/csm_pll_tt_025C_1v80.lib", ff_n40C_1v95 = "views/csm_pll/csm_pll_ff_n40C_1v95.lib" }
model = ["views/csm_pll/csm_pll_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/csm_strip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csm_strip.sdc"]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the kit gives these SRAM inputs a 0.04 ns transition limit, which no routed net meets; they are held to the SDC's 0.5 ns"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core and PLL_CFG reset synchronizers, and caught on ref_clk by the relock sequencer's own reset chain; in shift it is timed against scan_clk through the reset bypass"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
reason = "AXI reset pin from the slow-control neighbor, asserted asynchronously and released through the AXI reset synchronizer. The synchronizer's output clears the register file's state, shadow registers, requests, read data, sticky flags and commit_pending at once. It reaches registers outside the AXI reset by these paths alone: the pending set through pending_rst_n, a two-flop copy on core_clk, so the set in use loads from registers that change only at core_clk edges; the set in use through commit_pending on the enable of its one clock gate (u_settings.u_active_gate); PLL_CFG and the relock request through the enable of their one clock gate (u_registers.u_config_gate), whose data is s_axi_wdata; STATUS.CORE_RESET through one flop that takes a write's clear bit. Each is one latch or flop taking a whole value; the crossing check does not judge reset-domain crossings, and the AXI reset simulation tests these loads"

[[crossing]]
scheme = "reset"
from = ["*u_pll.lock"]
reason = "PLL lock output, asynchronous by the PLL's data sheet; it clears a two-stage chain on ref_clk in the relock sequencer, whose output passes a second synchronizer before the state machine uses it"

[[crossing]]
scheme = "synchroniser"
from = ["*u_registers.pll_request"]
reason = "relock request from the register file on axi_clk, a level held until the sequencer's acknowledgement returns; it passes a two-flop synchronizer on ref_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_sequencer.acknowledge"]
reason = "relock acknowledgement from the sequencer on ref_clk, a level held until the request falls; it passes a two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_sequencer.run"]
reason = "run level from the sequencer on ref_clk; one two-flop synchronizer on the ungated core_clk feeds every clock gate's enable register, so all gates stop and start at the same edge"

[[crossing]]
scheme = "synchroniser"
from = ["*u_clock_gen.forward_enable"]
reason = "the forwarded clocks' enable on core_clk, returned to the sequencer on ref_clk through a two-flop synchronizer as the gates' acknowledgement"

[[crossing]]
scheme = "qualified"
from = ["*u_registers.pll_cfg"]
reason = "PLL_CFG on axi_clk is held while its relock request is open; the sequencer loads it on ref_clk only in a cycle in which the request's synchronizer output is high"

# AXI fields the register map does not use
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are word addressed, so the two low address bits are never read"

# Tied event bits of the tile
[[crossing]]
scheme = "static"
from = ["u_tile*.ev_pixel[1]", "u_tile*.ev_pixel[3]", "u_tile*.ev_pixel[7]", "u_tile*.ev_pixel[9]"]
reason = "these ev_pixel bits are tied to zero inside the tile, because a lane's quadrant fixes them, so the tile's timing view gives them no arc from clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flow swaps the flops and stitches the chains after synthesis"

# The tile partition, hardened and placed four times
[[macro]]
name = "csm_tile"
lef = "build/csm_tile/abstract/csm_tile.lef"
gds = "build/csm_tile/final.gds"
lib = { ss_100C_1v60 = "build/csm_tile/abstract/csm_tile_ss_100C_1v60.lib", tt_025C_1v80 = "build/csm_tile/abstract/csm_tile_tt_025C_1v80.lib", ff_n40C_1v95 = "build/csm_tile/abstract/csm_tile_ff_n40C_1v95.lib" }

# Pin order of the long edges, committed for chip integration and written again by make views
[[rebuilt]]
committed = "doc/pins_*.csv"
built = "build/handoff/pins/pins_*.csv"
