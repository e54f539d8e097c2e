[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# LONG ENROLLMENT
# The 46 saturating enrollment frames that take the normalize shift run for
# 8.2 M cycles, longer than the bench budget of all runs together, so they
# stand apart as a bench of their own.
[[extra_bench]]
top = "nyeri_tse_tb"
files = ["tb/nyeri_tse_tb.sv"]
plusargs = ["+test=long_enroll"]

# CROSSINGS
# Test mode bypasses the reset synchronizers and shift mode times clk and
# ctrl_clk together, so the shift entries come first and stand alone.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ctrl_rst_n", "u_reset_sync.async_stage", "u_regport.cross_req", "u_regport.cross_we", "u_regport.cross_addr", "u_regport.cross_wdata", "u_csr.ack_q", "u_csr.irq_level", "u_csr.seen_low", "u_csr.rdata_q"]
reason = "shift mode holds test_mode high, which routes the raw resets past their synchronizers, and clocks both domains from one tester clock; no functional transfer takes place while shifting"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.async_stage", "u_south_reset_sync.async_stage", "u_regport.u_ack_sync.stage1", "u_regport.u_up_sync.stage1"]
reason = "the compute reset is asserted asynchronously and released through two stages on clk; the register port sees it only through its acknowledge and compute-up synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset_sync.async_stage"]
reason = "the control reset is asserted asynchronously and released through two stages on ctrl_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_sync.async_stage[1]"]
reason = "the compute domain's direct reset drops the acknowledge and compute-up levels into the register port's synchronizers at once"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_sequencer.phase", "u_sequencer.frame_done", "u_csr.seen_low", "u_csr.ack_q", "u_csr.state", "u_csr.latency_count",
      "u_stream_in.taking", "u_stream_in.aux_we", "u_stream_in.feature_valid", "u_stream_in.ready_pipe", "u_stream_in.error_short", "u_stream_in.error_long",
      "u_mask_applier.bin_valid", "u_mask_applier.credit_used", "u_mask_applier.in_ready", "u_mask_applier.pop_q",
      "u_mask_applier.product_valid", "u_mask_applier.queue_count", "u_mask_applier.queue_read", "u_mask_applier.queue_write",
      "u_mask_applier.g_slot[0].valid", "u_mask_applier.g_slot[1].valid", "u_mask_applier.g_slot[0].data", "u_mask_applier.g_slot[1].data",
      "u_mask_applier.read_slot", "u_mask_applier.write_slot", "u_mask_applier.u_pipe_gate.u_cell*.ENA", "u_mask_applier.g_queue*.u_entry_gate.u_cell*.ENA"]
reason = "the direct reset is asserted at once and released on clk through its synchronizer; it drops south_valid, the compute side's acknowledge and compute-up level and the frame state with clk stopped, and so reaches the south handshake's state and the output slots; from the first edge after the fall it also stops the compute side's start of an access and the input stage's taking of bins, with what follows a taken bin (its writes, the frame check and the latency count); each of these registers takes its reset or its own next value at the edge that the fall meets, the delayed synchronous reset clears them two cycles later, and the release is synchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cross_req", "u_csr.ack_q", "u_csr.irq_level", "u_csr.seen_low"]
reason = "request, acknowledge, interrupt and compute-up levels of the four-phase register handshake, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cross_we", "u_regport.cross_addr", "u_regport.cross_wdata"]
to = ["u_csr.access_we", "u_csr.access_addr", "u_csr.access_wdata"]
reason = "held by the control side from the request until the acknowledge, and captured by clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_q"]
to = ["u_regport.rdata_q"]
reason = "held by the compute side while the acknowledge is high, and captured by ctrl_clk only after the synchronized acknowledge"
