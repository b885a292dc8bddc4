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
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_core_reset.stage*"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_core_link_reset.stage1", "u_cdc.u_core_link_reset.q"]
modes = ["func"]
reason = "rst_n also clears the core side's copy of hresetn at once, together with the core logic that reads it, and is released in step with the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_fabric_link_reset.stage1", "u_cdc.u_fabric_link_reset.q"]
modes = ["func"]
reason = "hresetn clears the fabric side's copy of rst_n at once, together with the slave that reads it, and is released in step with hclk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
to = ["u_cdc.u_core_link_reset.stage1", "u_cdc.u_fabric_link_reset.stage1"]
modes = ["func"]
reason = "each side of the link takes the other domain's reset as data through a two-flop synchronizer, so the link state that the local logic reads changes only on the local clock edge"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.posted_pending", "u_ahb.request_pending", "u_ahb.held_valid", "u_ahb.status_write", "u_ahb.enable_write", "u_ahb.irq_frame_done", "u_ahb.irq_overrun", "u_ahb.irq_done_page", "u_ahb.irq_enable", "u_ahb.irq"]
modes = ["func"]
reason = "the fabric releases hresetn in step with hclk, as AMBA requires, so the slave's own registers take it directly and only its assertion is asynchronous"

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_request_fifo.write_gray", "u_cdc.u_request_fifo.read_gray", "u_cdc.u_response_fifo.write_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per push or pop. The response FIFO's read pointer does not cross because its write side never checks for space."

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
