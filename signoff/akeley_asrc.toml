include = "signoff/akeley_asrc.limits.toml"
design = "design.json"

# -D stage=3_place runs the layout's checks on the placed database
[vars]
stage = "6_final"
build = "build/flow"

[files]
synth = "$build/results/ihp-sg13g2/akeley_asrc/base/1_2_yosys.v"
odb = "$build/results/ihp-sg13g2/akeley_asrc/base/$stage.odb"
gds = "$build/results/ihp-sg13g2/akeley_asrc/base/akeley_asrc.gds"

# The kit's extra rule deck runs over an hour on this die and did not finish in
# 180 minutes (run r11). The release bars leave it out above 10,000 cells, so
# every run here does the same.
[decks]
extra_rules = false

# Corners: the kit's three, with the pad cells' views beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/akeley_asrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/akeley_asrc_shift.sdc"]

# SRAM: the bench's own model preloads the coefficient banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# Scan is stitched in the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted at the floorplan and after global placement"

# Lockup latches between scan segments
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow's scan stitching puts where a chain passes from one clock domain to the next"

# Ports that the specification leaves to the implementation
# The board drives every input through a buffer and loads every output with
# 10 pF. Status and scan ports are timed on MCLK, and in the shift mode every
# data port is a tester port on MCLK.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [1.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "lock*"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "spi_irq"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# Board loads above the pads' own limits
[[timing.macro_pin]]
name = ["pad_out_sdata_*/pad", "pad_spi_miso/pad", "pad_spi_irq/pad", "pad_lock_*/pad", "pad_scan_out_*/pad"]
reason = "the output pads drive the 10 pF board load; their Liberty limits (2.1 pF, 1.2 ns) lie below it while their tables reach it"

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM's Liberty states its output capacitance limit as 6.4e-14 in pF, so no load meets it; the flow holds A_DOUT to 0.064 pF"

# Crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["mute"]
to = ["u_core.u_sync_mute.meta"]
modes = ["func"]
reason = "an outside pin, synchronized to MCLK by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["in*_lrclk", "house_lrclk"]
to = ["u_core.u_pd*.u_sync.meta"]
modes = ["func"]
reason = "the word clocks are sampled by each phase detector's two-flop synchronizer on MCLK"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx*.frame_toggle", "u_core.u_outbuf.ready_toggle", "u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle"]
reason = "each handshake toggle crosses through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tx.playing", "u_core.u_tx.half"]
to = ["u_core.u_outbuf.u_played_sync.meta", "u_core.u_outbuf.u_played_half_sync.meta"]
reason = "the half that the transmitter plays changes only at a house frame start and crosses to MCLK through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx*.frame_data"]
to = ["u_core.gen_lane[*].u_lane.wdata_q"]
reason = "a received frame is held until the next frame's toggle, and MCLK takes it after its toggle has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_outbuf.words", "u_core.u_outbuf.ready_half"]
to = ["u_core.u_tx.sdata", "u_core.u_tx.half"]
reason = "the output buffer half is held while its index toggle crosses, and the transmitter swaps halves only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.shift"]
to = ["u_core.u_regs.*"]
reason = "a command's address and data are held in the shifter while the write or read toggle crosses to MCLK"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_word"]
to = ["u_core.u_spi.miso"]
reason = "MCLK fills the read word at most 17 cycles (148 ns) after the read request, also for a COEF_HI fetch while half-band passes run, well inside the 400 ns dummy byte, and the word then holds until MISO has sent it; the bench asserts the bound on every read"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.rx_reset", "u_core.u_regs.tx_reset"]
reason = "the control resets assert a receiver's or the output port's domain asynchronously and are released by that domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["reset_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the SPI shifter has no synchronizer, because SCK runs only inside a command: reset_n is applied and removed directly, and CS must be high while reset_n rises, so no SCK edge meets the release"

[[crossing]]
scheme = "reset"
from = ["reset_n"]
modes = ["func"]
reason = "the chip reset asserts asynchronously and is released through each domain's own synchronizer"
