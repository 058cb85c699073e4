# Settings that both speed grades share: the macros, the scan ports that
# layout inserts, the listed constant outputs and the clock-domain crossings.
# Each grade's configuration includes this file beside its locked limits.

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["mc_cmd_data[32]", "mc_cmd_data[33]", "mc_cmd_data[34]", "mc_cmd_data[35]", "mc_cmd_data[36]", "mc_cmd_data[37]", "mc_cmd_data[38]", "mc_cmd_data[39]", "mc_cmd_data[40]", "mc_cmd_data[41]", "mc_cmd_data[42]", "mc_cmd_data[43]", "mc_cmd_data[44]", "mc_cmd_data[45]", "mc_cmd_data[46]", "mc_cmd_data[47]", "mc_cmd_data[48]", "mc_cmd_data[49]", "mc_cmd_data[50]", "mc_cmd_data[51]", "mc_cmd_data[52]", "mc_cmd_data[53]", "mc_cmd_data[54]", "mc_cmd_data[55]"]
reason = "bits 55:32 of the controller command are reserved and always zero in the command format"

[[crossing]]
scheme = "other"
from = ["rst_frm_n", "rst_mem_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets directly"

[[crossing]]
scheme = "static"
from = ["sbi_data", "sbi_sof", "nbi_data", "nbi_sof", "mc_cmd_ready", "mc_wd_ready", "mc_rd_valid", "mc_rd_id", "mc_rd_beat", "mc_rd_data"]
modes = ["capture", "shift"]
reason = "the tester holds the link and controller inputs steady while it shifts and captures"

[[crossing]]
scheme = "reset"
from = ["rst_frm_n", "rst_mem_n"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.u_fifo.rd_gray", "u_cmd_fifo.u_fifo.wr_gray", "u_read_buffer.u_cpl_fifo.rd_gray", "u_read_buffer.u_cpl_fifo.wr_gray", "u_write_buffer.u_free_fifo.rd_gray", "u_write_buffer.u_free_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_buffer.u_free_fifo.wr_bin[4]"]
reason = "top bit of the write-free FIFO's Gray pointer, equal to the binary pointer's top bit, with which synthesis merges it"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.u_fifo.g_gated.g_word*.word*", "u_read_buffer.u_cpl_fifo.storage", "u_write_buffer.u_free_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["mod_id"]
reason = "module ID, strapped on the board"

[[crossing]]
scheme = "static"
from = ["test_cap_frm", "test_cap_mem"]
reason = "capture enables, set before scan_en falls and held through the capture"
