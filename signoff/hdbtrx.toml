# Release 2.1
include = "signoff/hdbtrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hdbtrx/synth.v"
odb = "build/hdbtrx/final.odb"
gds = "build/hdbtrx/final.gds"

# Core power on the workload, 15% below release 1.2's 30.1 mW
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 25.5

# Pads have their own Liberty beside the core cells
# The core grid is fed only at the ten core supply pads, on TopMetal2 next to each pad
# Power is taken over one field period of steady 1080p30 4:2:0 video, which the workload
# run prints, so that set-up, lock and drain are left out
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [["TopMetal2", 300.0, 746.0], ["TopMetal2", 2380.0, 904.0], ["TopMetal2", 704.0, 2380.0], ["TopMetal2", 1592.0, 2380.0], ["TopMetal2", 1892.0, 300.0]]
sources.VSS = [["TopMetal2", 310.0, 772.65], ["TopMetal2", 2370.0, 930.65], ["TopMetal2", 730.65, 2370.0], ["TopMetal2", 1618.65, 2370.0], ["TopMetal2", 1918.65, 310.0]]

# The 10 pF board load lies above the output pads' own Liberty limits but inside their tables
[[timing.macro_pin]]
name = ["u_pad_phy_bc_clk/pad", "u_pad_phy_bc_data_*/pad", "u_pad_pix_clk_out/pad", "u_pad_pix_de/pad", "u_pad_pix_hsync/pad", "u_pad_pix_vsync/pad", "u_pad_pix_data_*/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad", "u_pad_syn_*/pad"]
reason = "every output drives the board's 10 pF, which the pad tables cover up to 30 pF"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Crossings in the scan modes, where the reset synchronizers are bypassed and
# the tester drives both functional clocks from one source
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "trst_n", "u_core.u_regfile.control", "u_core.u_regfile.g_setting[*].value", "u_core.u_elastic_fifo.u_read_side.read_in_reset", "u_core.u_fifo_ram0.read_data", "u_core.u_fifo_ram1.read_data", "u_core.u_fifo_ram2.read_data", "u_core.u_mbist.u_fifo_sequencer.mem_read", "u_core.u_mbist.u_fifo_sequencer.mem_addr"]
reason = "scan bypasses the reset synchronizers and holds trst_n low, the settings are static during a pattern, and each capture cycle pulses only one of the two functional clocks"

# In the scan modes the chain ends reach pix_data[7:0] through the scan-out
# mux, and the tester strobes them against the 40 ns scan clock. The scan
# order follows the placement, so a chain can end on a flop of either domain
# in the core or on a clock gate observation flop at the top level, and the
# entry names no instance.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["*"]
to = ["pix_data"]
reason = "scan-out: the last flop of each chain drives its pad through the scan-out mux, sampled by the tester on the scan clock"

# Crossings in MBIST, where the FIFO read ports move onto clk_link
[[crossing]]
scheme = "static"
modes = ["mbist"]
from = ["u_core.u_elastic_fifo.u_read_side.read_en", "u_core.u_elastic_fifo.u_read_side.read_addr"]
reason = "the functional B port inputs are ignored while bist_mode selects the BIST port"

[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["u_core.u_fifo_ram0.read_data", "u_core.u_fifo_ram1.read_data", "u_core.u_fifo_ram2.read_data"]
to = ["u_core.u_elastic_fifo.u_read_side.back_word", "u_core.u_elastic_fifo.u_read_side.front_word"]
reason = "during MBIST the pixel read side does not run a frame, so the words it loads are never shown"

# Crossings in function
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_fifo_ram0.read_data", "u_core.u_fifo_ram1.read_data", "u_core.u_fifo_ram2.read_data"]
to = ["u_core.u_mbist.u_fifo_sequencer.fail"]
reason = "the MBIST comparator loads only while a run is active, which needs bist_mode and puts the read data on clk_link"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_core.u_mbist.u_fifo_sequencer.mem_read", "u_core.u_mbist.u_fifo_sequencer.mem_addr"]
reason = "the macros ignore their BIST port while bist_mode is low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "pin reset, asserted at once and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regfile.control[2]"]
reason = "the pixel soft reset bit reaches the pixel domain only through reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core.u_elastic_fifo.u_read_side.read_in_reset"]
reason = "pixel-side reset status, taken into the link domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_mosi", "spi_cs_n"]
reason = "SPI pins, oversampled on clk_link"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_elastic_fifo.u_read_side.read_pointer_gray", "u_core.u_elastic_fifo.u_write_side.write_pointer_gray"]
reason = "FIFO pointers in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_elastic_fifo.u_write_side.event_req", "u_core.u_elastic_fifo.u_read_side.event_ack", "u_core.u_elastic_fifo.u_write_side.write_restart_req", "u_core.u_elastic_fifo.u_write_side.write_restart_ack", "u_core.u_elastic_fifo.u_read_side.read_restart_req", "u_core.u_elastic_fifo.u_read_side.read_restart_ack", "u_core.u_elastic_fifo.u_read_side.read_running"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_elastic_fifo.u_read_side.underflow_toggle", "u_core.u_elastic_fifo.u_read_side.frame_missing_toggle"]
reason = "event toggles, edge-detected after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.mbist_run_request"]
reason = "MBIST run request level from the TAP, rising edge detected after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done_all"]
reason = "MBIST done level into the TAP clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_counter.count_gray", "u_core.u_pixel_counter.count[31]"]
reason = "pixel count in Gray code; its top bit equals the binary top bit, which synthesis shares"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_elastic_fifo.u_write_side.event_field", "u_core.u_elastic_fifo.u_write_side.event_address"]
reason = "frame-start event data, held until acknowledged and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.u_fifo_sequencer.done", "u_core.u_mbist.u_fifo_sequencer.fail", "u_core.u_mbist.u_line_buffer_sequencer.done", "u_core.u_mbist.u_line_buffer_sequencer.fail"]
reason = "MBIST status is final before done_all rises and is captured under the synchronized done_all"

[[crossing]]
scheme = "static"
from = ["u_core.u_regfile.g_setting[*].value", "u_core.u_regfile.control[6]"]
reason = "raster timing, fill threshold and interlace bits are written only while the pixel side is held in reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, released with TMS high so the TAP stays in Test-Logic-Reset"

# Scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["phy_rx_data[0]", "phy_rx_data[1]", "phy_rx_data[2]", "phy_rx_data[3]", "phy_rx_data[4]", "phy_rx_data[5]", "phy_rx_data[6]", "phy_rx_data[7]"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches eight chains after global placement, with scan-in on phy_rx_data[7:0] and scan-out on pix_data[7:0] through the scan-out mux, which scan_mode selects"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"
