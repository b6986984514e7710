include = ["signoff/masbate_cfo.limits.toml", "signoff/masbate_cfo_$variant.toml", "signoff/masbate_cfo_$feed.toml"]
design = "design.json"

# The drop is judged fed at the chip's bumps. With feed = "straps" it is fed at every M9 supply pin instead,
# the figure of the earlier releases.
[vars]
variant = "base"
feed = "bumps"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# In func the scan outputs carry the chains' last dsp flops and nobody outside reads them. The
# constraints give them the budget of the East stream in that mode, and bound the scan inputs as
# asynchronous inputs.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL carries the scan ports with the outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they carry data only in shift"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned, so the byte offset is not decoded, and no writable field lies above bit 15"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_grant_fifo.read_gray_q", "u_grant_fifo.write_gray"]
reason = "the grant FIFO's Gray-coded pointers, each bit into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "other"
from = ["u_grant_fifo.entries"]
reason = "grant FIFO words, not qualified: the capture unit registers the class of every entry on each dsp edge, with no enable, and uses it only with the waiting count that the write pointer's second synchronizer stage loads at the same edge, so an entry has one dsp period from the first stage's capture edge; the functional constraints bound the entry paths to one dsp cycle, and the target measurement (entry_margin) holds that bound's slack at the class registers above the mac and dsp leaf skews that it ignores; a class taken while its entry changes is masked by the waiting count, and the grant's own words are read a cycle later; the bench's grant runs test the crossing"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
to = ["u_dsp_reset.release_meta", "u_dsp_reset.release_sync", "u_flush_reset.release_meta", "u_flush_reset.release_sync", "u_mac_reset.release_meta", "u_mac_reset.release_sync"]
modes = ["func"]
reason = "asynchronous reset, released through the reset synchronizers of the dsp domain, the FIFO flush and the mac domain"

[[crossing]]
scheme = "reset"
from = ["mac_rst_n"]
to = ["u_flush_reset.release_meta", "u_flush_reset.release_sync", "u_mac_reset.release_meta", "u_mac_reset.release_sync"]
modes = ["func"]
reason = "asynchronous reset, released through the reset synchronizers of the mac domain and the FIFO flush"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.release_meta", "u_cfg_reset.release_sync"]
modes = ["func"]
reason = "asynchronous reset, released through the cfg reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n", "dsp_rst_n"]
to = ["u_clocks.u_joint_sync.channel[*].u_first"]
modes = ["func"]
reason = "the joint reset (both low), synchronized into dsp_clk to clear the divider once on release"
