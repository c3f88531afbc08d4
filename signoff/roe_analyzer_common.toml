# Pegmatite-RoE analyzer sign-off settings of every configuration

# fab_clk comes from the core PLL at a quarter of core_clk with rising edges
# aligned, so core-to-fabric paths are timed single-cycle paths
related_clocks = [["core_clk", "fab_clk"]]

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/roe_analyzer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roe_analyzer_shift.sdc"]

# macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["models/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]

# scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"


# AHB-Lite lets a slave ignore the burst and protection attributes
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite lets a slave ignore HBURST and HPROT; the interface states that they are ignored"

# TKEEP marks contiguous low bytes, so the highest set bit gives the count
[[allow]]
what = "unread_input"
names = ["mac_tkeep[0]"]
reason = "the byte count of a last beat is the position of its highest TKEEP bit, and a beat with no bit set counts as one byte, so bit 0 never changes the count"

# only NONSEQ and SEQ start a transfer
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 only tells IDLE from BUSY and NONSEQ from SEQ, which the slave treats alike"

# the widest register holds write data bits 8 to 0
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits 31 to 9 lie above the widest register (FLOW_TABLE, bit 8 its enable) and are not stored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray", "u_ingress_mac.drop_gray", "u_egress_fifo.write_gray", "u_egress_fifo.read_flag", "u_egress_port.missed_gray", "u_timebase.flag"]
reason = "Gray pointers and counts, and toggle flags, each bit through its own sync_cell chain"

[[crossing]]
scheme = "qualified"
from = ["u_timebase.held"]
reason = "time of day, frame and hyperframe numbers held for 64 cpri_clk cycles and taken by the core when the synchronized flag changes"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_side[*].entry"]
reason = "sideband of FIFO entries that the synchronized write pointer shows as written and stable"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.entry_first", "u_egress_fifo.entry_tag"]
reason = "period marks of FIFO entries that the synchronized write pointer shows as written and stable"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.read_hold"]
reason = "read pointer held for two cpri_clk cycles and taken by the core when the synchronized read flag changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "mac_rst_n", "cpri_rst_n"]
reason = "each raw reset reaches only reset_sync chains, one per domain and per two-clock FIFO side"
