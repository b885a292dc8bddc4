design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/upa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upa.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers IDLE and BUSY alike, and NONSEQ and SEQ alike, so only htrans[1] is decoded"

# shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every clear straight from the ports, and it keeps both resets released while the chains shift"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
to = ["u_cdc.u_core_reset.stage1", "u_cdc.u_fabric_link_reset.stage1"]
modes = ["func"]
reason = "the resets that clear the core and the link are sampled as data by two-flop synchronizers, so they are asserted and released on a clock edge and no SRAM input or FIFO storage write changes between edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_fabric_link_reset.stage2"]
to = ["u_cdc.u_core_link_reset.stage1"]
modes = ["func"]
reason = "the core side of the link takes the fabric side's synchronized reset through a two-flop synchronizer, one hclk edge before the fabric side is cleared"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.posted_pending", "u_ahb.request_pending", "u_ahb.held_valid", "u_ahb.status_write", "u_ahb.enable_write", "u_ahb.irq_frame_done", "u_ahb.irq_overrun", "u_ahb.irq_done_page", "u_ahb.irq_enable", "u_ahb.irq"]
modes = ["func"]
reason = "the slave's own registers take hresetn directly. Its release is timed against hclk with the AHB-Lite budget (recovery and removal), and only its assertion is asynchronous."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.link_settle"]
modes = ["func"]
reason = "the slave ignores the link for two hclk cycles after hresetn release, counted by a two-flop shift register that hresetn clears and that shifts in a 1"

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_request_fifo.write_gray", "u_cdc.u_request_fifo.read_gray", "u_cdc.u_response_fifo.write_gray", "u_cdc.u_response_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.frame_request", "u_cdc.frame_acknowledge"]
reason = "four-phase handshake for frame-done events, in which each side holds its level until it sees the other side's answer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.live_toggle"]
reason = "toggles once for each page that becomes live, which is at most once a frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_side_ready"]
reason = "a level that the core link reset clears and the first core edge after its release sets. The fabric reads it as CORE_READY."

# held data
[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_request_fifo.storage"]
reason = "a request word is written on the hclk edge that advances the write pointer, and the core pops it only once that pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_response_fifo.storage"]
reason = "a response word is written on the clk edge that advances the write pointer, and the fabric reads it only while response_valid from the crossed pointer is set"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.host_done_page"]
reason = "the frame page loads only while no frame-done request is open, so it is steady when the fabric takes it on host_frame_done after the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "the flow stitches the scan chains after global placement and adds their ports"

# The kit's extra DRC rules take 40 minutes on this die, and the command leaves them out of a
# release of over 10,000 cells, so make extra-drc runs them on their own.
[decks]
extra_rules = false

# bench with pin probes
[[extra_bench]]
top = "upa_tb"
files = ["tb/upa_tb_ahb_master.sv", "tb/upa_tb.sv"]
defines = ["UPA_TB_PROBES"]
plusargs = ["+test=reset_pins"]
timescale = "1ns/1ps"
